# Luzon-OBU

Luzon-OBU is the entropy stage of a cloud transcoding ASIC: an AV1 tile entropy
encoder and OBU packer in ASAP7 at 900 MHz. Sixteen tile lanes take AV1 symbols
over 32-bit links, code each tile with the AV1 multi-symbol range coder and
store its bytes. The top resolves the tile and OBU sizes and writes every frame
as a temporal unit onto one 128-bit output stream. The block is eight copies of
one hardened partition (`lane_pair`: two lanes and eight 256x128 SRAM macros)
under the top (`obu_top`), with full scan on four staggered shift phases and
memory BIST.

![lane_pair after routing: eight SRAMs in four facing pairs along the south edge, the lanes' logic in the strip above](doc/lane_pair_layout.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, the
notes for chip integration are `doc/integration.rst`, and the scan and BIST
test protocol is `doc/test_protocol.rst`.
Runs that decided something are recorded in `runs/`.

## Status

**Release 1.0** is commit a97da7c. From a clean checkout of it, with an
empty build folder and every tool at eight threads, `make release` rebuilt
both levels to GDS, ran the sign-off command with the release bars on each,
ran every one of the project's own checks and built every hand-off view and
read it back (run release-1.0 in `runs/`). Both levels say SIGNOFF PASS with
`--release`: the partition `lane_pair` (29 checks passed, its outline goal
among them) and the top `obu_top` (30 passed). Every own check passed. The
figures below come from that run unless a row names another.
`signoff/pending` holds no item. The RTL is frozen as it stands at commit
3c4b08a, the partition's outline is fixed at a core of 155.52 x 103.68 um
(die 157.68 x 105.84 um), and the top's die is 731.70 x 264.60 um.

What stays open, none of it a sign-off item:

- One mutant of the top survives: the BIST controller's record of which
  partitions have reported. The reports arrive in a fixed order, so the
  changed record never reaches a port.
- Two control mutants of the partition survive: a BIST command decoded as a
  write as well, and the write enable of lane 1's low tile macro stuck high.
  The SRAM model returns the old word on a read that also writes, and every
  such write lands on a word that is never read again.
- The literal-counter reset mutant of the project's own probe is caught on
  15 of 16 lanes.
- Synthesis infers no clock gates, because every register is behind a clock
  mux.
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
| Specification, interface guide, review table | done (`doc/`) |
| Reference model and 13 test cases | done, self-test and round trips pass |
| RTL, both levels, full size | frozen at commit 3c4b08a; `LanesPerPair` = 2 |
| Top-level testbench, 12 runs | all pass in about 34 s, the `bist` run with a stuck bit planted in one macro and then in each partition; coverage 99.8% of lines, 99.3% of branches; mutants of the top 29 of 30 (96.7%) and 20 of 20 control, of the partition 30 of 30 and 18 of 20 control |
| Constraints for func, shift and bist | done |
| Partition: scan, tree, route, GDS, views | done; SIGNOFF PASS with the release bars (release-1.0) |
| Top: scan, tree, route, GDS | done; SIGNOFF PASS with the release bars (release-1.0) |
| Clock insertion through the hierarchy | met, nominal and late-derated (project's clock script) |
| Project's own scripts | all pass in release-1.0; each seen to fail once on a bad input |
| RTL freeze | declared, commit 3c4b08a; outline fixed and judged as a goal |
| Hand-off views of both levels | built and read back by `make handoff` in release-1.0; see `doc/integration.rst` |
| CI | 7.7 to 10.6 minutes for a clean clone at four threads (below) |

The layouts of release-1.0 are those of lane_pair-08 and obu_top-22 again:
the rebuild from a clean checkout gave the same figures, and the record
check found every main figure equal to its recorded value.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput while tiles are open | at least 7.2 symbols/ns | 7.2229 symbols/ns (whole run 4.2677) | testbench, run workload, release-1.0 |
| Setup, slow corner, func and bist | no violation | partition +0.046 ns; top +0.041 ns | release-1.0 |
| Hold, fast corner, every mode | no violation | partition +0.007 ns; top +0.015 ns | release-1.0 |
| Setup, shift mode | no violation | partition +2.340 ns; top +0.035 ns | release-1.0 |
| Flat timing across both levels, every mode and corner | no violation | setup +40.5 ps slow, hold +15.8 ps fast, in func, shift and bist; port paths left to each level's sign-off | own flat timing script, release-1.0 |
| Core clock insertion through the hierarchy | at most 600 ps, from the `core_clk` pin at the slow corner | 488.0 ps nominal, 527.6 ps late-derated (slow); 357.4 and 384.9 ps (fast); to the latest register or SRAM clock pin | own clock script, release-1.0 |
| Top tree to the partition clock pins | at most 330 ps, 40 ps across the pins | 249.6 ps to the latest pin (265.7 late-derated), 12.9 ps across them (slow) | own clock script, release-1.0 |
| Partition tree | at most 240 ps, 50 ps of skew | 222.5 ps, 15.7 ps of skew (slow, worst copy, SRAMs included) | own clock script, release-1.0 |
| Skew through the hierarchy | at most 100 ps | 65.1 ps nominal, 72.3 ps late-derated (slow); 53.8 and 59.2 ps (fast); over every register and SRAM of both levels | own clock script, release-1.0 |
| SLVT share, every level | at most 28% of cells | 3.29% of 199,579 cells | own Vt script, release-1.0 |
| Partition utilization and outline | 52%, 1:1.5 | 51.9% at the floorplan (sign-off's figure, macros included, 87.6% after routing); core 155.52 x 103.68 um | floorplan check, release-1.0 |
| Channels between partitions | at most 12 um | 10.80 to 10.90 um; die 731.70 x 264.60 um | floorplan check, release-1.0 |
| Layers | partition M1 to M6, top M7, M8 and M9 supplies | met | routing check, release-1.0 |
| Static drop, functional workload | partition 0.6%, top 1.8% (2.4% in all) | partition 0.49%; top 1.20% VDD, 1.48% VSS | release-1.0 |
| Static drop, shift workload | the same | partition 0.18%, top 0.26% VDD and 0.20% VSS (0.32% and 0.25% at 1.25 times the power) | own drop script, release-1.0 |
| Scan chains | 32, lengths within 5% | 32 of 842 to 844 flops; the shift simulation passes every chain | own chain and shift scripts, release-1.0 |
| Memory BIST on the final netlist | every macro passes; a stuck bit is found and named | every macro passes in 2,588 cycles; the stuck bit of macro 46 is found and named | own BIST simulation, release-1.0 |
| DRC | no rule broken beyond those a stock block breaks | no marker outside those rules; the deck's markers in them are counted below | release-1.0 |
| LVS | every pin and port on its net | pass at both levels (wires traced to the cells' pins; no device extraction in the kit) | release-1.0 |
| Cells | about 207,000 and 64 macros | 154,876 over both levels in sign-off's count (partition 16,817, top's own 20,340), 199,579 after layout | synthesis and own Vt script, release-1.0 |

## DRC, LVS, antennas and checks that do not apply

The kit has no sign-off DRC deck. The sign-off command runs the flow's
KLayout deck (258 rules) on 10 um windows of the GDS, 36 of the partition's
176 and 400 of the top's 1,998, and fails on any marker in a rule that the
kit's stock blocks do not break. The markers in rules that stock blocks also
break are counted and not judged. In release-1.0 the deck left 12,853 such
markers in the partition, in 10 rules (V5.M6.AUX.2 4,160, V4.M5.AUX.2 3,987, V2.M3.AUX.2
1,424, LIG.S.4-5 1,220, M1.S.2 1,203, M4.S.5 688, M5.S.5 128, GATE.S.1 33,
M4.S.3 9, M4.S.4 1), and 466,319 in the top, in 14 rules
(V7.M8.AUX.2 309,364, V6.M7.AUX.2 55,886, V4.M5.AUX.2 34,883, V5.M6.AUX.2
30,144, V2.M3.AUX.2 11,814, M1.S.2 9,032, LIG.S.4-5 8,973, M4.S.5 3,724,
M5.S.5 1,060, LIG.LISD.S.7 876, GATE.S.1 264, V0.S.1 219, M4.S.3 61, M4.S.4
19). No marker lay in any other rule, and the router left no violation. The
markers are listed in `build/signoff/LEVEL/drc/violations.txt` after a
sign-off run. The kit has no LVS deck either, so LVS traces the GDS's metal
and vias to the pins of every cell, supplies included, and extracts no
device; at the top the partitions are traced to their pins and checked
inside by their own run.

The sign-off command reports some checks as not applicable, each with its
reason. These are its reasons in release-1.0 and the runs before it:

| Check | Level | Reason |
|---|---|---|
| antenna | both | The kit's technology LEF has no antenna rules, so there is nothing to check. |
| frozen | both | No ECO was made, so the configuration freezes no database. |
| rebuilt | both | No view is committed: the hand-off views are built by `make handoff` and never committed. |
| faults | both | No fault special to this project is listed. The command's general faults were tried on the command itself, and each of the project's own checks is seen to fail on a bad input by `make checks-selftest`. |
| levels | lane_pair | The partition holds no hardened block, only the SRAM, which is a black box with its LEF and Liberty. |
| goals | lane_pair | Not applicable before the outline goal joined the limits at RTL freeze (up to lane_pair-08); release-1.0 judges `die_area_um2` (16,689 um2) and passes. |
| record | obu_top | Not applicable only in obu_top-22, which wrote its figures with `--record`; release-1.0 compares them and passes. |

## Using the repository

| Command | What it does |
|---|---|
| `make model` | reference model self-test, and the test cases written again |
| `make units` | unit testbenches of the lane, the partition and the packer |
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

Clean clones took 10.6 minutes (commit 0ae6a5a), 8.9 minutes (commit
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
