Luzon-OBU release notes
=======================

Release 1.4
-----------

Release 1.4 is release 1.3 with two design bugs repaired, and with the
project's own timing check, the supply bumps and the reset crossings brought
to the requirements. ``core_clk`` stays at 1.000 ns in func and bist mode,
and the testbench's workload runs at 8.0247 symbols/ns while tiles are open.
Both levels are laid out again from the new RTL.

Changes that integration sees:

- A lane takes one symbol word every two cycles with ``sym_valid`` held high
  after the release of a run of 0xFF bytes of any length that a tile can
  hold. In release 1.3 a released run of more than 512 bytes made
  ``sym_ready`` fall for stretches while the run was written, about one
  cycle for each 16 bytes (words taken 425 cycles late after a run of 7,500
  bytes). The output bytes, the ports, the registers and every cycle count of
  the interface guide are unchanged.
- The supply bumps stand on one array at a 50 um pitch, VDD and VSS
  alternating as on a checkerboard: 14 columns by 5 rows centred on the
  partition array, 35 bumps of each net. In release 1.3 each net had its own
  50 um grid, the two offset by 25 um in both axes, so that a bump and its
  neighbour of the other net stood 35.4 um apart. The hand-off LEF's bump
  pins follow the new array (integration notes, "Power").
- The chains are longer, since the lane's packer has new flops: 32 chains of
  875 to 877 cells (release 1.3: 842 to 844). Use release 1.4's chain
  definition; earlier definitions and patterns do not apply.
- Power in the sustained workload is 186.97 mW (release 1.3: 182.2 mW).
- The interface guide states when the BIST result reads low after
  ``bist_mode`` falls, and seven rules that it left open before (documents
  only; the RTL behaved so in release 1.3).

Design and verification:

- Lane: the carry resolver hands the packer each release as one chunk of any
  length, and the packer writes its head and the run's ends through its word
  register at once and the run's whole fill words into the tile buffer in
  free cycles, from a four-entry stack, so no value waits behind a run
  (specification, "Carry resolution and byte packing"). The lane's new unit
  cases release runs of 7,000 bytes of 0xFF in mid-tile (below the boundary, by a carry, and four runs
  back to back) with ``sym_valid`` held high; on the RTL of release 1.3 they
  fail with words taken up to 401 cycles late.
- Packer: the assertion ``group_latency`` counts a core reset as lifting its
  12-cycle bound, as ``out_ready`` low and a dropped frame do. The packer's
  new unit cases reset the core 1 to 11 cycles after a group's last size
  report; on the RTL of release 1.3 the resets 1 to 4 cycles after the report
  fire the assertion. No other assertion looks back through ``$past``. The
  netlists do not change with it.
- Own timing check: the OpenSTA sessions of the flat timing, clock tree and
  hand-off checks read a copy of the kit's Liberty in which the clock gate's
  falling-edge arcs under state conditions are replaced by its function, so
  a gate whose test enable or enable is held at 1 passes the clock. Each
  session counts register clock pins that carry no clock and register data
  pins that no timed path reaches, and fails on any that
  ``checks/untimed_registers.tsv`` does not list with its reason. On release
  1.3's Liberty as it was, 19,780 clock pins were untimed in flat shift and
  298 in bist, and the check passed.
- Reset crossings: the sign-off command checks the reset synchronizers in
  func and bist mode, where ``core_clk`` and ``reg_clk`` clock them.
- Layout: a hold repair on the routed wires of each corner is a stage of the
  partition's flow, and the north row's inner reset taps at the top hang on a
  centre buffer of their own (the shared buffer drove six loads, and the
  shift path from ``pair_reset`` into ``u_pair_1/core_reset`` missed setup
  by 3.8 ps in run obu_top-40).

Release 1.4 is commit ff17430 (run release-1.4). Both levels give SIGNOFF
PASS with ``--release``, with the goals on the period and on 8.0
symbols/ns judged; every own check, the drop and the hand-off pass. Its
figures against release 1.3's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup, slow corner, func and bist
     - partition +19 ps, top +21 ps
     - partition +10.3 ps, top +57.1 ps
   * - setup, slow corner, shift
     - top +156 ps
     - top +6.0 ps (``pair_reset`` into ``u_pair_1/core_reset``)
   * - hold, fast corner
     - partition +2 ps, top +12 ps
     - partition +7.4 ps, top +17.5 ps
   * - flat timing, every register that a mode clocks timed
     - (registers behind held gates untimed in shift and bist)
     - setup +37.8 ps (func, bist) and +16.3 ps (shift) slow, hold +19.7 ps fast
   * - skew over both levels, late-derated
     - 95.6 ps
     - 99.2 ps (at most 100)
   * - SLVT share
     - 7.68%
     - 9.90% of 203,629 cells
   * - power, sustained workload
     - 182.2 mW
     - 186.97 mW (partition 22.39 mW)

