# Luzon-OBU

Luzon-OBU is the entropy stage of a cloud transcoding ASIC, an AV1 tile
entropy encoder and OBU packer in ASAP7. Sixteen tile lanes take AV1 symbols
over 32-bit links, code each tile with the AV1 multi-symbol range coder and
store its bytes. The top resolves the tile and OBU sizes and writes the frames
as temporal units onto one 128-bit output stream. The block is eight copies of
one hardened partition (`lane_pair`, two lanes and eight 256x128 SRAM macros)
under the top (`obu_top`), with full scan on four staggered shift phases and
memory BIST. The SRAMs and the register banks are clocked only in the cycles
that use them. Release 1.2 runs the core clock at 900 MHz; releases 1.3
and 1.4 close the same design at 1.0 GHz, and release 1.4 is the current
one.

![lane_pair after routing: eight SRAMs in four facing pairs along the south edge, the lanes' logic in the strip above](doc/lane_pair_layout.png)

The [specification](doc/specification.rst), [interface guide](doc/interface.rst),
[design review](doc/design_review.rst), [integration notes](doc/integration.rst),
[test protocol](doc/test_protocol.rst) and [release notes](doc/release_notes.rst)
are in `doc/`. Every run that decided something has a record in `runs/`.

## Status

**Release 1.4** (commit ff17430) is the released state: release 1.3 at
1.000 ns with two design bugs repaired and the own timing check, the supply
bumps and the reset crossings brought to the requirements. Closed in it:

- A lane takes one symbol word every two cycles with `sym_valid` held high
  after the release of a run of 0xFF bytes of any length (lane cases
  `ff_release`, `ff_carry`, `ff_runs`; on release 1.3's RTL they fail with
  words taken up to 401 cycles late).
- The packer's `group_latency` assertion no longer fires after a legal core
  reset (packer cases `core_reset_*`, resets 1 to 11 cycles after a group's
  last size report; on release 1.3's RTL the resets 1 to 4 cycles after it
  fire the assertion).
- The own OpenSTA sessions time every register that a mode clocks, count
  the clock pins without a clock and the data pins that no timed path
  reaches, and fail on any that `checks/untimed_registers.tsv` does not
  list with its reason (`make checks-selftest` shows the count failing on
  the kit's Liberty as it is). On release 1.4's layouts they pass in every
  mode and corner.
- The supply bumps stand on one array at a 50 um pitch, VDD and VSS
  alternating, and both levels meet their drop shares on it in both
  workloads.
- The reset crossings are checked in func and bist.
- Both levels give SIGNOFF PASS with `--release`, the goals on the period and
  on 8.0 symbols/ns judged, and the locked top-level testbench passes
  unchanged (run release-1.4).

Open: no sign-off item; the open items below are margins and weaknesses of
the tests, each with its figure.

### Release 1.4

From a clean checkout of ff17430 with an empty build folder at eight threads,
`make release` built both levels from the RTL to GDS (the DEF files equal
those of lane_pair-16 and obu_top-45 but for the header), and the sign-off
command said SIGNOFF PASS with `--release` on the partition (29 checks) and
on the top (30), with `goals` and `record` passing at both levels. Every own
check, `make drop` and `make handoff` passed (run release-1.4). The commits
after ff17430 change only documents, run records, committed pictures, two
self-tests that expected release 1.3's chain figures (f558128, 0a65386),
and the kept patch of release 1.2 (`eco/tu_open_release_1_2.patch`, which
runs at aecc186 and which no target or CI step reads).

| Release | Commit | Contents | Release record |
|---|---|---|---|
| 1.4 | ff17430 | repairs of release 1.3: the lane's rate after a long run of 0xFF bytes, the packer's assertion across a core reset, every register timed by the own checks, bumps at a 50 um pitch, reset crossings in bist | release-1.4 |
| 1.3 | 3efbe21 | the 1.0 GHz grade, 8.0 symbols/ns | release-1.3 |
| 1.2 | aecc186, base 4262d6d | the 900 MHz grade, with temporal units of several frames made on the top as a metal-only ECO | release-1.2 |
| 1.1 | 4262d6d | clock gates on the 64 SRAM macros and the register banks, 176.6 mW against 311 mW | release-1.1 |
| 1.0 | a97da7c | both levels laid out, signed off and handed off | release-1.0 |

Release 1.2 stays the 900 MHz grade. To rebuild it, run `make release
THREADS=8` in a clean checkout of aecc186 with an empty build folder, as its
release record describes; its base netlist and patch are in that commit.
The earlier releases build from their commits in the same way.

## Targets and measured results

Figures of release 1.4 at 1.000 ns, all from run release-1.4 unless a row
says otherwise. Sign-off figures are the sign-off command's; flat timing,
clock, Vt, chains, simulations and the drop at the partition pins are the
project's own checks (`make own-checks`, `make drop`). The release notes
give the figures of earlier releases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock period, func and bist | at most 1.000 ns at both levels | 1.000 ns, goal passed | release-1.4 |
| Bench rate while tiles are open | at least 8.0 symbols/ns | 8.0247 symbols/ns (whole run 4.7414), goal passed | release-1.4 (testbench, run workload) |
| Power, sustained workload | at most 218 mW at the top, the SRAM addition 1.4 mW an instance | 186.97 mW (release 1.3: 182.2 mW), partition 22.39 mW | release-1.4 |
| Setup, slow corner, func and bist | no violation | partition +0.010 ns, top +0.057 ns | release-1.4 |
| Hold, fast corner, every mode | no violation | partition +0.007 ns, top +0.017 ns | release-1.4 |
| Setup, shift mode | no violation | partition +2.349 ns, top +0.006 ns (`pair_reset` on `shift_clk0` into `u_pair_1/core_reset` on `shift_clk1`) | release-1.4 |
| Flat timing across both levels, every mode and corner | no violation, every register that the mode clocks timed | setup +37.8 ps slow in func and bist, +16.3 ps in shift; hold +19.7 ps fast in every mode; the chain hops' hold +35.7 ps fast; every clock gate enable that the mode does not hold timed, setup +147.1 ps slow, hold +71.5 ps fast; of 28,368 register clock pins, only the 268 spare flops' carry no clock (and in shift the 64 SRAMs', whose gates have no test enable), and no register data pin is left unreached | release-1.4 (own flat timing script) |
| Core clock insertion through the hierarchy | at most 600 ps from the `core_clk` pin, slow corner | 486.4 ps nominal, 523.5 ps late-derated (slow), 354.7 and 382.4 ps (fast), to the latest register or SRAM clock pin | release-1.4 (own clock script) |
| Skew through the hierarchy | at most 100 ps | 92.3 ps nominal, 99.2 ps late-derated (slow), 63.4 and 69.0 ps (fast), over every register and SRAM of both levels | release-1.4 (own clock script) |
| Top tree and partition tree | at most 300 ps and 270 ps, 40 ps and 50 ps of skew | top 237.1 ps to the latest partition pin, 12.9 ps across them; partition 250.3 ps, 29.8 ps (slow, worst copy) | release-1.4 (own clock script) |
| SLVT share, every level | at most 28% of cells (working budget 20%) | 9.90% of 203,629 cells, spares left out; SLVT costs 0.027 mW of leakage in a partition and 0.088 mW at the top at the typical corner | release-1.4 (own Vt script), obu_top-45 (`make vt-leakage`) |
| Partition utilization and outline | outline of release 1.0, at most 52.5% | 50.56% at the floorplan; core 155.52 x 103.68 um | release-1.4 (floorplan check) |
| Channels, pins and floorplan | as released, channels at most 12 um | unchanged, channels 10.80 to 10.90 um, die 731.70 x 264.60 um | release-1.4 (floorplan check) |
| Static drop, sign-off basis (each SRAM's Liberty power and 1.4 mW, whole run) | partition 0.6%, top 1.8%, at the measured power | partition 0.34%, top 0.75% | release-1.4 |
| Static drop, specification's basis (every SRAM at 4.44 mW, while every tile is open) | the same | partition 0.338% at 51.7 mW; top at the partitions' supply pins 0.872% VDD and 0.993% VSS, its own cells 1.005% and 1.076%, the sign-off command's figure 1.716% and 1.721% at 421.7 mW | release-1.4 (`make drop`) |
| Static drop, shift workload | the same | partition 0.219% VDD, 0.224% VSS; top 0.326% VDD, 0.365% VSS | release-1.4 (own drop script) |
| Scan chains | 32, lengths within 5% | 32 of 875 to 877 flops (0.23% apart), 54,904 bits compared by the shift simulation | release-1.4 (own chain and shift scripts) |
| Memory BIST on the final netlist at 1.000 ns | every macro passes, a stuck bit is found and named | every macro passes in 2,588 cycles, and the stuck bit of macro 46 is found and named | release-1.4 (own BIST simulation) |
| DRC and LVS | no rule broken beyond those a stock block breaks; every pin on its net | pass at both levels | release-1.4 |
| Spare cells | at least 1% in the partition, 2% at the top with a group within 40 um | partition 12 groups, 180 gates and flops (1.02% of 17,678 cells); top 38 groups, 570 gates and flops (2.89% of 19,746 cells), every cell within 30.9 um of a group | release-1.4 (layout logs) |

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

- Timing margins are thin: setup +6.0 ps at the top in shift mode, on
  `pair_reset` (`shift_clk0`) into `u_pair_1/core_reset` (`shift_clk1`),
  and +10.3 ps in the partition; hold +7.4 ps in the partition; 99.2 ps of
  late-derated skew against 100; the sign-off command's drop on the
  specification's basis 1.721% against 1.8%; the partition's spares 1.02%
  against 1% (release-1.4).
- Mutants survive the testbench: four of the partition (1 and 27, control
  95 and 102), none observable by a test as the release notes explain, and
  control mutant 101 of the top, which the locked top-level testbench does
  not reach and the lane's unit cases `carry` and `carry_long` catch.
- A tile can nest up to three gaps of fill words in the lane packer's
  stack (the specification, "Carry resolution and byte packing"), and the lane's cases reach a depth
  of two only (run lane_pair-14). The packer's core resets 5 to 11 cycles
  after a size report pass on release 1.3's RTL as well, so only those 1 to
  4 cycles after it tell the repair apart.
- Two cases of the specification are not tested, a `go` lost inside a unit and a frame queued during an abort.
- A clock gate's enable stuck open changes only power, so the mutant check counts such a mutant as a survivor.
- The literal-counter reset mutant of the project's own probe is caught on 15 of 16 lanes.
- The top's register banks span several leaves of the tree, so each of their gates has a copy for each leaf.
- The SRAM model has a typical view only and no layout, so SRAM timing, power and drop are estimates.
- The hand-off has no bist-mode timing model, one shift-mode row of its port slack comparison stands on a written note, and the typical model is checked for its names, ports and corner order only.
- The interface guide leaves some test timing unstated, as the test protocol notes.
- The register port's registers sit in the east strip, not at the west edge.
