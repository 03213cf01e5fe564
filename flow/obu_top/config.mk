# obu_top place and route

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
PARTITION_VIEWS ?= $(abspath $(WORK_HOME)/../lane_pair/results/asap7/lane_pair/base)

export DESIGN_NAME = obu_top
export DESIGN_NICKNAME = obu_top
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/obu_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/obu_top_flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# cells, and the partition as a hardened block from its placed views
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/lane_pair.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/lane_pair_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/lane_pair_fast.lib

# floorplan: outline from the strips' cell area, pins by interface, scan flops
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/obu_top_outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/obu_top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/obu_top_partitions.tcl
export MACRO_PLACE_HALO = 10.8 10.8
export MACRO_ROWS_HALO_X = 10.8
export MACRO_ROWS_HALO_Y = 10.8
export TAPCELL_TCL = $(FLOW_DIR)/scripts/taps.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/obu_top_pdn.tcl

# routing layers: signals up to M7, M8 and M9 for supplies only. Clock nets
# that reach no register, the trunk to the partitions, keep to M6 and M7.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7

# placement: the floorplan gives the ports their buffers, beside the pins,
# so the flow adds none. The strips are far larger than their cells, and a
# density near that of the partitions keeps each strip's logic together
# instead of spreading it along the south and west strips.
export PLACE_DENSITY = 0.70
export DONT_BUFFER_PORTS = 1

# scan chains stitched by location, through the partitions' segments, the
# port buffers returned to their pins, and the spare cells added
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/obu_top_global_place.tcl

# spare cells in groups of this mix, at the pitch (um) over the strips, at
# half the pitch around the register file (with the frame queue) and the
# packer (with the resolver), and one more wherever a cell is farther than
# the reach (um) from a group. The mix follows the patch of release 1.2,
# counted by kind: NOR2, AND2 and NAND2 six, six and five, OR2 three, INV
# two, four flops.
export SPARE_MIX = INVx2_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 AND2x2_ASAP7_75t_R:2 \
  OR2x2_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:1 AOI22x1_ASAP7_75t_R:1 XOR2x1_ASAP7_75t_R:1 BUFx4f_ASAP7_75t_R:1 \
  SDFHx2_ASAP7_75t_R:2
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_PITCH = 60
export SPARE_MIN_PCT = 2
export SPARE_REACH = 40
export SPARE_DENSE = u_regs/* u_packer/*

# clock tree: the port budgets are set again from the built tree before
# timing repair, and the trunk to the partitions runs at double width and
# spacing on M6 and M7
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_start.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_finish.tcl
export CLOCK_START_TCL = $(FLOW_DIR)/scripts/obu_top_clock_start.tcl
export CLOCK_LEVEL_TCL = $(FLOW_DIR)/scripts/obu_top_clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_WIRE_LAYER = M6
export LEVEL_SDC_FILE = $(SDC_FILE)

# SLVT clock buffers, as in the partition, for the 1 mm trunk's share
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# repair: at 20 ps of hold margin, the east strip's gated word registers
# missed hold by 3 ps at sign-off (obu_top-24)
export HOLD_SLACK_MARGIN = 30
export ROUTE_HOLD_MARGIN = 2
export ROUTE_HOLD_SETUP_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# global route: after repair, the logic of every path within 40 ps of
# failing becomes SLVT. Repair goes by the worst end, and whichever end it
# could not mend (the BIST status outputs, the links) stopped it early and
# left the resolver's adder ripples, 96% cell delay, up to 49 ps short
# (obu_top-28, obu_top-29 and obu_top-33).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/vt_swap.tcl
export VT_SWAP_SLACK = 40

# detailed route: the top's stopped gaining after about 15 rounds, and the
# routing repair stage mends what stays
export DETAILED_ROUTE_END_ITERATION = 20

# layout: the partitions' own GDS, and the SRAM model, which has none
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fakeram_256x128

# final report: the platform gives M8 and M9 no resistance
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/obu_top_supply_rc.tcl
