Design review
=============

The plan was reviewed against the requirements before design work began, and
a second set of cases was worked through the plan later. Each row gives the
failing case as it stood in the plan, its severity, the fix now in the
specification, and the test, assertion or run that covers it. Test names are
the top-level testbench's runs (``+test=NAME``) unless another bench is named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The frame header carried the tile-size width and was held until the last tile of the frame closed. With four
       groups of four 2 KB tiles and tile 15 closing last, group 0 waited about 30,000 cycles, and a 128-byte header
       kept the first tile-group byte back 20 cycles even in the best case.
     - serious
     - A frame of one group is one frame OBU whose width comes from its largest size minus one. A frame of several
       groups uses 2-byte fields, sends its frame header OBU at once, and releases each group as soon as its own tiles
       have closed. Beats may be short, so a group's header bytes leave without waiting for tile data.
     - The packer's assertion of the 12-cycle bound from a group's last size report to its first byte. Runs
       ``tiles`` and ``workload``, with tiles closing out of order and a port-level latency check.
   * - R2
     - The round trip of a tile read shrinks by three cycles a partition toward the east, so after a lane switch a
       later word could overtake an earlier one, or two words could meet at one partition's output register and one
       was lost.
     - serious
     - The packer lets every read of one lane return before it reads another lane, so words arrive in issue order
       and never meet.
     - The packer's assertion that a word arrives only while a read is outstanding on its row. Run ``workload``,
       whose tile order switches row and column at every tile.
   * - R3
     - A row load in slot j had no cycle to write: the write cycle of slot j belongs to the symbol of slot j-1, an
       earlier write loses to "symbol A, load A", and a later one without forwarding codes "load A, symbol A" with
       the stale row.
     - serious
     - A row load passes down the pipeline as a symbol whose new row is the loaded row. It writes in the same cycle
       of its slot and is forwarded like an adapted row.
     - Run ``contexts``: "symbol A, load A, symbol A" and "load A, symbol A" back to back, against the model.
   * - R4
     - A glitch-free clock mux consumes the two at-speed capture pulses, and needs clock edges to switch back. A
       Johnson counter that rests with two phases high gives four partitions an extra edge, and with ``test_clk``
       tied off the counter stays unknown.
     - serious
     - A plain clock mux, switched only while both clocks rest low. Each shift clock is a gated high phase of
       ``test_clk``, so all phases rest low when it stops. The counter is cleared while ``test_mode`` is low.
     - Run ``shift``. The netlist shift simulation with a launch and capture between two loads, and the
       four-state simulation after reset with ``test_clk`` tied off, are the project's own scripts for the netlist.
   * - R5
     - A lane that stops taking symbols at 8 KB never sees its tile end, the resolver waits for that tile's size for
       ever, and every lane stalls behind it. Closing the tile early instead coded the rest of it as the next tile.
     - serious
     - The tile closes at once with an overflow report, the lane discards words up to and including its tile end,
       and the frame is dropped whole with an abort beat, an error flag and ``reg_irq``.
     - Run ``limits``: a tile of exactly 8,192 bytes passes, one of 8,193 drops its frame and the next frame is
       correct.
   * - R6
     - At 3,400 um2 of cells in a 17,800 um2 core the plan's density reads 52%, while the sign-off figure, which
       counts the macros, reads 82%. Upright, a 109 by 163 um core holds the 84 um macros in neither one row nor two.
     - serious
     - Utilization is standard-cell area over the core area less the macros. The outline is 1:1.5 with its long side
       east to west.
     - The floorplan check in CI measures utilization by that definition, the outline ratio and its orientation.
   * - R7
     - AV1 codes ``tile_size_minus_1``. Writing 256 as 0x00 0x01 made the decoder read 257 bytes. A one-tile frame has
       no width field, so patching it corrupts another field.
     - moderate
     - Size fields hold the size minus one, the width comes from the largest such value, and a one-tile frame is not
       patched.
     - The model's parser round trips, and run ``carries`` with tiles of 256 and 257 bytes and a one-tile frame.
   * - R8
     - A lane restarts only once its tile is drained, so over a steady run of several frames each lane is busy about
       89% of the time, while a single-frame run hides the gap.
     - moderate
     - The figure is summed over the lanes from each lane's symbols over the time its tiles were open, over at least
       three frames, and the whole-run rate is printed beside it.
     - Run ``workload`` and the goal on ``bench_symbols_per_ns``.
   * - R9
     - The core raised the acknowledge with read data and a core reset cleared both 2.2 ns later. In about one case in
       five the front end had sampled the acknowledge and returned data 0.
     - moderate
     - The core side keeps its acknowledge and read data until the request falls, also across a core reset. An access
       acknowledged before the reset completes with its data, and any other runs after the reset.
     - Run ``core_reset``: a core reset at each cycle offset after an acknowledge, and an access in the first cycle
       after the reset ends.
   * - R10
     - ``sym_ready`` came from a flop with the lane's own reset, so it was still high in the first reset cycle, and a
       word offered then was counted as taken and lost.
     - moderate
     - ``sym_ready`` is cleared one stage earlier in the reset pipeline. Words taken before a reset are discarded.
     - Run ``core_reset`` with ``sym_valid`` held high through ``core_rst_n``.
   * - R11
     - About 790 um of repeated minimum-width M7 from the southwest entry to the far partition pin is 324 ps, over the
       300 ps top share, and the total came to about 610 ps.
     - moderate
     - 330 ps for the top tree, 240 ps in a partition and 30 ps of margin, with a double-width trunk on M6 and M7.
     - The tree trial on the first placed partition, and the flat clock script on every routed top.
   * - R12
     - With lanes 0 to 7 in the north row, lane 7's pins sat about 300 um west of its lane, and about 400 link signals
       had to drop into a 12 um channel, costing about 270 ps of the input window.
     - moderate
     - Column ``c`` holds lanes ``4c`` to ``4c+3``, so each link lands above its own partition.
     - The floorplan check's pin sides, and the placed timing of the link inputs.
   * - R13
     - A chain hop (flop, 12 um of wire, flop) has about 25 ps of delay against about 100 ps of skew, derate and
       uncertainty between partitions at the fast corner, so every hop failed hold by about 75 ps.
     - moderate
     - The partition's chain inputs carry a minimum input delay that covers the skew between partitions, and hold on
       the hop is met inside the partition.
     - The partition's constraints, and the flat timing script at the fast corner.

