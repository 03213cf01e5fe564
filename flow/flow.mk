# Synthesis, floorplan and placement of each level

ifeq ($(origin SYNTH),undefined)
include tools/tools.mk
endif
include tools/flow_tools.mk
ifeq ($(origin stamp),undefined)
include stamps.mk
endif

FLOW_BUILD ?= build/flow

# Layout variant that each level delivers. The top's ECO stage (flow/eco.mk)
# makes a variant eco on the routed base for a late change; release 1.3 has
# none and delivers the base.
FINAL_VARIANT_lane_pair ?= base
FINAL_VARIANT_obu_top ?= base

# RTL of a level: the design file's list where the design file is written,
# else the package and every module in rtl/
rtl_files = $(or $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null), \
  rtl/luzon_pkg.sv $(filter-out rtl/luzon_pkg.sv,$(sort $(wildcard rtl/*.sv))))
LANE_PAIR_RTL ?= $(call rtl_files,lane_pair)
OBU_TOP_RTL ?= $(call rtl_files,obu_top)

FAKERAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
PICTURE_WIDTH_lane_pair = 620
PICTURE_WIDTH_obu_top = 1000
EQUIV_LIBS = $(foreach flavour,LVT RVT SLVT,$(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_*_$(flavour)_SS_*.lib*)) $(FAKERAM_LIB)
LANE_PAIR_VIEWS = $(FLOW_BUILD)/lane_pair/results/asap7/lane_pair/base

# Synthesis of each level
$(FLOW_BUILD)/lane_pair/synth/lane_pair.v: \
    $(call stamp,$(LANE_PAIR_RTL) constraints/lane_pair_common.sdc constraints/lane_pair_flow.sdc tools/synth.tcl)
	$(call synthesize,lane_pair,$(FLOW_BUILD)/lane_pair/synth,$(LANE_PAIR_RTL),constraints/lane_pair_flow.sdc,,$(FAKERAM_LIB))
	python3 flow/checks/cell_count.py $@ | tee $(FLOW_BUILD)/lane_pair/synth/cell_count.txt

# The top is synthesized from the RTL like the partition, with the placed
# partition's views as the boxes' timing. Its netlist is also the reference
# of the ECO stage's proofs.
$(FLOW_BUILD)/obu_top/synth/obu_top.v: \
    $(call stamp,$(OBU_TOP_RTL) constraints/obu_top_common.sdc constraints/obu_top_flow.sdc tools/synth.tcl)
	$(call synthesize,obu_top,$(FLOW_BUILD)/obu_top/synth,$(OBU_TOP_RTL),constraints/obu_top_flow.sdc,lane_pair,$(FAKERAM_LIB) $(LANE_PAIR_VIEWS)/lane_pair_placed_slow.lib)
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

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$(call stamp,flow/$(1)/config.mk \
    $$(wildcard flow/scripts/$(1)_*.tcl) flow/scripts/pin_rows.tcl flow/scripts/scan_swap.tcl flow/scripts/taps.tcl)
	$$(call pnr,$(1),$$($(1)_WORK),do-floorplan)

floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.odb

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/2_floorplan.odb \
    $$(call stamp,flow/scripts/scan_stitch.tcl flow/scripts/spare_cells.tcl $$(wildcard flow/scripts/$(1)_global_place.tcl))
	$$(call pnr,$(1),$$($(1)_WORK),do-place)

$$($(1)_RESULTS)/3_place.def: $$($(1)_RESULTS)/3_place.odb $$(call stamp,flow/scripts/report_place.tcl)
	$$(call pnr,$(1),$$($(1)_WORK),run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report_place)

place-$(1): $$($(1)_RESULTS)/3_place.def

# Clock tree, with timing repair against the budgets of the built tree
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$(call stamp,flow/scripts/clock_tree_start.tcl \
    flow/scripts/clock_tree_finish.tcl $$(wildcard flow/scripts/$(1)_clock*.tcl) $$(wildcard flow/scripts/$(1)_reset*.tcl))
	$$(call pnr,$(1),$$($(1)_WORK),do-cts)

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1) gds-$(1) scan-chains-$(1)
cts-$(1): $$($(1)_RESULTS)/4_cts.odb

# Global route, judged by its overflow before any detailed routing
$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$(call stamp,$$(wildcard flow/scripts/$(1)_route_layers.tcl) \
    flow/scripts/vt_swap.tcl)
	$$(call pnr,$(1),$$($(1)_WORK),do-5_1_grt)

grt-$(1): $$($(1)_RESULTS)/5_1_grt.odb

# Detailed route, repair of the markers it left, hold repair on the routed
# wires, and fill
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb $$(call stamp,flow/scripts/route_repair.tcl flow/scripts/route_hold.tcl)
	$$(call pnr,$(1),$$($(1)_WORK),do-5_2_route)
	$$(call pnr,$(1),$$($(1)_WORK),run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_repair.tcl RUN_LOG_NAME_STEM=5_2_route_repair)
	$$(call pnr,$(1),$$($(1)_WORK),run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_hold.tcl RUN_LOG_NAME_STEM=5_2_route_hold)
	$$(call pnr,$(1),$$($(1)_WORK),do-5_3_fillcell do-5_route do-5_route.sdc)

route-$(1): $$($(1)_RESULTS)/5_route.odb

# Final database, DEF, netlist and parasitics
$$($(1)_RESULTS)/6_final.def: $$($(1)_RESULTS)/5_route.odb
	$$(call pnr,$(1),$$($(1)_WORK),do-finish)

final-$(1): $$($(1)_RESULTS)/6_final.def

# GDS, with the cells' and blocks' layouts merged in
$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.def
	$$(call pnr,$(1),$$($(1)_WORK),do-gds)

gds-$(1): $$($(1)_RESULTS)/6_final.gds

# Layout picture of the routed level, drawn by OpenROAD without a window
.PHONY: picture-$(1)
picture-$(1): $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(FINAL_VARIANT_$(1))/6_final.def $$(call stamp,flow/scripts/layout_picture.tcl)
	QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$$(abspath $$($(1)_WORK)) FLOW_VARIANT=$(FINAL_VARIANT_$(1)) \
	  OPENROAD_EXE=$$(shell command -v openroad) NUM_CORES=$(THREADS) PICTURE_DEF=$$(abspath $$<) \
	  PICTURE_FILE=$(CURDIR)/doc/$(1)_layout.png PICTURE_WIDTH=$$(PICTURE_WIDTH_$(1)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_picture.tcl RUN_LOG_NAME_STEM=picture

# Scan chain definition, traced on the final database
$$($(1)_WORK)/scan_chains.json: $$($(1)_RESULTS)/6_final.def $$(call stamp,flow/scripts/scan_chains.tcl)
	$$(call pnr_script,flow/scripts/scan_chains.tcl,CHAIN_DB=$$($(1)_RESULTS)/6_final.odb CHAIN_FILE=$$@ \
	  PARTITION_CHAINS=$$(if $$(filter obu_top,$(1)),$(FLOW_BUILD)/lane_pair/scan_chains.json))

scan-chains-$(1): $$($(1)_WORK)/scan_chains.json

# Floorplan and scan check, on the floorplan's and on the placed database
.PHONY: check-$(1)
check-$(1): $$($(1)_RESULTS)/3_place.odb
	$$(call pnr,$(1),$$($(1)_WORK),run RUN_SCRIPT=$(CURDIR)/flow/checks/floorplan_check.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_STAGE=floorplan CHECK_DB=$$(abspath $$($(1)_RESULTS)/2_floorplan.odb))
	$$(call pnr,$(1),$$($(1)_WORK),run RUN_SCRIPT=$(CURDIR)/flow/checks/floorplan_check.tcl \
	  RUN_LOG_NAME_STEM=check_place CHECK_STAGE=place CHECK_DB=$$(abspath $$<) \
	  $$(if $$(filter obu_top,$(1)),PARTITION_CHAINS=$$(abspath $(FLOW_BUILD)/lane_pair/scan_chains.json)))

# Placed design against its constraints in every mode, macros and supplies
.PHONY: placed-check-$(1)
placed-check-$(1): $$($(1)_RESULTS)/3_place.odb
	for mode in flow func shift bist; do \
	  $$(call pnr,$(1),$$($(1)_WORK),run RUN_SCRIPT=$(CURDIR)/flow/checks/placed_check.tcl \
	    RUN_LOG_NAME_STEM=placed_check_$$$$mode CHECK_DB=$$(abspath $$<) \
	    CHECK_SDC=$(CURDIR)/constraints/$(1)_$$$$mode.sdc) || exit 1; \
	done
endef

# Partition views for the top. Each corner is written in a session of its
# own, from constraints without the driving cells, which the views would
# otherwise count into every arc. The top's synthesis reads views of the
# placed partition, and its layout and sign-off those of the routed one.
LANE_PAIR_RESULTS = $(FLOW_BUILD)/lane_pair/results/asap7/lane_pair/base
.PHONY: views-lane_pair placed-views-lane_pair
views-lane_pair: $(LANE_PAIR_RESULTS)/lane_pair_fast.lib
placed-views-lane_pair: $(LANE_PAIR_RESULTS)/lane_pair_placed_slow.lib

# $(call partition_views,STAGE,SUFFIX). Views with a suffix keep only their
# Liberty. The routed partition's views are kept aside meanwhile, because the
# views are written under one name, and the GDS merge reads every LEF in the
# folder and refuses two of one block.
VIEW_FILES = lane_pair.lef lane_pair_slow.lib lane_pair_fast.lib lane_pair_typ.lib
define partition_views
	if [ -n "$(2)" ]; then for file in $(VIEW_FILES); do \
	  if [ -f $(LANE_PAIR_RESULTS)/$$file ]; then mv $(LANE_PAIR_RESULTS)/$$file $(LANE_PAIR_RESULTS)/$$file.routed; fi; \
	done; fi
	cp $(LANE_PAIR_RESULTS)/$(1).odb $(LANE_PAIR_RESULTS)/$(1)_views.odb
	if [ -f $(LANE_PAIR_RESULTS)/$(1).spef ]; then cp $(LANE_PAIR_RESULTS)/$(1).spef $(LANE_PAIR_RESULTS)/$(1)_views.spef; fi
	grep -v '^set_driving_cell' $(LANE_PAIR_RESULTS)/$(1).sdc > $(LANE_PAIR_RESULTS)/$(1)_views.sdc
	for corner in slow fast typ; do \
	  $(call pnr,lane_pair,$(FLOW_BUILD)/lane_pair,do-generate_abstract ABSTRACT_SOURCE=$(1)_views CORNERS=$$corner) || exit 1; \
	  if [ -n "$(2)" ]; then mv $(LANE_PAIR_RESULTS)/lane_pair_$$corner.lib $(LANE_PAIR_RESULTS)/lane_pair$(2)_$$corner.lib; fi; \
	done
	if [ -n "$(2)" ]; then rm -f $(LANE_PAIR_RESULTS)/lane_pair.lef; for file in $(VIEW_FILES); do \
	  if [ -f $(LANE_PAIR_RESULTS)/$$file.routed ]; then mv $(LANE_PAIR_RESULTS)/$$file.routed $(LANE_PAIR_RESULTS)/$$file; fi; \
	done; fi
endef

$(LANE_PAIR_RESULTS)/lane_pair_placed_slow.lib: $(LANE_PAIR_RESULTS)/3_place.odb
	$(call partition_views,3_place,_placed)

$(LANE_PAIR_RESULTS)/lane_pair_fast.lib: $(LANE_PAIR_RESULTS)/6_final.def
	$(call partition_views,6_final,)

$(FLOW_BUILD)/obu_top/synth/obu_top.v: $(LANE_PAIR_RESULTS)/lane_pair_placed_slow.lib
$(FLOW_BUILD)/obu_top/results/asap7/obu_top/base/1_synth.odb: $(LANE_PAIR_RESULTS)/lane_pair_fast.lib $(LANE_PAIR_RESULTS)/6_final.gds

$(eval $(call level_rules,lane_pair))
$(eval $(call level_rules,obu_top))

# Sign-off's feed points at the top's bumps, from its routed layout: a
# generated file, committed with its generator
signoff/obu_top_bumps.toml: $(FLOW_BUILD)/obu_top/results/asap7/obu_top/base/6_final.def \
    $(call stamp,flow/scripts/bump_sources.py)
	python3 flow/scripts/bump_sources.py --toml $@ $<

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

# The top's placed netlist, with the partitions as boxes compared at their pins
.PHONY: equiv-obu_top
equiv-obu_top: $(FLOW_BUILD)/obu_top/results/asap7/obu_top/base/3_place.def
	THREADS=$(THREADS) tools/equivalence.sh obu_top $(obu_top_RESULTS)/3_place.v \
	  $(FLOW_BUILD)/obu_top/synth/stages $(FLOW_BUILD)/obu_top/equiv \
	  "$(EQUIV_LIBS) $(abspath $(LANE_PAIR_VIEWS))/lane_pair_placed_slow.lib" lane_pair $(OBU_TOP_RTL)

# What CI runs: the partition through global placement, its checks, and the
# equivalence of its last netlist
.PHONY: ci-flow
ci-flow: place-lane_pair placed-check-lane_pair check-lane_pair equiv-lane_pair

# Sign-off: both levels rebuilt to GDS and views, the sign-off command on
# each level, and the project's own checks. The partition's run goes beside
# the top's layout, and the top's beside the own checks that read only the
# layouts; the checks that read the sign-off runs' parasitics and drop come
# last. The top's run starts only once the partition's has ended, because it
# judges the partition by that run. Every step runs even after one fails,
# and the target fails if any did. SIGNOFF_FLAGS=--release applies the
# release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_FAILED = $(SIGNOFF_OUT)/failed
SIGNOFF_LOGS = $(SIGNOFF_OUT)/logs
signoff_step = echo "signoff: $(1) at $$(date -u +%H:%M:%S)"
signoff_run = $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_OUT)/$(1) \
  > $(SIGNOFF_LOGS)/$(1).log 2>&1 || touch $(SIGNOFF_FAILED)
# Lines that start a sign-off run in the background name make through
# sub_make, so that make -n prints them instead of running them.
sub_make = $(MAKE) --no-print-directory
own_checks = $(sub_make) own-checks OWN_CHECK_TARGETS="$(1)" || touch $(SIGNOFF_FAILED)
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_FAILED)
	@$(call signoff_step,lane_pair layout)
	$(MAKE) --no-print-directory gds-lane_pair views-lane_pair placed-views-lane_pair scan-chains-lane_pair picture-lane_pair
	@$(call signoff_step,lane_pair sign-off beside the top's layout; log in $(SIGNOFF_LOGS)/lane_pair.log)
	@{ $(call signoff_run,lane_pair); } & partition=$$!; \
	$(sub_make) gds-obu_top scan-chains-obu_top signoff/obu_top_bumps.toml picture-obu_top \
	  || touch $(SIGNOFF_OUT)/layout_failed; \
	wait $$partition; \
	cat $(SIGNOFF_LOGS)/lane_pair.log
	@if [ -f $(SIGNOFF_OUT)/layout_failed ]; then rm -f $(SIGNOFF_OUT)/layout_failed; echo "signoff: the top's layout failed"; exit 1; fi
	@$(call signoff_step,obu_top sign-off beside the own checks of the layouts; log in $(SIGNOFF_LOGS)/obu_top.log)
	@{ $(call signoff_run,obu_top); } & top=$$!; \
	$(call own_checks,$(OWN_CHECKS_LAYOUT)); \
	wait $$top; \
	cat $(SIGNOFF_LOGS)/obu_top.log
	@$(call signoff_step,own checks of the sign-off runs)
	@$(call own_checks,$(OWN_CHECKS_SIGNOFF))
	@$(call signoff_step,end)
	@if [ -f $(SIGNOFF_FAILED) ]; then echo "signoff: not signed off"; exit 1; fi
	@echo "signoff: every level and check passed"

# Release: the sign-off above with the release bars, then the drop on the
# specification's basis and the hand-off views, which read only the
# release's own layouts. Every step runs even after one fails, and the
# target fails if any did.
.PHONY: release
release:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_OUT)/release_failed
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release || touch $(SIGNOFF_OUT)/release_failed
	$(sub_make) drop || touch $(SIGNOFF_OUT)/release_failed
	$(sub_make) handoff || touch $(SIGNOFF_OUT)/release_failed
	@if [ -f $(SIGNOFF_OUT)/release_failed ]; then echo "release: not released"; exit 1; fi
	@echo "release: both levels, the drop and the hand-off passed"
