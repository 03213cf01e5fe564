obu_top-09: placement density of the top
========================================

The top's strips hold about 4,000 um2 of cells in some 18,000 um2 of rows,
and the flow set the placement density from that, to about 0.3. The placer
then spread every strip's cells evenly over all rows, so the east strip's
logic ran along the 700 um south strip (run obu_top-08).

Fix
---

The top's placement density is set to 0.70, near that of the partitions,
in place of the flow's lower bound and margin. The east strip's logic then
stays beside the partitions' east ends and the output pins, and the south and
west strips keep their own cells and the repeaters of long nets. Fences and
cut rows had failed for that (runs obu_top-04 to obu_top-06).

.. code-block:: text

   Placed: setup WNS -2.1 ps, TNS -2.1 ps, hold WNS 10.0 ps
   Placed: LVT 1478, RVT 23066, SLVT 409 cells, SLVT 1.6%
   bist_done (output)                    641.0  643.1   -2.1 (VIOLATED)
   sym_ready[10] (output)                581.0  463.3  117.7 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - obu_top-08
     - obu_top-09
   * - Setup WNS at placement (slow)
     - -0.329 ns
     - -0.002 ns
   * - Setup TNS
     - -29.95 ns
     - -0.002 ns
   * - Kit cells of the top at placement
     - 26,758
     - 24,953
   * - SLVT share at placement
     - 11.5%
     - 1.6%

The one failing end is the BIST status output: u_bist stands in the east
strip, and bist_done leaves from the south edge 510 um away (1 gate, 320 ps
of buffers, 213 ps of wire). A trial build of the same netlist in a scratch
folder gave +43 ps, so the miss is within the placer's spread. Hold is repaired only after the clock
tree; the timing views of the partition are still those of its placed
database, with ideal clocks. Not run: the clock tree, routing and the
stitched chains.
