lane_pair-06: chain pins clear of the supply straps, and sign-off
=================================================================

The top's detailed route of obu_top-10 left shorts on M6 where a
partition's chain pin lay under an M6 supply strap, the partition's own or
the top's in the channel beside it, so the router could not leave the pin
on its own layer. The partition's M6 pins on its east and west edges now
keep 0.25 um clear of every such strap. The partition's own straps lie
every 5.4 um from 0.369 um above its core. The top's fall 0.321 um (south
row) and 2.385 um (north row) above each multiple of 5.4 um in the
partition's frame. The pins move to the nearest free track, and the M4 pins
stay where they were. The partition was then routed again with the clock
port buffers of lane_pair-05, and run through the sign-off command.

.. code-block:: text

   Route repair: 0 markers and 0 wiring faults stay
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   FAIL  bench        15 of 16 items passed
         fail clock/shift_clk: period_ns is null; the runs applied 4.0 ns
   FAIL  gatesim      23 of 24 items passed
         fail final/test=shift: fails from seed1, seed2, seed3, ones: %Error: packer_reader.sv:239:
         Assertion failed in obu_tb.dut.u_packer.u_reader.response_expected
   SIGNOFF FAIL lane_pair (not signed off): 25 passed; failed: bench, gatesim

Every check of the layout, timing, power and equivalence passed. The two
failures lie outside the layout: the design description gives shift_clk no
period, and in the shift test of the routed netlist the read scheduler's
assertion sees the partitions' response outputs toggle while the chains
shift.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - lane_pair-05
     - lane_pair-06
   * - Setup slack, slow, func and bist / shift
     - +0.051 / +2.340 ns
     - +0.046 / +2.340 ns
   * - Hold slack, fast, func and bist / shift
     - +0.011 / +0.016 ns
     - +0.007 / +0.013 ns
   * - Clock latency (slow), skew, slew
     - 0.173 ns, 0.016 ns, 34 ps
     - 0.196 ns, 0.016 ns, 35 ps
   * - Port skew
     - 0.011 ns
     - 0.011 ns
   * - Static IR drop (limit 0.6%)
     - 0.32%
     - 0.49% (3.4 mV)
   * - Power, of which SRAMs
     - 37.5 mW, 31.8 mW
     - 37.5 mW, 31.8 mW
   * - Port buffers (electrical)
     - 2 clock ports without one
     - pass
   * - Router and DRC violations
     - 0, 0
     - 0, 0 (12,853 markers in rules that stock blocks break)

The clock latency is the sign-off command's mean at the registers. The port
buffer added 23 ps to it, and the latest register clock pin stays within
the partition's 240 ps share. The DRC deck ran on 36 of the die's 176
windows. Paths through the SRAMs rest on their typical-only view and are
estimates.
