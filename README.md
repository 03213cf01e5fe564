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

**Release 1.2** is commit aecc186, with base commit 4262d6d. It lets a frame leave its temporal unit open (`FRAME_CFG` bit 17 and
`STATUS` bit 5, see `doc/release_notes.rst`), made on the top as a functional ECO in metal alone. The top's base layout is
built from release 1.1's netlist of the top (commit 4262d6d), which is kept in
`flow/base/obu_top.v.gz` with the target that writes it again
(`make base-netlist`), and carries spare cells at both levels. The patch in
`eco/tu_open.patch` adds 22 gates and 4 flops at the base netlist's own nets
and is proved equal to the new RTL (`make eco-proof`) before any layout work.
The ECO stage (`make eco-obu_top`) maps each new cell onto the nearest free
spare of the routed base, reconnects, and routes only the touched nets again.
The partition's RTL is that of release 1.1, and its layout now has spares too.
The RTL is frozen at commit 871e365. The layouts are those of lane_pair-12,
obu_top-base-3 (the base) and obu_top-27 (the ECO) at commit 4a3f684, whose
sign-off runs and own checks give the figures below unless a row names
another run.

From a clean checkout of commit 069001e, with an empty build folder at eight
threads, `make release` rebuilt the base and applied the ECO with the same
layouts, byte for byte, and the sign-off command said SIGNOFF PASS with
`--release` on the partition (29 checks passed), on the ECO's top (31, with
`frozen` and `record` judged) and on the base (30). Every own check passed on
the ECO's and on the base's layouts, and `make drop` gave the figures below
(run release-1.2 in `runs/`). Its hand-off failed in two read-back scripts
that did not expect the spare cells' open outputs. Commit aecc186 fixes both
and differs from 069001e in nothing else but documents, and `make handoff`
at aecc186 on that run's build folder built and read back every view, the
port slack comparison included. `tb/pending` holds one item,
the tool item of the drop below.

**Release 1.1** is commit 4262d6d. It gates the clocks of the 64 SRAM macros
and of the register banks of both levels, and draws 176.6 mW in the
sustained workload, against 311 mW in release 1.0. From a clean checkout of
it, `make release` rebuilt both levels and passed the release bars at both
(run release-1.1 in `runs/`). Its figures are in `doc/release_notes.rst`.

**Release 1.0** is commit a97da7c (run release-1.0 in `runs/`). Both earlier
releases still build from a checkout of their commits.

What stays open, none of it a sign-off item:

- The sign-off command's drop check on the specification's basis (`make
  drop`) draws each partition's whole current at one node at the
  partition's centre, while a partition takes it over its 20 supply straps a
  rail under the top's M7 grid. There the top reads 1.82% on VSS at `u_pair_2`'s node and 1.48% on VDD at 377.5 mW, over its
  1.8% share, and the row `obu_top_drop:ir:drop/VSS` in `tb/pending` keeps it
  open as a tool item. The project's own check of the top's cells in the same
  run (`make check-drop-cells`) stands in and reads at most 0.59% on VDD and 0.72% on VSS (0.73% and 0.90% at 1.25 times the power). The drop on
  release 1.1's basis, which the sign-off runs judge, passes at both levels.
- The four flops of the ECO are spare scan flops that are stitched into no
  chain, so scan tests neither them nor the gates that only they observe. The
  chains and the `scan/` definition are those of the base.
- Mutants that survive the testbench. At the top, obu_top-27 caught 30 of 30
  and 20 of 20 control mutants, and proved mutant 14 equivalent: the
  resolver's comparison that matches a report of the south row to a lane,
  with bit 2 of the row's lane number stuck at 0, in the logic of the
  overflow flags. In obu_top-26 and obu_top-base-3 its proof did not finish
  within its 20 s of CPU, and it counted as a survivor (29 of 30). In a
  simulation with the change made by hand in a copy of the RTL, run `limits`
  fails for lanes 6, 7, 14 and 15 and passes for lanes 2, 3, 10 and 11. The
  flag register of such a lane is clocked only in the cycles in which that
  lane itself reports, and the south row reports one lane at a time, so the
  changed match never reaches it. In the partition (28 of 30, 18 of 20
  control) four survive. The coder's `high_odd` stuck at 1 is an equivalent
  mutant: the sum that the coder halves is always even, so a term forced to
  1 is dropped by the halving. A model of the coder's arithmetic over every
  operand, and a simulation of the coder against the mutant for 4,000,000
  random cycles, found no difference; neither is a check of the repository.
  The tile buffer's write enable stuck high in the SRAM wrapper's
  multiplexer (mutants 31 and 99) turns each tile read into a write of the
  same address, which the SRAM model answers with the old word, and every
  such word is written again before it is next read. Control mutant 93 (a
  BIST command decoded as a write as well) writes on a BIST read the value
  that the march expects. A testbench that sees these would need a fault
  model that changes the stored word, or an assertion on the macros' write
  enables, which this release does not add.
