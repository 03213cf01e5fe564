obu_top-08: top after the partition's RTL change
================================================

The partition's RTL changed, so both levels were rebuilt: the partition placed
at +0.062 ns (lane_pair-03), its placed views were written again in one
session a corner (slow, fast and typical, without the driving cells), and the
top was synthesized and placed on them with the floorplan of obu_top-07.

.. code-block:: text

   Placed: setup WNS -329.4 ps, TNS -29950.3 ps, hold WNS 5.8 ps
   Placed: LVT 4636, RVT 19041, SLVT 3081 cells, SLVT 11.5%

Failing paths
-------------

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
     - Logic / buffers / wire (ps)
     - Distance (um)
   * - ``u_pair_3/rsp_out_rpt_id``
     - ``east_rpt_id`` (top chain stage)
     - -0.329
     - 0 / 880 / 196
     - 749
   * - ``u_packer/u_output/main_beat``
     - ``out_count``
     - -0.257
     - 11 / 677 / 137
     - 559
   * - ``u_bist/u_mode_sync/data_out``
     - ``u_packer/state``
     - -0.195
     - 255 / 599 / 320
     - 14 (1,043 of wire)
   * - ``u_bist/u_mode_sync/data_out``
     - ``u_packer/u_output/skid_beat`` (115 ends)
     - -0.180
     - 155 / 621 / 368
     - 699
   * - ``u_reg_port/u_request_sync/data_out``
     - ``u_regs/cfg_tsb_pos``
     - -0.124
     - 229 / 497 / 347
     - 522

None of these is long in logic. The top chain stage register sits 749 um
from u_pair_3, whose east edge it faces, and the packer's beat registers 559
um from the output pins beside them: the placer spread the east strip's
cells along the 700 um south strip at the low density that the flow chose
for the top (about 0.3). The BIST mode synchronizer fans out into the
packer's control across the same spread. The next run holds the density
near that of the partitions.
