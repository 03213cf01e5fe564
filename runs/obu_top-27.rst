obu_top-27: ECO of release 1.2 signed off, record renewed
=========================================================

The top of release 1.2: the functional patch of ``eco/tu_open.patch`` made on
the routed base layout of obu_top-base-3 by metal alone, over the partition
of lane_pair-12. The layouts were built at commit 4a3f684 with eight threads,
and the top's sign-off ran with ``--record``, so ``record`` was not applicable
in it. The own checks ran beside it and after it, as ``make signoff`` runs
them.

Spares and mapping
------------------

The base carries 38 groups of 16 cells at the top, 570 gates and flops and a
tie cell in each group (2.89% of the top's 19,714 cells), every cell within
30.9 um of a group, and 13 groups in each partition. The ECO stage mapped the
patch's 26 cells onto the nearest free spares that serve them, all in four
groups of the east strip beside the register file and the packer
(``spare_g032`` to ``spare_g035``, x 711 to 716 um, y 119 to 181 um), 2.2 to
24.7 um from each cell's aim, the middle of the base pins that it connects. The mapping
report is ``build/flow/obu_top/reports/asap7/obu_top/eco/eco_mapping.tsv``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Spares in the base
     - Used
   * - INVx2
     - 76
     - 2
   * - NAND2x1
     - 76
     - 5
   * - NOR2x1
     - 76
     - 6
   * - AND2x2
     - 76
     - 6
   * - OR2x2
     - 38
     - 3
   * - SDFHx2 (flops)
     - 76
     - 4
   * - AO22x1, AOI22x1, XOR2x1, BUFx4f
     - 38 each
     - 0

The four flops take their clocks at the nets of the registers they sit
beside: ``u_regs/tu_open`` on a copy of the frame configuration bank's gate,
``u_regs/cfg_tu_open`` on a copy of the header bank's gate, ``u_packer/tu_open``
on the packer's configuration gate and ``u_packer/unit_open`` on a leaf of the
core tree. The patch also moves six existing input pins to new nets. The stage
touched 54 nets, and sign-off counts 56 nets routed again, with no change to
the base's layers, pins, ports or outline:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 150 s
   frozen base_layers 0 changes
   frozen pins 0 changes
   frozen ports 0 changes
   frozen outline 0 changes

``make eco-summary`` compared the two GDS files. Every cell placement is the
same, and 13 of the 45 layers differ: M1 to M7 and V1 to V6 (19/0, 20/0,
21/0, 25/0, 30/0, 35/0, 40/0, 45/0, 50/0, 55/0, 60/0, 65/0 and 70/0). The
touched nets held 305.0 um of routed wire in the base (28 of them existed
there) and hold 971.0 um after the ECO (53 nets).

Sign-off
--------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 150 s
   PASS  slack        54 of 54 items passed, 340 s
   PASS  equiv        6 of 6 items passed, 545 s
   PASS  rtl          6 of 6 items passed, 942 s
   PASS  power        4 of 4 items passed, 974 s
           note: each lane_pair counts with the 20.97 mW of its own run
   PASS  ir           2 of 2 items passed, 1290 s
   PASS  mutants      2 of 2 items passed, 2024 s
   PASS  drc          3 of 3 items passed, 2560 s
           note: 473788 markers lie in 14 rules that stock blocks break too, and are not judged
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS obu_top: 30 passed; not applicable: antenna, rebuilt, faults, record

Every mutant of the top was caught or proved equivalent in this run (30 of
30, 20 of 20 control). Mutant 14, the resolver's comparison that survived in
obu_top-26 on the same RTL, was proved equivalent here; there its proof had
not finished within its 20 s of CPU.

Timing after the ECO's routing, at the slow (SS) and fast (FF) corners:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - +0.057 ns
     - +0.062 ns
     - +0.315 ns
     - +0.011 ns
   * - shift
     - +0.036 ns
     - +0.066 ns
     - +0.378 ns
     - +0.022 ns
   * - bist
     - +0.057 ns
     - +0.062 ns
     - +0.315 ns
     - +0.011 ns

Own checks
----------

.. code-block:: text

   check-shift-sim: pass        SHIFT PASS, 52,628 scan_out bits compared
   check-reset-sim: pass        NETLIST PASS
   check-bist-sim: pass         every macro passes in 2,588 cycles; macro 46's stuck bit found
   check-vt-mix: pass           SLVT is 5.31% of 192593 cells (at most 28%), 2272 spare cells left out
   check-scan-chains: pass      32 chains of 842 to 844 cells, 0.24% apart; 284 spare flops left out
   check-utilization: pass      48.45% of the core less the macros (at most 52.5%)
   check-flat-timing: pass      slow shift setup WNS 41.0 ps; fast func hold WNS 20.9 ps
   check-clock-tree: pass       491.1 ps nominal, 530.9 ps late-derated; skew 64.7 and 71.7 ps
   check-ir-drop: pass          shift: top 0.313% VDD, 0.260% VSS; partition 0.215% VDD, 0.195% VSS

The latest clock pin is the ECO's flop ``u_regs/cfg_tu_open``
(``spare_g032_sdfh_1``) at 491.1 ps, 1.6 ps after the latest register of the
base, and the earliest is the reset register at 426.4 ps. The ECO's flops are
on no scan chain, since the spare flops are left out of the stitch, so the
shift simulation does not reach them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (obu_top-25)
     - obu_top-27
   * - Power, sustained workload
     - 176.6 mW
     - 175.3 mW
   * - Setup slack, slow, func and bist
     - +0.097 ns
     - +0.057 ns
   * - Setup slack, slow, shift
     - +0.033 ns
     - +0.036 ns
   * - Hold slack, fast
     - +0.023 ns
     - +0.011 ns
   * - Clock insertion, nominal and late-derated
     - 490.7 ps, 529.7 ps
     - 491.1 ps, 530.9 ps
   * - Skew over both levels, nominal and late-derated
     - 62.2 ps, 68.0 ps
     - 64.7 ps, 71.7 ps
   * - Static drop, release 1.1's basis, VDD and VSS
     - 0.68%, 0.83%
     - 0.67%, 0.83%
   * - Wire length
     - 385,334 um
     - 395,561 um
