lane_pair-08: sign-off passes
=============================

The layout of lane_pair-07 was run through the sign-off command again after
its stale pending row was removed, with the testbench of commit 19aa2ad
(the output stream is ignored from the first shift burst to the next
reset). The verdict is a pass.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 86 s
   PASS  lvs          7 of 7 items passed, 87 s
   PASS  electrical   19 of 19 items passed, 698 s
   PASS  slack        54 of 54 items passed, 700 s
   PASS  power        3 of 3 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 1163 s
   PASS  ir           2 of 2 items passed, 1239 s
   PASS  clocks       15 of 15 items passed, 1263 s
   PASS  gatesim      24 of 24 items passed, 1433 s
   PASS  mutants      2 of 2 items passed, 1607 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures are those of lane_pair-07: setup +0.046 ns (slow), hold
+0.007 ns (fast), clock latency 196 ps with 16 ps of skew, static drop 0.49%,
power 37.5 mW, 16,817 cells.
