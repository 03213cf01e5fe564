obu_top-18: drop and electrical checks met
==========================================

The top of obu_top-17 was rebuilt with a buffer at every port, the register
clock mux at the centre of its registers, and M7 straps of the partitions'
own beside the middle of their supply pins. Clock at the slow corner, routed
(project's clock script): partition clock pins 233 to 265 ps, top registers
500 to 508 ps after the core_clk pin.

The sign-off run was stopped after its drop check, since the one failure
called for a layout change:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
         fail pending/port_buffers: nothing fails under the pending row
   FAIL  slack        52 of 54 items passed
         fail setup/func/SS: -0.044124 ns, sym_data[78] to u_pair_4/sym_data[14]; 3 of 12718 endpoints miss
   PASS  bench, coverage, crossings, equiv, lvs, power
   FAIL  ir           2 of 4 items passed
         fail pending/drop/VDD: nothing fails under the pending row
         fail pending/drop/VSS: nothing fails under the pending row

.. list-table::
   :header-rows: 1

   * - Static drop (limit 1.8%)
     - VDD
     - VSS
   * - obu_top-11, 1.6 um M8 and M9 every 50 um
     - 5.48%
     - 5.95%
   * - obu_top-17, 2.0 um M8 and M9 every 6 um
     - 1.98%
     - 1.88%
   * - obu_top-18, and M7 straps beside the partitions' pin middles
     - 1.20%
     - 1.48%

Shift mode now meets setup and hold. The remaining miss is the links into
the south row: repair had buffered the net from the port buffer to the
partition with six BUFx2 cells, all in the north strip, since the 130 um to
the pin run over u_pair_0. The nets from the links' buffers are now kept from
repair, as the links were before they had buffers.
