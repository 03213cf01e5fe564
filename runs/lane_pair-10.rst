lane_pair-10: clock gates in the tree
=====================================

The first partition of release 1.1: the 8 SRAM macros and the register banks
behind clock gates (specification, "Clock gating"), synthesized and laid out
on the frozen outline, pins and macro placement of release 1.0. The run
decided how the clock tree takes the gates. Each variant was judged at clock
tree synthesis by the slow-corner arrival at every register and SRAM clock
pin with placement parasitics and the clock wires on M5, against release 1.0
(commit a97da7c) laid out the same way.

.. list-table:: Clock arrival at clock tree synthesis, slow corner
   :header-rows: 1

   * - Tree
     - Registers
     - SRAMs
     - Hold buffers
   * - Release 1.0, no gates
     - 233 to 248 ps
     - 239 to 242 ps
     - 1,938
   * - The tree builder's own gate handling (gate behind a leaf buffer, free branches padded)
     - 284 to 303 ps
     - not separated
     - 2,758
   * - Gates hung on the leaf buffers' input nets, tree built for the free registers alone
     - all 84 gates on one net; not judged further
     -
     -
   * - One gate a bank in the place of a leaf buffer
     - up to 80 ps of wire behind a gate whose bank spreads along the edge
     -
     - 3,322
   * - A gate copy for each leaf of the bank, levels above built again (kept)
     - 244 to 274 ps, 1% to 99% within 245 to 267 ps
     - 240 ps
     - 2,052

The kept tree is built with the gated registers on the clock net as if free.
A copy of each bank's gate then takes the place of every leaf buffer that
clocks part of the bank (252 copies of 84 gates, 41 leaf buffers removed),
the SRAM gates hang where release 1.0 hung the SRAMs' own buffers, and the
levels above are built again with the gates and remaining leaf buffers as
sinks. The gate stage costs about 20 ps of insertion, where the tree
builder's own handling cost 50 ps.

The first sign-off of this layout failed ``structure`` and ``equiv`` on one
net: the RTL's tie of ``scan_out[0]`` also held a macro gate's test enable
low, and the scan stitch left that net under the port's name, so the written
netlist joined the tie to the port. The stitch now renames the net. The run
below is on the layout with that fix.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  slack        51 of 51 items passed, 175 s
   PASS  bench        16 of 16 items passed, 291 s
   PASS  power        3 of 3 items passed, 667 s
   PASS  ir           2 of 2 items passed, 702 s
   PASS  gatesim      24 of 24 items passed, 782 s
   PASS  mutants      2 of 2 items passed, 978 s
           note: survivor 1 (all): rtl/lane_coder.sv:102: u_lane_0.u_coder.high_odd stuck at 1
           note: survivor 31 (all): rtl/sram_256x128.sv:34: g_lane_1.u_lane_1.u_tile_hi.write stuck at 1 in 'bist_mode ? bist_write : write', in the logic of g_lane_1.u_lane_1.u_tile_hi.macro_write
   FAIL  record       13 of 17 items passed, 0 s
           fail power_mw: 21.125, recorded as 37.511 (within 0.75)
   SIGNOFF FAIL lane_pair (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but ``record`` passes. The record still holds release 1.0's
figures, and the change moves power, cell area, cell count and wire length
beyond its 2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - lane_pair-10
   * - Setup slack, slow
     - +0.046 ns
     - +0.062 ns
   * - Hold slack, fast
     - +0.007 ns
     - +0.008 ns
   * - Mean clock arrival at the port registers, skew
     - 196 ps, 16 ps
     - 210 ps, 25 ps
   * - Power (sustained workload)
     - 37.51 mW
     - 21.13 mW
   * - Static drop
     - 0.49%
     - 0.24%
   * - Cells after synthesis
     - 16,822
     - 15,443
   * - Cell area
     - 2,813 um2
     - 2,728 um2
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 28 of 30, 18 of 20

The macros' power fell from 31.77 to 17.25 mW: the tile buffer macros now
draw 0.13 to 0.15 mW of Liberty power each and the CDF macros 1.22 to 1.53
mW, against 2.55 to 2.62 mW for every macro before. The registers' power fell
from 3.00 to 1.27 mW, and the clock's rose from 1.35 to 1.57 mW with the 336
gates in the tree. The two new survivors are in logic that the change did not
alter; the draw moved because the statements around them were rewritten
(see the README).
