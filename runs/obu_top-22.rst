obu_top-22: sign-off passes
===========================

The top was rebuilt at eight threads from the floorplan with the scripts of
obu_top-20 (the partitions' reset net built beside the clock trunk, two
cells a partition clock tap), on the partition of lane_pair-08, and run
through the whole sign-off command with ``--record``. The layout and its
clock came out as in obu_top-20.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 326 s
   PASS  slack        54 of 54 items passed, 329 s
   PASS  power        4 of 4 items passed, 880 s
   PASS  clocks       24 of 24 items passed, 917 s
   PASS  gatesim      24 of 24 items passed, 963 s
   PASS  ir           2 of 2 items passed, 1168 s
   PASS  mutants      2 of 2 items passed, 1789 s
   PASS  drc          3 of 3 items passed, 2509 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS obu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - Setup slack, slow: func and bist / shift
     - +0.041 / +0.035 ns
   * - Hold slack, fast: func and bist / shift
     - +0.015 / +0.016 ns
   * - Clock latency (the largest mean arrival at port registers: shift_clk0 in shift mode, slow), skew, slew
     - 0.564 ns, 0.021 ns, 22 ps
   * - Port skew
     - 0.017 ns
   * - Static drop, VDD (limit 1.8%)
     - 1.20%
   * - Static drop, VSS (limit 1.8%)
     - 1.48%
   * - Power, of which the partitions
     - 311 mW, 300 mW
   * - Router violations, DRC violations
     - 0, 0
   * - Cells over both levels, top's own
     - 154,876, 20,340
   * - Coverage, mutants
     - 99.6% of lines, 99.1% of branches; 93.3% of mutants, 100% of control mutants

The project's own checks all passed on this layout:

.. code-block:: text

   shift: 32 chains of 842 to 844 cells, load, capture, reload and flush, 0 wrong   SHIFT PASS
   reset: control outputs known after reset, test_clk tied low                      NETLIST PASS
   bist: every macro passes in 2588 cycles; macro 46 with a stuck bit is named     NETLIST PASS
   flat_timing: pass in every mode at every corner (slow setup +40.5 ps, fast hold +15.8 ps)
   clock_tree: insertion 497.1 ps (600), skew 65.1 ps (100), partition pins 258.8 ps (330),
               13 ps across them (40), inside a partition 221.9 ps (240), 15 ps of skew (50), slow
   vt_mix: SLVT is 3.29% of 199579 cells (at most 28%)
   scan_chains: 32 chains of 842 to 844 cells, 0.24% apart; every chain from its phase to shift_clk0
   ir_drop, shift workload: partition 0.18%, top 0.26% VDD and 0.20% VSS at the shift power
   utilization: partition 51.9% at the floorplan; channels 10.80 to 10.90 um
