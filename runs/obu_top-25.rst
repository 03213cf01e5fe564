obu_top-25: gated top signed off, record renewed
================================================

The top of release 1.1 over the partition of lane_pair-11, after the fixes
found in obu_top-24. The run wrote the top's figures into
``runs/signoff.csv`` with ``--record``, so ``record`` was not applicable in
it; the partition's rows are those of lane_pair-11.

Three more layouts came before it, each judged by ``--only
structure,crossings,electrical,slack`` and the project's clock script:

- With the gated registers on the clock net before the mux was placed, the
  clock script passed (497.0 ps nominal, 537.8 late-derated, skew 67.9 and
  78.1 ps), but a scan share now ended on a register of the register port's
  clock domain, whose path to its ``scan_out`` pin was an unlisted crossing,
  and a scan hop from ``u_pair_1`` reached its first repair buffer 1 ps over
  the 320 ps slew limit. The stitch now ends no share on such a register.
- A 10% slew margin in the top's repair left the hop from ``u_pair_2`` at 349
  ps of slew at the partition's pin: the hop crosses the channel between the
  partition rows, where the top has no rows, so no repair buffer can stand
  near the pin. A buffer fixed at the pin found no free site within 20 um. The
  partition's scan outputs now leave through BUFx6f (lane_pair-11), and the
  slew margin was taken out again.
- The top's east strip is sized from its cells, and with the enable
  multiplexers gone it came out 2.3 um narrower, so the die shrank to 729.38
  um. The strip is now kept at release 1.0's 31.86 um, and the die at 731.70 x
  264.60 um. The first full run on this layout failed only ``levels``, because
  the partition's run had been moved into place while it ran, so it also
  counted no partition power (7.0 mW at the top). This run followed.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  rtl          6 of 6 items passed, 175 s
   PASS  parasitics   3 of 3 items passed, 209 s
   PASS  electrical   19 of 19 items passed, 211 s
   PASS  slack        54 of 54 items passed, 215 s
   PASS  crossings    11 of 11 items passed, 217 s
   PASS  corners      14 of 14 items passed, 223 s
   PASS  macros       7 of 7 items passed, 257 s
   PASS  bench        17 of 17 items passed, 428 s
   PASS  lvs          7 of 7 items passed, 431 s
   PASS  power        4 of 4 items passed, 680 s
           note: each lane_pair counts with the 21.12 mW of its own run
   PASS  routing      6 of 6 items passed, 739 s
   PASS  exceptions   3 of 3 items passed, 785 s
   PASS  clocks       24 of 24 items passed, 785 s
   PASS  constrained  26 of 26 items passed, 786 s
   PASS  sdc          31 of 31 items passed, 787 s
   PASS  coverage     3 of 3 items passed, 875 s
   PASS  ir           2 of 2 items passed, 968 s
   PASS  gatesim      24 of 24 items passed, 1042 s
   PASS  mutants      2 of 2 items passed, 1954 s
           note: survivor 14 (all): rtl/packer_resolver.sv:128: u_packer.u_resolver.rpt_lane[6] stuck at 0 in 'rpt_lane[4*r +: 4] == 4'(l)', in the logic of u_packer.u_resolver.overflowed (Yosys's $eq, pin A, bit 2 of 4)
   PASS  drc          3 of 3 items passed, 2508 s
           note: 477521 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS obu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - obu_top-25
   * - Setup slack, slow, func and bist
     - +0.041 ns
     - +0.097 ns
   * - Setup slack, slow, shift
     - +0.035 ns
     - +0.033 ns
   * - Hold slack, fast
     - +0.015 ns
     - +0.023 ns
   * - Power (sustained workload)
     - 310.7 mW
     - 176.6 mW
   * - Static drop, VDD and VSS
     - 1.20%, 1.48%
     - 0.68%, 0.83%
   * - Clock insertion, nominal and late-derated (own clock script)
     - 488.0 ps, 527.6 ps
     - 490.7 ps, 529.7 ps
   * - Skew over both levels, nominal and late-derated
     - 65.1 ps, 72.3 ps
     - 62.2 ps, 68.0 ps
   * - Top tree to the partition pins
     - 249.6 ps
     - 251.4 ps
   * - Cells of the top after synthesis
     - 20,342
     - 17,116
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The mutant that survives is bit 2 of the south row's lane number stuck at 0
in the resolver's row selection, in the logic of the size table's overflow
flags, which the per-lane gates rewrote; release 1.0's survivor in the BIST
controller was not drawn this time. The top's 818 clock gate instances,
the copies and the four shift phase gates included, draw 0.60 mW.

Power of the top from the sign-off reports of release 1.0 and of this run,
written by ``runs/power_table.py``. The partitions count as macros, each with
the power of its own run:

Power of obu_top in mW, from ``the release-1.0 run/report.json`` (1.0) and ``this run/report.json`` (1.1).

.. list-table:: Power of obu_top (mW)
   :header-rows: 1

   * - Group
     - 1.0
     - 1.1
     - Change
   * - Macro
     - 300.09
     - 168.97
     - -43.7 %
   * - Sequential
     - 5.76
     - 3.12
     - -45.8 %
   * - Clock
     - 4.46
     - 4.06
     - -9.0 %
   * - Combinational
     - 0.40
     - 0.41
     - +3.3 %
   * - Leakage
     - 0.06
     - 0.08
     - +49.1 %
   * - Total
     - 310.71
     - 176.56
     - -43.2 %

The ten largest consumers of obu_top in 1.1 by kind and module path, in mW, summed from ``the release-1.0 run/power/instances.tsv`` (1.0) and ``this run/power/instances.tsv`` (1.1). These are the Liberty figures of the instances alone. The macro power in report.json is 300.09 mW (1.0) and 168.97 mW (1.1) higher, because it adds the configured power of each SRAM macro and the partitions' own power.

.. list-table:: Largest consumers of obu_top (mW)
   :header-rows: 1

   * - Kind
     - Module path
     - Instances
     - 1.0
     - 1.1
   * - clock tree
     - ``obu_top``
     - 289
     - 4.46
     - 3.38
   * - sequential
     - ``u_packer/u_reader``
     - 2244
     - 2.29
     - 2.28
   * - clock gate
     - ``obu_top``
     - 818
     - 0.00
     - 0.60
   * - combinational
     - ``obu_top``
     - 25399
     - 0.40
     - 0.41
   * - sequential
     - ``u_packer/u_output``
     - 274
     - 0.30
     - 0.30
   * - sequential
     - ``u_packer/u_resolver``
     - 459
     - 0.48
     - 0.25
   * - sequential
     - ``u_regs``
     - 1822
     - 1.96
     - 0.11
   * - sequential
     - ``u_reg_port``
     - 156
     - 0.10
     - 0.10
   * - sequential
     - ``u_packer``
     - 147
     - 0.16
     - 0.05
   * - sequential
     - ``obu_top``
     - 338
     - 0.35
     - 0.03
