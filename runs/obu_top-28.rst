obu_top-28 and lane_pair-13: release 1.2's RTL at 1.000 ns
==========================================================

The baseline of the 1.0 GHz grade: release 1.2's RTL (commit 871e365, with
the temporal-unit change in the RTL) synthesized and laid out at both levels
with ``core_clk`` at 1.000 ns and the period's budgets recomputed (commit
dd06448), with the spare groups of release 1.2. Nothing else changed. Both
levels were built from an empty build folder at eight threads with
``make gds-lane_pair views-lane_pair placed-views-lane_pair`` and
``make gds-obu_top scan-chains-obu_top``, and timed by the sign-off command
with ``--only slack,electrical``. The tables below were printed by
``make paths-modes-LEVEL PATHS_STAGE=3_place`` and ``PATHS_STAGE=6_final``
(the router's timer with the flow's parasitics, slow corner) at commit
b37d58d; the sign-off command's figures come from its own extraction.

Sign-off slack
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS func/bist
     - Setup SS shift
     - Hold FF func/bist
     - Hold FF shift
   * - lane_pair-13
     - +0.019 ns
     - +2.359 ns
     - +0.002 ns
     - +0.020 ns
   * - obu_top-28
     - -0.049 ns (16 ends)
     - +0.091 ns
     - +0.020 ns
     - +0.027 ns

The partition meets 1.000 ns as laid out, with little to spare at the
response chain's inputs (setup and hold, below). The top misses in the
resolver and on the symbol links into the partitions.

Paths by unit, func mode, routed
--------------------------------

Rows with a worst slack under 100 ps; bist mode gives the same rows. Counts
are endpoints, failing and within 50 ps of failing.

.. code-block:: text

   lane_pair 6_final func
   start                  end                     ends    worst  fail  near
   port                   chain_hop                 176      9.9     0   158
   port                   other                      72     19.7     0    37
   coder_state            coder_stage2               54     24.2     0     7
   port                   reset                       1     36.5     0     1
   port                   clock_gate                 19     42.7     0     2
   cdf_row                adapt                     516     43.7     0     2
   coder_stage1           coder_stage2               23     43.7     0     2
   other                  coder_stage1               62     50.2     0     0
   other                  adapt                     176     64.6     0     0
   coder_state            carry_packer              148     73.9     0     0

   obu_top 6_final func
   start                  end                     ends    worst  fail  near
   resolver               resolver                  585    -62.4     7    13
   port                   other                     560    -12.1    16   171
   port                   reset                       2     22.9     0     1
   top_packer             port                      152     33.9     0     1
   port                   top_packer                255     35.3     0     8
   bist                   port                        3     45.8     0     1
   top_packer             top_packer               2802     50.1     0     0
   other                  reset                       1     74.9     0     0
   reset                  reset                      19     83.3     0     0
   other                  regfile                    13     90.2     0     0
   regfile                regfile                  2208     95.5     0     0

The partition's report also holds one failing row, ``port clock_mux``
(-316 ps, -969 ps in shift mode, first in its ten worst paths below): a clock gating check that the router's
timer makes on the partition's clock mux from the clock that the mode holds
off. The sign-off command and OpenSTA on the same netlist and parasitics
make no such check, and it is left out of the table above and of the
readings here.

At placement (ideal clocks, estimated wires) the partition's worst unit pair
was the coder's state into its stage 2 operands at +21.4 ps, and the top's
were the register file, packer and reset paths at up to -272 ps, which the
clock tree's own repair closed. The resolver was at +17.2 ps there.

Shift mode has 2.35 ns to spare in the partition and 121 ps at the top (the
chain hops across the top), as at 900 MHz: its clocks did not change.

Ten worst paths, func mode, routed
----------------------------------

Times in ps. Launch is the clock's arrival at the start register, or the
input's arrival; capture is the clock's arrival at the end register.

