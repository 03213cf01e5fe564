# Tool calls of the flow

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# the router runs the stock flow's scripts in place of openroad
PNR_EXE := $(shell command -v $(PNR))

# synthesis of one level
# $(call synthesize,TOP,OUT,FILES,SDC,BOXES,MACRO_LIBS)
SYNTH_LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
SYNTH_LEAK_PRICE ?= 0.04
define synthesize
	mkdir -p $(2)
	env THREADS=$(THREADS) SYNTH_TOP=$(1) SYNTH_OUT=$(abspath $(2)) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) \
	  SYNTH_BLACKBOXES="$(5)" SYNTH_MACRO_LIBS="$(6)" SYNTH_LIB_DIR=$(SYNTH_LIB_DIR) \
	  SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  $(SYNTH) --run-record $(abspath $(2))/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	grep -E "FLOW-040|SEQ-011" $(2)/synth.log
endef

# steps of the stock flow, by their do- targets, which check no dependencies
# $(call pnr,NAME,WORK,TARGETS)
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*
PNR_REPORT_HOOK = $(abspath tools/hooks/failing_paths.tcl)
ROUTE_REPAIR_HOOK = $(abspath tools/hooks/route_repair.tcl)

# The tree builder spends skew on timing unless -max_skew bounds it: 40 ps
# leaves 10 of the partition's 50 for routing, and the top's tree is held
# to its 40 ps across the partition pins.
PNR_CTS_ARGS_lane_pair = -sink_clustering_enable -repair_clock_nets -max_skew 40
PNR_CTS_ARGS_obu_top = -sink_clustering_enable -repair_clock_nets -max_skew 30

define pnr
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	  WORK_HOME=$(abspath $(2)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) PNR_REPORT_HOOK=$(PNR_REPORT_HOOK) ROUTE_REPAIR_HOOK=$(ROUTE_REPAIR_HOOK) \
	  DONT_USE_CELLS="$(PNR_DONT_USE)" CTS_ARGS='$(PNR_CTS_ARGS_$(1)) -buf_list {$$(CTS_BUF_LIST)}' $(3)
endef

# a script in the router on a saved database
# $(call pnr_script,SCRIPT,ENVIRONMENT)
define pnr_script
	env $(2) $(PNR_EXE) -exit -no_init -threads $(THREADS) $(1)
endef
