release-1.4: clean rebuild of the repairs of release 1.3, release bars, drop, hand-off
=====================================================================================

Release 1.4 is commit ff17430. It was cloned into a new folder, given an
empty build folder, and built with ``THREADS=8 make release THREADS=8``: both
levels from the RTL to GDS and views, the sign-off command with
``--release`` on the partition and on the top, every one of the project's
own checks, then the drop on the specification's basis (``make drop``) and
``make handoff``. The run started at 19:49 UTC; sign-off and the own checks
ended at 20:46 (57 minutes), and the drop and the hand-off at 21:10, when the
run ended with "release: both levels, the drop and the hand-off passed".

The rebuilt layouts equal those of lane_pair-16 and obu_top-45, the runs
with ``--record`` that renewed ``runs/signoff.csv`` at ff17430: their DEF
files compare equal but for the header, and every figure of the own checks
is the same in both runs.

Verdicts
--------

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 73 s
   PASS  slack        51 of 51 items passed, 108 s
   PASS  bench        16 of 16 items passed, 457 s
   PASS  mutants      2 of 2 items passed, 755 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  crossings    10 of 10 items passed, 138 s
   PASS  slack        54 of 54 items passed, 180 s
   PASS  bench        17 of 17 items passed, 505 s
   PASS  ir           2 of 2 items passed, 797 s
   PASS  mutants      2 of 2 items passed, 1433 s
   PASS  drc          3 of 3 items passed, 1846 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS obu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The excerpt keeps the checks that this release's items touch; every other
