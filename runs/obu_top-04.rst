obu_top-04 to obu_top-06: keeping the east strip's logic together
=================================================================

In obu_top-03 the worst paths ran inside the packer, but the router's report
of failing registers showed that their time went to wire, not logic:

.. code-block:: text

   register                      start_register      slack  logic  buffer  wire  distance  length
   u_packer/u_output/main_beat   u_packer/word_index -367.7  309.4  750.9  270.1   452.7    922.9
   u_bist/state                  reset               -341.8  206.7  708.2  423.3   652.9   1233.8

A path 453 um long cannot lie in a 32 by 245 um strip. The placer had spread
east strip logic along the south strip, which spans the die, and the register
file toward the register port at the west edge. Three ways to hold it
together were tried.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS
     - Outcome
   * - obu_top-03
     - full south strip, no fence
     - -0.368 ns
     - logic spread along the south strip
   * - obu_top-04
     - hard blockage over the south strip east of the corner
     - 
     - detailed placement refused 525 taps under the blockage (DPL-0033)
   * - obu_top-05
     - rows cut to the east strip and a 65 by 65 um southwest corner
     - -6.533 ns
     - scan_en and the register port crossed 700 to 840 um with no row for a repeater
   * - obu_top-06
     - inclusive fence on u_packer, u_regs, u_bist and the east chain stage
     - -4.586 ns
     - repair buffers join no fence and were pushed out of it; 111,000 cells

Neither a fence nor cut rows serve: the long nets of the top need repeater
rows along the south edge, and the repair buffers of the east strip need rows
inside it. The floorplan goes back to obu_top-03 (run obu_top-07). Holding
the packer together needs either a fence that the repair buffers can join,
which the flow does not give, or a shorter path in the RTL.
