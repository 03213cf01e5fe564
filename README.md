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
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.
Runs that decided something are recorded in `runs/`.

## Status

The design is **not signed off**. The RTL, the reference model, the testbench
and the constraints are complete. The partition's last whole sign-off run, on
the current RTL but for one check guard, passed every check but the
gate-level shift run, which the guard of commit 3c4b08a fixes (the
command's gate-level build, rebuilt by hand on it, passes). The top is routed with no DRC marker and
meets setup and hold in functional and BIST mode (run obu_top-11), but its
static drop, port buffers, shift-mode timing, clock insertion share and
gate-level shift run are open. Every open item stands in `signoff/pending`
with its figure and cause.

| Work | State |
|---|---|
| Specification, interface guide, review table | done (`doc/`) |
| Reference model and 13 test cases | done, self-test and round trips pass |
| RTL, both levels, full size | done; `LanesPerPair` = 2 |
| Top-level testbench, 12 runs | all pass in 23 s; coverage 99.6% of lines, 99.1% of branches; mutants 28 of 30 and 20 of 20 caught |
| Constraints for func, shift and bist | done; the early sign-off run passes on both levels |
| Partition: scan, tree, route, GDS, views | done; sign-off open on the gate-level shift run, fixed and waiting for a whole rerun |
| Top: scan, tree, route, GDS | done, sign-off open (drop, port buffers, shift timing, gate-level shift run) |
| Clock insertion through the hierarchy | open: top registers 645 ps against 600 ps, partition clock pins 384 ps against a 330 ps share |
| Project's own scripts | all written and each seen to fail once; clock, flat timing and reset rows open |
| RTL freeze | not declared yet |

Layout figures come from the runs named in the table, whose netlists were
synthesized from the RTL of commit 8bb8fed. Testbench, coverage and mutant
figures come from the CI run of the same RTL.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput while tiles are open | at least 7.2 symbols/ns | 7.2229 symbols/ns (whole run 4.2677) | testbench, run workload |
| Setup, slow corner, func and bist | no violation | partition +0.046 ns; top +0.079 ns | lane_pair-06, obu_top-11 |
| Hold, fast corner, func and bist | no violation | partition +0.007 ns; top +0.002 ns | lane_pair-06, obu_top-11 |
| Setup and hold, shift mode | no violation | partition setup +2.340 ns, hold +0.013 ns; top: shift_phase output -0.313 ns, link hold -0.202 ns | lane_pair-06, obu_top-11 |
| Core clock insertion through the hierarchy | at most 600 ps | top registers 630 to 645 ps; partition clock pins 352 to 384 ps (budget 330) plus at most 209 ps inside (budget 240) | obu_top-11, lane_pair-06 |
| Skew through the hierarchy | at most 100 ps | partition registers 21 ps (budget 50); across the partition pins 32 ps (budget 40); top registers 38 ps | lane_pair-06, obu_top-11 |
| SLVT share, every level | at most 28% of cells | 3.13% of 195,032 cells | own Vt script on the final netlists |
| Partition utilization and outline | 52%, 1:1.5 | 51.8% at the floorplan (sign-off's figure, macros included, 87.6% after routing); core 155.52 x 103.68 um | floorplan check, lane_pair-06 |
| Channels between partitions | at most 12 um | 10.8 um; die 731.5 x 259.2 um | obu_top-09 |
| Layers | partition M1 to M6, top M7, M8 and M9 supplies | met | routing check of both runs |
| Static drop, functional workload | partition 0.6%, top 1.8% (2.4% in all) | partition 0.49%; top 5.48% VDD, 5.95% VSS | lane_pair-06, obu_top-11 |
| Static drop, shift workload | the same | partition 0.19%, top 0.98% (estimated top parasitics) | own drop script |
| Scan chains | 32, lengths within 5% | 32 of 840 to 842 flops (0.24%), shift simulation passes every chain | own chain and shift scripts |
| DRC and LVS | no marker beyond a stock block's | partition: 0 router markers, DRC and LVS pass; top: 0 router markers, no DRC or LVS item open | lane_pair-06, obu_top-11 |
| Cells | about 207,000 and 64 macros | 154,276 synthesized (partition 16,685, top 20,796), 195,032 after layout | synthesis, own Vt script |

## Using the repository

| Command | What it does |
|---|---|
| `make model` | reference model self-test, and the test cases written again |
| `make units` | unit testbenches of the lane, the partition and the packer |
| `make bench` | the top-level testbench, every run |
| `make place-lane_pair`, `make place-obu_top` | synthesis, floorplan and global placement of a level |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the project's own checks |
| `make ci` | what CI runs |

The test command is `bash .ci/run`.

Build results go to `build/`, which is never committed. The tools that run
each step, with their versions, are listed in `tools/README.rst`, and every
command that names them is in `tools/`. The project also needs the sign-off
command `signoff` (1.6 or later), which judges the design: only its verdict
SIGNOFF PASS counts as signed off. Verilator, OpenROAD-flow-scripts with the
ASAP7 platform, and KLayout must be installed as well.
