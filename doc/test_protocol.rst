Luzon-OBU test protocol
=======================

Luzon-OBU is tested through full scan and memory BIST. Every flip-flop of
``obu_top`` and of its eight ``lane_pair`` partitions is a scan flip-flop on
one of 32 chains, except the two of the shift phase generator, which runs on
``test_clk``. The 64 SRAM macros are on no chain and are tested by the BIST
controller in the top's east strip. This page tells you how to
drive the test pins of ``obu_top`` for a scan test and a BIST run. The pins,
modes and timing rules are those of the interface guide (*Luzon-OBU
interface*, "Test ports"), and the chain structure is that of the
specification (*Luzon-OBU specification*, "Scan").

The scan chain definition of each level is written by ``make
handoff-scan-lane_pair`` and ``make handoff-scan-obu_top`` into
``build/handoff/LEVEL/scan/`` as ``scan_definition.json`` and as a text table,
``scan_definition.txt``. The definition is traced from the routed layout, and
its check fails if it differs from the chains traced there. Lengths and
polarities below come from it.

Test pins and modes
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Use in test
   * - ``test_clk``
     - in
     - clocks the shift phase generator alone (1.0 ns)
   * - ``core_clk``
     - in
     - launch and capture pulses, and the BIST run
   * - ``reg_clk``
     - in
     - the register port, through which the BIST fail map is read
   * - ``test_mode``
     - in
     - high for shift, capture and BIST
   * - ``scan_en``
     - in
     - high while the chains shift
   * - ``bist_mode``
     - in
     - high for a BIST run
   * - ``scan_in[31:0]``
     - in
     - chain inputs
   * - ``scan_out[31:0]``
     - out
     - chain outputs
   * - ``shift_phase[1:0]``
     - out
     - the shift phase that the next rising edge of ``test_clk`` pulses
   * - ``bist_done``, ``bist_fail``
     - out
     - end of the BIST run, and whether any macro failed

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - Clocks that run
   * - shift
     - 1
     - 1
     - 0
     - ``test_clk``
   * - capture
     - 1
     - 0
     - 0
     - ``core_clk`` (launch and capture pulses)
   * - BIST
     - 1
     - 0
     - 1
     - ``core_clk``, ``reg_clk``

You may change ``test_mode`` and ``scan_en`` only while ``core_clk``,
``reg_clk`` and ``test_clk`` are all low.

Scan chains
-----------

Chain ``4p+s`` enters at ``scan_in[4p+s]``, runs through chain ``s`` of
partition ``u_pair_p`` and then through a share of the top's own flip-flops,
and leaves at ``scan_out[4p+s]``. The partition's cells shift on the phase of
its column, and the top's cells on phase 0.

.. list-table::
   :header-rows: 1

   * - Column
     - Partitions
     - Chains
     - Shift clock of the partition segment
   * - 0
     - ``u_pair_0``, ``u_pair_4``
     - 0 to 3, 16 to 19
     - ``shift_clk0``
   * - 1
     - ``u_pair_1``, ``u_pair_5``
     - 4 to 7, 20 to 23
     - ``shift_clk1``
   * - 2
     - ``u_pair_2``, ``u_pair_6``
     - 8 to 11, 24 to 27
     - ``shift_clk2``
   * - 3
     - ``u_pair_3``, ``u_pair_7``
     - 12 to 15, 28 to 31
     - ``shift_clk3``

A chain passes from its partition's phase to phase 0, never to a later phase,
so it shifts without lockup latches. The partition on its own has four chains,
``scan_in[s]`` to ``scan_out[s]``, all on its ``shift_clk`` pin, which the top
drives from the column's phase.

.. list-table:: Chains as built
   :header-rows: 1

   * - Level
     - Chains
     - Cells a chain
     - Partition segment
     - Top segment
   * - ``lane_pair``
     - 4
     - 702 to 703
     - the whole chain
     - none
   * - ``obu_top``
     - 32
     - 875 to 877
     - 702 to 703
     - 173 to 174

The kit's scan flip-flop has only an inverted output, so the bit at ``SI`` of
each cell is inverted on its way to the next. The definition gives, for every
cell, whether it holds the bit that you drove at ``scan_in`` (upright) or its
complement (inverted), and the same for the bit that reaches ``scan_out``.