check of both runs passed too. The goals were judged at both levels:
``period_ns`` 1.000 at both, and ``bench_symbols_per_ns`` 8.0247 at the top
(at least 8.0). The top's crossings check covers ``core_rst_n`` and
``reg_rst_n`` as resets in func and in bist mode ("reset/core_rst_n pass, 2
crossings"). The bench is the locked top-level testbench, unchanged.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3 (release-1.3)
     - Release 1.4
   * - power, sustained workload
     - top 182.2 mW, partition 21.80 mW
     - top 186.97 mW, partition 22.39 mW
   * - setup, slow corner, func and bist
     - partition +0.019 ns, top +0.021 ns
     - partition +0.010 ns, top +0.057 ns
   * - setup, slow corner, shift
     - partition +2.359 ns, top +0.156 ns
     - partition +2.349 ns, top +0.006 ns (``pair_reset`` into ``u_pair_1/core_reset``)
   * - hold, fast corner
     - partition +0.002 ns, top +0.012 ns
     - partition +0.007 ns, top +0.017 ns
   * - flat timing
     - setup +24.3 ps slow (func), hold +20.3 ps fast, with the registers behind held gates untimed in shift and bist
     - setup +37.8 ps slow (func and bist), +16.3 ps (shift), hold +19.7 ps fast in every mode, every register that a mode clocks timed
   * - clock insertion, nominal and late-derated
     - 482.1 and 520.1 ps
     - 486.4 and 523.5 ps
   * - skew, nominal and late-derated
     - 87.6 and 95.6 ps
     - 92.3 and 99.2 ps
   * - SLVT share
     - 7.68% of 193,093 cells
     - 9.90% of 203,629 cells
   * - scan chains
     - 842 to 844 cells, 0.24% apart
     - 875 to 877 cells, 0.23% apart
   * - shift simulation
     - 51,387 bits compared
     - 54,904 bits compared
   * - mutants
     - partition 28 of 30 and 18 of 20 control caught, top 30 of 30 and 20 of 20
     - partition 28 of 30 (survivors 1 and 27) and 18 of 20 control (95 and 102), top 30 of 30 and 19 of 20 control (survivor 101)
   * - bumps
     - each net on its own 50 um grid, 35.4 um between neighbours
     - one 50 um array, VDD and VSS alternating, 35 of each
   * - drop, specification's basis, top
     - the command 1.67% VSS, at the partitions' pins 0.373% VDD and 0.356% VSS
     - the command 1.716% VDD and 1.721% VSS, at the partitions' pins 0.872% VDD and 0.993% VSS

Own checks
----------

.. code-block:: text

   check-shift-sim: pass        2647 shifts, 54904 scan_out bits compared, 29800 unknown ones skipped
   check-reset-sim: pass
   check-bist-sim: pass         bist_done after 2588 core_clk cycles; macro 46 (u_pair_5 macro 6) failed
   check-vt-mix: pass           SLVT is 9.90% of 203629 cells (at most 28%)
   check-scan-chains: pass      chains of 875 to 877 cells, 0.23% apart (at most 5%)
   check-utilization: pass      50.56% of the core less the macros (at most 52.5%)
   check-scan-exceptions: pass  func and bist: 32 partition scan outputs reach 32 scan inputs, each with SE held at 0
   check-flat-timing: pass      slow setup 37.8 ps (func, bist), 16.3 ps (shift); fast hold 19.7 ps, every mode
   check-clock-tree: pass       insertion 486.4 ps, skew 92.3 ps nominal, 99.2 ps late-derated (slow)
   check-ir-drop: pass          shift: partition 0.224%, top 0.365%

The flat timing sessions count the registers that each mode clocks:

.. code-block:: text

   flat_timing: 28368 register clock pins, 332 carry no clock
   flat_timing:      268 clock * spare_*/CLK: The spare flops wait for an ECO with their clock pins tied low.
   flat_timing:       64 clock lane_pair */u_macro/clk: The SRAMs' gates take macro_enable and not scan_en, ...
   flat_timing: unclocked 332 (332 listed), unreached 0 (0 listed), held 28408 (28408 listed)
   flat_timing: slow shift setup WNS 16.3 ps TNS 0.0 ps, hold WNS 48.7 ps TNS 0.0 ps

That is shift mode; in func and bist only the 268 spare flops carry no
clock. The worst flat shift path runs from ``pair_reset`` on
``shift_clk0`` to ``u_pair_1/reset_q1`` on ``shift_clk1``, the path that the
sign-off command reads at +6.0 ps to the partition's ``core_reset`` pin
through its view.

Drop and hand-off
-----------------

``make drop`` on the specification's basis, every SRAM at 4.44 mW while
every tile is open, with the bumps on the 50 um array:

.. code-block:: text

   drop lane_pair: power 51.7314021521286 mW, macros 45.64748552602716 mW, drop 0.33757142857142863% (at most 0.6%)
   drop obu_top: power 421.74069980484575 mW, macros 413.8512172170289 mW, drop 1.7212857142857145% (at most 1.8%)
   drop_cells VDD: a block's single node reads 1.716% (12.01 mV at u_pair_2, 439.6 193.8 um), not judged here
   drop_cells VSS: a block's single node reads 1.721% (12.05 mV at u_pair_1, 271.1 193.4 um), not judged here
   FIGURE drop_cells_pct_VDD 1.005
   FIGURE drop_cells_pct_VSS 1.076
   FIGURE drop_pins_pct_VDD 0.872
   FIGURE drop_pins_pct_VSS 0.993

On the sign-off basis the ir checks read 0.34% in the partition and 0.75% at
the top; in the shift workload the own drop script reads 0.219% VDD and
0.224% VSS in the partition and 0.326% VDD and 0.365% VSS at the top. Each
is within its share (0.6% in the partition, 1.8% at the top), so the grid
was not changed.

``make handoff`` built the views of both levels, with timing models in func
and in shift mode at each corner, read every view back and compared the
top's port slacks with its layout:

.. code-block:: text

   handoff: lane_pair read back, every view passes
   handoff: obu_top read back, every view passes
   port_slack: pass, every interface in func mode within 10 ps or explained
   port_slack: pass, every interface in shift mode within 10 ps or explained
   handoff_manifest: every view of both levels present, 12 timing models
   handoff_manifest: build/handoff/MANIFEST written, 67 files

``make pictures`` on the run's build folder then drew the committed drop
maps and the top's strips.

Not run or not judged
---------------------

- The self-tests ran after the release run: the hand-off's on its build
  folder, ``make checks-selftest`` on the build folder of obu_top-45, whose
  layouts are the same. Every check refused its bad input, and every
  self-test passed but two, which took the refusal for one of another
  reason because each expected a figure of release 1.3's chains: the hand-off's scan self-test looked for
  "length 670 but lists 665 cells" where the writer refused with "length 702
  but lists 697 cells" (mended in f558128), and the shift check's self-test
  looked for the load failure in chain 0, where the swapped cells are to
  hold equal bits in this layout, while chains 12, 16, 20 and 24 failed
  after load (mended in 0a65386). Both then passed. Neither changes a check
  or the release's build.
- The partition's mutant check names survivors 1, 27, 95 and 102. Mutant 1
  (``high_odd`` stuck at 1) is equivalent, since the halved sum is always
  even. Mutant 27 miscounts the values that the lane's stage 2 may still
  push in its issue credit; with the packer taking each release at once,
  the queue holds at most three values and the credit of six never binds
  (run record lane_pair-14), and no test shows it. Mutants 95 and 102 write
  SRAM words that already hold the value or are rewritten before they are
  read; a fault model of the stored word would be needed to observe them.
- The top's control mutant 101 (``flush_due`` never set in the lane's
  packer, the second word of a final chunk that crosses a word boundary)
  survives the top-level testbench. With the same change made by hand in a
  copy of the RTL, the lane's unit cases ``carry`` and ``carry_long`` fail
  in two-state and four-state simulation (21:10 UTC), so the lane's unit
  testbench catches it; the locked top-level testbench does not reach that
  case.
