obu_top-01: first placement of the top
======================================

The top was synthesized with the partition as a black box timed by its placed
views (16,810 cells, 2,679 registers a partition) and placed at 1.111 ns with
scan flops, 5% OCV and 30 ps of setup uncertainty. The top's own logic is
20,582 cells, of which 3,550 um2 go to the east strip, 42 um2 to the register
front end and 3 um2 to the clock and reset corner. The die came out 721 by
259 um, with a 32 um east strip and 10.8 um channels.

Cause
-----

.. code-block:: text

   Placed: setup WNS -677.9 ps, TNS -92967.3 ps, hold WNS 9.8 ps
   sym_data[57] (in) -> input551/A (BUFx2) 771 ps of slew -> u_pair_0/sym_data[57]   -315.8
   u_pair_0/sym_ready[0] -> output822/A (BUFx2) -> sym_ready[0] (out)                 -359.2
   u_reg_port/addr_hold[9] -> regfile read -> u_reg_port/core_rdata[29]               -254.3 against 1.111 ns
   bist_mode (in) -> u_pair_7/bist_mode, setup 768.9 ps in the partition's view       -677.9

Four faults of the flow, not of the RTL, made most of it. The array and its
channels are kept free of cells, so the port buffers of the links and the
repair buffers of the south row's links could stand only in the strips,
hundreds of um off the straight path from pin to partition. The west strip
came out 0.4 um wide, because the register front end holds almost no cells.
The static test controls were timed against each partition's phase. The
register port's crossing was bounded to one core period, although the
synchronized request is acted on two core clocks after the first stage can
see it.

Fix
---

The top's ports get no buffers, and the nets that join only pins and
partitions (links and chain hops, 1,616 nets) are kept from repair, so they
pass straight as the plan has them. The west and south strips are never
narrower than a channel. The static controls get the same one-shift-period
bound as in the partition. The register port's held words are bounded to
two core periods into the core and one register period back.

.. list-table::
   :header-rows: 1

   * - Figure
     - obu_top-01
     - obu_top-02
   * - Setup WNS at placement
     - -0.678 ns
     - -0.617 ns
   * - Setup TNS
     - -93.0 ns
     - -98.5 ns
   * - Failing link and sym_ready ends
     - 300
     - 0

What remained in obu_top-02 is inside the packer: the output aligner's beat
registers, the resolver's size registers and the reader's group stores (run
obu_top-03).
