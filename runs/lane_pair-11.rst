lane_pair-11: scan outputs on BUFx6f, record renewed
====================================================

The partition of lane_pair-10 with one change from the top's sign-off
(obu_top-25): each scan output leaves through BUFx6f in place of BUFx2,
because the top's hop from it crosses the channel between the partition rows,
where the top has no rows for a repair buffer, and the pin reached 349 ps of
slew against 320. The run wrote the partition's figures into
``runs/signoff.csv`` with ``--record``, so ``record`` was not applicable in
it. A checkout of that file later dropped the rows while the top's run was
under way, and they were written again from this run's ``report.json``, with
the same six significant digits.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 27 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  slack        51 of 51 items passed, 314 s
   PASS  power        3 of 3 items passed, 658 s
   PASS  drc          3 of 3 items passed, 823 s
   PASS  ir           2 of 2 items passed, 824 s
   PASS  gatesim      24 of 24 items passed, 952 s
   PASS  mutants      2 of 2 items passed, 1206 s
           note: survivor 1 (all): rtl/lane_coder.sv:102: u_lane_0.u_coder.high_odd stuck at 1
           note: survivor 31 (all): rtl/sram_256x128.sv:34: g_lane_1.u_lane_1.u_tile_hi.write stuck at 1 in 'bist_mode ? bist_write : write', in the logic of g_lane_1.u_lane_1.u_tile_hi.macro_write
           note: survivor 93 (control): rtl/lane_pair.sv:292: 'cmd_op_q == CmdBistWrite' stuck at 1 in 'cmd_valid_q && cmd_op_q == CmdBistWrite', in the logic of bist_write_q
           note: survivor 99 (control): rtl/sram_256x128.sv:34: g_lane_1.u_lane_1.u_tile_lo.macro_write stuck at 1
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - lane_pair-11
   * - Setup slack, slow
     - +0.046 ns
     - +0.043 ns
   * - Hold slack, fast
     - +0.007 ns
     - +0.006 ns
   * - Mean clock arrival at the port registers, port skew
     - 196 ps, 11 ps
     - 211 ps, 14 ps
   * - Power (sustained workload)
     - 37.51 mW
     - 21.12 mW
   * - Static drop at 1.25 times the larger workload
     - 0.49%
     - 0.39%
   * - Cells after synthesis
     - 16,822
     - 15,443
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 28 of 30, 18 of 20

The two survivors of all kinds are in logic that the change left as it was.
The draw took them because the statements around them were rewritten:
``high_odd`` stuck at 1 in the coder's operand bank, and the tile buffer's
write enable stuck high in the SRAM wrapper's multiplexer. That mutant turns
each tile read into a write, which the SRAM model answers with the old word,
and the word written is never read again, as with the control survivors 93
and 99 that release 1.0 already listed (see the README).

Power of the partition from the sign-off reports of release 1.0 and of this
run, written by ``runs/power_table.py``:

Power of lane_pair in mW, from ``the release-1.0 run/report.json`` (1.0) and ``this run/report.json`` (1.1).

.. list-table:: Power of lane_pair (mW)
   :header-rows: 1

   * - Group
     - 1.0
     - 1.1
     - Change
   * - Macro
     - 31.77
     - 17.25
     - -45.7 %
   * - Sequential
     - 3.00
     - 1.26
     - -57.9 %
   * - Clock
     - 1.35
     - 1.56
     - +15.9 %
   * - Combinational
     - 1.39
     - 1.04
     - -25.1 %
   * - Leakage
     - 1.04
     - 1.05
     - +1.3 %
   * - Total
     - 37.51
     - 21.12
     - -43.7 %

The ten largest consumers of lane_pair in 1.1 by kind and module path, in mW, summed from ``the release-1.0 run/power/instances.tsv`` (1.0) and ``this run/power/instances.tsv`` (1.1). These are the Liberty figures of the instances alone. The macro power in report.json is 11.20 mW (1.0) and 11.20 mW (1.1) higher, because it adds the configured power of each SRAM macro and the partitions' own power.

.. list-table:: Largest consumers of lane_pair (mW)
   :header-rows: 1

   * - Kind
     - Module path
     - Instances
     - 1.0
     - 1.1
   * - macro
     - ``u_lane_0/u_cdf_lo``
     - 1
     - 2.62
     - 1.53
   * - macro
     - ``u_lane_0/u_cdf_hi``
     - 1
     - 2.57
     - 1.48
   * - macro
     - ``g_lane_1.u_lane_1/u_cdf_lo``
     - 1
     - 2.60
     - 1.26
   * - macro
     - ``g_lane_1.u_lane_1/u_cdf_hi``
     - 1
     - 2.57
     - 1.22
   * - combinational
     - ``lane_pair``
     - 16993
     - 1.39
     - 1.04
   * - clock tree
     - ``lane_pair``
     - 71
     - 1.35
     - 0.96
   * - clock gate
     - ``lane_pair``
     - 254
     - 0.00
     - 0.43
   * - sequential
     - ``u_lane_0``
     - 648
     - 0.75
     - 0.32
   * - sequential
     - ``g_lane_1.u_lane_1``
     - 648
     - 0.74
     - 0.27
   * - sequential
     - ``u_lane_0/u_carry``
     - 161
     - 0.17
     - 0.17