- Two cases of the changed specification are not tested: a `go` lost inside
  a unit, and a frame queued during an abort (see the review's D17).
- A gate enable stuck open changes only power, and the mutant check's proof
  cannot model the clock gate cell, so such a mutant counts as a survivor.
- The literal-counter reset mutant of the project's own probe is caught on
  15 of 16 lanes.
- The top's register banks are spread over several leaves of the tree each,
  so the layout gives their gates several copies, one for each leaf (see the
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

The lane's unit bench no longer fails its BIST case. It drives its BIST
inputs after the clock edge, as it drives its other inputs, and the case
passes with the same checks, so `checks/listed_misses.tsv` is empty.

| Work | State |
|---|---|
| Specification, interface guide, review table | done (`doc/`); release 1.2 reviewed in E1 to E5 and D1 to D17 |
| Reference model and 15 test cases | done, self-test and round trips pass; units of two and three frames and drops inside a unit added |
| RTL, both levels, full size | frozen at commit 871e365 for release 1.2; the partition's RTL is release 1.1's |
| Top-level testbench, 12 runs | all pass, 7.2229 symbols/ns; coverage 99.8% of lines, 99.3% of branches; mutants of the top 30 of 30 and 20 of 20 control in obu_top-27, of the partition 28 of 30 and 18 of 20 control |
| Base netlist and functional patch | release 1.1's netlist of the top kept with its generator; the patch (22 gates, 4 flops, 6 moves) proved equal to the new RTL (`make eco-proof`) |
| Constraints for func, shift and bist | done, shared by the base and the ECO |
| Partition: spares, scan, tree, route, GDS, views | done; SIGNOFF PASS (lane_pair-12) |
| Top base: spares, scan, tree, route, GDS | done; SIGNOFF PASS (obu_top-base-3) |
| Top ECO on the routed base, metal only | done; SIGNOFF PASS with `[frozen]` passing (obu_top-27) |
| Equivalence of the placed netlists with the RTL | both levels proved equal by the sign-off runs' `equiv` and `rtl` checks |
| Clock insertion and skew through the hierarchy | met after the ECO, nominal and late-derated (project's clock script) |
| Project's own scripts | all pass on the ECO's layouts; each seen to fail once on a bad input |
| Drop on the specification's basis | partition passes; the top is a tool item (see above) |
| Hand-off views of both levels | built and read back by `make handoff` at aecc186 on the release run's layouts; see `doc/integration.rst` |
| CI | a clean clone of commit 069001e passes in 12.6 minutes (below) |

## Targets and measured results

The figures are those of release 1.2's layouts after the ECO (lane_pair-12
and obu_top-27), and of the base (obu_top-base-3) where a row names it.
`doc/release_notes.rst` gives release 1.1's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Power, sustained workload | at most 218 mW at the top, the SRAM addition kept at 1.4 mW an instance | 175.3 mW (release 1.1: 176.6 mW); partition 20.97 mW (21.12 mW); base 175.3 mW | sign-off, obu_top-27, lane_pair-12, obu_top-base-3 |
| Throughput while tiles are open | at least 7.2 symbols/ns | 7.2229 symbols/ns (whole run 4.2677) | testbench, run workload |
| Setup, slow corner, func and bist | no violation | partition +0.053 ns; top +0.057 ns (base +0.057 ns) | lane_pair-12, obu_top-27 |
| Hold, fast corner, every mode | no violation | partition +0.010 ns; top +0.011 ns (base +0.010 ns) | lane_pair-12, obu_top-27 |
| Setup, shift mode | no violation | partition +2.342 ns; top +0.036 ns (base +0.036 ns) | lane_pair-12, obu_top-27 |
| Flat timing across both levels, every mode and corner | no violation | setup +41.0 ps slow (shift; +52.9 ps in func and bist), hold +20.9 ps fast; every clock gate enable timed in func, setup +230.5 ps slow, hold +50.7 ps fast | own flat timing script, obu_top-27 |
| Core clock insertion through the hierarchy | at most 600 ps, from the `core_clk` pin at the slow corner | 491.1 ps nominal, 530.9 ps late-derated (slow); 348.6 and 375.5 ps (fast); to the latest register or SRAM clock pin, gates in the tree | own clock script, obu_top-27 |
| Top tree to the partition clock pins | at most 300 ps, 40 ps across the pins | 249.9 ps to the latest pin (266.0 late-derated), 15.5 ps across them (slow) | own clock script, obu_top-27 |
| Partition tree | at most 270 ps, 50 ps of skew | 233.5 ps, 19.4 ps of skew (slow, worst copy, SRAMs included) | own clock script, obu_top-27 |
| Skew through the hierarchy | at most 100 ps | 64.7 ps nominal, 71.7 ps late-derated (slow); 50.5 and 55.6 ps (fast); over every register and SRAM of both levels, the ECO's flops included | own clock script, obu_top-27 |
| SLVT share, every level | at most 28% of cells | 5.31% of 192,593 cells, spares left out | own Vt script, obu_top-27 |
| Partition utilization and outline | outline of release 1.0, at most 52.5% | 48.45% at the floorplan, spares left out (sign-off's figure after routing 87.2%, macros included); core 155.52 x 103.68 um | floorplan check, lane_pair-12 |
| Channels between partitions | at most 12 um | 10.80 to 10.90 um; die 731.70 x 264.60 um | floorplan check, obu_top-27 |
| Layers | partition M1 to M6, top M7, M8 and M9 supplies | met | routing check, lane_pair-12, obu_top-27 |
| Frozen base | base layers, pins, ports and outline of the base kept by the ECO | 0 changes in each | sign-off's `frozen`, obu_top-27 |
| Static drop, functional workload, release 1.1's basis (each SRAM's Liberty power and 1.4 mW, whole run) | partition 0.6%, top 1.8% (2.4% in all), at 1.25 times the larger workload | partition 0.24% VDD, 0.22% VSS; top 0.67% VDD, 0.83% VSS | lane_pair-12, obu_top-27 |
| Static drop, functional workload, the specification's basis (every active SRAM at 4 mW or more, while every tile is open) | the same | partition 0.244% VDD, 0.224% VSS at 46.24 mW (0.305% and 0.281% at 1.25 times); top 377.5 mW; the top's own cells 0.585% VDD, 0.716% VSS (0.731% and 0.895% at 1.25 times), the sign-off command's node at each partition 1.48% VDD and 1.82% VSS (a tool item, see above) | `make drop`, on the layouts of obu_top-27 |
| Static drop, shift workload | the same | partition 0.215% VDD, 0.195% VSS; top 0.313% VDD, 0.260% VSS (0.392% and 0.325% at 1.25 times the power); shift power 57.4 mW | own drop script, obu_top-27 |
| Scan chains | 32, lengths within 5% | 32 of 842 to 844 flops; the shift simulation passes every chain, 52,628 bits compared; the ECO's flops are on no chain | own chain and shift scripts, obu_top-27 |
| Memory BIST on the final netlist | every macro passes; a stuck bit is found and named | every macro passes in 2,588 cycles; the stuck bit of macro 46 is found and named | own BIST simulation, obu_top-27 |
| DRC | no rule broken beyond those a stock block breaks | no marker outside those rules | lane_pair-12, obu_top-27 |
| LVS | every pin and port on its net | pass at both levels (wires traced to the cells' pins; no device extraction in the kit) | lane_pair-12, obu_top-27 |
| Cells | about 207,000 and 64 macros | 140,527 over both levels in sign-off's count (partition 15,443, the top's own 16,983 from the new RTL), 192,593 after layout, spares left out | synthesis and own Vt script, obu_top-27 |

## DRC, LVS, antennas and checks that do not apply

The kit has no sign-off DRC deck. The sign-off command runs the flow's
KLayout deck (258 rules) on 10 um windows of the GDS, 36 of the partition's
176 and 400 of the top's 1,998, and fails on any marker in a rule that the
kit's stock blocks do not break. The markers in rules that stock blocks also
break are counted and not judged. In lane_pair-12 and obu_top-27 the deck
left 12,826 such markers in the partition, in 11 rules, and 473,788 in the
top, in 14 rules (obu_top-base-3: 473,708). Release 1.1 left 13,254 and
477,521, and release 1.0 12,853 and 466,319. No marker lay in any other rule, and the router left no violation. The
markers are listed in `build/signoff/LEVEL/drc/violations.txt` after a
sign-off run. The kit has no LVS deck either, so LVS traces the GDS's metal
and vias to the pins of every cell, supplies included, and extracts no
device; at the top the partitions are traced to their pins and checked
inside by their own run.

The sign-off command reports some checks as not applicable, each with its
reason. These are its reasons in the runs of the three releases:

| Check | Level | Reason |
|---|---|---|
| antenna | both | The kit's technology LEF has no antenna rules, so there is nothing to check. |
| frozen | lane_pair, obu_top-base | No ECO was made at these levels, so their configurations freeze no database. The ECO's top judges it and passes. |
| rebuilt | both | No view is committed: the hand-off views are built by `make handoff` and never committed. |
| faults | both | No fault special to this project is listed. The command's general faults were tried on the command itself, and each of the project's own checks is seen to fail on a bad input by `make checks-selftest`. |
| levels | lane_pair | The partition holds no hardened block, only the SRAM, which is a black box with its LEF and Liberty. |
| goals | lane_pair | Not applicable before the outline goal joined the limits at RTL freeze (up to lane_pair-08); later runs judge `die_area_um2` (16,689 um2) and pass. |
| record | every level | Not applicable in the runs that wrote their figures with `--record`: obu_top-22 for release 1.0, lane_pair-11 and obu_top-25 for release 1.1, and lane_pair-12, obu_top-base-3 and obu_top-27 for release 1.2. The release runs compare them. |

## Using the repository

| Command | What it does |
|---|---|
| `make model` | reference model self-test, and the test cases written again |
| `make units` | unit testbenches of the lane, the partition and the packer |
| `make units-ci` | the same, with a bench's listed miss, if `checks/listed_misses.tsv` holds one, reported by name and any other failure failing; the list is empty |
| `make equiv-lane_pair`, `make equiv-obu_top` | each level's placed netlist proved equal to its RTL |
| `make bench` | the top-level testbench, every run |
| `make place-lane_pair`, `make place-obu_top` | synthesis, floorplan and global placement of a level |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the project's own checks; steps that are independent run side by side |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each read back, with a manifest (see `doc/integration.rst`) |
| `make eco-proof`, `make eco-proof-selftest` | the base netlist with the patch of `eco/` proved equal to the RTL, and the proof seen to refuse a patch without one of its edits |
| `make eco-obu_top`, `make eco-summary` | the ECO stage on the routed base, as layout variant `eco`, and the layers and rerouted wire that it changed |
| `make base-netlist` | release 1.1's netlist of the top written again from commit 4262d6d (the same file as `flow/base/obu_top.v.gz`) |
| `make signoff-base` | the base layout's sign-off (`signoff/obu_top_base.toml`) and the own checks on it |
| `make drop` | power and drop of both levels on the specification's basis, each in a configuration of its own, and the top's cells by `make check-drop-cells` |
| `make release` | `make signoff` with the release bars (`--release`), then the base's sign-off beside `make drop` and `make handoff` |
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

A clean clone of commit 069001e, release 1.2's record commit, took 12.6
minutes with two steps at a time (`CI_JOBS=2`) and an empty home folder,
beside the release run of release 1.2, and all 12 steps passed; the top's
mutant check set the time (12.5 minutes) and the others ended within 8.7
minutes beside it. A clean clone of commit 53eebbe took 11.8 minutes in the
same way beside the release run of release 1.1. Before release 1.1, clean
clones took 10.6 minutes (commit 0ae6a5a), 8.9 minutes (commit f1bd595), 7.7
minutes (commit 34cb816) and 8.9 minutes (commit 43d63d5) at four threads,
each with other work on the machine. The same checks one after another took
16.9 minutes at commit 97863b4, when the sign-off command still took all 15
cores. The table gives the steps of the 069001e run (minutes from the start
of CI).

| Step | What it runs | Start | End | Minutes |
|---|---|---|---|---|
| top-mutants | the top's mutant check | 0.0 | 12.6 | 12.5 |
| pair-place | the partition's synthesis, floorplan and global placement | 0.0 | 0.5 | 0.5 |
| model | the model's test cases against the committed ones | 0.5 | 0.7 | 0.1 |
| units | the unit benches | 0.7 | 0.8 | 0.2 |
| top-signoff | lock, design, bench and coverage of the top | 0.8 | 3.3 | 2.5 |
| top-synth | the placed partition's views and the top's synthesis | 3.3 | 3.3 | 0.0 |
| top-early | the top's early sign-off run | 3.3 | 5.7 | 2.4 |
| pair-early | the partition's early sign-off run | 5.7 | 7.8 | 2.1 |
| pair-equivalence | the placed partition against its RTL | 7.8 | 8.0 | 0.1 |
| pair-checks | the partition's placed checks in every mode and its floorplan check | 8.0 | 8.1 | 0.2 |
| check-test | the floorplan check on a wrong layer setting | 8.1 | 8.2 | 0.0 |
| eco-proof | the base netlist with the patch against the new RTL | 8.2 | 8.7 | 0.6 |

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
