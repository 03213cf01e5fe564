obu_top-26: ECO signed off, skew over the limit
================================================

The first full sign-off of the ECO's top, on the base layout with the reset
register clocked at the core clock mux (the fix of obu_top-base-1). It was
made with ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from an empty
build folder at commit 0a4e341, and the top's part again at commit cff8cb8
after the first attempt stopped on a missing file (below). The base layout's
sign-off (obu_top-base-2) ran beside it.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 171 s
   PASS  slack        54 of 54 items passed, 346 s
   PASS  power        4 of 4 items passed, 656 s
   PASS  equiv        6 of 6 items passed, 1197 s
   PASS  mutants      2 of 2 items passed, 2213 s
   PASS  drc          3 of 3 items passed, 2811 s
   SIGNOFF PASS obu_top: 30 passed; not applicable: antenna, rebuilt, faults, record

   SIGNOFF PASS obu_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's clock script failed on the ECO's layout:

.. code-block:: text

   clock_tree insertion: pass, 494.2 ps (at most 600) nominal, from the core_clk pin to the latest clock pin
   clock_tree late_insertion: pass, 534.2 ps (at most 600) late-derated, from the core_clk pin to the latest clock pin
   clock_tree skew: FAIL, 136.8 ps (at most 100) nominal, over every clock pin of both levels
   clock_tree late_skew: FAIL, 149.9 ps (at most 100) late-derated, over every clock pin of both levels

The earliest clock pin was the reset register's at 357.4 ps, taken from the
mux's output, and the next earliest a partition register at 428.7 ps. The
latest was an ECO flop (``u_regs/cfg_tu_open`` on ``spare_g032_sdfh_1``) at
494.2 ps, 3.2 ps after the latest register of the base. Walking the core tree
up from the register's old leaf gave 385.2 ps one buffer level below the mux
and 418.5 ps (450.7 late-derated) two levels below, which keeps the skew
within the limit but costs the shift path into ``u_pair_1`` about 61 ps of its
29 ps.

That path's data ran 0.467 ns from the register's clock pin. The reset tree
split at the midpoint of columns 0 and 1, so the reset to column 1 ran 166 um
west from the array's centre to the split and 84 um back. The tree now hangs
the inner columns' taps on the centre and each outer column's taps on a buffer
at the inner column's pin, and the register is clocked two levels below the
mux. A sign-off run with ``--only slack`` and the clock script on the new
layout gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - obu_top-26
     - new layout
   * - Setup slack, slow, shift
     - +0.029 ns
     - +0.036 ns
   * - Setup slack, slow, func and bist
     - +0.077 ns
     - +0.057 ns
   * - Hold slack, fast
     - +0.0066 ns
     - +0.0109 ns
   * - Skew over both levels, nominal and late-derated
     - 136.8 ps, 149.9 ps
     - 64.7 ps, 71.7 ps
   * - Insertion, nominal and late-derated
     - 494.2 ps, 534.2 ps
     - 491.1 ps, 530.9 ps

The first attempt at the top's sign-off failed ``equiv`` at once, because
``make signoff`` did not synthesize the current RTL, whose netlist the ECO's
configuration compares. The base's sign-off failed ``gatesim`` for the same
reason with the base commit's testbench. Both targets now build what their
configurations read. The run's figures in ``runs/signoff.csv`` were written
again by obu_top-27.
