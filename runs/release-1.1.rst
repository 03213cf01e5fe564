release-1.1: clean rebuild of the gated design, release bars, hand-off
=====================================================================

Release 1.1 is commit 4262d6d. It was cloned into a new folder beside the
lock's, given an empty build folder, and built with ``THREADS=8 make
release``: both levels from RTL to GDS and views, the sign-off command with
``--release`` on each level, every one of the project's own checks, and
``make handoff``. CI ran a clean clone of the following commit beside it at
two steps at a time, which slowed both.

Verdicts
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 564 s
   PASS  gatesim      24 of 24 items passed, 737 s
   PASS  mutants      2 of 2 items passed, 937 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        54 of 54 items passed, 253 s
   PASS  power        4 of 4 items passed, 398 s
   PASS  ir           2 of 2 items passed, 895 s
   PASS  gatesim      24 of 24 items passed, 1025 s
   PASS  mutants      2 of 2 items passed, 1915 s
   PASS  drc          3 of 3 items passed, 2344 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS obu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass every check that applies, with the release bars. Lock,
goals and record were judged at both levels: the testbench and test cases
equal the locked copy, the partition's outline goal holds (16,689 um2), and
every main figure equals its value in ``runs/signoff.csv``, which
lane_pair-11 and obu_top-25 wrote. The figures are those of lane_pair-11 and
obu_top-25 again.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Power, sustained workload, top (target at most 218 mW)
     - 310.7 mW
     - 176.6 mW
   * - Power of a partition
     - 37.51 mW
     - 21.12 mW
   * - Setup, slow, partition and top (func and bist)
     - +0.046 ns, +0.041 ns
     - +0.043 ns, +0.097 ns
   * - Setup, shift, top
     - +0.035 ns
     - +0.033 ns
   * - Hold, fast, partition and top
     - +0.007 ns, +0.015 ns
     - +0.006 ns, +0.023 ns
   * - Static drop, partition and top
     - 0.49%, 1.48%
     - 0.39%, 0.83%
   * - Mutants of the top, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Mutants of the partition, all and control
     - 30 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Clock insertion from the core_clk pin, slow, nominal and late-derated
     - 488.0 ps, 527.6 ps
     - 490.7 ps, 529.7 ps
   * - Skew over both levels, slow, nominal and late-derated
     - 65.1 ps, 72.3 ps
     - 62.2 ps, 68.0 ps
   * - Flat timing, setup slow and hold fast
     - +40.5 ps, +15.8 ps
     - +40.5 ps, +21.4 ps
   * - Shift workload power, top
     - 58.9 mW
     - 57.4 mW

Own checks
----------

Every own check passed on the rebuilt layouts, with the same figures as on
the layouts of obu_top-25:

.. code-block:: text

   check-shift-sim: pass        SHIFT PASS, 52,628 scan_out bits compared
   check-reset-sim: pass        NETLIST PASS
   check-bist-sim: pass         every macro passes in 2,588 cycles; macro 46's stuck bit found
   check-vt-mix: pass           SLVT is 5.45% of 192879 cells (at most 28%)
   check-scan-chains: pass      32 chains of 842 to 844 cells, 0.24% apart
   check-utilization: pass      48.45% of the core less the macros (at most 52.5%)
   check-flat-timing: pass      slow shift setup WNS 40.5 ps; fast func hold WNS 21.4 ps
   check-clock-tree: pass       490.7 ps nominal, 529.7 ps late-derated; skew 62.2 and 68.0 ps
   check-ir-drop: pass          shift: top 0.304% VDD, 0.243% VSS; partition 0.230% VDD, 0.215% VSS

Durations
---------

The run took 75.2 minutes at eight threads, beside a CI run at two steps of
four threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
   * - partition layout to GDS and views
     - 03:42:34
     - 1.6
   * - partition sign-off, beside the top's layout
     - 03:44:12
     - 15.7
   * - top sign-off, beside the own checks of the layouts
     - 03:59:53
     - 39.2
   * - own checks of the sign-off runs
     - 04:39:02
     - 10.1
   * - ``make handoff``, 60 files in the manifest
     - 04:49:09
     - 8.6

Release 1.0's run took 77.8 minutes.

Not run or not part of the release target
------------------------------------------

The self-tests of the own checks are not part of ``make release``. They ran
on the working tree's build of the same layouts (``make checks-selftest``, 7.2
minutes), and every check failed on its bad input, the changed shift,
flat timing, clock and utilization checks among them. The lane's unit bench
is not part of the release either; it fails its BIST case as listed in
``checks/listed_misses.tsv``, and CI reports that miss by name.
