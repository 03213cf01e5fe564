# Timing models of both levels for the hand-off

include tools/handoff_liberty_tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= build/flow
FINAL_VARIANT_lane_pair ?= base
FINAL_VARIANT_obu_top ?= base
HANDOFF_BUILD ?= build/handoff
LIBERTY_WORK ?= build/handoff_work/liberty

LIBERTY_PAIR_RESULTS = $(FLOW_BUILD)/lane_pair/results/asap7/lane_pair/base
LIBERTY_TOP_RESULTS = $(FLOW_BUILD)/obu_top/results/asap7/obu_top/$(FINAL_VARIANT_obu_top)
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

.PHONY: handoff-liberty-lane_pair handoff-liberty-obu_top handoff-liberty-check handoff-liberty-compare \
  handoff-liberty-selftest

# Partition: the flow's own views, each written in a session of its own
handoff-liberty-lane_pair: views-lane_pair
	@mkdir -p $(HANDOFF_BUILD)/lane_pair/lib
	@for corner in $(LIBERTY_CORNERS); do \
	  cp $(LIBERTY_PAIR_RESULTS)/lane_pair_$$corner.lib $(HANDOFF_BUILD)/lane_pair/lib/lane_pair_$$corner.lib || exit 1; \
	done
	python3 flow/scripts/handoff_liberty_check.py lane_pair $(LIBERTY_PAIR_RESULTS)/lane_pair.lef \
	  $(foreach corner,$(LIBERTY_CORNERS),$(HANDOFF_BUILD)/lane_pair/lib/lane_pair_$(corner).lib)

# Top: its routed database with the sign-off's parasitics, from the functional
# constraints without the driving cell, which the model would otherwise
# count into every arc. Each corner is written in a session of its own, so
# that no corner's clock-to-output arcs take another's delays.
SIGNOFF_OUT ?= build/signoff
LIBERTY_TOP_SPEF_slow ?= $(SIGNOFF_OUT)/obu_top/parasitics/SS.spef
LIBERTY_TOP_SPEF_fast ?= $(SIGNOFF_OUT)/obu_top/parasitics/FF.spef
LIBERTY_TOP_SPEF_typ ?= $(SIGNOFF_OUT)/obu_top/parasitics/TT.spef
LIBERTY_SDC = $(LIBERTY_WORK)/sdc/obu_top_func.sdc
$(LIBERTY_SDC): constraints/obu_top_func.sdc constraints/obu_top_common.sdc
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' constraints/obu_top_common.sdc > $(dir $@)obu_top_common.sdc
	cp constraints/obu_top_func.sdc $@

$(HANDOFF_BUILD)/obu_top/lib/obu_top_%.lib: views-lane_pair $(LIBERTY_SDC) flow/scripts/handoff_liberty.tcl
	@mkdir -p $(dir $@) $(LIBERTY_WORK)
	@echo "handoff-liberty: obu_top $*, log in $(LIBERTY_WORK)/obu_top_$*.log"
	@$(call handoff_pnr,flow/scripts/handoff_liberty.tcl,MODEL_CORNER=$* MODEL_LIBS="$(call liberty_libs,$*)" \
	  MODEL_DB=$(LIBERTY_TOP_RESULTS)/6_final.odb MODEL_SPEF=$(LIBERTY_TOP_SPEF_$*) MODEL_SDC=$(LIBERTY_SDC) \
	  MODEL_FILE=$@) > $(LIBERTY_WORK)/obu_top_$*.log 2>&1 < /dev/null \
	  || { tail -5 $(LIBERTY_WORK)/obu_top_$*.log; echo "handoff-liberty: FAIL, obu_top $*"; exit 1; }
	@grep '^handoff_liberty: wrote' $(LIBERTY_WORK)/obu_top_$*.log \
	  || { echo "handoff-liberty: FAIL, no model in $(LIBERTY_WORK)/obu_top_$*.log"; exit 1; }

