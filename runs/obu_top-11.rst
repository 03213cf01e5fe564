obu_top-11: first whole sign-off of the top
===========================================

The routed top of obu_top-10, built on the partition of lane_pair-06, was
run through the sign-off command in all three modes at every corner. An
earlier start of the same run was stopped once it had shown four faults of
the configuration and the constraints, which were mended first:

- the two low register address bits, which the interface ignores, now stand
  under ``[[allow]]``;
- in functional and BIST mode the scan inputs met the partitions' views,
  which time them against core_clk as in shift; they are now bounded to one
  shift period with no hold check, and listed as static crossings;
- ``bist_mode``, held by case analysis in every mode, matched no
  synchronizer crossing and is now listed with the other static controls;
- in shift mode the links missed setup by 0.490 ns against phase 0 where
  they enter a later column.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 547 ports meet logic with no buffer or pad between
   FAIL  slack        48 of 54 items passed
         fail output_setup/shift/SS: -0.31283 ns, u_phase/state[1]$_SDFF_PP0_/QN to shift_phase[0]
         fail hold/shift/SS: -0.20163 ns, sym_valid[12] to u_pair_3/sym_valid[0]; 396 of 12724 endpoints miss
   FAIL  gatesim      23 of 24 items passed
         fail final/test=shift: a beat after the last expected unit
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 5.4803 % (at most 1.8), 38.4 mV at u_pair_7 (608.04, 77.085)
         fail drop/VSS: 5.9547 % (at most 1.8), 41.7 mV at u_pair_2 (439.56, 193.437)

Every check of routing, DRC, LVS, equivalence, crossings, power and the
clocks passed. In functional and BIST mode setup and hold pass at every
corner.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - Value
   * - Setup slack, func and bist: slow / typical / fast
     - +0.079 / +0.221 / +0.290 ns
   * - Hold slack, func and bist: slow / typical / fast
     - +0.054 / +0.033 / +0.002 ns
   * - Setup / hold slack, shift, slow
     - -0.313 / -0.202 ns
   * - Clock latency (mean at the top's registers, slow), skew, slew
     - 0.617 ns, 0.038 ns, 35 ps
   * - Port skew
     - 0.030 ns
   * - Static IR drop, VDD / VSS (limit 1.8%)
     - 5.48% / 5.95%
   * - Power, of which the partitions' SRAMs
     - 309 mW, 300 mW
   * - Router violations, DRC violations
     - 0, 0 (158,623 markers in rules that stock blocks break, not judged)
   * - Cells over every level
     - 154,884

``levels`` failed as well: the partition's run says FAIL, and the top's RTL
changed after it.

Cause and next step
-------------------

The shift-mode hold failures came from the constraints of this run, which
timed the links against the phase of the column that they enter, without
the tree's latency. The links reach only the partitions' functional flops,
which take SI during shift, so they are now bounded to one shift period
with no hold check, as the scan inputs are in the other modes. That change
has not been run yet.

``shift_phase`` changes with every 1.0 ns cycle of test_clk and carries the
test pins' 1.0 ns output budget, which no layout can meet.

The static drop of 5.5 to 6% lies inside the partitions farthest from a
bump row, fed over M8 and M9 straps of 1.6 um at a 50 um pitch and M7 straps
of 0.544 um at 10.8 um, with one feed point a bump. Wider M8 and M9 straps
and feed points over the width of each bump pad are the next run.

The port buffers are missing because the top's rows lie only in its strips,
away from the links and chain hops, whose buffers had to stand there and
cost 0.32 ns (obu_top-01). The gate-level shift test failure is under
study with the testbench.
