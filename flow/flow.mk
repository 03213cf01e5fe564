# Synthesis, floorplan and placement of each level

ifeq ($(origin SYNTH),undefined)
include tools/tools.mk
endif
include tools/flow_tools.mk

FLOW_BUILD ?= build/flow

# RTL of a level: the design file's list where the design file is written,
# else the package and every module in rtl/
rtl_files = $(or $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null), \
  rtl/luzon_pkg.sv $(filter-out rtl/luzon_pkg.sv,$(sort $(wildcard rtl/*.sv))))
LANE_PAIR_RTL ?= $(call rtl_files,lane_pair)
OBU_TOP_RTL ?= $(call rtl_files,obu_top)

FAKERAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
EQUIV_LIBS = $(foreach flavour,LVT RVT SLVT,$(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_*_$(flavour)_SS_*.lib*)) $(FAKERAM_LIB)
LANE_PAIR_VIEWS = $(FLOW_BUILD)/lane_pair/results/asap7/lane_pair/base

# Synthesis of each level
$(FLOW_BUILD)/lane_pair/synth/lane_pair.v: $(LANE_PAIR_RTL) constraints/lane_pair_common.sdc constraints/lane_pair_flow.sdc tools/synth.tcl
	$(call synthesize,lane_pair,$(FLOW_BUILD)/lane_pair/synth,$(LANE_PAIR_RTL),constraints/lane_pair_flow.sdc,,$(FAKERAM_LIB))
	python3 flow/checks/cell_count.py $@ | tee $(FLOW_BUILD)/lane_pair/synth/cell_count.txt

$(FLOW_BUILD)/obu_top/synth/obu_top.v: $(OBU_TOP_RTL) constraints/obu_top_common.sdc constraints/obu_top_flow.sdc tools/synth.tcl
	$(call synthesize,obu_top,$(FLOW_BUILD)/obu_top/synth,$(OBU_TOP_RTL),constraints/obu_top_flow.sdc,lane_pair,$(FAKERAM_LIB) $(wildcard $(LANE_PAIR_VIEWS)/lane_pair_slow.lib))
	python3 flow/checks/cell_count.py $@ | tee $(FLOW_BUILD)/obu_top/synth/cell_count.txt

# Stages of the layout, each from the database the stage before saved
define level_rules
$(1)_WORK = $(FLOW_BUILD)/$(1)
$(1)_RESULTS = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

.PHONY: synth-$(1) floorplan-$(1) place-$(1)
synth-$(1): $$($(1)_WORK)/synth/$(1).v

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_WORK)/synth/$(1).v
	mkdir -p $$(dir $$@)
	cp $$< $$($(1)_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/constraints/$(1)_flow.sdc" > $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call pnr,$(1),$$($(1)_WORK),do-1_synth)

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb flow/$(1)/config.mk $$(wildcard flow/scripts/$(1)_*.tcl) \
    flow/scripts/pin_rows.tcl flow/scripts/scan_swap.tcl flow/scripts/taps.tcl
	$$(call pnr,$(1),$$($(1)_WORK),do-floorplan)

floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.odb

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/2_floorplan.odb
	$$(call pnr,$(1),$$($(1)_WORK),do-place)

$$($(1)_RESULTS)/3_place.def: $$($(1)_RESULTS)/3_place.odb flow/scripts/report_place.tcl
	$$(call pnr,$(1),$$($(1)_WORK),run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report_place)

place-$(1): $$($(1)_RESULTS)/3_place.def

# Floorplan and scan check, on the floorplan's and on the placed database
.PHONY: check-$(1)
check-$(1): $$($(1)_RESULTS)/3_place.odb
	$$(call pnr,$(1),$$($(1)_WORK),run RUN_SCRIPT=$(CURDIR)/flow/checks/floorplan_check.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_STAGE=floorplan CHECK_DB=$$(abspath $$($(1)_RESULTS)/2_floorplan.odb))
	$$(call pnr,$(1),$$($(1)_WORK),run RUN_SCRIPT=$(CURDIR)/flow/checks/floorplan_check.tcl \
	  RUN_LOG_NAME_STEM=check_place CHECK_STAGE=place CHECK_DB=$$(abspath $$<))

# Placed design against its constraints in every mode, macros and supplies
.PHONY: placed-check-$(1)
placed-check-$(1): $$($(1)_RESULTS)/3_place.odb
	for mode in flow func shift bist; do \
	  $$(call pnr,$(1),$$($(1)_WORK),run RUN_SCRIPT=$(CURDIR)/flow/checks/placed_check.tcl \
	    RUN_LOG_NAME_STEM=placed_check_$$$$mode CHECK_DB=$$(abspath $$<) \
	    CHECK_SDC=$(CURDIR)/constraints/$(1)_$$$$mode.sdc) || exit 1; \
	done
endef

# Partition views for the top, from the placed database for now. Each corner
# is written in a session of its own, from constraints without the driving
# cells, which the views would otherwise count into every arc.
LANE_PAIR_RESULTS = $(FLOW_BUILD)/lane_pair/results/asap7/lane_pair/base
.PHONY: views-lane_pair
views-lane_pair: $(LANE_PAIR_RESULTS)/lane_pair_fast.lib

$(LANE_PAIR_RESULTS)/lane_pair_fast.lib: $(LANE_PAIR_RESULTS)/3_place.odb
	cp $(LANE_PAIR_RESULTS)/3_place.odb $(LANE_PAIR_RESULTS)/3_9_views.odb
	grep -v '^set_driving_cell' $(LANE_PAIR_RESULTS)/3_place.sdc > $(LANE_PAIR_RESULTS)/3_9_views.sdc
	$(call pnr,lane_pair,$(FLOW_BUILD)/lane_pair,do-generate_abstract ABSTRACT_SOURCE=3_9_views CORNERS=slow)
	$(call pnr,lane_pair,$(FLOW_BUILD)/lane_pair,do-generate_abstract ABSTRACT_SOURCE=3_9_views CORNERS=fast)
	$(call pnr,lane_pair,$(FLOW_BUILD)/lane_pair,do-generate_abstract ABSTRACT_SOURCE=3_9_views CORNERS=typ)

$(FLOW_BUILD)/obu_top/synth/obu_top.v: $(LANE_PAIR_RESULTS)/lane_pair_fast.lib

$(eval $(call level_rules,lane_pair))
$(eval $(call level_rules,obu_top))

# The check must fail on a wrong setting: here a partition routed up to M7
.PHONY: check-test
check-test: $(FLOW_BUILD)/lane_pair/results/asap7/lane_pair/base/3_place.odb
	@echo "check-test: running the check with MAX_ROUTING_LAYER=M7, which it must refuse"
	@if $(call pnr,lane_pair,$(FLOW_BUILD)/lane_pair,run RUN_SCRIPT=$(CURDIR)/flow/checks/floorplan_check.tcl \
	    RUN_LOG_NAME_STEM=check_test CHECK_STAGE=place CHECK_DB=$(abspath $<) MAX_ROUTING_LAYER=M7) \
	    > $(FLOW_BUILD)/lane_pair/check_test.log 2>&1; then \
	  echo "check-test: FAIL, the check passed a partition routed to M7"; exit 1; \
	fi
	@grep "check routing_layers: FAIL" $(FLOW_BUILD)/lane_pair/check_test.log
	@echo "check-test: pass, the check refused the wrong setting"

# Equivalence of the placed netlist with the RTL
.PHONY: equiv-lane_pair
equiv-lane_pair: $(FLOW_BUILD)/lane_pair/results/asap7/lane_pair/base/3_place.def
	THREADS=$(THREADS) tools/equivalence.sh lane_pair $(LANE_PAIR_RESULTS)/3_place.v \
	  $(FLOW_BUILD)/lane_pair/synth/stages $(FLOW_BUILD)/lane_pair/equiv \
	  "$(EQUIV_LIBS)" "" $(LANE_PAIR_RTL)

# What CI runs: the partition through global placement, its checks, and the
# equivalence of its last netlist
.PHONY: ci-flow
ci-flow: place-lane_pair placed-check-lane_pair check-lane_pair equiv-lane_pair
