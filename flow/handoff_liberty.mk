# Timing models of both levels for the hand-off

include tools/handoff_liberty_tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= build/flow
HANDOFF_BUILD ?= build/handoff
LIBERTY_WORK ?= build/handoff_work/liberty

LIBERTY_PAIR_RESULTS = $(FLOW_BUILD)/lane_pair/results/asap7/lane_pair/base
LIBERTY_TOP_RESULTS = $(FLOW_BUILD)/obu_top/results/asap7/obu_top/base
LIBERTY_CORNERS = slow fast typ

# Cells of each corner, as the platform lists them for WC, BC and TC, and
# the SRAM, whose one typical view serves every corner
LIBERTY_KIT_slow = SS
LIBERTY_KIT_fast = FF
LIBERTY_KIT_typ = TT
liberty_cells = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
liberty_libs = $(call liberty_cells,$(LIBERTY_KIT_$(1))) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(LIBERTY_PAIR_RESULTS)/lane_pair_$(1).lib

.PHONY: handoff-liberty-lane_pair handoff-liberty-obu_top

# Partition: the flow's own views, each written in a session of its own
handoff-liberty-lane_pair: views-lane_pair
	@mkdir -p $(HANDOFF_BUILD)/lane_pair/lib
	@for corner in $(LIBERTY_CORNERS); do \
	  cp $(LIBERTY_PAIR_RESULTS)/lane_pair_$$corner.lib $(HANDOFF_BUILD)/lane_pair/lib/lane_pair_$$corner.lib || exit 1; \
	done
	python3 flow/scripts/handoff_liberty_check.py lane_pair $(LIBERTY_PAIR_RESULTS)/lane_pair.lef \
	  $(foreach corner,$(LIBERTY_CORNERS),$(HANDOFF_BUILD)/lane_pair/lib/lane_pair_$(corner).lib)

# Top: its routed database with the flow's parasitics, from the functional
# constraints without the driving cell, which the model would otherwise
# count into every arc. Each corner is written in a session of its own, so
# that no corner's clock-to-output arcs take another's delays.
LIBERTY_TOP_SPEF ?= $(LIBERTY_TOP_RESULTS)/6_final.spef
LIBERTY_SDC = $(LIBERTY_WORK)/sdc/obu_top_func.sdc
$(LIBERTY_SDC): constraints/obu_top_func.sdc constraints/obu_top_common.sdc
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' constraints/obu_top_common.sdc > $(dir $@)obu_top_common.sdc
	cp constraints/obu_top_func.sdc $@

$(HANDOFF_BUILD)/obu_top/lib/obu_top_%.lib: views-lane_pair $(LIBERTY_SDC) flow/scripts/handoff_liberty.tcl
	@mkdir -p $(dir $@) $(LIBERTY_WORK)
	@echo "handoff-liberty: obu_top $*, log in $(LIBERTY_WORK)/obu_top_$*.log"
	@$(call handoff_pnr,flow/scripts/handoff_liberty.tcl,MODEL_CORNER=$* MODEL_LIBS="$(call liberty_libs,$*)" \
	  MODEL_DB=$(LIBERTY_TOP_RESULTS)/6_final.odb MODEL_SPEF=$(LIBERTY_TOP_SPEF) MODEL_SDC=$(LIBERTY_SDC) \
	  MODEL_FILE=$@) > $(LIBERTY_WORK)/obu_top_$*.log 2>&1 < /dev/null \
	  || { tail -5 $(LIBERTY_WORK)/obu_top_$*.log; echo "handoff-liberty: FAIL, obu_top $*"; exit 1; }
	@grep '^handoff_liberty: wrote' $(LIBERTY_WORK)/obu_top_$*.log \
	  || { echo "handoff-liberty: FAIL, no model in $(LIBERTY_WORK)/obu_top_$*.log"; exit 1; }

handoff-liberty-obu_top: $(foreach corner,$(LIBERTY_CORNERS),$(HANDOFF_BUILD)/obu_top/lib/obu_top_$(corner).lib)
	python3 flow/scripts/handoff_liberty_check.py obu_top $(LIBERTY_TOP_RESULTS)/6_final.v $^
