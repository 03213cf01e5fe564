obu_top-29 to obu_top-34: closing the top at 1.000 ns
=====================================================

Six layouts of the top and one of the partition after the baseline
(obu_top-28, lane_pair-13), each judged by the sign-off command's slack and
electrical checks (``--only slack,electrical``) and read with
``make paths-modes-obu_top`` (the router's timer on the flow's parasitics).
Each was built from an empty folder at eight threads, the top beside a copy
of lane_pair-13 unless a row names another partition. The partition of
release 1.3 is lane_pair-13 as laid out at the baseline: it met 1.000 ns with
setup +19.3 ps and hold +1.9 ps.

.. list-table:: Sign-off, slow corner setup and fast corner hold in func mode, worst slack in ps
   :header-rows: 1

   * - Run
     - Change
     - Resolver
     - Links
     - BIST status
     - Setup
     - Hold
     - Electrical
   * - obu_top-28
     - baseline
     - -62.4
     - -12.1 (16 ends)
     - +45.8
     - -49.4
     - +20.4
     - pass
   * - obu_top-29
     - link buffers SLVT; flow's status budget 20 ps tighter, not 100; partition lane_pair-14 (links 40 ps tighter in its flow)
     - -33.2
     - +74.8
     - +41.5
     - -23.8
     - +2.6
     - ``reg_irq`` slew 0.94 ns
   * - obu_top-30
     - BUFx6f SLVT link buffers; flow's status budget that of sign-off; lane_pair-13
     - +57.5
     - +12.1
     - -34.4
     - -30.6
     - +11.3
     - ``reg_irq`` slew 1.14 ns
   * - obu_top-31
     - status registers one level below the mux, their gates beside them; repair's slew margin 30%
     - +107.9
     - -10.9 (10)
     - +65.2
     - -6.3
     - +14.8
     - pass
   * - obu_top-32
     - wires over 300 um buffered after global placement in place of the slew margin
     - +71.1
     - -11.4 (12)
     - +104.9
     - -12.0
     - +25.8
     - pass
   * - obu_top-33
     - status gates beside the buffer that drives them
     - -37.5
     - -4.2 (2)
     - +63.2
     - -26.6
     - +21.7
     - pass
   * - obu_top-34
     - core clock mux SLVT; SLVT on every path within 40 ps of failing after global routing
     - +99.5
     - +33.4
     - +62.4
     - +8.6
     - +5.1
     - pass

The unit columns are the router's worst slack of each unit pair, the last
three the sign-off command's.

What each run showed
--------------------

The baseline's resolver miss was not the resolver's own: the repair after
the clock tree and after global routing goes by the worst end, and the
BIST status outputs, 100 ps tighter in the flow than at sign-off, were out
of its reach (-142 ps after global routing). It stopped early (RSZ-9960,
RSZ-9962). Taking the flow's status budget to sign-off's let it close the
resolver in obu_top-30, and then ``bist_done`` itself missed by 31 ps.
The status registers stand beside the core clock mux, 700 um from their
pins. Clocking them one level below the mux through copies of their gate
gave ``bist_done`` 97 ps (obu_top-31).

The links are the other unfixable end, since their port buffers and nets are
kept from the repair. The top's part is the port buffer and about 30 ps of
wire, and SLVT BUFx6f buffers took the buffer from 48 to 23 ps. What
remained was the reference of their budget: the input delay counts from the
mean arrival of the core clock at the top's registers, which sit about
50 ps behind the partitions' on the clock. In obu_top-31 the status gates
stood beside ``bist_fail``'s register in the south strip, and the gate's
wire on the level-one buffer's net made every register behind it, and the
reference, about 20 ps later, so the links missed again (the links' launch
went from 1027.5 to 1046.8 ps). Moving the gates beside the buffer
(obu_top-33) took 12 ps of that back. The core clock mux
was an RVT OA222, the one RVT cell on the top's tree; SLVT took the
reference 35 ps earlier (1002.3 ps, obu_top-34). Whenever the links or the status
outputs were the worst end, the repair stopped short on the resolver again
(obu_top-29, obu_top-33), so obu_top-34 also swaps to SLVT the logic of
every path within 40 ps of failing after global routing. That was 93 cells.

The partition of obu_top-29 (lane_pair-14) gave its links 40 ps more in its
own flow and met setup, but its response chain's inputs missed hold by
3.8 ps. Their capture registers were clocked 50 ps after the reference at
the fast corner and 10 ps before it at the slow one. A stage that repaired
hold on the routed database with extracted wires was tried on it and
changed nothing, because the router's repair estimates its own wires and
saw no miss. Both were withdrawn, and the top closed its links alone.

``reg_irq`` runs 811 um from the east strip to its pin on the west edge.
In obu_top-29 and -30 repair left it with one buffer and its slew reached
1.14 ns at the port buffer. A slew margin of 30% fixed it but moved the
tree; buffering every wire over 300 um after global placement fixed it
without that (obu_top-32).

Ten worst paths of obu_top-34, func mode
----------------------------------------

.. code-block:: text

    1    26.6  u_pair_1/scan_out[1] -> u_regs/frm_hdr_words[331]$_SDFF_PP0_/SI
        launch clock 269.2, cells 993.6, wire 104.8, capture 422.2, crpr 18.4, SLVT 24
    2    33.4  sym_data[64] -> u_pair_4/sym_data[0]
        launch input 1002.3, cells 22.7, wire 33.0, capture 220.4, SLVT 1
    3    33.8  sym_data[196] -> u_pair_5/sym_data[4]

The first is a scan chain's hop from a partition into the top's register
file, timed on the core clock in func mode through the scan flop's scan
input. It is the sign-off command's worst setup path too (+8.6 ps).

Threshold voltage and leakage
-----------------------------

``make vt-leakage`` (kit cells only, typical corner, where sign-off takes
power):

.. code-block:: text

   vt_leakage lane_pair: 2098 LVT, 16837 RVT, 1482 SLVT cells; kit cells' leakage 0.02376 mW, 0.00376 mW with the SLVT cells in RVT, so SLVT costs 0.02000 mW
   vt_leakage obu_top: 1333 LVT, 27454 RVT, 3474 SLVT cells; kit cells' leakage 0.08050 mW, 0.00595 mW with the SLVT cells in RVT, so SLVT costs 0.07454 mW

The top's SLVT cost was 0.07010 mW at the baseline. Over the block SLVT
costs 8 x 0.020 + 0.075 = 0.235 mW at the typical corner.

Not run here: the rest of sign-off, the own checks and the drop, which the
record run of these layouts gives (release 1.3's run record).
