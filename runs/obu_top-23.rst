obu_top-23: release bars, gate-level BIST run fails
===================================================

The layout of obu_top-22, unchanged, was run through the sign-off command
with ``--release``. The testbench changed while the run was going: the BIST
fault phase (a stuck bit planted in one macro's simulation model) landed
after the run had copied the bench, but before the fix that finds the macro
in the netlists, whose partition instances are named ``u_u_pair_p``. So the
gate-level ``bist`` runs planted no fault and failed when the fail map stayed
clear. Every other check passed, and the record check found every figure
within 2% of obu_top-22.

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 1818 s
           fail synth/test=bist: fails from seed1, seed2, seed3, ones: BENCH FAIL: test bist, 11 errors
           fail final/test=bist: fails from seed1, seed2, seed3, ones: BENCH FAIL: test bist, 11 errors
   PASS  mutants      2 of 2 items passed, 2607 s
           note: survivor 1 (all): rtl/top_bist.sv:138: ... in the logic of u_bist.reported
   PASS  drc          3 of 3 items passed, 3539 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL obu_top (not signed off): 29 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, faults

The log of the failing runs shows the third BIST run with its stuck bit
named in the bench (bit 77 of macro 43) and then ``bist_done in cycle 2588,
bist_fail 0``. With the fix, the gatesim check passed all 24 runs in a run
of the bench, coverage, mutants and gatesim checks alone on the same
layouts. The release is judged again on a clean rebuild.

.. list-table::
   :header-rows: 1

   * - Figure
     - obu_top-22
     - obu_top-23
   * - Setup slack, slow (func and bist, shift)
     - +0.041, +0.035 ns
     - +0.041, +0.035 ns
   * - Hold slack, fast
     - +0.015 ns
     - +0.015 ns
   * - Power
     - 311 mW
     - 311 mW
   * - Mutants, all
     - 28 of 30
     - 29 of 30 (the BIST mode synchronizer's reset mutant caught)
   * - gatesim
     - 24 of 24
     - 22 of 24 (bench changed mid-run)
