obu_top-10: scan chains, clock tree and routing of the top
==========================================================

The top was synthesized again on the views of the placed partition and
placed with the floorplan of obu_top-09, this time on the routed partition's
LEF and timing views. Its 5,558 scan flops (all but the two of the shift
phase counter, which runs on test_clk and makes the shift clocks) were
stitched after global placement. The top's flops are ordered down the west
strip, east along the south strip and up the east strip in bands, and cut
into 32 shares of 173 or 174. Chain 4p+s is segment s of u_pair_p (669 or
670 flops) followed by its share. Each synchronizer's first stage is
followed by its second stage, so no chain ends on one.

Clock tree
----------

The tree builder balances the top's registers against the partitions'
registers, whose latency it reads from the views (191 to 248 ps inside a
partition at the slow corner). The top's registers sit behind the core clock
mux, one gate by the clock entry, and about 700 um from it in the east
strip. Three ways were tried on the placed top.

.. list-table::
   :header-rows: 1

   * - Trial (placement, slow corner)
     - Partition clock pins
     - Top registers
   * - tree bounded to 30 ps of skew, mux by the entry
     - 383 to 468 ps
     - up to 650 ps
   * - mux moved into the east strip
     - 410 to 460 ps
     - 705 to 751 ps
   * - insertion delays of the views ignored
     - 431 to 441 ps
     - 821 to 828 ps

The first was kept. The trunk to the far partitions runs about 0.41 ps/um
at minimum width, as the plan expected, and the builder pads the partition
branches to wait for the registers behind the mux. Neither the top's share
(330 ps to the partition pins) nor its skew across them (40 ps) is met.

At the fast corner some partitions were clocked later than the mean of the
top's registers, which the link budgets count from, so the links into
u_pair_1 and u_pair_3 failed hold by up to 42 ps. The nets from the pins to
the partitions carry no buffers: opening them to repair put 1,469 buffers
on them, legalized far off their paths, and setup fell to -0.663 ns. The
top's registers are now delayed by two buffers after the mux instead, and
the links' hold is met. The north row's sym_ready outputs then leave their
partitions up to 28 ps before the top's registers at the fast corner. There
is no row between the north row and the die's edge, so a hold buffer on
them stood in a strip 200 um away (tried as a scripted edit of the routed
database, setup fell to -0.130 ns), and that edit was dropped.

Each clock port now has a buffer at its pin, the core clock mux beside the
core_clk buffer at the southwest corner. The placer had left them 105 and
250 um from the pin, and the tree ran out and back to them.

Routing
-------

The first detailed route left 49 markers where M7 power straps crossed the
east edge of u_pair_1 and the west edge of u_pair_2, among their chain pins.
The M7 straps now keep 0.8 um clear of every partition edge. The next route
left 4 to 48 markers, swinging from round to round, at the west edges of
u_pair_3 and u_pair_7, where chain pins on M6 lay under M6 supply straps in
the channel (run lane_pair-06 moved them). The route then closed with no
marker. The global route left at most 6 gcell edges over the adjusted
capacity, none over the real one. Detailed routing now stops after 20 rounds,
and a repair stage mends what is left on the routed database.

.. list-table::
   :header-rows: 1

   * - Figure (flow constraints, extracted)
     - obu_top-09 (placed)
     - obu_top-10 (routed)
   * - Setup WNS, slow
     - -0.002 ns
     - +0.066 ns
   * - Hold WNS, fast
     - +0.010 ns (ideal clocks)
     - -0.024 ns (sym_ready of the north row)
   * - Core clock at the partition pins, slow
     - ideal
     - 352 to 384 ps (share 330 ps, skew 40 ps)
   * - Core clock at the top's registers, slow
     - ideal
     - 630 to 645 ps (600 ps through the hierarchy)
   * - Scan chains
     - not stitched
     - 32, 842 to 844 flops
   * - Router violations
     - not routed
     - 0

Not met: the top's clock share and the insertion at the top's own
registers. The tree builder balances the top's registers against the
partitions' and pads the partition branches to do so. A trunk built by
hand along the south strip is the next step.