.. list-table:: Fields of ``scan_definition.json``
   :header-rows: 1

   * - Field
     - Meaning
   * - ``chains[i].scan_in``, ``scan_out``
     - the chain's ports
   * - ``chains[i].length``
     - number of cells
   * - ``chains[i].output_inverted``
     - ``scan_out`` shows the complement of the bit driven at ``scan_in``
   * - ``chains[i].segments``
     - block, first cell, length, shift clock and phase of each segment, in shift order
   * - ``chains[i].cells``
     - every cell in shift order, cell 0 next to ``scan_in``, with its block,
       shift clock and ``inverted``
   * - ``longest``, ``shortest``
     - the longest and shortest chain of the level

Test sequence
-------------

Starting test mode
~~~~~~~~~~~~~~~~~~

#. Hold ``core_rst_n`` and ``reg_rst_n`` low together until each has seen four
   cycles of its clock, then release them (interface guide, "Clocks and
   resets").
#. With ``test_mode`` low, give at least four ``test_clk`` cycles. The phase
   generator is cleared synchronously while ``test_mode`` is low, so
   ``shift_phase`` then reads 0. Repeat this every time you enter test mode.
#. Stop ``test_clk``, ``core_clk`` and ``reg_clk`` low, and raise ``test_mode``
   and ``scan_en``.

Loading and unloading the chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains shift in bursts of ``4N`` ``test_clk`` cycles. Each burst starts at
phase 0 and ends after phase 3, and you may stop ``test_clk`` low between
bursts. Each group of four cycles moves every chain by one cell. Phase 0 shifts
the top's cells and column 0, and phases 1, 2 and 3 follow one ``test_clk``
cycle apart. In the cycle in which ``shift_phase`` reads 0, you drive the next
bit on each ``scan_in`` and sample each ``scan_out`` before the rising edge of
``test_clk``. A burst that starts at another phase loses bits at the column
boundaries.

One load takes as many groups as the longest chain has cells: 844 at the top
(3,376 ``test_clk`` cycles), and 670 in a partition on its own. The bit that you drive in the last group ends in
cell 0, and the bit driven ``k`` groups earlier ends in cell ``k``. On a
shorter chain the first bits fall out of it and can be anything. To leave the
value ``v`` in a cell, drive ``v`` at ``scan_in`` if the cell is upright, and
its complement if it is inverted.

The unload runs in the same groups as the next load. The sample in group
``j`` (0 for the first) holds cell ``n - 1 - j`` of a chain of ``n`` cells. Its
captured value ``c`` appears at ``scan_out`` as ``c`` when the cell's polarity
and the chain's ``output_inverted`` agree, and as its complement otherwise.
Samples after the first ``n`` show bits of the new load and are ignored.

Capture
~~~~~~~

#. Stop ``test_clk`` low after phase 3, and lower ``scan_en``.
#. Send the launch and capture pulses on ``core_clk``.
#. Stop ``core_clk`` low, and raise ``scan_en`` for the next load.

``reg_clk`` stays stopped through capture, so the cells of the register
port's front end, which run on it, keep the bits shifted into them and
unload them unchanged.

The register banks behind clock gates take the pulses through their gates'
functional enables, which the loaded scan data set. A cell whose gate is
closed at a pulse keeps its loaded bit, so your pattern generator must model
each gate's enable (the specification's "Clock gating" lists them). The
BIST banks' gates are open whenever ``test_mode`` is high, and the SRAM
macros' gates follow the macros' chip enables.

The pulses run the logic from the scan data, so ``out_valid`` and
``reg_ack`` may show a beat or an acknowledge from the first shift burst on.
Ignore both until a core reset and a register reset in functional mode have
ended.

Leaving test mode
~~~~~~~~~~~~~~~~~

After the last unload, stop every clock low and lower ``scan_en`` and
``test_mode``. Then reset the core and the register port in functional mode,
each with ``core_rst_n`` or ``reg_rst_n`` held low for at least four cycles of
its running clock. Load every CDF row again before the first symbol, as after
any core reset.

Memory BIST
-----------

The BIST controller runs March C- on all 64 macros at once, at speed on
``core_clk``, with all-zero and all-one words.

#. Bring the block out of reset in functional mode, with the links and the
   output idle.
#. With every clock low, raise ``test_mode`` and ``bist_mode``, and keep
   ``scan_en`` low. Start ``core_clk`` and ``reg_clk``.
#. Wait for ``bist_done``. It rises 2,588 ``core_clk`` cycles after
   ``bist_mode``, and the run itself starts in the third cycle. ``bist_fail``
   is high if any macro failed.
#. Read ``BIST_FAIL_LO`` and ``BIST_FAIL_HI`` through the register port while
   ``reg_clk`` runs.
