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

**Release 1.3** is in work: closing at 1.000 ns; the figures below are release
1.2's until release 1.3's run records replace them. Only the period of
`core_clk` changes for integration. The top is synthesized and laid out from
the RTL, in which the temporal-unit logic is ordinary, scan-stitched logic,
and the ECO stage stays in the flow for a late change.

**Release 1.3 runs and figures:** none recorded yet.

| Release | Commit | Contents | Release record |
|---|---|---|---|
| 1.2 | aecc186, base 4262d6d | the 900 MHz grade, with temporal units of several frames made on the top as a metal-only ECO | release-1.2 |
| 1.1 | 4262d6d | clock gates on the 64 SRAM macros and the register banks, 176.6 mW against 311 mW | release-1.1 |
| 1.0 | a97da7c | both levels laid out, signed off and handed off | release-1.0 |

Release 1.2 stays the 900 MHz grade. To rebuild it, run `make release
THREADS=8` in a clean checkout of aecc186 with an empty build folder, as its
release record describes. The earlier releases build from their commits in
the same way.

## Targets and measured results

Every row is a target of release 1.2 unless it names release 1.3. The
figures are release 1.2's, from the layouts of lane_pair-12, obu_top-base-3
(the base) and obu_top-27 (the ECO) at commit 4a3f684, which release-1.2
rebuilt byte for byte.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock period, func and bist (release 1.3) | at most 1.000 ns | open | none yet |
| Bench rate while tiles are open (release 1.3) | at least 8.0 symbols/ns | open | none yet |
| Power, sustained workload | at most 218 mW at the top, the SRAM addition kept at 1.4 mW an instance | 175.3 mW (release 1.1: 176.6 mW), partition 20.97 mW (21.12 mW), base 175.3 mW | obu_top-27, lane_pair-12, obu_top-base-3 (sign-off) |
| Throughput while tiles are open | at least 7.2 symbols/ns | 7.2229 symbols/ns (whole run 4.2677) | obu_top-27 (testbench, run workload) |
| Setup, slow corner, func and bist | no violation | partition +0.053 ns, top +0.057 ns (base +0.057 ns) | lane_pair-12, obu_top-27 |
| Hold, fast corner, every mode | no violation | partition +0.010 ns, top +0.011 ns (base +0.010 ns) | lane_pair-12, obu_top-27 |
| Setup, shift mode | no violation | partition +2.342 ns, top +0.036 ns (base +0.036 ns) | lane_pair-12, obu_top-27 |
| Flat timing across both levels, every mode and corner | no violation | setup +41.0 ps slow (shift, +52.9 ps in func and bist), hold +20.9 ps fast, every clock gate enable timed in func with setup +230.5 ps slow and hold +50.7 ps fast | obu_top-27 (own flat timing script) |
| Core clock insertion through the hierarchy | at most 600 ps from the `core_clk` pin, slow corner | 491.1 ps nominal, 530.9 ps late-derated (slow), 348.6 and 375.5 ps (fast), to the latest register or SRAM clock pin with the gates in the tree | obu_top-27 (own clock script) |
| Top tree to the partition clock pins | at most 300 ps, 40 ps across the pins | 249.9 ps to the latest pin (266.0 ps late-derated), 15.5 ps across them (slow) | obu_top-27 (own clock script) |
| Partition tree | at most 270 ps, 50 ps of skew | 233.5 ps, 19.4 ps of skew (slow, worst copy, SRAMs included) | obu_top-27 (own clock script) |
| Skew through the hierarchy | at most 100 ps | 64.7 ps nominal, 71.7 ps late-derated (slow), 50.5 and 55.6 ps (fast), over every register and SRAM of both levels with the ECO's flops | obu_top-27 (own clock script) |
| SLVT share, every level | at most 28% of cells | 5.31% of 192,593 cells, spares left out | obu_top-27 (own Vt script) |
| Partition utilization and outline | outline of release 1.0, at most 52.5% | 48.45% at the floorplan, spares left out (87.2% after routing in sign-off's count, macros included), core 155.52 x 103.68 um | lane_pair-12 (floorplan check) |
| Channels between partitions | at most 12 um | 10.80 to 10.90 um, die 731.70 x 264.60 um | obu_top-27 (floorplan check) |
| Layers | partition M1 to M6, top M7, M8 and M9 supplies | met | lane_pair-12, obu_top-27 (routing check) |
| Frozen base | base layers, pins, ports and outline kept by the ECO | 0 changes in each | obu_top-27 (sign-off's `frozen`) |
| Static drop, functional workload, release 1.1's basis (each SRAM's Liberty power and 1.4 mW, whole run) | partition 0.6%, top 1.8% (2.4% in all), at 1.25 times the larger workload | partition 0.24% VDD, 0.22% VSS, top 0.67% VDD, 0.83% VSS | lane_pair-12, obu_top-27 |
| Static drop, functional workload, the specification's basis (every active SRAM at 4 mW or more, while every tile is open) | the same | partition 0.244% VDD, 0.224% VSS at 46.24 mW, top at 377.5 mW with its own cells at 0.585% VDD and 0.716% VSS and the sign-off command's node at each partition at 1.48% VDD and 1.82% VSS (a tool item) | release-1.2 (`make drop` on the layouts of obu_top-27) |
| Static drop, shift workload | the same | partition 0.215% VDD, 0.195% VSS, top 0.313% VDD, 0.260% VSS (0.392% and 0.325% at 1.25 times the power), shift power 57.4 mW | obu_top-27 (own drop script) |
| Scan chains | 32, lengths within 5% | 32 of 842 to 844 flops, 52,628 bits compared by the shift simulation over every chain, the ECO's flops on no chain | obu_top-27 (own chain and shift scripts) |
| Memory BIST on the final netlist | every macro passes, a stuck bit is found and named | every macro passes in 2,588 cycles, and the stuck bit of macro 46 is found and named | obu_top-27 (own BIST simulation) |
| DRC | no rule broken beyond those a stock block breaks | no marker outside those rules | lane_pair-12, obu_top-27 |
| LVS | every pin and port on its net | pass at both levels (wires traced to the cells' pins, no device extraction in the kit) | lane_pair-12, obu_top-27 |
| Cells | about 207,000 and 64 macros | 140,527 over both levels in sign-off's count (partition 15,443, the top's own 16,983 from the new RTL), 192,593 after layout with spares left out | obu_top-27 (synthesis and own Vt script) |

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
| `make drop` | power and drop of both levels on the specification's basis, and the top's cells by `make check-drop-cells` |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each read back, with a manifest (`make handoff-selftest`, `handoff-liberty-selftest` and `handoff-scan-selftest` must refuse damaged views) |
| `make release` | `make signoff` with the release bars (`--release`), then `make drop` and `make handoff` |
| `make pictures` | the committed pictures of the routed top and of the drop maps |
| `make ci` | what CI runs, one step after another |

The test command is `bash .ci/run`, which runs the steps of `make ci` three
at a time and logs each in `build/ci/`.

The ECO stage (`make eco-obu_top`) maps a patched netlist onto the spare cells
of the routed top, and is kept for a late change. Synthesis and the layout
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

These are release 1.2's, and none is a sign-off item. The release notes give
each at length.

- The sign-off command's drop check on the specification's basis reads 1.82% on VSS at the top (limit 1.8%), a tool item in `tb/pending`.
- The ECO's four flops are on no scan chain, so scan does not test them.
- Mutants survive the testbench, mutant 14 of the top where its proof does not finish and four of the partition.
- Two cases of the changed specification are not tested, a `go` lost inside a unit and a frame queued during an abort.
- A clock gate's enable stuck open changes only power, so the mutant check counts such a mutant as a survivor.
- The literal-counter reset mutant of the project's own probe is caught on 15 of 16 lanes.
- The top's register banks span several leaves of the tree, so each of their gates has a copy for each leaf.
- The SRAM model has a typical view only and no layout, so SRAM timing, power and drop are estimates.
- The hand-off's timing models are written in func mode only, and the typical model is checked for its names, ports and corner order only.
- The interface guide leaves some test timing unstated, as the test protocol notes.
- The register port's registers sit in the east strip, not at the west edge.