Second review
-------------

These cases were found by reading the plan and the requirements. Every one of
them held for the plan, and each was fixed in the specification before the
unit it concerns was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Size reports shared the response chain with tile words. A short tile of the next frame closing while the packer
       read another partition, or two lanes closing together, put two items on one partition's output register in one
       cycle, and one was lost.
     - serious
     - Reports travel on wires of their own beside the tile words. A partition takes a report from the west first and
       holds its own lanes' reports until its report register is free.
     - Run ``early_close``: a next-frame tile closing during a read, and two identical tiles closing in the same cycle.
   * - S2
     - A frame whose later group overflowed after its first group had left could not be dropped whole, and the stream
       stopped inside a temporal unit without ``out_last``.
     - serious
     - An abort beat (``out_last`` and ``out_abort``, no bytes) ends a dropped temporal unit, and the receiver discards
       the unit. The frame's other tiles are released before the next frame starts.
     - Run ``limits``: an overflow in the second group after the first group has left.
   * - S3
     - The phase counter could enter test in any state if ``test_clk`` was stopped while ``test_mode`` was low, and a
       burst starting at phase 2 lost the bits that cross from column 2 to the top. No port showed the phase.
     - serious
     - ``shift_phase`` is a port. The interface asks for ``test_clk`` cycles with ``test_mode`` low before a test
       session, and for every burst to start at phase 0 and end after phase 3.
     - Run ``shift``, and the netlist shift simulation across the phase boundaries.
   * - S4
     - With only the last beat of a temporal unit allowed to be short, a one-tile group of lane 0 waited for eleven tile
       bytes from the west end of the row, which arrive 15 cycles after the size at the earliest.
     - serious
     - ``out_count`` is valid on every beat and beats may be short anywhere, so a group's header bytes leave as soon
       as its size is known.
     - The packer's assertion of the 12-cycle bound, and run ``tiles``, which holds back each group's last tile end and measures every group.

Review of the clock gating
--------------------------

