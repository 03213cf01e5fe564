# Luzon-OBU

Luzon-OBU is the entropy stage of a cloud transcoding ASIC: an AV1 tile entropy
encoder and OBU packer in ASAP7 at 900 MHz. Sixteen tile lanes take AV1 symbols
over 32-bit links, code each tile with the AV1 multi-symbol range coder and
store its bytes. The top resolves the tile and OBU sizes and writes every frame
as a temporal unit onto one 128-bit output stream. The block is eight copies of
one hardened partition (`lane_pair`: two lanes and eight 256x128 SRAM macros)
under the top (`obu_top`), with full scan on four staggered shift phases and
memory BIST. Since release 1.1 the SRAMs and the register banks are clocked
only in the cycles that use them.

![lane_pair after routing: eight SRAMs in four facing pairs along the south edge, the lanes' logic in the strip above](doc/lane_pair_layout.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, the
notes for chip integration are `doc/integration.rst`, and the scan and BIST
test protocol is `doc/test_protocol.rst`.
Runs that decided something are recorded in `runs/`.

## Status

**Release 1.1** is commit 4262d6d; the commits after it change only CI's
placed check and the documents. It gates the clocks of the 64 SRAM macros and of the register
banks of both levels (the specification's "Clock gating"), and draws
176.6 mW in the sustained workload, against 311 mW in release 1.0 and a
target of at most 218 mW. Its RTL is frozen at commit c160f47, and its
layouts are those of lane_pair-11 and obu_top-25 at commit 7b79bc0,
whose sign-off runs and own checks give the figures below unless a row names
another run. From a clean checkout of commit 4262d6d, with an empty build folder at
eight threads, `make release` rebuilt both levels, and the sign-off command
said SIGNOFF PASS with `--release` on each (lane_pair 29 checks passed,
obu_top 30), every own check passed, and `make handoff` built and read back
every view (run release-1.1 in `runs/`); its figures equal those of the
runs named in the table. `tb/pending` holds no item. The partition's
outline stays at a core of 155.52 x 103.68 um (die 157.68 x 105.84 um), and
the top's die at 731.70 x 264.60 um.

**Release 1.0** is commit a97da7c (run release-1.0 in `runs/`). It still
builds from a checkout of that commit, and its figures are in
`doc/release_notes.rst`.

What stays open, none of it a sign-off item:

- The lane's unit bench fails its BIST case, a listed miss
  (`checks/listed_misses.tsv`) that CI reports by name: the bench drives its
  BIST inputs with blocking assignments just after the clock edge, and the
  SRAM wrappers' and compare registers' gated clocks, one simulation step
  later, take the new values. In the partition these inputs come from
  registers, and the partition's and the top's benches pass their BIST runs.
  The bench is locked, so it was not changed.
- Mutants that survive the locked testbench. At the top (29 of 30, 20 of 20 control):
  bit 2 of the south row's lane number stuck at 0 where the resolver's size table selects the row of a report, in the logic of the table's overflow flags; no run of the locked bench makes that flag reach a port. In the partition (28 of 30, 18 of 20 control): the coder's
  `high_odd` stuck at 1, which no run reaches; the tile buffer's write enable
  stuck high in the SRAM wrapper's multiplexer, which turns each tile read
  into a write that the SRAM model answers with the old word, onto a word
  never read again; and the control mutants 93 (a BIST command decoded as a
  write as well) and 99 (lane 1's low tile macro's write enable stuck high),
  which release 1.0 already listed for the same reason.
- A gate enable stuck open changes only power, and the mutant check's proof
  cannot model the clock gate cell, so such a mutant counts as a survivor.
- The literal-counter reset mutant of the project's own probe is caught on
  15 of 16 lanes.
- The top's register banks are spread over several leaves of the tree each,
  so the layout gives their gates 781 copies, one for each leaf (see the
  specification's "Clock gating").
- The SRAM model has a typical view only and no layout, so SRAM timing, power
  and drop are estimates.
- The hand-off's timing models are written in func mode only, so the scan
  ports are not modelled in shift mode, and the typical model is checked for
  its names, ports and corner order only.
- The interface guide leaves some test timing unstated (the spacing of the
  launch and capture pulses, the reset levels during shift and capture, and
  whether `bist_mode` may change with the clocks running); the test protocol
  says so.
- The register port's registers sit in the east strip, not at the west edge
  (see the specification's floorplan).

| Work | State |
|---|---|
| Specification, interface guide, review table | done (`doc/`); the clock gating reviewed in P1 to P4 and C1 to C9 |
| Reference model and 13 test cases | done, self-test and round trips pass |
| RTL, both levels, full size | frozen at commit c160f47 for release 1.1; `LanesPerPair` = 2 |
| Top-level testbench, 12 runs (locked) | all pass, 7.2229 symbols/ns; coverage 99.8% of lines, 99.3% of branches; mutants of the top 29 of 30, 20 of 20 control, of the partition 28 of 30 and 18 of 20 control |
| Constraints for func, shift and bist | done |
| Partition: scan, tree, route, GDS, views | done; SIGNOFF PASS (lane_pair-11), and with the release bars in release-1.1 |
| Top: scan, tree, route, GDS | done; SIGNOFF PASS (obu_top-25), and with the release bars in release-1.1 |
| Equivalence of the placed netlists with the RTL | both levels proved equal (`make equiv-lane_pair`, `make equiv-obu_top`) |
| Clock insertion through the hierarchy | met, nominal and late-derated, with the gates in the tree (project's clock script) |
| Project's own scripts | all pass on the layouts of release 1.1; each seen to fail once on a bad input |
| Hand-off views of both levels | built and read back by `make handoff` in release-1.1; see `doc/integration.rst` |
| CI | a clean clone of commit 53eebbe passes in 11.8 minutes (below) |

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Power, sustained workload | at most 218 mW at the top, the SRAM addition kept at 1.4 mW an instance | 176.6 mW (release 1.0: 310.7 mW); partition 21.12 mW (37.51 mW) | sign-off, obu_top-25 and lane_pair-11 |
| Throughput while tiles are open | at least 7.2 symbols/ns | 7.2229 symbols/ns (whole run 4.2677) | testbench, run workload, obu_top-25 |
| Setup, slow corner, func and bist | no violation | partition +0.043 ns; top +0.097 ns | lane_pair-11, obu_top-25 |
| Hold, fast corner, every mode | no violation | partition +0.006 ns; top +0.023 ns | lane_pair-11, obu_top-25 |
| Setup, shift mode | no violation | partition +2.338 ns; top +0.033 ns | lane_pair-11, obu_top-25 |
| Flat timing across both levels, every mode and corner | no violation | setup +40.5 ps slow (shift; +43.1 ps in func and bist), hold +21.4 ps fast; every clock gate enable timed in func, setup +226.9 ps slow, hold +62.1 ps fast | own flat timing script, obu_top-25 |
| Core clock insertion through the hierarchy | at most 600 ps, from the `core_clk` pin at the slow corner | 490.7 ps nominal, 529.7 ps late-derated (slow); 354.9 and 382.7 ps (fast); to the latest register or SRAM clock pin, gates in the tree | own clock script, obu_top-25 |
| Top tree to the partition clock pins | at most 300 ps, 40 ps across the pins | 251.4 ps to the latest pin (267.5 late-derated), 13.8 ps across them (slow) | own clock script, obu_top-25 |
| Partition tree | at most 270 ps, 50 ps of skew | 239.3 ps, 26.5 ps of skew (slow, worst copy, SRAMs included) | own clock script, obu_top-25 |
| Skew through the hierarchy | at most 100 ps | 62.2 ps nominal, 68.0 ps late-derated (slow); 52.5 and 59.4 ps (fast); over every register and SRAM of both levels | own clock script, obu_top-25 |
| SLVT share, every level | at most 28% of cells | 5.45% of 192,879 cells | own Vt script, obu_top-25 |
| Partition utilization and outline | outline of release 1.0, at most 52.5% | 48.45% at the floorplan (sign-off's figure, macros included, 87.2% after routing); core 155.52 x 103.68 um | floorplan check, lane_pair-11 |
| Channels between partitions | at most 12 um | 10.80 to 10.90 um; die 731.70 x 264.60 um | floorplan check, obu_top-25 |
| Layers | partition M1 to M6, top M7, M8 and M9 supplies | met | routing check, lane_pair-11, obu_top-25 |
| Static drop, functional workload | partition 0.6%, top 1.8% (2.4% in all), at 1.25 times the larger workload | partition 0.39%; top 0.83% (release 1.0: 1.48%) | lane_pair-11, obu_top-25 |
| Static drop, shift workload | the same | partition 0.23% VDD, 0.22% VSS; top 0.30% VDD and 0.24% VSS (0.38% and 0.30% at 1.25 times the power); shift power 57.4 mW with the macros at their idle 0.3 mW | own drop script, obu_top-25 |
| Scan chains | 32, lengths within 5% | 32 of 842 to 844 flops; the shift simulation passes every chain, and each capture pulse leaves the cells behind closed gates as they were | own chain and shift scripts, obu_top-25 |
| Memory BIST on the final netlist | every macro passes; a stuck bit is found and named | every macro passes in 2,588 cycles; the stuck bit of macro 46 is found and named | own BIST simulation, obu_top-25 |
| DRC | no rule broken beyond those a stock block breaks | no marker outside those rules; the deck's markers in them are counted below | lane_pair-11, obu_top-25 |
| LVS | every pin and port on its net | pass at both levels (wires traced to the cells' pins; no device extraction in the kit) | lane_pair-11, obu_top-25 |
| Cells | about 207,000 and 64 macros | 140,618 over both levels in sign-off's count (partition 15,443, top's own 17,116), 192,879 after layout | synthesis and own Vt script, obu_top-25 |

## DRC, LVS, antennas and checks that do not apply

The kit has no sign-off DRC deck. The sign-off command runs the flow's
KLayout deck (258 rules) on 10 um windows of the GDS, 36 of the partition's
176 and 400 of the top's 1,998, and fails on any marker in a rule that the
kit's stock blocks do not break. The markers in rules that stock blocks also
break are counted and not judged. In lane_pair-11 and obu_top-25 the deck left 13,254 such
markers in the partition, in 11 rules (V5.M6.AUX.2 4,377, V4.M5.AUX.2 4,059, V2.M3.AUX.2
1,427, LIG.S.4-5 1,194, M1.S.2 1,173, M4.S.5 659, V0.S.1 179, M5.S.5 172, M4.S.3 6,
M4.S.4 6, LIG.LISD.S.7 2), and 477,521 in the top, in 14 rules (V7.M8.AUX.2 316,022,
V6.M7.AUX.2 56,995, V4.M5.AUX.2 35,123, V5.M6.AUX.2 31,963, V2.M3.AUX.2 11,642, M1.S.2
8,802, LIG.S.4-5 8,774, M4.S.5 4,210, V0.S.1 1,555, M5.S.5 1,081, LIG.LISD.S.7 904,
GATE.S.1 352, M4.S.3 67, M4.S.4 31). Release 1.0 left 12,853 in 10 rules and 466,319
in 14. No marker lay in any other rule, and the router left no violation. The
markers are listed in `build/signoff/LEVEL/drc/violations.txt` after a
sign-off run. The kit has no LVS deck either, so LVS traces the GDS's metal
and vias to the pins of every cell, supplies included, and extracts no
device; at the top the partitions are traced to their pins and checked
inside by their own run.

The sign-off command reports some checks as not applicable, each with its
reason. These are its reasons in the runs of both releases:

| Check | Level | Reason |
|---|---|---|
| antenna | both | The kit's technology LEF has no antenna rules, so there is nothing to check. |
| frozen | both | No ECO was made, so the configuration freezes no database. |
| rebuilt | both | No view is committed: the hand-off views are built by `make handoff` and never committed. |
| faults | both | No fault special to this project is listed. The command's general faults were tried on the command itself, and each of the project's own checks is seen to fail on a bad input by `make checks-selftest`. |
| levels | lane_pair | The partition holds no hardened block, only the SRAM, which is a black box with its LEF and Liberty. |
| goals | lane_pair | Not applicable before the outline goal joined the limits at RTL freeze (up to lane_pair-08); later runs judge `die_area_um2` (16,689 um2) and pass. |
| record | both | Not applicable in the runs that wrote their figures with `--record`: obu_top-22 for release 1.0, and lane_pair-11 and obu_top-25 for release 1.1. The release runs compare them. |

## Using the repository

| Command | What it does |
|---|---|
| `make model` | reference model self-test, and the test cases written again |
| `make units` | unit testbenches of the lane, the partition and the packer |
| `make units-ci` | the same, with the lane bench's listed miss reported by name (`checks/listed_misses.tsv`) and any other failure failing |
| `make equiv-lane_pair`, `make equiv-obu_top` | each level's placed netlist proved equal to its RTL |
| `make bench` | the top-level testbench, every run |
| `make place-lane_pair`, `make place-obu_top` | synthesis, floorplan and global placement of a level |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the project's own checks; steps that are independent run side by side |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each read back, with a manifest (see `doc/integration.rst`) |
| `make release` | `make signoff` with the release bars (`--release`), then `make handoff` |
| `make checks-selftest`, `make handoff-selftest`, `make handoff-liberty-selftest`, `make handoff-scan-selftest` | each own check and each hand-off check run on a bad input, which it must refuse |
| `make pictures` | the committed pictures of the routed top and of the drop maps |
| `make ci` | what CI runs, one step after another; `make -j 3 -k ci` runs three steps at a time, as CI does |

The test command is `bash .ci/run`.

CI runs the steps of `make ci` three at a time, with each tool run pinned to
four threads, and writes the log of each step to `build/ci/`. Its log ends
with a table of the steps, their start and end in minutes from the start of
CI, their results and their logs. A step that fails fails CI, and the steps
that wait on it are listed as not run. You can see this with
`CI_STEPS="model pair-place pair-checks" SYNTH=false bash .ci/run`, in which
synthesis fails, the partition's checks are not run, and CI exits 1.

A clean clone of commit 53eebbe took 11.8 minutes with two steps at a time (`CI_JOBS=2`), beside the release run of release 1.1, and every step passed, the units step naming the lane bench's listed miss. Before release 1.1, clean clones took 10.6 minutes (commit 0ae6a5a), 8.9 minutes (commit
f1bd595), 7.7 minutes (commit 34cb816) and 8.9 minutes (commit 43d63d5) at
four threads, each with other work on the machine. The same checks one
after another took 16.9 minutes at commit 97863b4, when the sign-off command
still took all 15 cores. The top's mutant check sets the time, and the other
steps finish beside it, as the table of the f1bd595 run shows (minutes from
the start of CI).

| Step | What it runs | Start | End | Minutes |
|---|---|---|---|---|
| top-mutants | the top's mutant check | 0.0 | 8.9 | 8.9 |
| pair-place | the partition's synthesis, floorplan and global placement | 0.0 | 0.8 | 0.8 |
| model | the model's test cases against the committed ones | 0.0 | 0.2 | 0.2 |
| units | the unit benches | 0.2 | 0.6 | 0.4 |
| top-signoff | lock, design, bench and coverage of the top | 0.6 | 2.7 | 2.1 |
| top-synth | the placed partition's views and the top's synthesis | 0.8 | 1.4 | 0.6 |
| top-early | the top's early sign-off run | 1.4 | 4.5 | 3.1 |
| pair-early | the partition's early sign-off run | 2.7 | 5.7 | 3.0 |
| pair-equivalence | the placed partition against its RTL | 4.5 | 4.7 | 0.2 |
| pair-checks | the partition's placed checks in every mode and its floorplan check | 4.7 | 4.9 | 0.2 |
| check-test | the floorplan check on a wrong layer setting | 4.9 | 4.9 | 0.0 |

Synthesis, the layout stages and the benches' programs follow the content of
the project's files rather than their dates. Each file that a stage reads has
a SHA-256 stamp in `build/stamps/`, which is written again only when the hash
changes, so a fresh checkout over a kept build folder redoes nothing that its
sources have not changed. After `git ls-files | xargs touch`, `make -n
place-lane_pair` prints only the stamp checks, and a changed constraint file
redoes synthesis and each stage after it. Files of the kit keep their dates.

Build results go to `build/`, which is never committed. The tools that run
each step, with their versions, are listed in `tools/README.rst`, and every
command that names them is in `tools/`. The project also needs the sign-off
command `signoff` (1.6 or later), which judges the design: only its verdict
SIGNOFF PASS counts as signed off. Verilator, OpenROAD-flow-scripts with the
ASAP7 platform, OpenSTA (`sta`, for the flat timing check) and KLayout must
be installed as well.
