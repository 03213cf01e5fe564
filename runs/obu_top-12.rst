obu_top-12: supply grid, port buffers and forwarded shift phase
===============================================================

The top was rebuilt on the partition of lane_pair-07 with three changes
against obu_top-11:

- M8 and M9 carry 2.0 um straps of each net every 6 um, and each bump is fed
  at five points along every strap of its net under its 16 um pad;
- a 5.4 um strip of rows above the array holds a buffer beside the pin of
  every link and scan input, so the die is 264.6 um high;
- ``shift_phase`` is forwarded in shift mode as test_clk divided by two and
  by four, each a generated clock on its port.

Before the layout, the grid was judged by the router's drop analysis on the
placed top of obu_top-11, with each partition drawing 37.5 mW and the top's
own cells left out. The figures are only comparable with each other.

.. list-table::
   :header-rows: 1

   * - Grid (analysis of the placed top)
     - VDD
     - VSS
   * - 1.6 um M8 and M9 every 50 um, one point a bump (obu_top-11)
     - 2.24%
     - 3.35%
   * - 2.0 um every 10 um on both, points along the pad
     - 0.52%
     - 0.72%
   * - 2.0 um every 10 um, M7 every 5.4 um
     - 0.35%
     - 0.50%
   * - 2.0 um M8 every 6 um, 4.0 um M9 every 10 um, 16 cuts a crossing
     - 0.37%
     - 0.50%
   * - 2.0 um every 6 um on both, 16 cuts a crossing (kept)
     - 0.35%
     - 0.48%

M7 stays at 10.8 um, since denser M7 straps would fall over the partitions'
chain pins, and M9 stays at 2.0 um, the deck's widest (M9.W.5).

Timing, electrical and clock checks of the sign-off command ran on the
routed top:

.. code-block:: text

   OPEN  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: out_ready
   FAIL  slack        51 of 55 items passed
         fail output_setup/func/SS: -0.048596 ns, u_regs/seq_hdr_words[329]$_SDFFE_PP0P_/QN to scan_out[9]
         fail pending/output_setup/shift/*: nothing fails under the pending row
         fail hold/shift/FF: -0.005323 ns, scan_in[26] to u_pair_6/scan_in[2]
   PASS  clocks       24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          31 of 31 items passed

The forwarded phase clears the shift output miss. out_ready fans out into
the east strip and now gets a buffer too. The flow timed scan_out only
against the shift phase, so it now adds the functional budget, and it pads
the scan inputs by 40 ps more than sign-off asks, because with both corners
in one session the phases carry the slow latency at the fast corner.

The project's clock script on the routed top, slow corner: partition clock
pins 465 to 501 ps, top registers 669 to 706 ps. The core_clk port buffer had
been legalized 100 um from its pin, and the tree ran out and back to it.
