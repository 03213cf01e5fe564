lane_pair-09: release bars pass
===============================

The layout of lane_pair-08, unchanged, was run through the sign-off command
with ``--release`` after the locked partition limits gained the outline goal
on ``die_area_um2`` (16,650 to 16,730 um2). The testbench was that of commit
4a1d790, before the BIST fault phase. The verdict is a pass, with the goal
judged for the first time.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 601 s
   PASS  drc          3 of 3 items passed, 800 s
           note: 12853 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 978 s
   PASS  mutants      2 of 2 items passed, 1231 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_pair-08
     - lane_pair-09
   * - Setup slack, slow
     - +0.046 ns
     - +0.046 ns
   * - Hold slack, fast
     - +0.007 ns
     - +0.007 ns
   * - Die area (goal 16,650 to 16,730 um2)
     - 16,689 um2, not judged
     - 16,689 um2, pass
   * - Power
     - 37.5 mW
     - 37.5 mW
   * - Mutants, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20

The mutant check left eight survivors, six of which are in the BIST command
decode, the SRAM wrapper and the lane's packer. Those are taken up by the
testbench since (see the README).