# The models are written in func mode, in which the shift phase generator is
# held clear, so shift_phase is constant and gets no timing group
LIBERTY_TOP_CONSTANT = shift_phase[0],shift_phase[1]
handoff-liberty-obu_top: $(foreach corner,$(LIBERTY_CORNERS),$(HANDOFF_BUILD)/obu_top/lib/obu_top_$(corner).lib)
	python3 flow/scripts/handoff_liberty_check.py --constant "$(LIBERTY_TOP_CONSTANT)" obu_top \
	  $(LIBERTY_TOP_RESULTS)/6_final.v $^

# Port slack of the top from its model and from its layout, interface by
# interface: setup at the slow corner and hold at the fast one
PORT_SLACK_BUILD ?= $(LIBERTY_WORK)/port_slack
PORT_SLACK_TABLE ?= $(HANDOFF_BUILD)/obu_top/lib/port_slack.txt
PORT_SLACK_MODEL_slow ?= $(HANDOFF_BUILD)/obu_top/lib/obu_top_slow.lib
PORT_SLACK_MODEL_fast ?= $(HANDOFF_BUILD)/obu_top/lib/obu_top_fast.lib
PORT_SLACK_TOLERANCE_PS = 10
port_slack_environment = SLACK_CORNER=$(1) SLACK_MODE=func SLACK_NETLIST=$(LIBERTY_TOP_RESULTS)/6_final.v \
  SLACK_OUT=$(PORT_SLACK_BUILD)/$(2).$(1).tsv SLACK_OFFSETS=$(PORT_SLACK_BUILD)/reference.$(1).txt

# $(call port_slack_session,SIDE,CORNER,ENVIRONMENT)
define port_slack_session
	@echo "port_slack: $(1) at the $(2) corner, log in $(PORT_SLACK_BUILD)/$(1).$(2).log"
	@$(call handoff_sta,flow/scripts/port_slack.tcl,SLACK_SIDE=$(1) $(call port_slack_environment,$(2),$(1)) $(3)) \
	  > $(PORT_SLACK_BUILD)/$(1).$(2).log 2>&1 < /dev/null; \
	grep -q '^port_slack $(1) $(2) func: pass' $(PORT_SLACK_BUILD)/$(1).$(2).log \
	  || { grep -E 'FAIL|Error' $(PORT_SLACK_BUILD)/$(1).$(2).log; tail -3 $(PORT_SLACK_BUILD)/$(1).$(2).log; \
	    echo "port_slack: FAIL, the $(1) session at the $(2) corner did not finish"; exit 1; }
endef

port_slack_layout = SLACK_LIBS="$(call liberty_libs,$(1))" SLACK_SPEF=$(LIBERTY_TOP_SPEF_$(1)) \
  SLACK_SDC=constraints/obu_top_func.sdc
port_slack_model = SLACK_LIBS="$(filter %/asap7sc7p5t_INVBUF_RVT_$(LIBERTY_KIT_$(1))_nldm_220122.lib.gz,$(call liberty_libs,$(1))) \
  $(PORT_SLACK_MODEL_$(1))" SLACK_SDC=flow/scripts/port_slack_func.sdc

handoff-liberty-compare:
	@rm -rf $(PORT_SLACK_BUILD)
	@mkdir -p $(PORT_SLACK_BUILD) $(dir $(PORT_SLACK_TABLE))
	$(call port_slack_session,layout,slow,$(call port_slack_layout,slow))
	$(call port_slack_session,model,slow,$(call port_slack_model,slow))
	$(call port_slack_session,layout,fast,$(call port_slack_layout,fast))
	$(call port_slack_session,model,fast,$(call port_slack_model,fast))
	tclsh flow/scripts/port_slack_table.tcl $(PORT_SLACK_TABLE) $(PORT_SLACK_TOLERANCE_PS) flow/scripts/port_slack_notes.tsv \
	  $(PORT_SLACK_BUILD)/model.slow.tsv $(PORT_SLACK_BUILD)/layout.slow.tsv \
	  $(PORT_SLACK_BUILD)/model.fast.tsv $(PORT_SLACK_BUILD)/layout.fast.tsv

