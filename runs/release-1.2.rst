release-1.2: clean rebuild of base and ECO, release bars, drop, hand-off
========================================================================

Release 1.2 is commit 069001e. It was cloned into a new folder beside the
lock's, given an empty build folder, and built with ``THREADS=8 make
release``: the partition from RTL to GDS and views, the top's base layout from
the committed base netlist, the ECO on the routed base, the sign-off command
with ``--release`` on the partition and on the ECO's top, every one of the
project's own checks on the ECO's layouts, then the base layout's sign-off
with ``--release`` and its own checks beside the drop on the specification's
basis (``make drop``) and ``make handoff``. CI ran a clean clone of the same
commit beside it at two steps at a time.

The rebuilt layouts equal those of lane_pair-12, obu_top-base-3 and
obu_top-27 byte for byte: the DEF files of the partition, the base and the
ECO, the base netlist, the current RTL's netlist and the ECO's mapping report
have the same checksums in both build folders.

Verdicts
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        51 of 51 items passed, 211 s
   PASS  drc          3 of 3 items passed, 654 s
   PASS  gatesim      24 of 24 items passed, 766 s
   PASS  mutants      2 of 2 items passed, 1008 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 123 s
   PASS  slack        54 of 54 items passed, 365 s
   PASS  equiv        6 of 6 items passed, 368 s
   PASS  power        4 of 4 items passed, 674 s
   PASS  rtl          6 of 6 items passed, 842 s
   PASS  ir           2 of 2 items passed, 871 s
   PASS  gatesim      24 of 24 items passed, 1122 s
   PASS  mutants      2 of 2 items passed, 2112 s
           note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  drc          3 of 3 items passed, 2664 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS obu_top: 31 passed; not applicable: antenna, rebuilt, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        54 of 54 items passed, 296 s
   PASS  mutants      2 of 2 items passed, 2156 s
           note: survivor 14 (all): .../base_netlist/source/rtl/packer_resolver.sv:128: u_packer.u_resolver.rpt_lane[6] stuck at 0 in 'rpt_lane[4*r +: 4] == 4'(l)', in the logic of u_packer.u_resolver.overflowed (Yosys's $eq, pin A, bit 2 of 4)
   PASS  drc          3 of 3 items passed, 2752 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS obu_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``frozen`` was judged at the ECO's top and passed: the ECO kept the base's
layers, pins, ports and outline with 0 changes in each, and needed no
exception. ``record`` was judged at every level, and every main figure equals
its value in ``runs/signoff.csv``. With the release bars the top's mutant
check set mutant 14, the resolver's comparison that obu_top-27 proved
equivalent, aside by rule and drew another in its place, and caught 30 of 30
and 20 of 20 control mutants.

Own checks
----------

Every own check passed on the ECO's layouts, with the figures of
obu_top-27:

.. code-block:: text

   check-shift-sim: pass        SHIFT PASS, 52,628 scan_out bits compared
   check-reset-sim: pass        NETLIST PASS
   check-bist-sim: pass         every macro passes in 2,588 cycles; macro 46's stuck bit found
   check-vt-mix: pass           SLVT is 5.31% of 192593 cells (at most 28%)
   check-scan-chains: pass      32 chains of 842 to 844 cells, 0.24% apart
   check-utilization: pass      48.45% of the core less the macros (at most 52.5%)
   check-flat-timing: pass      slow shift setup WNS 41.0 ps; fast func hold WNS 20.9 ps
   check-clock-tree: pass       491.1 ps nominal, 530.9 ps late-derated; skew 64.7 and 71.7 ps
   check-ir-drop: pass          shift: top 0.313% VDD, 0.260% VSS; partition 0.215% VDD, 0.195% VSS

Drop on the specification's basis
---------------------------------

``make drop`` gave the figures of the record runs' layouts:

