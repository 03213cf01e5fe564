lane_pair-14: the lane's rate after a long run, and hold on the routed wires
==========================================================================

The partition with the lane RTL of commit fd37e55. Before it, a lane that
released a long run of 0xFF bytes in mid-tile stopped taking symbols: the
carry resolver held back every value that would release the next pending
byte while the run drained at 16 bytes a cycle, the value queue filled, and
the issue credit stopped the symbols. The lane case ``ff_release`` (a run of
7,000 bytes released below the boundary, then 600 symbols with
``sym_valid`` high) failed on the old RTL:

.. code-block:: text

   lane tb: symbol words back to back ..., taken later than two cycles 4
   lane tb: first late symbol word 14037, taken 4 cycles after the one before, longest wait 401 cycles

Now the resolver hands each release to the packer as one chunk of any
length, and the packer writes the run's whole fill words from a stack of
gaps in the cycles in which no word of its own is due. The same case, its
carry variant and four runs back to back take every word two cycles after
the one before. The stack reached a depth of two in ``ff_runs``; a depth
of three, which the specification derives as the most a tile can reach,
was not made by any case. Every other lane case, the partition's unit
tests, the packer's and the top-level testbench passed unchanged
(8.0247 symbols per ns, as before).

Layout
------

The first layout of the new RTL (the flow of release 1.3) missed hold on one
chain input in sign-off:

.. code-block:: text

   FAIL  slack        49 of 51 items passed
           fail hold/func/FF: -0.006506 ns (at least 0), rsp_in_data[21] to rsp_data_q[21]$_DFF_P_/D

The flow's repair after global routing had left that endpoint at +6.3 ps,
short of its 20 ps margin because the rows near its buffers were full, and
the routed wires gave -8.8 ps in the router's own extraction. Its setup
slack was +83 ps, so the miss was one of estimate, not of the window. A new
stage after the route repair extracts the routed wires, repairs hold at
each corner with a 2 ps margin while keeping setup 10 ps above its own, and
routes only the new buffers' nets:

.. code-block:: text

   Route hold: before repair, hold -8.8 ps, setup 11.5 ps
   Route hold: 40 buffers added, 80 nets routed again
   Route hold: 0 markers and 0 wiring faults stay
   Route hold: after repair, hold 2.2 ps, setup 10.2 ps

A trial with a 10 ps margin added 801 buffers and left setup at -14.5 ps,
since the chain inputs' buffers take three times as long at the slow
corner, so the margin stays at 2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_pair-13 (release 1.3)
     - lane_pair-14
   * - Setup, slow
     - +0.019 ns
     - +0.010 ns (``rsp_in_rpt_value[9]`` to ``rpt_value_q[9]``)
   * - Hold, fast
     - +0.002 ns
     - +0.007 ns (``rsp_in_data[28]`` to ``rsp_data_q[28]``)
   * - Power, sign-off basis
     - 21.80 mW
     - 22.39 mW
   * - Cells after synthesis
     - 15,658
     - 16,320
   * - Cell area
     - 2,742 um2
     - 2,884 um2
   * - Spare gates and flops
     - 210 (1.24%)
     - 180 (1.02% of 17,678 cells)

The run was made with ``signoff run signoff/lane_pair.toml --record -j 6``
on the layout of ``make gds-lane_pair THREADS=8`` at commit d3166ab, and
renewed the partition's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        51 of 51 items passed, 411 s
   PASS  gatesim      24 of 24 items passed, 913 s
   PASS  mutants      2 of 2 items passed, 1140 s
           note: survivor 27 (all): rtl/tile_lane.sv:168: 'output_code || output_tile_end' stuck at 0, in the logic of g_lane_1.u_lane_1.output_emits
   SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Survivor 27 is new. It miscounts the values that stage 2 may still push in
the lane's issue credit. With the packer taking every release at once, the
resolver pops a value in every cycle but the tile's last release, so the
queue holds at most three values and the credit of six never binds. No
test can show the mutant; it is listed as a survivor with that reason.

The chain inputs' capture flops stand about 96 um on average from their
pins in this layout, as they did in release 1.3 (98 um), so the hop is
longer than the flop, 12 um of wire and flop that the budgets assume, and
its window between setup and hold stays narrow. That is left open.
