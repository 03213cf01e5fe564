obu_top-07: top placed with the plan's strips
=============================================

The floorplan of obu_top-03 was placed again and gave the same figures: the
partitions as placed views, links and chain hops unbuffered, a full south
strip, and no fence.

.. code-block:: text

   Outline: partitions 157.680 x 105.840 um, array 663.120 x 222.480 um at 23.760 23.760
   Outline: west 10.800 um, east 31.644 um, south 10.800 um, die 0 0 731.484 259.200
   Placed: setup WNS -367.7 ps, TNS -59724.8 ps, hold WNS 8.1 ps
   Placed: LVT 2913, RVT 21495, SLVT 2654 cells, SLVT 9.8%

Failing paths
-------------

All 268 failing ends are on core_clk, in the east strip's logic.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Gates / buffers
     - Logic / buffers / wire (ps)
     - Distance (um)
   * - ``u_packer/word_index``
     - ``u_packer/u_output/main_beat`` (131 ends)
     - -0.368
     - 8 / 17
     - 309 / 751 / 270
     - 453
   * - ``reset`` (top reset pipeline)
     - ``u_bist/state``
     - -0.342
     - 9 / 15
     - 207 / 708 / 423
     - 653
   * - ``u_packer/word_index``
     - ``u_packer/u_output/skid_beat`` (128 ends)
     - -0.333
     - 7 / 17
     - 270 / 751 / 270
     - 451
   * - ``reset``
     - ``u_bist/fail``, ``u_bist/done``
     - -0.133
     - 5 / 13
     - 167 / 624 / 336
     - 245
   * - ``u_packer/u_reader/arrive``
     - ``u_packer/state``
     - -0.111
     - 15 / 5
     - 535 / 245 / 254
     - 222

The first four run as far as they do because the east strip's logic is
spread over the south strip, and the reset pipeline's last flop drives the
BIST controller from near the reset synchronizer (run obu_top-04). The
output aligner's beat registers decode the packer's word index through 8
gates into 128 bits each. The last path is the packer's own control, 15
gates deep, and is the one to shorten in the RTL. A copy of the core reset
register for the east strip would take the second and fourth off the reset
pipeline.

Not run: the clock tree, routing, hold repair and the stitched scan chains.
