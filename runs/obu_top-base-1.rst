obu_top-base-1: first base layout, shift setup missed
=====================================================

The first layout of the top from the base netlist (release 1.1's RTL as
synthesis wrote it) with the spare cells of release 1.2. Shift mode missed
setup by 51 ps at the slow corner on the paths from the partitions' reset
pipeline register to the eight partitions' reset pins.

In shift mode the register launches the partitions' reset across the die on
``shift_clk0``, and the partitions of column 1 take it on ``shift_clk1`` 1 ns
later. The register was clocked two levels up the core tree. With the spare
cells of the base layout in its way, the shift clock's branch to the mux took
a detour by the north edge, 145 ps longer than before, so the register's clock
came late and the paths missed setup.

The fix clocks the register from the root of the core tree, at the mux
(``flow/scripts/obu_top_clock_tree.tcl``). The next base layout
(obu_top-base-2) passes shift
setup by 29 ps, and hold on these paths has 0.27 ns or more to spare.

.. list-table::
   :header-rows: 1

   * - Figure
     - obu_top-base-1
     - obu_top-base-2
   * - Setup slack, slow, shift
     - -0.051 ns
     - +0.029 ns

The report lines of this run were not kept, since the build folder of the
session that made it was lost when the machine was replaced. The figures
above are those written down when the run ended.
