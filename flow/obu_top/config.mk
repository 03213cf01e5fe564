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

# routing layers: signals up to M7, M8 and M9 for supplies only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement: the links pass straight from the pins to the partitions'
# input flops, and the array and channels hold no cells, so ports get no
# buffers. The strips are far larger than their cells, and a density near
# that of the partitions keeps each strip's logic together instead of
# spreading it along the south and west strips.
export PLACE_DENSITY = 0.70
export DONT_BUFFER_PORTS = 1

# repair
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1