The clock gating of release 1.1 was reviewed twice. The first review worked
cases through the plan of the change (P1 to P4). The second took only the
requirements and the changed specification and worked cases through them
(C1 to C9). Where a case holds for the design as built and only the
specification's wording was short, the fix column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A bank whose gate opened only on its load enable (the BIST controller and compare registers outside BIST, the
       configuration on a host write) got no clock edge while the core reset was low, so it stayed unknown after
       power-up and kept old values after a core reset in mid-traffic.
     - serious
     - Every register gate's enable includes the synchronized core reset of its domain.
     - The four-state reset simulation on the final netlists, and run ``core_reset`` with a register read in the first
       cycle after the reset.
   * - P2
     - BIST gates enabled by ``bist_mode`` closed as ``bist_mode`` fell, so the controller never saw it fall, and scan
       capture (``test_mode`` 1, ``scan_en`` 0, ``bist_mode`` 0) gave the controller and the compare registers no
       capture pulse.
     - serious
     - The BIST gates open on ``test_mode``, which the compare gate also takes with ``bist_mode``. The controller's
       gates also stay open until it is idle (see C8 and the specification's "Clock gating").
     - Run ``bist``, whose exit lowers ``test_mode`` with ``bist_mode`` and whose sixth BIST run follows a failing one
       without a reset, and the shift simulation's capture on the final netlists.
   * - P3
     - A packer writing the tile-size width into the host's payload buffer would need the buffer's gate open on its own
       writes, or frames of tiles over 256 bytes would declare 1-byte sizes.
     - none
     - None needed: the packer sets the field in the outgoing word and never writes the buffer.
     - The test cases ``sizes`` and ``tile_counts``, whose frames the top bench compares byte for byte.
   * - P4
     - A gate added in series costs about 57 ps at the slow corner against the released 527.6 ps late-derated
       insertion.
     - serious
     - Each gate takes the place of a leaf buffer, and the levels above are built again with the gates as sinks.
       The insertion split moves 30 ps from the top tree to the partition tree.
     - The project's clock script on the routed layouts, nominal and late-derated.
   * - C1
     - Read as written, the forwarding rule (same context as the previous slot) would take a stale new row after a
       slot that did not write its row, because the new-row gate stays closed then.
     - none
     - The design forwards only from a slot that writes its row back (``output_write``), as in release 1.0. The
       specification's slot description now says so.
     - Run ``contexts`` of the top bench and case ``hazards`` of the lane bench, with back-to-back symbols of one
       context with and without adaptation.
   * - C2
     - A link word taken in the first cycle of a core reset is lost when the skid buffer is reset.
     - none
     - The interface guide discards every link word taken after ``core_rst_n`` falls. Unchanged from release 1.0.
     - Run ``core_reset``.
   * - C3
     - If the reset term reloaded banks without a reset (payload words, fail map), a core reset alone would leave
       wrong header bytes.
     - none
     - Those banks have a synchronous reset, as in release 1.0, so a core reset clears them as before. The
       specification now names them.
     - Run ``core_reset`` and the register checks after it; the four-state reset simulation.
   * - C4
     - The specification gave no estimate that the 218 mW target is reachable, since the CDF macros are read and
       written in every slot at full rate.
     - open
     - The target is judged on the sign-off command's figure of the sustained workload, whose symbol rate is 4.27 per
       ns against 7.22 while tiles are open.
     - The sign-off power figure of ``obu_top`` in the release run record.
   * - C5
     - If the four word-slice gates of the byte packer replaced the byte hold multiplexers, a chunk would overwrite
       bytes of other quarters.
     - none
     - All slices load on every chunk, as the whole word did, and the hold multiplexers stay. The specification now
       says so.
     - The lane bench's tile comparisons, and runs ``carries`` and ``workload``.
   * - C6
     - Chain data registers now hold their last word, so a merge or join that ORs data would corrupt words.
     - none
     - The merge in each partition and the join at the top select by valid. The specification now says so.
     - Run ``workload``, whose tile order switches row and column at every tile.
   * - C7
     - A register behind a gate is clocked one gate delay after a free register on a leaf buffer, which the skew
       budget does not show, and the top's own registers have no insertion line.
     - minor
     - The gate stands at the leaf level, so its delay replaces a leaf buffer's. The clock script judges insertion and
       skew over every register and macro of both levels, the top's own included.
     - The project's clock script on the routed layouts.
   * - C8
     - ``active`` was not defined, and the fail map's gate might not open on the return to idle.
     - minor
     - ``active`` is the synchronized ``bist_mode``. ``bist_done`` and ``bist_fail`` are registers of the control
       bank, whose gate stays open until the controller is idle. The fail map clears only on reset or at a run's
       start, as in release 1.0.
     - Run ``bist``.
   * - C9
     - The shift phase gates are clock gates outside the ``u_cg_*`` rule, and the name ``u_cg_product`` is used in two
       modules.
     - minor
     - The phase gates keep their test enable tied low and are left out of the tree steps. The two ``u_cg_product``
       gates are apart by hierarchy. The specification says both.
     - Run ``shift`` and the netlist shift simulation across the phase boundaries.

Temporal units of several frames and the functional ECO (release 1.2)
---------------------------------------------------------------------

The change of release 1.2 was reviewed twice. The first review worked cases
through the plan of the change and of its ECO (E1 to E5). The second took
only the requirements and the changed specification and worked cases through
them (D1 to D17). Runs named below are the top-level testbench's. The cases
``units`` and ``unit_drops`` are compared byte for byte with the model.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Frame A with ``tu_open`` is written and counted; frame B continues the unit and overflows. The abort voids A
       too, but ``FRAME_COUNT`` counts only B as dropped, so a host that reads the counters re-sends B alone.
     - serious
     - The interface guide states that an abort voids every frame of its unit and that you send the unit again from
       its first frame. ``STATUS.tu_open`` reads 0 after the abort.
     - Run ``limits``, case ``unit_drops``: the abort beat, the next frame's delimiter, ``FRAME_COUNT``, ``ERROR``,
       ``reg_irq`` and ``STATUS.tu_open`` after an overflow in the second frame of a unit.
   * - E2
     - A and B both have ``seq_hdr``, and the plan wrote a sequence header after A's frame OBU, out of AV1's order.
     - serious
     - A frame that continues a unit has neither delimiter nor sequence header, whatever its ``seq_hdr``.
     - Runs ``early_close`` and ``stalls``, case ``units``: units of two and three frames with ``seq_hdr`` on every
       frame. The model's OBU parser refuses a second sequence header in a unit.
   * - E3
     - A frame with ``tu_open`` and nothing after it leaves the receiver waiting, and a core reset then cuts the unit
       with no sign.
     - serious
     - ``STATUS`` bit 5 reads the unit flag. The interface guide states that the unit must be closed by its next frame
       and that a core reset cuts an open unit.
     - Run ``early_close``: bit 5 between and after the frames of units of two and three. Run ``core_reset``: a reset
       with a unit open, then a frame that starts with its delimiter, and the first access after the reset.
   * - E4
     - A patch copied from a resynthesis would carry the read and beat multiplexers, several hundred cells of kinds
       the spares lack.
     - serious
     - The patch is 22 gates and 4 flip-flops at the base netlist's own pins, counted by kind before the spare mix
       was fixed, and proved equal to the RTL before layout work.
     - ``make eco-proof`` and its self-test; the ECO run record's table of spares used by kind and place; sign-off's
       ``equiv``, ``rtl`` and ``frozen`` on the ECO's layout.
   * - E5
     - With ``beat_last`` held low, a packer that ends a frame on ``out_last`` never leaves finish, so the queued frame
       is never taken.
     - serious
     - The frame ends on its last beat taken, with the skid register empty. ``beat_last`` is held low ahead of the
       output register.
     - Run ``early_close``: ``pending`` and ``busy`` at each beat of a frame's tail taken one at a time, and the take
       of the queued frame. Run ``workload`` unchanged.
   * - D1
     - A drop inside a unit voids frames already counted as written, and a frame queued behind the drop starts a new
       unit of its own.
     - serious
     - As E1. The interface guide tells you to read ``STATUS.tu_open`` after a drop and to end a unit that a queued
       frame left open before sending the voided unit again.
     - Run ``limits``, case ``unit_drops``, which also drops the first and the third frame of a unit. A frame queued
       during the abort is not tested.
   * - D2
     - A core reset, BIST or scan with a unit open leaves the receiver with a unit that never ends, and the unit flag
       is off the chains.
     - serious
     - The specification and the interface guide state that a core reset cuts an open unit, that scan and BIST are
       entered with ``STATUS.tu_open`` low, that the core is reset after them, and that a register-port reset leaves
       the unit as it is.
     - Run ``core_reset``: a core reset with a unit open, and a register-port reset with bit 17 set. BIST and scan
       with a unit open are not tested.
   * - D3
     - A unit has no limit of frames, so a receiver that buffers whole units can fill.
     - minor
     - The host keeps units within what its receiver holds, as the specification now states. No limit is enforced.
     - None; a rule for the host.
   * - D4
     - The RTL of release 1.2 stands in the tree, and the base with spares is a new layout, not release 1.1's.
     - minor
     - The base is release 1.1's RTL laid out again with spares, built from its committed netlist so make rebuilds it
       exactly, and signed off as a layout of its own. The patch lies in ``eco/`` and make applies it to a copy of the
       base netlist. The specification names the three modules that change.
     - Run record of the base (obu_top-base-3) and the release run, which rebuilds the base and applies the ECO.
   * - D5
     - Four flip-flops off the chains fall short of full scan, and stitching them would fit the 5% balance.
     - minor
     - The specification gives the reason (the chain definition and patterns of release 1.1 stay valid) and the cost:
       4 of 5,564 flip-flops and about 0.1% of the top's stuck-at faults. The project has no ATPG figure.
     - Own chain check and shift simulation on the ECO's layout, with the four flip-flops left out.
   * - D6
     - The router could add antenna diodes, and nothing repairs timing on the patch's new nets.
     - minor
     - The kit has no antenna rules and the ECO adds no cell. A timing miss would be answered by another mapping.
     - Sign-off's ``frozen`` (no cell added, moved or removed) and ``slack`` at both corners on the ECO's layout.
   * - D7
     - The specification did not give the 12-cycle bound or its condition for a continuing frame.
     - minor
     - The specification states the bound, its condition and the assertion that checks it.
     - Assertion ``group_latency`` in every run; run ``tiles`` with continuing frames.
   * - D8
     - ``STATUS.tu_open`` changes one edge after ``busy`` falls, so a read in that cycle sees a closed unit.
     - minor
     - The interface guide states the lag and tells you to read again. The take decides one edge after the flag, so
       the packer never sees it stale.
     - Run ``early_close`` reads bit 5 after the frame's end.
   * - D9
     - One tie cell drives some 35 spare pins.
     - none
     - The fanout is within sign-off's limits, and the tie nets are ``dont_touch``.
     - Sign-off's ``electrical`` check on both base layouts.
   * - D10
     - The spare lattice might put groups in the channels between SRAMs or partitions.
     - none
     - Only row rectangles at least 4.32 um wide take groups. The partition's channels are 3.35 um, and the top's
       channels have no rows.
     - The spare counts and places in the base layouts' logs and the ECO's mapping report.
   * - D11
     - Spare flip-flops are not ``dont_touch``, so repair might remove them.
     - minor
     - The ECO's mapping report counts every spare by kind in the routed base.
     - ECO mapping report (38 groups, 76 flip-flops at the top).
   * - D12
     - The clock gating table did not count ``tu_open`` in the frame configuration banks.
     - minor
     - The table now counts it in the register, the snapshot and the packer's copy.
     - None; a correction of the specification.
   * - D13
     - Spares could push the partition over its utilization bar.
     - minor
     - The utilization check leaves spares out by name and prints their count; with them the partition stays within
       the bar.
     - Own utilization check on the base partition.
   * - D14
     - "The first beat taken" could be read as a beat taken on the edge that enters finish.
     - none
     - The specification says the first beat taken in finish.
     - None; wording.
   * - D15
     - ``seq_hdr`` on a continuing frame is ignored without a flag.
     - none
     - The interface guide states it, and that software which wrote ones to unlisted bits now sets bit 17.
     - Run ``early_close``, case ``units``, with ``seq_hdr`` on every frame.
   * - D16
     - Wording: which ``[frozen]`` exceptions can occur, which edit the proof's self-test leaves out, "tile" in the
       lattice rule, and no distance rule in the partition.
     - none
     - The specification states that the patch needs no exception and names the edit. The lattice rule speaks of
       lattice cells. The partition has no distance rule, only its share of at least 1%.
     - None; wording.
   * - D17
     - Tests for the new function were not listed.
     - minor
     - The cases above. ``out_ready`` held low at a unit's end is in run ``early_close``. A ``go`` lost inside a unit
       and a frame queued during an abort are not tested.
     - Runs ``smoke``, ``early_close``, ``stalls``, ``tiles``, ``limits`` and ``core_reset``.

Speed grade of 1.0 GHz (release 1.3)
------------------------------------

The plan of release 1.3, which closes ``core_clk`` at 1.000 ns, was reviewed
by working cases through it (S1 to S5 of this section). Runs named below are
the top-level testbench's, which the sign-off command runs on the RTL (its
``bench`` check) and on the final netlist (``gatesim``) in the release run
release-1.3. The specification's "Speed grades" gives the budgets and rules
that the fixes refer to. Release 1.3 closed without a change of the RTL, so
the rows below are the only findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The row stage (the macro's read with its 10% derate, the forwarding mux, the 16:1 selects of the two CDF
       values and their difference) is a likely miss at 1.000 ns, and a register after the macro breaks the
       single-port bank. Symbol k reads in cycle 2k and writes back in cycle 2k+3, so reads fall in even cycles and
       writes in odd ones. A read-data register moves the write to 2k+4, onto the read of symbol k+2. Moved on to
       2k+5, the second A of a stream A, B, A reads its row before the first A's write, beyond the one-slot forward,
       and codes with the unadapted row. Stalling instead loses a slot on every A, B, A.
     - serious
     - No register between the macro and the row stage. If the paths need it, the row stage is shortened within
       its cycle: the one-hot entry selects are decoded from the skid word during the read, and the forward's
       context compare is registered a cycle early.
     - Runs ``contexts`` and ``workload``, with one context in consecutive and in alternate slots, byte for byte
       against the model, on the RTL and on the final netlist.
   * - S2
     - A pipeline stage added to close timing breaks a cycle count of the interface guide. ``sym_ready`` falls in
       cycle 7 or 8 after ``core_rst_n`` (two synchronizer stages, two pipeline flops, the partition's reset
       register and the flop of ``sym_ready``), so one more reset stage makes it cycle 9. The BIST status outputs
       keep 530 ps inside the block at 1.000 ns, against 641 ps at 1.111 ns, with their registers 700 um from their
       pins. A register added there makes ``bist_done`` rise after 2,589 cycles instead of 2,588.
     - serious
     - Every cycle count stays. A miss is fixed by placement, sizing, buffering or earlier clocking, or by a
       register moved beside its pins with a copy of its bank's clock gate.
     - Runs ``core_reset``, ``reg_reset`` and ``bist``, on the RTL and on the final netlist.
   * - S3
     - The top's drop is over its share, and the stand-in measures the wrong path. On the specification's basis
       the sign-off command, with each partition's current at one node, reads 1.82% on VSS at release 1.2's top
       (run release-1.2). At 1.000 ns every term grows by 1.111, to about 2.02%. The stand-in check of the top's
       own cells (about 7.6 mW in the strips) does not measure the drop from the bumps to the partition pins,
       where the array draws about 370 mW over about 147,500 um2.
     - serious
     - The project's own drop script spreads each partition's current over its supply pins as the partition's own
       current map gives it, and the top is judged at those pins against 1.8%. If it is over, the M7 and M8 straps
       over the array are made denser. The command's current file showed each partition's current drawn at the
       middle of each of its supply pins, not at one node, so its figure is no tool item: the top's M7 strap pairs
       over the partitions moved so that each net's strap stands 0.6 um from that middle (runs obu_top-37 to
       obu_top-39).
     - ``make drop`` in release-1.3: at the partitions' pins 0.373% VDD and 0.356% VSS; the sign-off command
       1.67% VSS (2.01% before the straps moved). In release-1.4, with the bumps on one 50 um array: at the
       partitions' pins 0.872% VDD and 0.993% VSS; the sign-off command 1.721% VSS.
   * - S4
     - A fallback grade at a longer period fails its own throughput goal. The testbench's rate is fixed per cycle,
       8.025/P symbols/ns at period P, so the goal of 8.0 fails for any period over 1.003 ns.
     - moderate
     - The goals stay at 1.000 ns and 8.0 symbols/ns. After three different, well-founded misses the item stays
       pending with the best figure and its cause, release 1.2 stays released, and the remaining work goes on
       from the best routed layouts, marked as not signed off.
     - The sign-off runs of release 1.3, with goals on ``period_ns`` and ``bench_symbols_per_ns``.
   * - S5
     - The register port's crossing bound into ``core_clk`` kept the 900 MHz figure of 2,222 ps. The core samples
       the held words 2,000 ps after the first synchronizer stage can see the request, so a path of 2,000 to
       2,222 ps would pass and be sampled unsettled.
     - serious
     - The bound is two periods of the clock that takes the words, 2,000 ps at 1.000 ns.
     - The sign-off command's crossing and timing checks at 1.000 ns in the sign-off runs of release 1.3, and the
       derivation of the budgets in the specification's "Speed grades".
