lane_pair-05: first whole sign-off of the partition
===================================================

The routed partition of lane_pair-04 was run through the sign-off command in
all three modes at every corner. Every layout and timing check passed except
one electrical item.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: core_clk, shift_clk
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL lane_pair (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, electrical, record

Cause and fix
-------------

The clock ports ran straight into the clock mux, which synthesis leaves as
one gate. Before the tree is built, each clock port now gets a buffer
(``BUFx12f``, SLVT), which becomes the root of its tree. The partition was
routed again with it, and its views and GDS written again.

The bench, coverage, mutant and gate-level failures come from the top-level
testbench, which tests the partition where it stands: the test
``early_close`` reports two errors on the RTL, and the synthesized netlist
trips the read scheduler's assertion ``response_expected`` from two of the
random start states. ``record`` asks for ``runs/signoff.csv``, which the next
run writes.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - Value
   * - Setup slack, slow (func and bist / shift)
     - +0.051 ns / +2.340 ns
   * - Hold slack, fast (func and bist / shift)
     - +0.011 ns / +0.016 ns
   * - Clock latency (slow), skew, slew at the registers
     - 0.173 ns, 0.016 ns, 34 ps
   * - Port skew
     - 0.011 ns
   * - Static IR drop (limit 0.6%)
     - 0.32% (2.2 mV)
   * - Power, of which SRAMs
     - 37.5 mW, 31.8 mW (3.97 mW a macro)
   * - Router violations, DRC violations
     - 0, 0 (13,564 markers in rules that stock blocks break, not judged)

The DRC deck ran on 36 of the die's 176 windows, as the command chooses. The
SRAM timing rests on its typical-only view, so paths through it are
estimates.
