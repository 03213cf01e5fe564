release-1.0: clean rebuild, sign-off with the release bars, hand-off
====================================================================

Release 1.0 is commit a97da7c. It was cloned into a new folder beside the
lock's, given an empty build folder, and built with ``THREADS=8 make
release``: both levels from RTL to GDS and views, the sign-off command with
``--release`` on each level, every one of the project's own checks (the
shift, reset and BIST simulations on the final netlists among them), and
``make handoff``.

Verdicts
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 640 s
   PASS  gatesim      24 of 24 items passed, 733 s
   PASS  mutants      2 of 2 items passed, 824 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 384 s
   PASS  ir           2 of 2 items passed, 848 s
   PASS  gatesim      24 of 24 items passed, 891 s
   PASS  mutants      2 of 2 items passed, 1654 s
   PASS  drc          3 of 3 items passed, 2294 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS obu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass every check that applies. The checks that do not apply are
frozen, antenna, rebuilt and faults at both levels, and levels in the
partition; the README gives the reason for each. Lock, goals and record were
judged at both levels, and the record check found every main figure equal to
its value in ``runs/signoff.csv``.

Own checks and hand-off
-----------------------

.. code-block:: text

   == own checks
     check-shift-sim: pass
     check-reset-sim: pass
     check-bist-sim: pass
     check-vt-mix: pass
     check-scan-chains: pass
     check-utilization: pass
   flat_timing: pass in every mode at every corner
   clock_tree insertion: pass, 488.0 ps (at most 600) nominal, from the core_clk pin to the latest clock pin
   clock_tree late_insertion: pass, 527.6 ps (at most 600) late-derated, from the core_clk pin to the latest clock pin
   clock_tree skew: pass, 65.1 ps (at most 100) nominal, over every clock pin of both levels
   clock_tree late_skew: pass, 72.3 ps (at most 100) late-derated, over every clock pin of both levels
   ir_drop obu_top/VDD: pass, 0.257% (1.80 mV at _32757_, 718.0 191.4 um) at the shift power, at most 1.8%; 0.321% at 1.25 times it
   == own checks
     check-flat-timing: pass
     check-clock-tree: pass
     check-ir-drop: pass
   signoff: every level and check passed
   handoff: lane_pair read back, every view passes
   handoff: obu_top read back, every view passes
   port_slack: pass, every interface within 10 ps or explained
   handoff_manifest: build/handoff/MANIFEST written, 60 files

Figures
-------

The rebuild gave the layouts of lane_pair-08 and obu_top-22 again, figure
for figure. The testbench is newer (its BIST fault phase and the burst tile
on lane 1), so coverage and mutants moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (lane_pair-08, obu_top-22)
     - release-1.0
   * - Setup, slow: partition, top func and bist, top shift
     - +0.046, +0.041, +0.035 ns
     - +0.046, +0.041, +0.035 ns
   * - Hold, fast: partition, top
     - +0.007, +0.015 ns
     - +0.007, +0.015 ns
   * - Power: partition, top
     - 37.5, 311 mW
     - 37.5, 311 mW
   * - Static drop: partition, top VDD, top VSS
     - 0.49%, 1.20%, 1.48%
     - 0.49%, 1.20%, 1.48%
   * - Coverage of the top, lines and branches
     - 99.6%, 99.1%
     - 99.8%, 99.3%
   * - Mutants of the top, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Mutants of the partition, all and control
     - 26 of 30, 16 of 20
     - 30 of 30, 18 of 20
   * - Core clock insertion, slow, nominal and late-derated
     - 497 ps (counted with the driving cell, SRAMs left out)
     - 488.0, 527.6 ps
   * - Skew through the hierarchy, slow, nominal and late-derated
     - 65 ps
     - 65.1, 72.3 ps
   * - Flat timing: setup slow, hold fast
     - +40.5, +15.8 ps
     - +40.5, +15.8 ps

Durations
---------

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Minutes
   * - partition to GDS and views
     - 20:51:56
     - 20:53:33
     - 1.6
   * - partition's sign-off, beside the top's layout
     - 20:53:33
     - 21:07:21
     - 13.8
   * - top's sign-off, beside the own checks of the layouts
     - 21:07:21
     - 21:45:41
     - 38.3
   * - own checks of the sign-off runs
     - 21:45:41
     - 22:01:25
     - 15.7
   * - hand-off views and their read-back
     - 22:01:25
     - 22:09:42
     - 8.3
   * - whole run
     - 20:51:56
     - 22:09:42
     - 77.8

The manifest gives all 60 files as built from commit a97da7c.

Attempts that failed
--------------------

Two earlier attempts did not reach the end, and each failure was fixed at
its cause before this run.

- Commit 34cb816, cloned into the build cache: the partition's gate-level
  ``bist`` runs failed from every start, because the sign-off command
  flattens the partition's netlist and names its macros
  ``u_u_lane_0.u_tile_hi.u_macro``, so the bench planted no stuck bit. The
  lock check was also not applicable there, since the checkout did not stand
  beside the lock's folder. Fixed in commit 43d63d5 (the SRAM model matches
  names level by level), and the checkout moved beside the lock.
- Commit 43d63d5: both levels said SIGNOFF PASS with ``--release`` and every
  own check passed, but the first hand-off step stopped, because KLayout
  could not tell the GDS format from a temporary file name. A kept build
  folder had hidden this. Fixed in commit a97da7c, and ``make handoff`` then
  passed on that run's clean build before this run started.

Not run
-------

The self-tests are not part of ``make release``. The hand-off self-tests
(``make handoff-selftest``, ``handoff-liberty-selftest`` and
``handoff-scan-selftest``) passed on the kept build at commit 1da0805. Of
``make checks-selftest``, the clock and the flat timing cases were run again
after those checks changed, and failed as they must; the others were not run
again, since their checks did not change.