#. Stop every clock low, lower ``bist_mode`` and ``test_mode``, and give a core
   reset before functional use. Load every CDF row again.

``bist_done`` and ``bist_fail`` read low from the fourth ``core_clk`` cycle
after ``bist_mode`` falls, or after a core reset. The fail registers keep their
value until the next run or a core reset, so read them before that reset.
While ``bist_mode`` is high, every ``sym_ready`` is low, and from the third
cycle no beat leaves.

.. list-table:: BIST status and fail map
   :header-rows: 1

   * - Address
     - Register
     - Fields
   * - 0x008
     - ``STATUS``
     - 3 ``bist_done``, 4 ``bist_fail``
   * - 0x020
     - ``BIST_FAIL_LO``
     - bit ``i``: macro ``i`` failed, macros 0 to 31
   * - 0x024
     - ``BIST_FAIL_HI``
     - bit ``i``: macro ``32 + i`` failed

.. list-table:: Macro numbers, macro ``8p+m`` of ``u_pair_p``
   :header-rows: 1

   * - ``m``
     - Lane
     - Macro
   * - 0, 1
     - 0
     - CDF bank, entries 0 to 7 and 8 to 15
   * - 2, 3
     - 0
     - tile buffer, words 0 to 255 and 256 to 511
   * - 4, 5
     - 1
     - CDF bank, entries 0 to 7 and 8 to 15
   * - 6, 7
     - 1
     - tile buffer, words 0 to 255 and 256 to 511

A register read is a four-phase handshake on ``reg_clk``: raise ``reg_req``
with ``reg_write`` low and ``reg_addr`` set, wait for ``reg_ack``, take
``reg_rdata``, and lower ``reg_req``. One access takes about eight
``reg_clk`` cycles.

Supply drop in test
-------------------

The shift workload, with half the scan flops toggling on every shift, draws
far less than the functional workload, so the drop in test stays below the
functional one at both levels. The figures are the static drop at 1.25 times
each workload's power on the layouts of release 1.1 (lane_pair-11 and
obu_top-25), against the specification's shares of 0.6% in a
partition and 1.8% at the top at the measured power (0.75% and 2.25% at 1.25
times it). The top's figure runs from the bumps to the partition pins, and the
two levels add.

.. list-table:: Worst static drop at 1.25 times the power
   :header-rows: 1

   * - Level
     - Workload
     - VDD
     - VSS
   * - ``lane_pair``
     - functional
     - 3.39 mV (0.484%)
     - 3.37 mV (0.482%)
   * - ``lane_pair``
     - shift
     - 2.02 mV (0.288%)
     - 1.88 mV (0.268%)
   * - ``obu_top``
     - functional
     - 5.92 mV (0.845%)
     - 7.27 mV (1.039%)
   * - ``obu_top``
     - shift
     - 2.66 mV (0.380%)
     - 2.13 mV (0.304%)

In the maps, blue is no drop, and green and yellow lead to red at the level's
share at 1.25 times the power. Magenta would mark a drop above it, and grey
has no cell pin (the partitions at the top). ``make pictures`` draws the maps
again from the last sign-off and drop check runs.

.. figure:: ir/obu_top.VDD.shift.png

   ``obu_top`` VDD, shift workload

.. figure:: ir/obu_top.VSS.shift.png

   ``obu_top`` VSS, shift workload

.. figure:: ir/obu_top.VDD.functional.png

   ``obu_top`` VDD, functional workload

.. figure:: ir/obu_top.VSS.functional.png

   ``obu_top`` VSS, functional workload

.. figure:: ir/lane_pair.VDD.shift.png

   ``lane_pair`` VDD, shift workload

.. figure:: ir/lane_pair.VSS.shift.png

   ``lane_pair`` VSS, shift workload

.. figure:: ir/lane_pair.VDD.functional.png

   ``lane_pair`` VDD, functional workload

.. figure:: ir/lane_pair.VSS.functional.png

   ``lane_pair`` VSS, functional workload

Test logic in the layout
------------------------

The test pins, the shift phase generator and the reset synchronizers stand in
the south strip, and the BIST controller in the east strip beside the packer
and the register file. The core clock enters at the southwest corner. A trunk
of hand-placed buffers carries it along the south strip to a tap under each
partition's clock pin, and a branch runs east and up the east strip to the
top's core clock mux. The launch and capture pulses take this path.

.. figure:: obu_top_strips.png

   ``obu_top`` after routing, drawn by ``make pictures``: the core clock trunk
   in red and the top's own cells coloured by the logic they belong to
