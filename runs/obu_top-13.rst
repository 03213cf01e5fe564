obu_top-13 to obu_top-15: the core clock trunk
==============================================

The top's clock missed both its shares in obu_top-12: the partition clock
pins came 465 to 501 ps after the core_clk pin (share 330 ps) and the top's
registers 669 to 706 ps (limit 600 ps). A walk back from the latest sinks
showed where the time went: the trunk ran on BUFx4f to BUFx8 buffers with
detours up to 180 um off its way, the core clock mux (an OA222 gate) stood
at the entry with its 5,475 registers 700 um away, and the tree builder
padded the partitions' branches to wait for them. Three layouts followed,
each routed, with the figures from the project's clock script at the slow
corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Partition clock pins
     - Top registers
   * - obu_top-13
     - port buffers fixed at their pins, mux fixed at the centre of its registers in the east strip
     - 473 to 525 ps
     - 729 to 766 ps
   * - obu_top-14
     - trunk built by hand: BUFx24 in the south strip to the array's centre, split to one tap a partition, and a branch up the east strip to the mux; the builder builds only behind the muxes and phase gates
     - 235 to 260 ps
     - 611 to 629 ps
   * - obu_top-15
     - registers far from their mux moved beside it
     - 236 to 259 ps
     - 496 to 509 ps

In obu_top-14 the tree behind the mux took eight levels and 255 ps, because
four core reset and pipeline registers in the south strip stretched it
across the die. The register port's 80 registers had been placed in the east
strip, beside their core side, and the register clock tree spanned the die
in the same way. Both groups now move beside their mux before the trees are
built, the register port to the west edge, where its pins are.

The routed obu_top-15 met setup and hold in functional and BIST mode at every
corner (setup +0.051 ns slow, hold +0.016 ns fast), but every electrical item
failed: global placement had pulled the register port's input buffers 700 um
toward their old loads, and the untouched nets from the pins had 1.9 ns of
slew. The same nets made reg_wdata miss shift-mode setup by 0.733 ns. The
port buffers now return to their pins after global placement.

The partition registers come a partition's own tree (196 ps) after their
pins, so about 430 to 470 ps after the core_clk pin, against 496 to 509 ps at
the top's registers.
