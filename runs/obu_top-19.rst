obu_top-19 to obu_top-21: the partitions' reset net and the clock taps
======================================================================

obu_top-19 kept repair off the links' nets. Its whole sign-off run was
stopped after the timing checks, and the project's checks ran on its
layout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        51 of 54 items passed
         fail setup/func/SS: -0.036049 ns, pair_reset$_DFF_P_/QN to u_pair_3/core_reset
         fail setup/shift/SS: -0.077077 ns, pair_reset$_DFF_P_/QN to u_pair_1/core_reset

   check-shift-sim: pass     check-reset-sim: pass    check-bist-sim: pass
   check-clock-tree: pass    check-vt-mix: pass       check-scan-chains: pass
   check-utilization: pass   check-flat-timing: FAIL  check-ir-drop: FAIL (no functional drop files, run stopped)

The project's clock script measured 474 ps to the latest register (limit
600), 62 ps of skew over both levels (100), 233 ps to the latest partition
clock pin (330), 7 ps across the pins (40) and 221 ps inside a partition
(240), at the slow corner.

The last reset pipeline stage, gathered beside the core clock mux, reached
the partitions over repair's chains of 22 buffers (600 ps). Left in the
middle of the south strip instead (a trial, not kept), it stretched the core
tree to 593 to 616 ps at the top's registers. The net is now built by hand
beside the clock trunk. obu_top-20 (two cells a clock tap) and obu_top-21
(one cell) then gave, with the timing and electrical checks alone:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, slow
     - Hold, fast
     - Electrical
   * - obu_top-20, two cells a tap
     - +0.035 ns
     - +0.015 ns
     - pass
   * - obu_top-21, one cell a tap
     - +0.038 ns
     - +0.016 ns
     - slew 0.330 ns at u_pair_1/scan_out[1] (limit 0.32)

Two cells a tap were kept. The flat timing check failed in three ways on
obu_top-19: the reset path above (-30 ps), hold on links into u_pair_2 and
u_pair_3 at the fast corner (-3.1 ps, where the views' timing passes), and
in shift mode a clock gating check of reg_clk at the register clock mux
(-911 ps) and out_ready into the packer's flops (-55 ps), which the
sign-off command's timing of the same constraints does not report. The
flat check runs in the router's timer, which does not seem to carry the
case analysis of the shift mode through the mux and the scan flops' enable;
this is not settled.