.. code-block:: text

   drop lane_pair: power 46.23697956611189 mW, macros 41.242242434993386 mW, drop 0.24414285714285153% (at most 0.6%)
   drop lane_pair: pass
           fail drop/VSS: 1.8201 % (at most 1.8), 12.7 mV at u_pair_2 (439.56, 193.437) [open: tool: ...]
   drop obu_top: power 377.4895988208064 mW, macros 369.89583652889513 mW, drop 1.8201428571428573% (at most 1.8%)
   drop obu_top: pass
   drop_cells VDD: pass, 0.585% (4.09 mV at clkbuf_leaf_50__07046_, 723.5 129.9 um) over 108215 pins, at most 1.8%; 0.731% at 1.25 times
   drop_cells VSS: pass, 0.716% (5.01 mV at port_buffer_sym_data_321, 442.5 261.9 um) over 108215 pins, at most 1.8%; 0.895% at 1.25 times

The top's 1.82% on VSS is the sign-off command's drop at ``u_pair_2``'s
single node, which stays open as the tool item of ``tb/pending``; ``make
drop`` accepts it because the row lists it, and the project's check of the
top's own cells stands in.

Hand-off
--------

``make handoff`` failed in the release run. Its read-back of the partition's
netlist and parasitics stopped on warnings: for a spare cell's open output the
timer returns the null net, and the script asked for that net's loads. After
that was fixed, the port slack comparison of the top refused the signed-off
parasitics, because it counted every driver without parasitics against a bar
of 1% of the nets, and the 570 spare cells' open outputs made 585 of 34,595.
It now counts only drivers with loads, of which none lacks parasitics, and its
self-test still refuses the partition's parasitics on the top (14,338 drivers
with loads without them). Both fixes are in commit aecc186, which differs from
069001e only in these two scripts and in documents. ``make handoff`` at
aecc186, on the release run's build folder, built and read back every view of
both levels (60 files in the manifest), and every interface's port slack
agreed within 10 ps or with its note. The release target itself ended with
"release: not released" because of the first hand-off; nothing else in it
failed.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power, sustained workload, top (target at most 218 mW)
     - 176.6 mW
     - 175.3 mW
   * - Power of a partition
     - 21.12 mW
     - 20.97 mW
   * - Setup, slow, partition and top (func and bist)
     - +0.043 ns, +0.097 ns
     - +0.053 ns, +0.057 ns
   * - Setup, shift, top
     - +0.033 ns
     - +0.036 ns
   * - Hold, fast, partition and top
     - +0.006 ns, +0.023 ns
     - +0.010 ns, +0.011 ns
   * - Static drop, release 1.1's basis, partition and top
     - 0.39%, 0.83%
     - 0.24%, 0.83%
   * - Clock insertion from the core_clk pin, slow, nominal and late-derated
     - 490.7 ps, 529.7 ps
     - 491.1 ps, 530.9 ps
   * - Skew over both levels, slow, nominal and late-derated
     - 62.2 ps, 68.0 ps
     - 64.7 ps, 71.7 ps
   * - Flat timing, setup slow and hold fast
     - +40.5 ps, +21.4 ps
     - +41.0 ps, +20.9 ps
   * - Mutants of the top, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Mutants of the partition, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Shift workload power, top
     - 57.4 mW
     - 57.4 mW

Durations
---------

The run took 134.3 minutes at eight threads, beside a CI run at two steps of
four threads for its first 13 minutes, and the hand-off at aecc186 another 8.3.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
   * - partition layout to GDS and views
     - 11:11:43
     - 1.7
   * - partition sign-off, beside the top's base layout, ECO and pictures
     - 11:13:27
     - 16.9
   * - ECO top's sign-off, beside the own checks of the layouts
     - 11:30:19
     - 44.6
   * - own checks of the sign-off runs (flat timing, clock, shift drop)
     - 12:14:52
     - 12.3
   * - base sign-off and its own checks, beside the drop (19 minutes) and the first hand-off
     - 12:27:09
     - 58.9
   * - hand-off at aecc186
     - 13:20:43
     - 8.3

``make release`` does not call the self-tests. ``make
handoff-liberty-selftest`` and ``make handoff-selftest`` were run at aecc186
on the same build folder and passed, each refusing its damaged input. ``make
checks-selftest`` was not run for this release.