handoff-liberty-check: handoff-liberty-obu_top
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-liberty-compare

# The checks must fail on bad inputs: the fast model handed in as the slow
# one, a slow model whose out_valid leaves 40% later, and the partition's
# parasitics in place of the top's
LIBERTY_SELFTEST = $(LIBERTY_WORK)/selftest
handoff-liberty-selftest: handoff-liberty-obu_top
	@mkdir -p $(LIBERTY_SELFTEST)
	@echo "handoff-liberty-selftest: checking the fast model in place of the slow one"
	@if python3 flow/scripts/handoff_liberty_check.py --constant "$(LIBERTY_TOP_CONSTANT)" obu_top $(LIBERTY_TOP_RESULTS)/6_final.v \
	    $(HANDOFF_BUILD)/obu_top/lib/obu_top_fast.lib $(HANDOFF_BUILD)/obu_top/lib/obu_top_fast.lib \
	    $(HANDOFF_BUILD)/obu_top/lib/obu_top_typ.lib > $(LIBERTY_SELFTEST)/corners.log 2>&1; then \
	  echo "handoff-liberty-selftest: FAIL, the model check passed two fast models"; exit 1; \
	fi
	@grep 'FAIL, .* outputs leave no later in the slow model' $(LIBERTY_SELFTEST)/corners.log \
	  || { echo "handoff-liberty-selftest: FAIL, the model check failed for another reason"; exit 1; }
	python3 flow/scripts/handoff_liberty_damage.py $(HANDOFF_BUILD)/obu_top/lib/obu_top_slow.lib out_valid 1.4 \
	  $(LIBERTY_SELFTEST)/obu_top_slow.lib
	@echo "handoff-liberty-selftest: running the check on the damaged model"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-liberty-compare \
	    PORT_SLACK_MODEL_slow=$(LIBERTY_SELFTEST)/obu_top_slow.lib PORT_SLACK_BUILD=$(LIBERTY_SELFTEST)/port_slack \
	    PORT_SLACK_TABLE=$(LIBERTY_SELFTEST)/port_slack.txt > $(LIBERTY_SELFTEST)/check.log 2>&1; then \
	  echo "handoff-liberty-selftest: FAIL, the check passed the damaged model; see $(LIBERTY_SELFTEST)/check.log"; exit 1; \
	fi
	@grep -E '^port_slack: FAIL, output stream' $(LIBERTY_SELFTEST)/check.log \
	  || { echo "handoff-liberty-selftest: FAIL, the check failed for another reason"; tail -5 $(LIBERTY_SELFTEST)/check.log; exit 1; }
	@echo "handoff-liberty-selftest: timing the layout with the partition's parasitics"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-liberty-compare \
	    LIBERTY_TOP_SPEF_slow=$(LIBERTY_PAIR_RESULTS)/6_final.spef PORT_SLACK_BUILD=$(LIBERTY_SELFTEST)/wrong_spef \
	    PORT_SLACK_TABLE=$(LIBERTY_SELFTEST)/wrong_spef.txt > $(LIBERTY_SELFTEST)/wrong_spef.log 2>&1; then \
	  echo "handoff-liberty-selftest: FAIL, the check passed the wrong parasitics"; exit 1; \
	fi
	@grep -E 'FAIL, the parasitics in .* do not fit the netlist' $(LIBERTY_SELFTEST)/wrong_spef.log \
	  || { echo "handoff-liberty-selftest: FAIL, the check failed for another reason"; tail -5 $(LIBERTY_SELFTEST)/wrong_spef.log; exit 1; }
	@echo "handoff-liberty-selftest: pass, every check refused its bad input"
