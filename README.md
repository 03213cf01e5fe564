# Luzon-OBU

Luzon-OBU is the entropy stage of a cloud transcoding ASIC, an AV1 tile
entropy encoder and OBU packer in ASAP7. Sixteen tile lanes take AV1 symbols
over 32-bit links, code each tile with the AV1 multi-symbol range coder and
store its bytes. The top resolves the tile and OBU sizes and writes the frames
as temporal units onto one 128-bit output stream. The block is eight copies of
one hardened partition (`lane_pair`, two lanes and eight 256x128 SRAM macros)
under the top (`obu_top`), with full scan on four staggered shift phases and
memory BIST. The SRAMs and the register banks are clocked only in the cycles
that use them. Release 1.2 runs the core clock at 900 MHz, and release 1.3
closes the same design at 1.0 GHz.

![lane_pair after routing: eight SRAMs in four facing pairs along the south edge, the lanes' logic in the strip above](doc/lane_pair_layout.png)

The [specification](doc/specification.rst), [interface guide](doc/interface.rst),
[design review](doc/design_review.rst), [integration notes](doc/integration.rst),
[test protocol](doc/test_protocol.rst) and [release notes](doc/release_notes.rst)
are in `doc/`. Every run that decided something has a record in `runs/`.

## Status

**Work after release 1.3 (no new release yet).** The branch holds repairs
that are not yet signed off as a release:

- Closed in the RTL and tests: a lane takes one symbol word every two
  cycles after the release of a run of 0xFF bytes of any length (lane cases
  `ff_release`, `ff_carry`, `ff_runs`), and the packer's `group_latency`
  assertion no longer fires after a legal core reset (packer cases
  `core_reset_*`). The partition with this RTL gave SIGNOFF PASS with
  `--record` (lane_pair-14; 28 checks, setup +10.3 ps, hold +7.4 ps).
- Closed in the checks: the own OpenSTA sessions time every register that
  a mode clocks and fail on an untimed one (gated-registers); the reset
  crossings are checked in func and bist; the supply bumps stand on one
  50 um array, VDD and VSS alternating.
- Documents: the interface guide, specification and test protocol state the
  BIST result's clearing cycle and the seven rules that the guide left open.

Open, with the state at this commit:

- **The top is not yet signed off on the new layouts.** Its first layout
  (obu_top-40) missed one shift-mode setup path by 3.8 ps: `pair_reset`
  on `shift_clk0` into `u_pair_1/core_reset` on `shift_clk1`. The north
  row's inner reset taps now hang on a centre buffer of their own
  (commit 2c03a46), and the sign-off command's timing groups pass in every
  mode and corner with that path the top's worst at +6.0 ps (obu_top-43).
  The whole sign-off run of that layout with `--record` (obu_top-44) passed
  28 checks and failed `levels`: "lane_pair: no run of its own has judged
  this GDS", so its power (7.86 mW) leaves out the partitions and its
  figures are not recorded. The partition's own run on that GDS, started
  in the same second, ended later with SIGNOFF PASS (lane_pair-15, 29
  checks, setup +10.3 ps, hold +7.4 ps); the top's run is to be made again
  after it. A later early arrival for the reset in the partition, and the
  reset tree on M6 and M7, were tried and taken back (run record
  obu_top-43).
- The trial release run at c87a64b (the withdrawn budget) also failed on a
  slew of 0.96 ns at `port_buffer_reg_irq/A` at the top, on the sign-off
  record's figures, and in the hand-off's timing read-back of the top,
  whose table of untimed pins is mended (d485696, 9f23833); run again on
  that run's views, every timing read-back session of the top passed its
  count. The slew at `port_buffer_reg_irq/A` did not recur in obu_top-43.
  In that run the own checks (flat timing in every mode, clock tree, drop
  in the shift workload) passed.
- Drop on the new bump map: a trial on release 1.3's layouts gave 1.70%
  against the top's share of 1.8%; the figures of the new layouts at both
  levels are not yet recorded.

The figures and the table below are those of release 1.3 unless a row says
otherwise.

### Release 1.3

**Release 1.3** is the 1.0 GHz grade: the design of release 1.2 closed at
`core_clk` = 1.000 ns in func and bist at both levels, with the interface,
its cycle counts and the floorplan unchanged. Only the period of `core_clk`
changes for integration. The top is synthesized and laid out from the RTL
(commit 871e365, unchanged since release 1.2), so the temporal-unit flops
are ordinary flops on the scan chains. The layouts are lane_pair-13 and
obu_top-39; the runs that closed them are recorded in `runs/` (obu_top-28,
the baseline at 1.000 ns, to obu_top-39). Release 1.3 is commit 3efbe21;
the commits after it change only documents and run records. From a clean
checkout of it, with an empty build folder at eight threads, `make release`
rebuilt both layouts byte for byte, and the sign-off command said SIGNOFF
PASS with `--release` on the partition (29 checks) and on the top (30), with
the goals on the period and on 8.0 symbols/ns judged and passing (run
release-1.3). Every own check and `make drop` passed. Its `make handoff`
built and read back every view but failed on one shift-mode row of the
port slack comparison, whose two worst paths end at different ports for the
cause that the row beside it already notes; commit 10f6961 adds that note,
and `make handoff` at 10f6961 on the run's build folder passed (67 files).

| Release | Commit | Contents | Release record |
|---|---|---|---|
| 1.3 | 3efbe21 | the 1.0 GHz grade, 8.0 symbols/ns | release-1.3 |
| 1.2 | aecc186, base 4262d6d | the 900 MHz grade, with temporal units of several frames made on the top as a metal-only ECO | release-1.2 |
| 1.1 | 4262d6d | clock gates on the 64 SRAM macros and the register banks, 176.6 mW against 311 mW | release-1.1 |
| 1.0 | a97da7c | both levels laid out, signed off and handed off | release-1.0 |

Release 1.2 stays the 900 MHz grade. To rebuild it, run `make release
THREADS=8` in a clean checkout of aecc186 with an empty build folder, as its
release record describes; its base netlist and patch are in that commit.
The earlier releases build from their commits in the same way.

## Targets and measured results

Figures of release 1.3 at 1.000 ns. Sign-off figures are the sign-off
command's; flat timing, clock, Vt, chains, simulations and the drop at the
partition pins are the project's own checks (`make own-checks`, `make
drop`). The release notes give the figures of earlier releases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock period, func and bist | at most 1.000 ns at both levels | 1.000 ns, goal passed | obu_top-35, release-1.3 |
| Bench rate while tiles are open | at least 8.0 symbols/ns | 8.0247 symbols/ns (whole run 4.7414) | obu_top-35 (testbench, run workload) |
| Power, sustained workload | at most 218 mW at the top, the SRAM addition 1.4 mW an instance | 182.2 mW (release 1.2: 175.3 mW), partition 21.80 mW | obu_top-39, lane_pair-13 |
| Setup, slow corner, func and bist | no violation | partition +0.019 ns, top +0.021 ns | lane_pair-13, obu_top-39 |
| Hold, fast corner, every mode | no violation | partition +0.002 ns, top +0.012 ns | lane_pair-13, obu_top-39 |
| Setup, shift mode | no violation | partition +2.359 ns, top +0.156 ns | lane_pair-13, obu_top-39 |
| Flat timing across both levels, every mode and corner | no violation, every register that the mode clocks timed | setup +24.3 ps slow (func and bist; shift +178.2), hold +20.3 ps fast in every mode, the chain hops' hold +25.4 ps fast; every clock gate enable that the mode does not hold timed, setup +171.0 ps slow, hold +73.5 ps fast | obu_top-39, gated-registers (own flat timing script) |
| Core clock insertion through the hierarchy | at most 600 ps from the `core_clk` pin, slow corner | 482.1 ps nominal, 520.1 ps late-derated (slow), 351.2 and 377.7 ps (fast), to the latest register or SRAM clock pin | obu_top-39 (own clock script) |
| Skew through the hierarchy | at most 100 ps | 87.6 ps nominal, 95.6 ps late-derated (slow), 57.7 and 63.7 ps (fast), over every register and SRAM of both levels | obu_top-39 (own clock script) |
| Top tree and partition tree | at most 300 ps and 270 ps, 40 ps and 50 ps of skew | top 240.8 ps to the latest partition pin, 13.3 ps across them; partition 241.7 ps, 28.6 ps (slow, worst copy) | obu_top-39 (own clock script) |
| SLVT share, every level | at most 28% of cells (working budget 20%) | 7.68% of 193,093 cells, spares left out; SLVT costs 0.235 mW of leakage over the block at the typical corner | obu_top-39 (own Vt script), obu_top-34 (`make vt-leakage`) |
| Partition utilization and outline | outline of release 1.0, at most 52.5% | 48.81% at the floorplan, spares left out; core 155.52 x 103.68 um | lane_pair-13 (floorplan check) |
| Channels, pins and floorplan | as released, channels at most 12 um | unchanged, channels 10.80 to 10.90 um, die 731.70 x 264.60 um | obu_top-39 (floorplan check) |
| Static drop, sign-off basis (each SRAM's Liberty power and 1.4 mW, whole run) | partition 0.6%, top 1.8%, at the measured power | partition 0.31%, top 0.71% | lane_pair-13, obu_top-39 |
| Static drop, specification's basis (every SRAM at 4.44 mW, while every tile is open) | the same | partition 0.319% at 51.1 mW; top at the partitions' supply pins 0.373% VDD and 0.356% VSS, its own cells 0.583% and 0.822%, the sign-off command's figure 1.62% and 1.67% at 417 mW | release-1.3 (`make drop`) |
| Static drop, shift workload | the same | partition 0.220% VDD, 0.224% VSS; top 0.339% VDD, 0.238% VSS | obu_top-39 (own drop script) |
| Scan chains | 32, lengths within 5% | 32 of 842 to 844 flops (0.24% apart), the temporal-unit flops on the chains, 51,387 bits compared by the shift simulation | obu_top-39 (own chain and shift scripts) |
| Memory BIST on the final netlist at 1.000 ns | every macro passes, a stuck bit is found and named | every macro passes in 2,588 cycles, and the stuck bit of macro 46 is found and named | obu_top-39 (own BIST simulation) |
| DRC and LVS | no rule broken beyond those a stock block breaks; every pin on its net | pass at both levels | release-1.3 |
| Spare cells | at least 1% in the partition, 2% at the top with a group within 40 um | partition 14 groups, 210 gates and flops (1.24% of 16,974 cells); top 38 groups, 570 gates and flops (2.92% of 19,532 cells), every cell within 30.9 um of a group | lane_pair-13, obu_top-39 (layout logs) |

## Using the repository

| Command | What it does |
|---|---|
| `make model` | reference model self-test, and the test cases written again |
| `make units` | unit testbenches of the lane, the partition and the packer (`make units-ci` names a miss listed in `checks/listed_misses.tsv`, which is empty) |
| `make bench` | the top-level testbench, every run |
| `make synth-LEVEL`, `floorplan-`, `place-`, `cts-`, `grt-`, `route-`, `final-`, `gds-LEVEL` | one layout stage of `lane_pair` or `obu_top`, with the stages before it |
| `make check-LEVEL`, `placed-check-LEVEL`, `equiv-LEVEL` | the floorplan and scan check, the placed design against its constraints in every mode, and the placed netlist proved equal to the RTL |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the own checks, with independent steps side by side |
| `make own-checks` | the project's own sign-off scripts, after a sign-off run (`make checks-selftest` runs each on a bad input, which it must refuse) |
| `make drop` | power and drop of both levels on the specification's basis, the top's own cells (`make check-drop-cells`) and the top judged at the partitions' supply pins (`make check-drop-pins`) |
| `make paths-modes-LEVEL`, `make vt-leakage` | setup paths by unit at any stage (`PATHS_STAGE`), and the leakage that the SLVT cells cost |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, with timing models in func and shift mode, each read back, with a manifest (`make handoff-selftest`, `handoff-liberty-selftest` and `handoff-scan-selftest` must refuse damaged views) |
| `make release` | `make signoff` with the release bars (`--release`), then `make drop` and `make handoff` |
| `make pictures` | the committed pictures of the routed top and of the drop maps |
| `make ci` | what CI runs, one step after another |

The test command is `bash .ci/run`, which runs the steps of `make ci` three
at a time and logs each in `build/ci/`.

The ECO stage (`make eco-obu_top`) maps a patched netlist onto the spare cells
of the routed top, and is kept for a late change; `make eco-proof` proves
the patched top equal to the RTL (with the empty patch `eco/none.patch`,
the top's own netlist), and runs in CI with its self-test. Synthesis and the layout
stages follow content stamps of their input files (`build/stamps/`), so a
fresh checkout over a kept build folder redoes only what changed.

## Tools

Build results go to `build/`, which is never committed. The project needs:

- the sign-off command `signoff` (1.6 or later), which judges the design.
  Only its verdict SIGNOFF PASS counts as signed off.
- synthesis, the router, the simulator and equivalence checking, which
  [Tools](tools/README.rst) lists with their versions and the steps that
  each runs. Every command that names them is in `tools/`.
- OpenROAD-flow-scripts with the ASAP7 platform, OpenSTA (`sta`, for the flat
  timing check and the timing models), KLayout and Verilator.

## Open items

None is a sign-off item; `tb/pending` is empty. The release notes give each
at length.

- Timing margins are thin: setup +19 ps in the partition and +21 ps at the top, hold +2 ps on the partition's response chain inputs against their budget, and 95.6 ps of late-derated skew against 100.
- Mutants survive the testbench: mutant 14 of the top where its proof does not finish, and four of the partition that no check can observe.
- Two cases of the specification are not tested, a `go` lost inside a unit and a frame queued during an abort.
- A clock gate's enable stuck open changes only power, so the mutant check counts such a mutant as a survivor.
- The literal-counter reset mutant of the project's own probe is caught on 15 of 16 lanes.
- The top's register banks span several leaves of the tree, so each of their gates has a copy for each leaf.
- The SRAM model has a typical view only and no layout, so SRAM timing, power and drop are estimates.
- The hand-off has no bist-mode timing model, one shift-mode row of its port slack comparison stands on a written note, and the typical model is checked for its names, ports and corner order only.
- The interface guide leaves some test timing unstated, as the test protocol notes.
- The register port's registers sit in the east strip, not at the west edge.