.. code-block:: text

   lane_pair
    1  -316.0  shift_clk -> _19855_/C1
        launch input 789.0, cells 18.7, wire 1.4, capture 23.1, crpr 0.0, LVT 0 RVT 0 SLVT 1
    2     9.9  rsp_in_data[46] -> rsp_data_q[46]$_DFF_P_/D
        launch input 776.1, cells 328.7, wire 17.4, capture 192.1, crpr 0.0, LVT 0 RVT 9 SLVT 0
    3    11.9  rsp_in_data[58] -> rsp_data_q[58]$_DFF_P_/D
        launch input 776.3, cells 330.3, wire 15.7, capture 192.0, crpr 0.0, LVT 0 RVT 9 SLVT 0
    4    12.6  rsp_in_data[34] -> rsp_data_q[34]$_DFF_P_/D
        launch input 777.5, cells 330.7, wire 12.9, capture 191.9, crpr 0.0, LVT 0 RVT 11 SLVT 1
    5    14.3  rsp_in_data[63] -> rsp_data_q[63]$_DFF_P_/D
        launch input 775.8, cells 328.6, wire 15.9, capture 192.2, crpr 0.0, LVT 0 RVT 9 SLVT 1
    6    17.6  rsp_in_data[11] -> rsp_data_q[11]$_DFF_P_/D
        launch input 783.3, cells 310.6, wire 15.3, capture 185.6, crpr 0.0, LVT 0 RVT 9 SLVT 1
    7    19.2  rsp_in_data[110] -> rsp_data_q[110]$_DFF_P_/D
        launch input 800.3, cells 305.2, wire 4.5, capture 177.6, crpr 0.0, LVT 0 RVT 7 SLVT 0
    8    19.5  rsp_in_data[120] -> rsp_data_q[120]$_DFF_P_/D
        launch input 799.6, cells 305.4, wire 4.3, capture 177.4, crpr 0.0, LVT 0 RVT 7 SLVT 0
    9    19.7  sym_data[3] -> link_data_q[3]$_DFF_P_/D
        launch input 885.5, cells 222.6, wire 0.5, capture 178.7, crpr 0.0, LVT 0 RVT 7 SLVT 0
   10    20.2  rsp_in_data[124] -> rsp_data_q[124]$_DFF_P_/D
        launch input 795.8, cells 303.8, wire 4.4, capture 173.5, crpr 0.0, LVT 0 RVT 10 SLVT 0

   obu_top
    1   -62.4  u_packer/u_resolver/sum_part[0][1]$_DFF_P_/QN -> u_packer/u_resolver/obu_size[16]$_DFF_P_/D
        launch clock 511.4, cells 996.0, wire 3.0, capture 434.8, crpr 65.8, LVT 12 RVT 11 SLVT 1
    2   -38.5  u_packer/u_resolver/head_mask[8]$_DFF_P_/QN -> u_packer/u_resolver/sum_part[2][13]$_DFF_P_/D
        launch clock 511.8, cells 940.5, wire 8.5, capture 433.0, crpr 59.2, LVT 13 RVT 6 SLVT 3
    3   -26.8  u_packer/u_resolver/sum_part[0][1]$_DFF_P_/QN -> u_packer/u_resolver/obu_size[15]$_DFF_P_/D
        launch clock 511.4, cells 947.5, wire 2.9, capture 434.8, crpr 65.8, LVT 11 RVT 11 SLVT 0
    4   -13.8  u_packer/u_resolver/sum_part[0][1]$_DFF_P_/QN -> u_packer/u_resolver/obu_size[17]$_DFF_P_/D
        launch clock 511.4, cells 934.6, wire 2.9, capture 434.7, crpr 65.8, LVT 11 RVT 10 SLVT 1
    5   -13.4  u_packer/u_resolver/size_minus_1[27]$_DFFE_PP_/QN -> u_packer/u_resolver/sum_part[0][13]$_DFF_P_/D
        launch clock 516.2, cells 918.4, wire 2.4, capture 434.9, crpr 59.2, LVT 10 RVT 8 SLVT 0
    6   -12.1  sym_data[195] -> u_pair_5/sym_data[3]
        launch input 1019.5, cells 47.5, wire 31.9, capture 222.1, crpr 0.0, LVT 0 RVT 1 SLVT 0
    7   -11.4  sym_data[192] -> u_pair_5/sym_data[0]
        launch input 1019.1, cells 47.7, wire 33.1, capture 222.1, crpr 0.0, LVT 0 RVT 1 SLVT 0
    8    -9.7  sym_data[64] -> u_pair_4/sym_data[0]
        launch input 1019.2, cells 46.8, wire 33.6, capture 223.4, crpr 0.0, LVT 0 RVT 1 SLVT 0
    9    -9.0  sym_data[196] -> u_pair_5/sym_data[4]
        launch input 1019.6, cells 46.5, wire 32.2, capture 222.1, crpr 0.0, LVT 0 RVT 1 SLVT 0
   10    -7.9  sym_data[67] -> u_pair_4/sym_data[3]
        launch input 1019.2, cells 45.5, wire 31.8, capture 223.4, crpr 0.0, LVT 0 RVT 1 SLVT 0

Threshold voltage
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (spares included)
     - LVT
     - RVT
     - SLVT
   * - lane_pair-13, routed
     - 20,417
     - 10.28%
     - 82.47%
     - 7.26%
   * - obu_top-28, routed
     - 32,797
     - 4.91%
     - 86.22%
     - 8.88%

At placement SLVT was 4.06% in the partition and 3.28% at the top; the
flow's repair added the rest.

Reading
-------

The resolver's worst paths (``sum_part`` into ``obu_size``, ``head_mask``
into ``sum_part``) are ripples of full adders: 24 cells, 996 ps of cell delay
and 3 ps of wire, 12 LVT, 11 RVT and 1 SLVT. They met at placement and lost
80 ps through the clock tree stage. The top's repair log shows why: after
the tree its worst end was ``bist_done`` at -230 ps against the flow's own
budget for the BIST status outputs, 100 ps tighter than sign-off's, and
after global routing at -126 ps. The repair goes by the worst end, took that
target as out of reach, and stopped early (RSZ-9960, and RSZ-9962 at global
route: "the miss is over 4% of the period, so it was not closed at higher
prices or in the clock tree"). Sign-off passed the status outputs by 50 ps.

The links miss by up to 12 ps on 16 ends, with 171 ends within 50 ps. The
top's part of each is one RVT port buffer (48 ps) and 32 ps of wire to the
partition's pin; the partition's own part, 7 RVT cells and 223 ps, met its
budget by 20 ps.

The partition's closest paths are the response chain's inputs (``rsp_in_data``
into ``rsp_data_q``), +9.9 ps setup here and +1.9 ps hold at sign-off: 9 RVT
cells, most of them the hold padding that the chain inputs' early arrival of
-75 ps asks for, take 330 ps of the 430 ps that a hop side has.

Next run (obu_top-29, lane_pair-14), in the plan's order:

1. Threshold voltage: the links' port buffers at the top become SLVT. The
   resolver's cells are left to the repair's threshold swaps once it is no
   longer stopped early.
2. Placement and repair: the flow times the BIST status outputs 20 ps
   tighter than sign-off instead of 100, and the partition's flow gives its
   link inputs 40 ps less than its budget, so that its link paths leave the
   top room.

Not run on this layout: the rest of sign-off, the own checks and the drop.
