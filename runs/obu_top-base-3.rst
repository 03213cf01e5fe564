obu_top-base-3: base layout signed off, record written
======================================================

The top's base layout of release 1.2: release 1.1's netlist of the top, laid
out with 38 spare groups, the reset tree's inner taps on the centre and the
reset register clocked two buffer levels below the core clock mux (see
obu_top-26). It is the layout that the ECO of obu_top-27 starts from, built at
commit 4a3f684 with eight threads. ``make signoff-base SIGNOFF_FLAGS=--record
THREADS=6`` judged it with ``signoff/obu_top_base.toml`` against the base
commit's RTL and testbench, and wrote its figures into ``runs/signoff.csv``
under ``obu_top-base``, so ``record`` was not applicable in it.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  slack        54 of 54 items passed, 374 s
   PASS  power        4 of 4 items passed, 1024 s
   PASS  rtl          6 of 6 items passed, 1027 s
   PASS  ir           2 of 2 items passed, 1362 s
   PASS  gatesim      24 of 24 items passed, 1498 s
   PASS  mutants      2 of 2 items passed, 2540 s
           note: survivor 14 (all): .../base_netlist/source/rtl/packer_resolver.sv:128: u_packer.u_resolver.rpt_lane[6] stuck at 0 in 'rpt_lane[4*r +: 4] == 4'(l)', in the logic of u_packer.u_resolver.overflowed (Yosys's $eq, pin A, bit 2 of 4)
   PASS  drc          3 of 3 items passed, 3170 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS obu_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed on the base's layouts (``make signoff-base`` runs them
with the base variant):

.. code-block:: text

   check-shift-sim: pass        SHIFT PASS, 52,628 scan_out bits compared
   check-reset-sim: pass        NETLIST PASS
   check-bist-sim: pass         every macro passes in 2,588 cycles; macro 46's stuck bit found
   check-vt-mix: pass           SLVT is 5.31% of 192593 cells (at most 28%)
   check-scan-chains: pass      32 chains of 842 to 844 cells, 0.24% apart
   check-utilization: pass      48.45% of the core less the macros (at most 52.5%)
   check-flat-timing: pass      slow shift setup WNS 40.9 ps; fast func hold WNS 20.9 ps
   check-clock-tree: pass       488.6 ps nominal, 529.2 ps late-derated; skew 62.2 and 70.0 ps
   check-ir-drop: pass          shift: top 0.312% VDD, 0.259% VSS; partition 0.215% VDD, 0.195% VSS

.. list-table::
   :header-rows: 1

   * - Figure
     - obu_top-base-3
     - obu_top-27 (ECO)
   * - Setup slack, slow, func and bist
     - +0.058 ns
     - +0.057 ns
   * - Setup slack, slow, shift
     - +0.036 ns
     - +0.036 ns
   * - Hold slack, fast
     - +0.010 ns
     - +0.011 ns
   * - Power, sustained workload
     - 175.3 mW
     - 175.3 mW
   * - Static drop, release 1.1's basis, VDD and VSS
     - 0.67%, 0.83%
     - 0.67%, 0.83%
   * - Clock insertion, nominal and late-derated
     - 488.6 ps, 529.2 ps
     - 491.1 ps, 530.9 ps
   * - Skew, nominal and late-derated
     - 62.2 ps, 70.0 ps
     - 64.7 ps, 71.7 ps
   * - Wire length
     - 394,895 um
     - 395,561 um

The survivor is mutant 14, whose proof did not finish within its 20 s of CPU
here (``mutants/proofs/proof14.log`` is empty). In obu_top-27 the same
mutant of the same comparison was proved equivalent in 24.6 s.
