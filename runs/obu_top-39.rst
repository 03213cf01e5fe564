obu_top-37 to obu_top-39: the top's grid over the partitions, and the last misses
==================================================================================

On the specification's basis at 1.000 ns (``make drop`` on lane_pair-13 and
obu_top-36), the sign-off command's drop check read 2.012% on VSS at
``u_pair_2`` against 1.8%, and the project's own check at the partition
pins 0.319% (0.358% on VDD). Its voltage file holds one terminal for each
partition at the partition's centre:

.. code-block:: text

   u_pair_2,VSS,M1,439.5600,193.4370,0.014084

Its current file does not draw the partition's current at that node. The
current enters at the middle of each of the partition's 20 supply pins, at
x = 439.56 um for ``u_pair_2``, one node a pin, for example:

.. code-block:: text

   M6,439.5600,190.7370,M6,443.1600,190.7370,1.393e-03
   M6,439.5600,196.1370,M6,443.1600,196.1370,1.380e-03
   M6,439.5600,201.5370,M6,443.1600,201.5370,1.392e-03

The largest current anywhere in the file is 4.3 mA, on the M9 straps under
a bump, where a partition draws about 73 mA. So the current is spread over
the partition's pins, and the figure is no tool item. Its excess came from
the pins' own M6: the top's grid over each partition puts a pair of M7
straps beside the middle of the pins, and the VDD strap stood 0.6 um from
it, but the VSS strap 1.8 um: with the pairs' offset at 1.44 um, pdngen
put VSS there and VDD 1.2 um east of it. obu_top-37 moves the pairs 1.2 um
east, so that each net's strap stands 0.6 um from the middle. On
obu_top-37 and obu_top-38 the command then read 1.675% on VSS (11.72 mV
at ``u_pair_2``) and 1.62% on VDD. The tool row left the pending list.

The new grid moved the top's M7 tracks, and with them the routing, and
two paths missed:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst setup (sign-off)
     - Worst hold (sign-off)
   * - obu_top-37
     - M7 pairs over the partitions 1.2 um east
     - -25.2 ps, ``u_pair_1/scan_out[0]`` to ``u_regs/frm_hdr_words[348]`` SI, func
     - +1.6 ps
   * - obu_top-38
     - the partitions' scan outputs bounded like the scan inputs in func, bist and the flow
     - +47.0 ps
     - -3.6 ps, ``sym_valid[8]`` to ``u_pair_2/sym_valid[0]``, func, fast
   * - obu_top-39
     - RVT buffers on the north row's links
     - +20.9 ps
     - +11.8 ps

The first is a scan chain's hop from a partition's last flop to a top
flop's scan input, 0.475 ns inside the partition and 25 SLVT buffers over
about 500 um to the register file. In func and bist mode scan_en holds the
scan input deselected, as it does at the partitions' first flops, whose
scan inputs the constraints already bound to one shift period with no hold
check. The same bound now covers the paths through the partitions' scan
outputs, and ``make check-scan-exceptions`` proves it: each of the 32
partition scan outputs reaches, through buffers alone, one scan input of a
scan flop whose SE the mode's case analysis holds at 0 (func and bist). Its
self-test runs it with shift mode's constraints and sees it fail. Shift
mode times these hops as before.

The second is a link into the north row. The links' buffers and nets are
kept from the flow's repair, so hold there rests on the buffer alone. The
SLVT buffers were needed on the south row, whose links reach over the north
row; the north row's are short. obu_top-39 keeps the north row's links on
RVT BUFx4f, as in release 1.2.

obu_top-39 passed sign-off's slack, clocks, electrical, power and ir checks
with ``--record``, and its exceptions, routing, placement, size, design,
constrained and sdc checks with ``--record``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 141 s
   PASS  slack        54 of 54 items passed, 141 s
   PASS  power        4 of 4 items passed, 206 s
   PASS  ir           2 of 2 items passed, 423 s
   PASS  clocks       24 of 24 items passed, 458 s
   figures: power_mw=182.22 period_ns=1 setup_slack_ns=0.020886 hold_slack_ns=0.011769
   figures: synth_cells=16963 die_area_um2=1.9361e+05 core_area_um2=1.8932e+05 cell_area_um2=4801.6 wire_length_um=3.9404e+05 timed_endpoints=40812 exceptions=23 excepted_endpoints=1800 max_delays_ns=16

The release run judges every check of both levels on these layouts.
