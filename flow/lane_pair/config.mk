# lane_pair place and route

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = lane_pair
export DESIGN_NICKNAME = lane_pair
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/lane_pair.v
export SDC_FILE = $(PROJECT_DIR)/constraints/lane_pair_flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# cells: all three flavours, LVT for flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# floorplan: outline from the cell area, pins by interface, scan flops
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/lane_pair_outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/lane_pair_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/lane_pair_macros.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(FLOW_DIR)/scripts/taps.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/lane_pair_pdn.tcl

# routing layers: signals and supplies on M1 to M6
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/lane_pair_route_layers.tcl

# placement, then the scan chains stitched by location and the spare cells added
export PLACE_DENSITY_LB_ADDON = 0.15
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/lane_pair_global_place.tcl

# spare cells in groups of this mix, at the pitch (um) over the rows north
# of the SRAMs and at half the pitch around the lane control (skid buffers
# and slot stages). The mix follows the top's patch, counted by kind: NOR2,
# AND2 and NAND2 six, six and five, OR2 three, INV two, four flops.
export SPARE_MIX = INVx2_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 AND2x2_ASAP7_75t_R:2 \
  OR2x2_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:1 AOI22x1_ASAP7_75t_R:1 XOR2x1_ASAP7_75t_R:1 BUFx4f_ASAP7_75t_R:1 \
  SDFHx2_ASAP7_75t_R:2
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_PITCH = 24
export SPARE_MIN_PCT = 1
export SPARE_DENSE = *skid_* */fetch_* */load_* */product_* */output_*

# clock tree: the SRAMs' clock pins join the register tree after it is
# built, and the port budgets are set again from the built tree before
# timing repair
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_start.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE = $(SDC_FILE)

# SLVT clock buffers: the tree trial on the placed partition reached its
# farthest register after 280 ps in RVT, 231 in LVT and 196 in SLVT, against
# the partition's share of 240 ps
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# repair
export HOLD_SLACK_MARGIN = 20
export ROUTE_HOLD_MARGIN = 2
export ROUTE_HOLD_SETUP_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# layout: the SRAM model has no layout of its own
export GDS_ALLOW_EMPTY = fakeram_256x128
