lane_pair-12: partition with spare cells, record renewed
========================================================

The partition of release 1.2. Its RTL and floorplan are those of
lane_pair-11, and the layout now carries spare cells for later
metal-only changes. After global placement the flow places 13 groups of
16 cells, 6 at the pitch of 24 um and 7 at half of it over the lanes'
control, each with a tie cell for the inputs of its gates and flops. The
log of the placement stage reads:

.. code-block:: text

   Spares: 13 groups of 16 cells, 6 at the pitch of 24 um, 7 at half of it in the dense regions, 0 added for reach
   Spares: and2 26, ao22 13, aoi22 13, buf 13, inv 26, nand2 26, nor2 26, or2 13, sdfh 26, tie 13, xor2 13
   Spares: 208 cells, 195 gates and flops, 1.17% of the level's 16729 cells (at least 1%)
   Spares: every cell within 94.5 um of a group

The run was made with ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
from an empty build folder at commit 0a4e341, and wrote the partition's
figures into ``runs/signoff.csv``, so ``record`` was not applicable in it.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 89 s
   PASS  rtl          7 of 7 items passed, 295 s
   PASS  slack        51 of 51 items passed, 533 s
   PASS  power        3 of 3 items passed, 582 s
   PASS  drc          3 of 3 items passed, 652 s
           note: 12826 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 664 s
   PASS  gatesim      24 of 24 items passed, 719 s
   PASS  mutants      2 of 2 items passed, 986 s
           note: survivor 1 (all): rtl/lane_coder.sv:102: u_lane_0.u_coder.high_odd stuck at 1
           note: survivor 31 (all): rtl/sram_256x128.sv:34: g_lane_1.u_lane_1.u_tile_hi.write stuck at 1 in 'bist_mode ? bist_write : write', in the logic of g_lane_1.u_lane_1.u_tile_hi.macro_write
           note: survivor 93 (control): rtl/lane_pair.sv:292: 'cmd_op_q == CmdBistWrite' stuck at 1 in 'cmd_valid_q && cmd_op_q == CmdBistWrite', in the logic of bist_write_q
           note: survivor 99 (control): rtl/sram_256x128.sv:34: g_lane_1.u_lane_1.u_tile_lo.macro_write stuck at 1
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_pair-11
     - lane_pair-12
   * - Setup slack, slow
     - +0.043 ns
     - +0.053 ns
   * - Hold slack, fast
     - +0.006 ns
     - +0.010 ns
   * - Power, sustained workload
     - 21.12 mW
     - 20.97 mW
   * - Wire length
     - 210,864 um
     - 204,770 um
   * - Cell area (sign-off's figure)
     - 2,733.7 um2
     - 2,745.1 um2
   * - Timed endpoints
     - 19,776
     - 19,559

The spares add 11.4 um2 of cell area. Their flops hold their data input
low, so sign-off times fewer endpoints. The run also records the span in
which every lane has a tile open (``bench_all_open_start_ns`` 567.05 and
``bench_all_open_end_ns`` 1488.07), which the drop on the specification's
basis takes as its window.

The four survivors are those of lane_pair-11. The bench of this release adds
no case for them (see the README's open items).
