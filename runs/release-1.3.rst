release-1.3: clean rebuild at 1.000 ns, release bars, drop, hand-off
=====================================================================

Release 1.3 is commit 3efbe21. It was cloned into a new folder, given an
empty build folder, and built with ``THREADS=8 make release``: both levels
from the RTL to GDS and views, the sign-off command with ``--release`` on the
partition and on the top, every one of the project's own checks, then the
drop on the specification's basis (``make drop``) and ``make handoff``. The
run started at 19:34 UTC; sign-off and the own checks ended at 20:28
(54 minutes), the drop at about 20:40 and the hand-off at 20:48, when
the run ended with "release: not released" on one row of the hand-off's
port slack comparison (below). CI ran a clean clone of commit 0cf6324,
which differs from 3efbe21 only in documents and run records, beside it, two
steps at a time with an empty HOME: 12 of 12 steps passed in 9.7 minutes.

The rebuilt layouts equal those of lane_pair-13 and obu_top-39: their DEF
files compare equal but for the header.

Verdicts
--------

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lane_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  bench        17 of 17 items passed, 402 s
   PASS  power        4 of 4 items passed, 422 s
   PASS  slack        54 of 54 items passed, 460 s
   PASS  ir           2 of 2 items passed, 744 s
   PASS  gatesim      24 of 24 items passed, 855 s
   PASS  clocks       24 of 24 items passed, 859 s
   PASS  mutants      2 of 2 items passed, 1552 s
   PASS  drc          3 of 3 items passed, 1929 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS obu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals were judged at both levels: ``period_ns`` 1.000 at both, and
``bench_symbols_per_ns`` 8.0247 at the top (at least 8.0). ``record`` was
judged at both levels against the figures of obu_top-35 and obu_top-39.

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (release-1.2)
     - Release 1.3
   * - ``core_clk`` period
     - 1.111 ns
     - 1.000 ns
   * - bench rate while tiles are open
     - 7.2229 symbols/ns
     - 8.0247 symbols/ns
   * - power, sustained workload
     - top 175.3 mW, partition 20.97 mW
     - top 182.2 mW, partition 21.80 mW
   * - setup, slow corner, func and bist
     - partition +0.053 ns, top +0.057 ns
     - partition +0.019 ns, top +0.021 ns
   * - hold, fast corner
     - partition +0.010 ns, top +0.011 ns
     - partition +0.002 ns, top +0.012 ns
   * - flat timing
     - setup +41.0 ps slow, hold +20.9 ps fast
     - setup +24.3 ps slow (func), hold +20.3 ps fast
   * - clock insertion, nominal and late-derated
     - 491.1 and 530.9 ps
     - 482.1 and 520.1 ps
   * - skew, nominal and late-derated
     - 64.7 and 71.7 ps
     - 87.6 and 95.6 ps
   * - SLVT share
     - 5.31% of 192,593 cells
     - 7.68% of 193,093 cells
   * - scan chains
     - 842 to 844 cells, the ECO's four flops on no chain
     - 842 to 844 cells, 0.24% apart, every flop on a chain
   * - shift simulation
     - 52,628 bits compared
     - 51,387 bits compared
   * - BIST on the final netlist
     - 2,588 cycles, macro 46's stuck bit named
     - 2,588 cycles at 1.000 ns, macro 46's stuck bit named
   * - mutants
     - partition 4 survivors, top mutant 14 set aside
     - partition 28 of 30 caught (survivors 1 and 31) and 18 of 20 control mutants (survivors 93 and 99), top 30 of 30 and 20 of 20 caught
   * - drop, specification's basis, top
     - the command 1.82% VSS (tool item), own cells 0.72%
     - the command 1.67% VSS, at the partitions' pins 0.373% VDD and 0.356% VSS, own cells 0.82%

Own checks
----------