Drop at 1.000 ns on the 50 um bump array, release-1.4:

.. list-table::
   :header-rows: 1

   * - Basis
     - Partition (share 0.6%)
     - Top (share 1.8%)
   * - sign-off (each SRAM's Liberty power and 1.4 mW, whole run)
     - 0.34% at 22.4 mW
     - 0.75% at 187.0 mW
   * - specification (every SRAM at 4.44 mW, while every tile is open)
     - 0.338%, 51.7 mW a partition
     - at the partitions' supply pins 0.872% VDD and 0.993% VSS (own check); the top's own cells 1.005% VDD and 1.076% VSS; the sign-off command 1.716% VDD and 1.721% VSS at 421.7 mW
   * - shift workload (own drop script)
     - 0.219% VDD, 0.224% VSS
     - 0.326% VDD, 0.365% VSS

The drop on the specification's basis rose from release 1.3's 1.67% with
the bump map: each net now has half the feed points.

Open items of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

- Timing margins are thin. The top's worst setup is +6.0 ps in shift mode,
  from ``pair_reset`` on ``shift_clk0`` into ``u_pair_1/core_reset`` on
  ``shift_clk1``, through the partition's 300 ps or so of hold buffers that
  its -75 ps early-arrival budget on ``core_reset`` needs (run record
  obu_top-43). The partition's setup is +10.3 ps and its hold +7.4 ps; the
  late-derated skew over both levels is 99.2 ps against 100.
- The sign-off command's drop on the specification's basis is 1.721% against
  the top's share of 1.8%.
- The partition has 12 spare groups (180 gates and flops, 1.02% of its
  cells; release 1.3: 14 groups, 1.24%). The spare script places them from
  the placement of the new RTL, 6 at the pitch of 24 um and 6 at half of it
  where the lane control is dense; the cause of the two fewer groups was not
  traced.
- Mutants: the partition's survivors 1 and 27 and control 95 and 102 are not
  observable by a test (run record release-1.4); the top's control mutant
  101 is missed by the top-level testbench and caught by the lane's unit
  cases ``carry`` and ``carry_long``.
- A tile can nest three gaps in the lane packer's stack; the lane's cases
  reach two. Of the packer's core reset cases, only those 1 to 4 cycles
  after a size report fail on release 1.3's RTL.
- The chain inputs' capture flops stand about 96 um from their pins, so the
  hop is longer than the budgets assume and its window between setup and
  hold stays narrow (run record lane_pair-14).
- The open items of release 1.3 below stay, but for the registers that
  OpenSTA left untimed behind held gates, which release 1.4 times.

Release 1.3
-----------

Release 1.3 is the design of release 1.2 closed at a ``core_clk`` period of
1.000 ns (1.0 GHz) in func and bist mode. With each of the sixteen lanes
taking one symbol in two cycles, the testbench's workload runs at
8.0247 symbols/ns while tiles are open, where release 1.2 gives
7.2229 symbols/ns at 1.111 ns. The RTL is that of release 1.2 (commit
871e365); no RTL change was needed.

Changes that integration sees:

- Only the period of ``core_clk`` changes, to 1.000 ns in func and bist
  (release 1.2: 1.111 ns). The ports, registers, modes and cycle counts are
  those of release 1.2.
- The hand-off's timing models are written in func and in shift mode, so the
  scan ports are modelled in shift as well.
- The flops of the temporal-unit logic are on the scan chains (chains 9 and
  26), so the chain definition differs from release 1.2's and scan tests them.
- Power in the sustained workload is 182.2 mW (release 1.2: 175.3 mW).

Implementation
~~~~~~~~~~~~~~

The constraints that derive from the period are recomputed. Each side of a
chain hop gets 430 ps of the 1,000 ps period (480 ps of 1,111 ps before), and
with the other side's 430 ps and 30 ps of setup uncertainty that leaves
540 ps outside the partition for the chains, the reset and the partition's
other ports (600 ps before). The register port's held words must reach
``core_clk`` within 2,000 ps, two periods (2,222 ps before).

The top is synthesized from the RTL and laid out as the base variant. The
temporal-unit logic, which release 1.2 made as an ECO of the top's layout, is
ordinary RTL here, so its flops are placed and scan-stitched like every
other. The ECO stage stays in the flow for the next late change; its proof
and self-test run in CI on release 1.3's netlist with an empty patch.

The partition met 1.000 ns as laid out (lane_pair-13). The top missed by
49 ps in the resolver's adder ripples and by 12 ps on 16 links
(obu_top-28). The changes that closed it, each justified by the paths in the
run records obu_top-34, obu_top-36 and obu_top-39:

- Threshold voltage: after global routing the flow swaps to SLVT the logic
  of every path within 40 ps of failing (93 cells); the south row's link
  buffers (BUFx6f) and the core clock mux are SLVT. SLVT is 7.7% of the
  cells over every level, and costs 0.235 mW of leakage at the typical
  corner.
- Placement and clock: the flow times the BIST status outputs to sign-off's
  budget instead of 100 ps tighter, since a target out of the repair's reach
  stopped it early; ``bist_done`` is clocked two buffer levels below the core
  clock mux through a copy of its gate (earlier clocking within the port
  registers' 50 ps); wires over 300 um are buffered after global placement.
- Constraints: the partitions' scan outputs into the top's chain flops are
  bounded to one shift period on ``core_clk`` in func, bist and the flow, as
  the scan inputs are, and ``make check-scan-exceptions`` proves that each
  reaches only a scan input that scan_en deselects in those modes.
- Grid: the top's M7 strap pairs over each partition moved 1.2 um east, so
  that both nets' straps stand 0.6 um from the middle of the partition's
  supply pins, where the sign-off command draws the partition's current. Its
  drop on the specification's basis fell from 2.01% to 1.67% on VSS, and
  the drop's tool item of release 1.2 is closed.

Drop at 1.000 ns, both bases of release 1.2:

.. list-table::
   :header-rows: 1

   * - Basis
     - Partition
     - Top
   * - sign-off (each SRAM's Liberty power and 1.4 mW, whole run)
     - 0.31% at 21.8 mW (lane_pair-13)
     - 0.71% at 182.2 mW (obu_top-39)
   * - specification (every SRAM at 4.44 mW, while every tile is open)
     - 0.319% VSS, 51.1 mW a partition
     - at the partitions' supply pins 0.373% VDD and 0.356% VSS (own check); the top's own cells 0.58% VDD and 0.82% VSS; the sign-off command 1.62% VDD and 1.67% VSS at 417 mW (release-1.3)

The specification's basis counts 4.44 mW on every SRAM, the tile buffers
included, although their Liberty power in that window is about 0.14 mW,
nearly all leakage.

Release 1.2 stays the 900 MHz grade. To rebuild it, check out aecc186 into a
clean folder and run ``make release THREADS=8`` there with an empty build
folder, as its release record describes. Its base netlist of the top
(``flow/base/obu_top.v.gz``), its patch (``eco/tu_open.patch``) and the base
layout's sign-off configuration are in that commit and have left the branch.

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- Timing margins are thin. Setup is +19 ps in the partition and +21 ps at the
  top (``bist_fail``), and hold on the partition's response chain inputs is
  +2 ps against a budget that assumes 100 ps of skew between partitions (flat
  timing gives those hops +29 ps). Their capture registers were clocked 50 ps
  after the port budget's reference at the fast corner and 10 ps before it at
  the slow one (lane_pair-14).
- The hand-off has no bist-mode timing model; the top's bist read-back uses
  the partition's view from its layout. Five shift-mode rows of the port
  slack comparison stand on notes in ``flow/scripts/port_slack_notes.tsv``:
  the test and BIST outputs and the scan outputs (setup and hold), whose
  registers OpenSTA leaves untimed behind gates that scan_en holds open, and
  a register port input that the router and OpenSTA time 11 ps apart. The
  scan outputs' hold row was added after release-1.3's hand-off failed on
  it (-11.1 ps against a tolerance of 10).
- The bound on the partitions' scan outputs rests on case analysis of
  scan_en, as the bound on the scan inputs does; the structure is checked,
  the value of scan_en in func and bist mode is the modes' definition.
- The router's timer makes a clock gating check on the partition's clock mux
  from the clock that the mode holds off (-316 ps in func); the sign-off
  command and OpenSTA make none, and the path reports leave it out.
- Leakage is measured at the typical corner, where sign-off takes power.
- The open items of release 1.2 below stay, but for its drop's tool item and
  the ECO's four flops on no chain, which release 1.3 closes.

Release 1.2
-----------

Release 1.2 lets a frame leave its temporal unit open, so that a frame that is
not shown (``show_frame`` = 0) can be sent in the temporal unit of the next
shown frame. A frame queued with ``FRAME_CFG`` bit 17 (``tu_open``) set ends
without ``out_last``, and the next frame continues its unit without temporal
delimiter and without sequence header. ``STATUS`` bit 5 (``tu_open``) shows
that a unit is open. An overflow in any frame of a unit voids the whole unit
with the abort beat. The packer now ends a frame when its last beat is taken,
not on ``out_last``, so ``busy``, ``pending`` and the frame queue work per
frame. The interface guide's "Temporal units of several frames" gives the
rules for the host, and the specification's "Packer and output aligner" the
design.

Changes that integration sees:

- The ports are those of release 1.1.
- ``FRAME_CFG`` bit 17, ignored in release 1.1, is now ``tu_open``. It is
  queued with the frame on ``go`` and reads back, and a core reset clears it.
- ``STATUS`` bit 5 reads ``tu_open``, high while a temporal unit is open.
- With ``tu_open`` 0 on every frame the output stream is that of release 1.1
  byte for byte.
- In a unit of several frames, an abort beat voids the frames of the unit
  written before the dropped one too, and ``FRAME_COUNT`` still counts them
  as written.

Implementation
~~~~~~~~~~~~~~

The change is a functional ECO of the top in metal alone. The base layout is
built from release 1.1's netlist of the top (commit 4262d6d, kept in
``flow/base/obu_top.v.gz``), with 38 groups of spare cells at the top (570
gates and flops) and 13 in each partition (195). The patch in
``eco/tu_open.patch`` adds 22 gates (2 INV, 5 NAND2, 6 NOR2, 6 AND2, 3 OR2)
and 4 flops at the base netlist's own nets and moves 6 input pins, and is
proved equal to the new RTL. The ECO stage mapped every new cell onto a spare
of four groups in the east strip, 2.2 to 24.7 um from its aim, and routed the
54 touched nets again. Every cell placement of the base is kept, and 13 of the
GDS's 45 layers change (M1 to M7 and V1 to V6). The partition is unchanged
apart from its spares. The four new flops are on no scan chain.

``make base-netlist`` writes the base netlist again from commit 4262d6d, and
``make eco-proof`` proves the patched base netlist equal to the new RTL before
any layout work (``make eco-proof-selftest`` sees the proof refuse a patch
without one of its edits). The ECO stage (``make eco-obu_top``) maps each new
cell onto the nearest free spare of the routed base, reconnects it and routes
only the touched nets again, as the layout variant ``eco``, and ``make
eco-summary`` reports the layers and the rerouted wire that it changed. The
base and the ECO share the constraints of func, shift and bist. ``make
signoff-base`` signs off the base layout in a configuration of its own and
runs the own checks on it, and ``make release`` runs it beside ``make drop``
and ``make handoff``.

On the base layout the partitions' reset tree now hangs the inner columns on
the array's centre, and its last register is clocked two buffer levels below
the core clock mux, which keeps the shift path into column 1 and the skew
within their limits.

Release 1.2 is commit aecc186, with its RTL frozen at commit 871e365 and its
base at commit 4262d6d. The figures below are those of lane_pair-12,
obu_top-base-3 and obu_top-27. The release run (release-1.2 in ``runs/``)
rebuilt the same layouts from a clean checkout of commit 069001e and passed
the release bars at both levels and on the base, and the hand-off was built
and read back at aecc186, which fixes two of its read-back scripts for the
spare cells' open outputs.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, slow
     - Hold, fast
     - Power, sustained workload
     - Static drop, release 1.1's basis
   * - ``lane_pair``
     - SIGNOFF PASS
     - +0.053 ns
     - +0.010 ns
     - 20.97 mW (release 1.1: 21.12 mW)
     - 0.24% (limit 0.6%)
   * - ``obu_top`` base
     - SIGNOFF PASS
     - +0.058 ns (+0.036 ns in shift)
     - +0.010 ns
     - 175.3 mW
     - 0.83% (limit 1.8%)
   * - ``obu_top`` after the ECO
     - SIGNOFF PASS, ``frozen`` passing
     - +0.057 ns (+0.036 ns in shift)
     - +0.011 ns
     - 175.3 mW (release 1.1: 176.6 mW; target 218 mW)
     - 0.83% (limit 1.8%)

After the ECO the core clock reaches its latest pin at 491.1 ps nominal and
530.9 ps late-derated (limit 600 ps), with 64.7 and 71.7 ps of skew over both
levels (limit 100 ps); the latest pin is the ECO's flop of the frame
configuration.

The reference model's self-test and round trips pass on its 15 test cases,
which now include units of two and three frames and drops inside a unit. The
top-level testbench's 12 runs pass, at 7.2229 symbols/ns while every tile is
open (obu_top-27), and the top's line and branch coverage was last recorded
at 99.8% and 99.3% (release-1.0). The lane's unit bench now drives its BIST
inputs after the clock edge, as it drives its other inputs, so its BIST case
passes with the same checks and ``checks/listed_misses.tsv`` is empty.

Drop on the specification's basis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's drop figures take each gated SRAM's Liberty power with the
1.4 mW addition, averaged over the whole sustained run. On the specification's
basis every active SRAM draws at least 4 mW, and the power is taken over the
span in which every tile is open (567.05 to 1488.07 ns of the workload run).
``make drop`` measures both levels so, each in a sign-off configuration of
its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Drop, VDD and VSS
     - Limit
   * - ``lane_pair``
     - 46.24 mW
     - 0.244%, 0.224%
     - 0.6%
   * - ``obu_top``, its own cells
     - 377.5 mW
     - 0.585%, 0.716%
     - 1.8%
   * - ``obu_top``, each partition at one node
     - 377.5 mW
     - 1.479%, 1.820%
     - 1.8%

The sign-off command's drop check takes each partition's whole current at
one node at the partition's centre, while the partition draws it over 20
supply straps a rail under the top's grid, so its 1.82% on VSS at
``u_pair_2`` stays open as a tool item. The project's check of the top's own
cells in the same run stands in. At 1.25 times the power the figures are
0.305% and 0.281% in the partition and 0.731% and 0.895% at the top's cells.

Open items
~~~~~~~~~~

None of these is a sign-off item. ``tb/pending`` holds one row, the tool item
of the drop.

- The top's drop on the specification's basis, as above. The drop on release
  1.1's basis, which the sign-off runs judge, passes at both levels.
- The ECO's four flops are spare scan flops that are stitched into no chain,
  so scan tests neither them nor the gates that only they observe. The chains
  and the scan definition are those of the base.
- Mutant 14 of the top survives in the runs where its proof does not
  finish, and four mutants of the partition survive, none of them observable
  at the ports. "Verification notes" below gives the reason for each.
- Two cases of the changed specification are not tested, a ``go`` lost
  inside a unit and a frame queued during an abort (the design review's D17).
- A clock gate's enable stuck open changes only power, and the mutant check's
  proof cannot model the clock gate cell, so such a mutant counts as a
  survivor.
- The literal-counter reset mutant of the project's own probe is caught on
  15 of 16 lanes.
- The top's register banks are spread over several leaves of the tree each,
  so the layout gives their gates one copy for each leaf (the specification's
  "Clock gating").
- The SRAM model has a typical view only and no layout, so SRAM timing, power
  and drop are estimates.
- The hand-off's timing models are written in func mode only, so the scan
  ports are not modelled in shift mode, and the typical model is checked for
  its names, ports and corner order only.
- The interface guide leaves some test timing unstated (the spacing of the
  launch and capture pulses, the reset levels during shift and capture, and
  whether ``bist_mode`` may change with the clocks running), as the test
  protocol says.
- The register port's registers sit in the east strip, not at the west edge,
  which the specification's floorplan explains.

Release 1.1
-----------

Release 1.1 gates the clocks that do no work. Each of the 64 SRAM macros is
clocked through a gate that opens on exactly the cycles that read or write
it, and the register banks that load under one enable sit behind gates of
their own: the lanes' slot-stage, coder and byte packer registers, the chain
hops of both levels, the register file's payload and configuration, the BIST
controller and the SRAM wrappers' compare registers, and the resolver's and
the packer's size and configuration registers. The specification's "Clock
gating" lists every gate with its enable. Ports, registers, modes, the
partition's outline, pins and macro placement and the top's floorplan are
those of release 1.0, and the top testbench passes unchanged.

Release 1.1 is commit 4262d6d, with its RTL frozen at commit c160f47. A clean
checkout of it, built with ``make release`` at eight threads (run
release-1.1 in ``runs/``), rebuilt the layouts of lane_pair-11 and
obu_top-25 with the same figures, passed the sign-off command's release bars
at both levels and every own check, and built and read back every hand-off
view. The figures below are those runs'.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, slow
     - Hold, fast
     - Power, sustained workload
     - Static drop
   * - ``lane_pair``
     - SIGNOFF PASS with the release bars
     - +0.043 ns
     - +0.006 ns
     - 21.12 mW (release 1.0: 37.51 mW)
     - 0.39% (limit 0.6%)
   * - ``obu_top``
     - SIGNOFF PASS with the release bars
     - +0.097 ns (+0.033 ns in shift)
     - +0.023 ns
     - 176.6 mW (release 1.0: 310.7 mW; target 218 mW)
     - 0.83% (limit 1.8%)

The macros' power in a partition fell from 31.77 to 17.25 mW and the
registers' from 3.00 to 1.27 mW, while the clock tree's rose from 1.35 to
1.57 mW with the gates in it. The run records give the breakdown by kind and
the largest remaining consumers.

Every one of the project's own checks passed on the layouts of release 1.1:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through all 32 chains
     - pass, chains of 842 to 844 cells; cells behind closed gates hold at capture
   * - four-state reset simulation
     - pass, no control output unknown after reset
   * - BIST on the final netlists
     - pass, every macro passes; a stuck bit in macro 46 is found and named
   * - flat timing, every mode and corner
     - pass, setup +40.5 ps (slow), hold +21.4 ps (fast); every gate enable timed in func, hold at the enables +62.1 ps (fast)
   * - core clock insertion and skew, gates in the tree
     - pass, 490.7 ps nominal and 529.7 ps late-derated (600), skew 62.2 and 68.0 ps (100)
   * - SLVT share
     - pass, 5.45% of 192,879 cells (28%)
   * - scan chains and their balance
     - pass, 0.24% apart (5%)
   * - static drop of the shift workload
     - pass, 0.30% VDD and 0.24% VSS at the top, 0.23% in the partition; 57.4 mW with the macros quiet
   * - utilization
     - pass, 48.45% of the partition's frozen outline at the floorplan
   * - equivalence of the placed netlists with the RTL
     - pass at both levels

Changes that integration sees:

- The clock tree is deeper by the gates at the leaf level: insertion from the
  ``core_clk`` pin is 490.7 ps nominal (release 1.0: 488.0 ps), and the split
  between the top tree and the partition tree is now 300 ps and 270 ps.
- At-speed capture takes the gated banks through their functional enables,
  so a pattern generator must model each gate (see the test protocol).
- The data that a chain hop carries while its valid is low is now the last
  transfer, where release 1.0 followed the incoming lines.
- Each partition's scan outputs are driven by BUFx6f.

What stayed open is carried into release 1.2's open items.

Release 1.0
-----------

Release 1.0 is the block as built from commit a97da7c: the frozen RTL of
commit 3c4b08a, both levels laid out, signed off and handed off. It was
rebuilt from a clean checkout with an empty build folder at eight threads
(``make release``), and the run is recorded as release-1.0 in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, slow
     - Hold, fast
     - Power
     - Static drop
   * - ``lane_pair``
     - SIGNOFF PASS with the release bars
     - +0.046 ns
     - +0.007 ns
     - 37.5 mW (estimate)
     - 0.49% (limit 0.6%)
   * - ``obu_top``
     - SIGNOFF PASS with the release bars
     - +0.041 ns (+0.035 ns in shift)
     - +0.015 ns
     - 311 mW (estimate)
     - 1.20% VDD, 1.48% VSS (limit 1.8%)

Every one of the project's own checks passed on the release's layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through all 32 chains
     - pass, chains of 842 to 844 cells
   * - four-state reset simulation
     - pass, no control output unknown after reset
   * - BIST on the final netlists
     - pass, every macro passes; a stuck bit in macro 46 is found and named
   * - flat timing, every mode and corner
     - pass, setup +40.5 ps (slow), hold +15.8 ps (fast)
   * - core clock insertion and skew
     - pass, 488.0 ps nominal and 527.6 ps late-derated (600), skew 65.1 and 72.3 ps (100)
   * - SLVT share
     - pass, 3.29% of 199,579 cells (28%)
   * - scan chains and their balance
     - pass, 0.24% apart (5%)
   * - static drop of the shift workload
     - pass, 0.26% VDD and 0.20% VSS at the top, 0.18% in the partition
   * - utilization
     - pass, 51.9% at the partition's floorplan

Contents
~~~~~~~~

- ``obu_top``: sixteen tile lanes in eight copies of the hardened partition
  ``lane_pair``, the packer, the register file and port, the memory BIST
  controller and the shift phase generator, 731.70 x 264.60 um.
- ``lane_pair``: two lanes and eight 256x128 SRAM macros, 157.68 x
  105.84 um.
- Full scan in 32 chains of 842 to 844 flip-flops on four staggered shift
  phases, and March C- BIST of all 64 macros with a fail map.
- The testbench, the reference model, the constraints of the three modes,
  the flow of both levels and the project's own checks.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes the views of both levels into ``build/handoff/``,
reads each back with the program that would use it, and lists every file
with its size, SHA-256 and commit in ``build/handoff/MANIFEST``. The
integration notes describe them.

.. list-table::
   :header-rows: 1

   * - View
     - Files for each level
   * - GDS
     - ``gds/LEVEL.gds``, merged with the cells, the partitions and the SRAM's abstract
   * - LEF abstract
     - ``lef/LEVEL.lef``, the top's with its VDD and VSS bump pins on M9
   * - Liberty
     - ``lib/LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typ.lib``
   * - netlists
     - ``netlist/LEVEL.v``, and ``netlist/LEVEL_pwr.v`` with supply pins
   * - SPEF
     - ``spef/LEVEL_slow.spef`` (maximum RC), ``spef/LEVEL_fast.spef`` (minimum RC)
   * - SDC
     - ``sdc/LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_bist.sdc``
   * - scan
     - ``scan/scan_definition.json`` and ``.txt``, and the test protocol
   * - IR maps
     - ``ir/``, both workloads per rail at 1.25 times their power, and ``worst_drop.txt``

Known limits and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM model (fakeram_256x128) has a typical view only and no layout.
  The SRAM's timing at the slow and fast corners, the power and the static
  drop are therefore estimates, and its GDS cell holds only the outline and
  pins of its LEF.
- The kit has no sign-off DRC or LVS deck. The flow's DRC deck runs on a
  sample of 10 um windows and leaves markers in rules that the kit's stock
  blocks also break (12,853 in the partition, 466,319 in the top in the
  last whole runs), which are counted and not judged. LVS traces metal and
  vias to every pin and extracts no device.
- The kit has no antenna rules, so antennas are not checked.
- The kit has one set of extraction rules, so the slow and the fast SPEF are
  one extraction.
- The timing models are written in func mode. ``shift_phase`` is constant
  there and has no timing group, and the scan ports are not modelled in
  shift mode; time the test interface from the netlist, the SPEF and the
  shift SDC.
- Synthesis infers no clock gates, since every register is behind a clock
  mux, so the clock trees toggle in every cycle.

Open items
~~~~~~~~~~

None of these is a sign-off item, and ``signoff/pending`` is empty.

- One mutant of the top survives (29 of 30): the BIST controller's record of
  which partitions have reported. The reports arrive in a fixed order, so the
  changed record never reaches a port.
- Two control mutants of the partition survive (18 of 20): a BIST command
  decoded as a write as well, and the write enable of lane 1's low tile
  macro stuck high. The SRAM model returns the old word on a read that also
  writes, and every such write lands on a word that is never read again.
- The interface guide does not state the spacing of the launch and capture
  pulses, how soon after ``scan_en`` falls the first may come, the reset
  levels during shift and capture, whether ``bist_mode`` may change with the
  clocks running, or whether a reset is needed before BIST. The setup and
  hold of ``scan_in`` and the valid time of ``scan_out`` against
  ``test_clk`` are given only by the shift SDC.
- The drop maps carry no scale inside the picture; ``worst_drop.txt`` gives
  the figures. Nothing checks that the sign-off command's voltage files are
  from the current layout other than the order of ``make release``.
- The register port's registers sit in the east strip, not at the west
  edge, which the specification's floorplan explains.

Verification notes
------------------

Mutants that survive the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the top, obu_top-27 caught 30 of 30 mutants and 20 of 20 control mutants
and proved mutant 14 equivalent. Mutant 14 is the resolver's comparison that
matches a report of the south row to a lane, with bit 2 of the row's lane
number stuck at 0, in the logic of the overflow flags. In obu_top-26 and
obu_top-base-3 its proof did not finish within its 20 s of CPU, and it
counted as a survivor (29 of 30). In a simulation with the change made by
hand in a copy of the RTL, run ``limits`` fails for lanes 6, 7, 14 and 15 and
passes for lanes 2, 3, 10 and 11. The flag register of such a lane is clocked
only in the cycles in which that lane itself reports, and the south row
reports one lane at a time, so the changed match never reaches it.

In the partition four mutants survive (28 of 30, 18 of 20 control):

- The coder's ``high_odd`` stuck at 1 is an equivalent mutant. The sum that
  the coder halves is always even, so a term forced to 1 is dropped by the
  halving. A model of the coder's arithmetic over every operand, and a
  simulation of the coder against the mutant for 4,000,000 random cycles,
  found no difference. Neither is a check of the repository.
- The tile buffer's write enable stuck high in the SRAM wrapper's multiplexer
  (mutants 31 and 99) turns each tile read into a write of the same address.
  The SRAM model answers it with the old word, and every such word is written
  again before it is next read.
- Control mutant 93, a BIST command decoded as a write as well, writes on a
  BIST read the value that the march expects.

A testbench that sees these would need a fault model that changes the stored
word, or an assertion on the macros' write enables, which release 1.2 does
not add.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

CI runs the steps of ``make ci`` three at a time, with each tool run pinned
to four threads, and writes the log of each step to ``build/ci/``. Its log
ends with a table of the steps, their start and end in minutes from the start
of CI, their results and their logs. A step that fails fails CI, and the
steps that wait on it are listed as not run. You can see this with
``CI_STEPS="model pair-place pair-checks" SYNTH=false bash .ci/run``, in which
synthesis fails, the partition's checks are not run, and CI exits 1.

A clean clone of commit 069001e, release 1.2's record commit, passed all 12
steps in 12.6 minutes with two steps at a time (``CI_JOBS=2``) and an empty
home folder, beside the release run of release 1.2. The top's mutant check set
the time (12.5 minutes), and the other steps ended within 8.7 minutes beside
it.

.. list-table::
   :header-rows: 1

   * - Step
     - What it runs
     - Start
     - End
     - Minutes
   * - top-mutants
     - the top's mutant check
     - 0.0
     - 12.6
     - 12.5
   * - pair-place
     - the partition's synthesis, floorplan and global placement
     - 0.0
     - 0.5
     - 0.5
   * - model
     - the model's test cases against the committed ones
     - 0.5
     - 0.7
     - 0.1
   * - units
     - the unit benches
     - 0.7
     - 0.8
     - 0.2
   * - top-signoff
     - lock, design, bench and coverage of the top
     - 0.8
     - 3.3
     - 2.5
   * - top-synth
     - the placed partition's views and the top's synthesis
     - 3.3
     - 3.3
     - 0.0
   * - top-early
     - the top's early sign-off run
     - 3.3
     - 5.7
     - 2.4
   * - pair-early
     - the partition's early sign-off run
     - 5.7
     - 7.8
     - 2.1
   * - pair-equivalence
     - the placed partition against its RTL
     - 7.8
     - 8.0
     - 0.1
   * - pair-checks
     - the partition's placed checks in every mode and its floorplan check
     - 8.0
     - 8.1
     - 0.2
   * - check-test
     - the floorplan check on a wrong layer setting
     - 8.1
     - 8.2
     - 0.0
   * - eco-proof
     - the base netlist with the patch against the new RTL
     - 8.2
     - 8.7
     - 0.6

A clean clone of commit 53eebbe took 11.8 minutes in the same way beside the
release run of release 1.1. Before release 1.1, clean clones took 10.6
minutes (commit 0ae6a5a), 8.9 minutes (commit f1bd595), 7.7 minutes (commit
34cb816) and 8.9 minutes (commit 43d63d5) at four threads, each with other
work on the machine. The same checks one after another took 16.9 minutes at
commit 97863b4, when the sign-off command still took all 15 cores.

Builds over a kept build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis, the layout stages and the benches' programs follow the content of
the project's files rather than their dates. Each file that a stage reads has
a SHA-256 stamp in ``build/stamps/``, which is written again only when the
hash changes. After ``git ls-files | xargs touch``, ``make -n
place-lane_pair`` prints only the stamp checks, and a changed constraint file
redoes synthesis and each stage after it. Files of the kit keep their dates.

Checks that do not apply
------------------------

The kit has no sign-off DRC deck. The sign-off command runs the flow's
KLayout deck (258 rules) on 10 um windows of the GDS, 36 of the partition's
176 and 400 of the top's 1,998, and fails on any marker in a rule that the
kit's stock blocks do not break. The markers in rules that stock blocks also
break are counted and not judged, and after a sign-off run they are listed in
``build/signoff/LEVEL/drc/violations.txt``. No marker lay in any other rule
in the runs below, and the router left no violation.

.. list-table::
   :header-rows: 1

   * - Release
     - Partition
     - Top
   * - 1.2 (lane_pair-12, obu_top-27)
     - 12,826 markers in 11 rules
     - 473,788 in 14 rules (base, obu_top-base-3: 473,708)
   * - 1.1
     - 13,254
     - 477,521
   * - 1.0
     - 12,853
     - 466,319

The kit has no LVS deck either, so LVS traces the GDS's metal and vias to the
pins of every cell, supplies included, and extracts no device. At the top
the partitions are traced to their pins and checked inside by their own run.

The sign-off command reports some checks as not applicable, each with its
reason. These are its reasons in the runs of releases 1.0 to 1.2:

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Reason
   * - antenna
     - both
     - The kit's technology LEF has no antenna rules, so there is nothing to
       check.
   * - frozen
     - ``lane_pair``, ``obu_top`` base
     - No ECO was made at these levels, so their configurations freeze no
       database. The ECO's top judges it and passes.
   * - rebuilt
     - both
     - No view is committed. The hand-off views are built by ``make handoff``
       and never committed.
   * - faults
     - both
     - No fault special to this project is listed. The command's general
       faults were tried on the command itself, and each of the project's own
       checks is seen to fail on a bad input by ``make checks-selftest``.
   * - levels
     - ``lane_pair``
     - The partition holds no hardened block, only the SRAM, which is a black
       box with its LEF and Liberty.
   * - goals
     - ``lane_pair``
     - Not applicable before the outline goal joined the limits at RTL freeze
       (up to lane_pair-08). Later runs judge ``die_area_um2`` (16,689 um2)
       and pass.
   * - record
     - every level
     - Not applicable in the runs that wrote their figures with ``--record``:
       obu_top-22 for release 1.0, lane_pair-11 and obu_top-25 for release
       1.1, and lane_pair-12, obu_top-base-3 and obu_top-27 for release 1.2.
       The release runs compare them.
