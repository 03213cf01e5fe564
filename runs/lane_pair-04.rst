lane_pair-04: scan chains, clock tree and routing of the partition
==================================================================

The partition was taken from the floorplan of lane_pair-03 through scan
stitching, the clock tree, routing and GDS. The four chains are stitched by
location after global placement: the core is cut into four bands, west to
east, and each chain runs up the west half of its band and down the east
half, so that it starts and ends at the south edge beside the test pins.

.. code-block:: text

   Scan: chain 0, 669 flops from rsp_data_q[19]$_DFF_P_ to rsp_data_q[57]$_DFF_P_
   Scan: chain 3, 670 flops from rsp_out_data[8]$_DFFE_PP_ to rsp_out_data[60]$_DFFE_PP_
   Scan: scan_in[0] to scan_out[0], 669 flops, output inverted

Tree trial
----------

The tree was tried on the placed partition against its share of the
insertion budget (240 ps of 600, with 330 ps for the top and 30 ps of
margin) and of the skew (50 ps of 100). The SRAMs' clock pins were taken off
the clock net before the tree was built and given a leaf of the register tree
afterwards.

.. list-table::
   :header-rows: 1

   * - Trial (placement, slow corner)
     - Latest register
     - Outcome
   * - RVT clock buffers, the router's choice
     - 280 ps
     - over the share
   * - LVT clock buffers
     - 231 ps
     - within it by 9 ps
   * - SLVT clock buffers
     - 196 ps
     - kept; 90 buffers, under 1% of the cells

On a shared leaf each SRAM was clocked about 110 ps after the registers
(source latency 329 ps against 218 ps), because its clock pin loads a leaf
like 50 flops. Each SRAM now has a buffer of its own, a copy of the nearest
leaf buffer fed from that buffer's input.

Routing
-------

The first global route stopped at pin access (DRT-0073) for every SRAM pin.
The macros stood 1.08 um above the die's edge, half an M4 pitch off the
tracks on which the SRAM's M4 pins lie. The macro row is now raised to the
next M4 track (1.104 um). The global route then left 55 gcell edges over the
adjusted capacity, all with free tracks, in the tightest spot over the east
CDF pair. M5 and M6 run over the SRAMs, where they reach no pin, so they now
keep a tenth of their tracks for pin access instead of a quarter. Twenty
edges stayed over the adjusted capacity, none over the real one, and
detailed routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_pair-03 (placed)
     - lane_pair-04 (routed)
   * - Setup WNS, flow constraints, slow
     - +0.062 ns
     - +0.041 ns (extracted)
   * - Hold WNS, fast
     - -0.066 ns (before repair)
     - +0.009 ns (extracted)
   * - Clock insertion, slow
     - ideal
     - 188 to 209 ps, SRAM pins included
   * - Register skew, slow
     - ideal
     - 21 ps
   * - Global route overflow (adjusted capacity)
     - not routed
     - 20 edges, none over the real capacity
   * - Detailed route violations
     - not routed
     - 0

The sign-off run on this database is recorded in lane_pair-05.
