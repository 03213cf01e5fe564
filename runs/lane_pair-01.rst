lane_pair-01: first placement of the partition
==============================================

The partition was synthesized from the full lane RTL and placed at 1.111 ns
with scan flops, 5% OCV and 30 ps of setup uncertainty. Synthesis gave 16,781
cells (2,671 registers), 2,530 um2 of standard cells with the scan swap and
taps counted, which is well below the 3,400 um2 that the plan estimated. The
outline follows from that area at 52%: a core of 155.1 by 103.4 um, so the
four pair channels are 5.4 um wide and the logic strip above the macros is
about 18 um tall.

Cause and fix
-------------

The narrow strip could not hold the 168 chain pins of each side edge on M4
alone (PPL error, then the pin script's own check). The side edges now take
their pins on M4 and M6 in turn, which doubles the room. M6 pins needed their
own width of 0.032 um (PPL-0034).

The clock mux's select, free in the flow's constraints, made a clock gating
check on the mux that the static test controls missed. The flow's
constraints now bound the static controls to one shift period with no hold
check (run lane_pair-02).

Results
-------

.. code-block:: text

   Outline: core 155.142 x 103.410 um (383 rows), utilization 52.43%, die 0 0 157.302 105.570
   Placed: setup WNS 60.5 ps, TNS 0.0 ps, hold WNS -61.1 ps
   Placed: cells 2629.5 um2, macros 11235.8 um2, core 16043.2 um2, utilization 54.7%

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS at placement (slow)
     - did not place
     - +0.061 ns
   * - Hold WNS at placement (fast, before any hold repair)
     - did not place
     - -0.061 ns
   * - Utilization, floorplan / placed
     - 
     - 52.4% / 54.7%

Hold is repaired only after the clock tree. The worst hold paths are the
chain inputs, whose early arrival of -75 ps covers the skew between two
partitions, as intended. Routing, the clock tree and the stitched chains are
not run yet.
