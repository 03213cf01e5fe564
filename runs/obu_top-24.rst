obu_top-24: clock gates at the top
==================================

The first top of release 1.1, over the partition of lane_pair-10, with the
top's register banks behind clock gates and the same tree steps as the
partition (a gate copy in the place of every leaf buffer that clocks part of
a bank, the levels above built again). Power fell from 310.7 to 176.2 mW.

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 179 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  slack        51 of 54 items passed, 277 s
           fail hold/func/FF: -0.003391 ns (at least 0), u_pair_3/rsp_out_data[121] to east_rsp_data[121]$_DFF_P_/D; 3 of 13308 endpoints miss
           fail setup/shift/SS: -0.014677 ns (at least 0), pair_reset$_DFF_P_/QN to u_pair_1/core_reset; 1 of 13383 endpoints miss
   PASS  power        4 of 4 items passed, 678 s
   PASS  clocks       24 of 24 items passed, 786 s
   PASS  gatesim      24 of 24 items passed, 972 s
   PASS  mutants      2 of 2 items passed, 1266 s
           note: survivor 22 (all): rtl/lane_adapt.sv:44: bit 0 of a constant inverted in '3'd4: begin', in the logic of u_pair_3.g_lane_1.u_lane_1.u_adapt.g_entry[9].remainder
           note: survivor 106 (control): rtl/lane_pair.sv:519: u_pair_4.reset_q2 stuck at 1 in 'reset_q2 | rpt_valid_q | send_bist_report', in the logic of u_pair_4.u_cg_rpt_out.enable
   PASS  drc          3 of 3 items passed, 2092 s
   SIGNOFF FAIL obu_top (not signed off): 26 passed; failed: rtl, slack, levels, record

Causes and fixes, each in the next layout:

- ``rtl``: the resolver's size table, written lane by lane behind its
  per-lane gates, became a memory in sign-off's reading of the RTL. It is a
  packed array again, which reads as registers.
- Hold: three of the east strip's gated word registers, clocked by gate
  copies, missed hold by 3 ps at the fast corner. The top's hold repair
  margin went from 20 to 30 ps.
- Shift setup: the partitions' reset leaves the top's pipeline on
  ``shift_clk0`` and reaches column 1 on ``shift_clk1`` 1 ns later. Behind
  the top's deeper tree it was 15 ps late. The pipeline's last register is
  now clocked two levels up the tree.
- ``levels`` failed because the partition's run still failed ``record``, and
  ``record`` because the change moved the figures.

The project's clock script then found the top's own registers too late: up
to 592 ps nominal (633 ps late-derated) against the 600 ps cap, and 165 ps of
skew over both levels. The top places its core clock mux at the centre of
the registers it clocks, and the gated registers were behind their gates,
off the mux's net, when it did, so the mux stood far from 2,500 of them and
the tree from the mux took 230 ps where release 1.0's took 130. The gated
registers now go onto the clock net before the mux is placed. Tree variants
judged at clock tree synthesis (top registers, estimate with placement
parasitics; release 1.0 gave 670 to 675 ps):

.. list-table::
   :header-rows: 1

   * - Variant
     - Top registers
   * - Copies in the place of leaf buffers, levels above rebuilt (this run)
     - 736 to 833 ps
   * - The same, rebuilt without insertion delays
     - 694 to 826 ps
   * - Parts of fewer than 8 registers folded into the nearest part
     - 530 to 937 ps
   * - No rebuild
     - 786 to 968 ps
   * - Gated registers on the net before the mux is placed (kept)
     - 649 to 715 ps
   * - The same, with the gates behind the leaf buffers instead of in their place
     - 903 to 1080 ps