.. code-block:: text

   check-shift-sim: pass        51387 scan_out bits compared
   check-reset-sim: pass
   check-bist-sim: pass         bist_done after 2588 core_clk cycles; macro 46 (u_pair_5 macro 6) failed
   check-vt-mix: pass           SLVT is 7.68% of 193093 cells (at most 28%)
   check-scan-chains: pass      chains of 842 to 844 cells, 0.24% apart (at most 5%)
   check-utilization: pass      48.81% of the core less the macros (at most 52.5%)
   check-scan-exceptions: pass  func and bist: 32 partition scan outputs reach 32 scan inputs, each with SE held at 0
   check-flat-timing: pass      slow func setup 24.3 ps, fast func hold 20.3 ps, every mode and corner
   check-clock-tree: pass       insertion 482.1 ps, skew 87.6 ps nominal, 95.6 ps late-derated (slow)
   check-ir-drop: pass          shift: partition 0.224%, top 0.339%

Drop and hand-off
-----------------

``make drop`` on the specification's basis, every SRAM at 4.44 mW while
every tile is open:

.. code-block:: text

   drop lane_pair: power 51.10782916072565 mW, macros 45.651519316928464 mW, drop 0.3191428571428572% (at most 0.6%)
   drop obu_top: power 416.7213148952274 mW, macros 408.8626332858052 mW, drop 1.6745714285714286% (at most 1.8%)
   drop_cells VDD: pass, 0.583% (4.08 mV at core_clk_tap_3_b, 588.5 7.8 um) over 109109 pins, at most 1.8%; 0.729% at 1.25 times
   drop_cells VSS: pass, 0.822% (5.76 mV at port_buffer_sym_data_320, 441.7 261.9 um) over 109109 pins, at most 1.8%; 1.028% at 1.25 times
   drop_pins: VDD: pass, 0.373% (2.61 mV) at u_pair_1's VDD pin 5, 317.640 169.521 um in the top (125.400 28.977 um in the partition), at most 1.8%; 0.467% at 1.25 times
   drop_pins: VSS: pass, 0.356% (2.49 mV) at u_pair_2's VSS pin 9, 486.440 190.737 um in the top (125.720 50.193 um in the partition), at most 1.8%; 0.446% at 1.25 times

The sign-off command's figure (1.675% on VSS) passes, so no drop item is
pending. On the sign-off basis its ir checks read 0.31% in the partition and
0.71% at the top.

``make handoff`` built the views of both levels, with timing models in func
and in shift mode at each corner, and read every view back:

.. code-block:: text

   handoff: lane_pair read back, every view passes
   handoff: obu_top read back, every view passes
   port_slack: pass, every interface in func mode within 10 ps or explained
   port_slack: FAIL, scan output hold fast differs by -11.1 ps, more than 10 ps with no note

The comparison of the top's shift model with its layout found the scan
outputs' hold at the fast corner 135.9 ps in the model and 147.0 ps in the
layout. The two worst paths end at different ports: the model's at
``scan_out[18]``, whose chain ends in the register file
(``u_regs/frm_hdr_words[629]``) behind gates that scan_en holds open, which
OpenSTA leaves untimed in the layout, and the layout's at ``scan_out[30]``,
whose chain ends in the packer. That is the cause that the setup row's note
already gives, and commit 10f6961 adds the same note to the hold row.
``make handoff`` again at 10f6961 on this run's build folder, with its
views already built, passed:

.. code-block:: text

   port_slack: pass, every interface in func mode within 10 ps or explained
   port_slack: pass, every interface in shift mode within 10 ps or explained
   handoff_manifest: every view of both levels present, 12 timing models
   handoff_manifest: build/handoff/MANIFEST written, 67 files

The hand-off's self-tests then ran on the same folder and each refused its
damaged input: ``handoff-selftest`` (LEF, SPEF, Liberty and SDC),
``handoff-liberty-selftest`` (7 cases, a func model handed in as shift and
a scan input timed against ``core_clk`` among them) and
``handoff-scan-selftest``.

Not run or not judged
---------------------

- ``make checks-selftest`` ran on the main build folder, not in this run:
  every check failed on its bad input, the drop at the partition pins after
  its inputs were made again on obu_top-39.
- The partition's mutant check names survivors 1, 31, 93 and 99, as in
  release 1.2. Mutant 1 (``high_odd`` stuck at 1) is equivalent, since the
  halved sum is always even; 31, 99 and 93 write SRAM words that are
  rewritten before they are read or already hold the value, and a fault
  model of the stored word would be needed to observe them.
