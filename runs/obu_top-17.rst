obu_top-16 and obu_top-17: the first whole run on the new top
=============================================================

obu_top-16 put a buffer beside every link and scan input pin and returned
the port buffers to their pins after global placement. Its sign-off run was
stopped after the timing checks: the hook had taken each buffer to the first
pin of a supply net, in the middle of the die, and the links missed setup by
up to 0.98 ns. The hook now passes over supply nets.

obu_top-17 was run through the whole sign-off command.

.. code-block:: text

   OPEN  electrical   18 of 19 items passed
         fail port_buffers: 3 ports meet logic with no buffer or pad between: out_ready, shift_phase[0], shift_phase[1]
   FAIL  slack        52 of 54 items passed
         fail setup/shift/SS: -0.8619 ns, reg_wdata[26] to u_reg_port/wdata_hold[26]$_DFFE_PP_/D
         fail output_setup/shift/SS: -0.14067 ns, u_reg_reset/reset$_DFF_P_/QN to reg_ack
   FAIL  clocks       23 of 24 items passed
         fail port_skew/shift/SS/shift_clk0: 0.22585 ns (at most 0.2), u_reg_port/wdata_hold[14]$_DFFE_PP_/CLK
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 1.981 % (at most 1.8), 13.9 mV at u_pair_4 (102.6, 77.085)
         fail drop/VSS: 1.8769 % (at most 1.8), 13.1 mV at u_pair_1 (271.08, 193.437)
   PASS  gatesim, drc (2,506 s), lvs, equiv, crossings, power, mutants, coverage

The gate-level shift run passes with the testbench of commit 19aa2ad, so its
pending row is gone, and the partition's passing run (lane_pair-08) clears
the levels row. In functional and BIST mode setup is +0.054 ns (slow) and
hold +0.017 ns (fast). Power is 309 mW.

Three causes remain. The register port's 83 registers on reg_clk had been
moved beside a clock mux at the reg_clk pin, while placement had left their
logic in the east strip by the core side, so the port paths crossed the die
twice and shifted 0.23 ns earlier than the rest. The register clock mux now
stands at the centre of its registers instead. Buffers from synthesis at
out_ready and shift_phase are removed in placement, so every port but the
clocks and scan outputs now gets a buffer of its own in the floorplan.

The drop is now 1.9 to 2.0% against 5.5 to 6.0% before. The analysis draws
each partition's current at the middle of each of its M6 supply pins, and
the top's M7 straps stood up to 5 um from that middle, so the pins' own
0.288 um of M6 carried the current there. The voltage files show it: the
highest currents lie in M6 segments and the M6 to M7 vias at the
partitions (2.5 mA), against 0.16 mA in the M8 to M9 vias. The partitions
now get M7 straps of their own, a VSS and a VDD strap 0.6 um either side of
each pin's middle and pairs every 5.4 um.
