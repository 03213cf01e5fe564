obu_top-35 and obu_top-36: record run at 1.000 ns
=================================================

obu_top-35 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at commit
2694a9e, from a build folder holding only earlier trial runs. It rebuilt both
levels byte for byte as lane_pair-13 and obu_top-34 (their DEFs compare equal
but for the header), so the layouts of the 1.000 ns flow repeat at eight
threads.

.. code-block:: text

   SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       15 of 24 items passed, 577 s
           fail port_skew/func/SS/core_clk: 0.07968 ns (at most 0.05), u_bist/done$_SDFFE_PP0P_/CLK at 0.391, mean 0.4707; 1 of 317 port registers over
           fail slew/func/TT: 169.24 ps (at most 60), u_bist/fail$_SDFFE_PP0P_/CLK; 1 of 5564 pins over
   SIGNOFF FAIL obu_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check of the top passed, the goals on the period and on
8.0 symbols/ns among them (``bench_symbols_per_ns`` 8.0247). Clocking the
BIST status registers one level below the core clock mux put ``bist_done``'s
clock 80 ps ahead of the mean of the port registers, over the 50 ps that
sign-off allows a port register, and ``bist_fail``'s gated clock ran about
200 um from its gate beside the mux with 169 ps of slew.

obu_top-36 clocks ``bist_done`` two levels below the mux and leaves
``bist_fail`` on its leaf (commit ba1f5c2). Only the top's clock tree stage
and those after it ran again. The sign-off command with
``--record --only slack,clocks,electrical,power,ir`` renewed the top's
figures of those checks:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 192 s
   PASS  slack        54 of 54 items passed, 193 s
   PASS  power        4 of 4 items passed, 237 s
   PASS  ir           2 of 2 items passed, 437 s
   PASS  clocks       24 of 24 items passed, 488 s
   figures: power_mw=182.18 period_ns=1 setup_slack_ns=0.0347 hold_slack_ns=0.005432

Every own check passed on lane_pair-13 with obu_top-36 (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - shift simulation
     - 32 chains of 841 to 846 cells, 52,515 scan_out bits compared, load, reload and flush with 0 wrong in 26,994 cells
   * - four-state reset simulation
     - pass at 1.000 ns
   * - BIST on the final netlists
     - 2,588 cycles with every macro passing; macro 46 (``u_pair_5`` macro 6) with bit 77 of word 90 stuck at 0 found and named
   * - Vt mix
     - SLVT 7.85% of 193,065 cells, spares left out (at most 28%)
   * - scan chains
     - 32, 0.59% apart; the four temporal-unit flops on chains 9 and 26
   * - utilization
     - 48.81% at the partition's floorplan (at most 52.5%)
   * - flat timing
     - setup +30.5 ps slow (func and bist), +170.3 ps (shift); hold +20.3 ps fast (func and bist), +22.7 ps (shift); chain hops' hold +29.0 ps fast; every clock gate enable timed in func, setup +171.0 ps slow, hold +65.0 ps fast
   * - clock
     - insertion 485.5 ps nominal, 523.8 ps late-derated (slow), 354.1 and 380.7 ps (fast); skew 81.7 and 89.3 ps (slow), 55.2 and 61.1 ps (fast); top tree 247.9 ps to the partition pins, 14.5 ps across them; partition tree 237.6 ps, 28.6 ps of skew
   * - shift drop
     - partition 0.220% VDD, 0.224% VSS at 6.50 mW of shift power; top 0.325% VDD, 0.250% VSS at 57.7 mW (limits 0.6% and 1.8%)

The skew grew from 64.7 ps in release 1.2 to 81.7 ps. The earliest pins
are ``pair_reset`` and ``bist_done``, both two levels below the mux.

Not run on obu_top-36: the top's other checks of sign-off (lock, design,
bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, drc,
lvs and the rest). They passed on obu_top-35, whose layout differs in
``bist_done``'s clock and ``bist_fail``'s gate and in what the clock tree
stage and the stages after it made of that. The release run judges both
levels whole.
