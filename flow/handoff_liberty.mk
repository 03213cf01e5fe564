# Timing models of both levels for the hand-off

include tools/handoff_liberty_tools.mk
ifeq ($(origin stamp),undefined)
include stamps.mk
endif

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= build/flow
FINAL_VARIANT_lane_pair ?= base
FINAL_VARIANT_obu_top ?= base
HANDOFF_BUILD ?= build/handoff
LIBERTY_WORK ?= build/handoff_work/liberty
SIGNOFF_OUT ?= build/signoff
ifeq ($(origin gate_libs),undefined)
include flow/clock_gate_liberty.mk
endif

LIBERTY_PAIR_RESULTS = $(FLOW_BUILD)/lane_pair/results/asap7/lane_pair/base
LIBERTY_TOP_RESULTS = $(FLOW_BUILD)/obu_top/results/asap7/obu_top/$(FINAL_VARIANT_obu_top)
LIBERTY_RESULTS_lane_pair = $(LIBERTY_PAIR_RESULTS)
LIBERTY_RESULTS_obu_top = $(LIBERTY_TOP_RESULTS)
LIBERTY_LEVELS = lane_pair obu_top
LIBERTY_MODES = func shift
LIBERTY_CORNERS = slow fast typ

# Cells of each corner, as the platform lists them for WC, BC and TC, and
# the SRAM, whose one typical view serves every corner. The top adds the
# partition's view from its layout, which its sign-off also reads.
LIBERTY_KIT_slow = SS
LIBERTY_KIT_fast = FF
LIBERTY_KIT_typ = TT
liberty_cells = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
liberty_libs = $(call liberty_cells,$(LIBERTY_KIT_$(1))) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(LIBERTY_PAIR_RESULTS)/lane_pair_$(1).lib
liberty_level_libs = $(if $(filter obu_top,$(1)),$(call liberty_libs,$(2)),\
  $(call liberty_cells,$(LIBERTY_KIT_$(2))) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib)

# Each level's routed database with the sign-off's parasitics of the corner
$(foreach level,$(LIBERTY_LEVELS),$(foreach corner,$(LIBERTY_CORNERS),\
  $(eval LIBERTY_SPEF_$(level)_$(corner) ?= $(SIGNOFF_OUT)/$(level)/parasitics/$(LIBERTY_KIT_$(corner)).spef)))

# The mode's constraints without the driving cells, which the model would
# otherwise count into every arc. Each mode has a folder of its own for its
# copy of the common file.
# $(call liberty_sdc_rule,LEVEL,MODE)
define liberty_sdc_rule
$(LIBERTY_WORK)/sdc/$(2)/$(1)_$(2).sdc: $(call stamp,constraints/$(1)_$(2).sdc constraints/$(1)_common.sdc)
	@mkdir -p $$(dir $$@)
	grep -v '^set_driving_cell' constraints/$(1)_common.sdc > $$(dir $$@)$(1)_common.sdc
	cp constraints/$(1)_$(2).sdc $$@
endef
$(foreach level,$(LIBERTY_LEVELS),$(foreach mode,$(LIBERTY_MODES),$(eval $(call liberty_sdc_rule,$(level),$(mode)))))

# One model: each corner and mode is written in a session of its own, so
# that no corner's clock-to-output arcs take another's delays
# $(call liberty_model_rule,LEVEL,MODE,CORNER)
define liberty_model_rule
$(HANDOFF_BUILD)/$(1)/lib/$(1)_$(2)_$(3).lib: $(LIBERTY_RESULTS_$(1))/6_final.odb $$(LIBERTY_SPEF_$(1)_$(3)) \
    $(LIBERTY_WORK)/sdc/$(2)/$(1)_$(2).sdc $(call stamp,flow/scripts/handoff_liberty.tcl) \
    $(if $(filter obu_top,$(1)),$(LIBERTY_PAIR_RESULTS)/lane_pair_fast.lib)
	@mkdir -p $$(dir $$@) $(LIBERTY_WORK)
	@echo "handoff-liberty: $(1) $(2) $(3), log in $(LIBERTY_WORK)/$(1)_$(2)_$(3).log"
	@$$(call handoff_pnr,flow/scripts/handoff_liberty.tcl,MODEL_LEVEL=$(1) MODEL_MODE=$(2) MODEL_CORNER=$(3) \
	  MODEL_LIBS="$$(call liberty_level_libs,$(1),$(3))" MODEL_DB=$(LIBERTY_RESULTS_$(1))/6_final.odb \
	  MODEL_SPEF=$$(LIBERTY_SPEF_$(1)_$(3)) MODEL_SDC=$(LIBERTY_WORK)/sdc/$(2)/$(1)_$(2).sdc \
	  MODEL_FILE=$$@.written) > $(LIBERTY_WORK)/$(1)_$(2)_$(3).log 2>&1 < /dev/null \
	  || { tail -5 $(LIBERTY_WORK)/$(1)_$(2)_$(3).log; echo "handoff-liberty: FAIL, $(1) $(2) $(3)"; exit 1; }
	@grep -E '^handoff_liberty: (clocks|[0-9]+ drivers)' $(LIBERTY_WORK)/$(1)_$(2)_$(3).log; \
	grep '^handoff_liberty: wrote' $(LIBERTY_WORK)/$(1)_$(2)_$(3).log \
	  || { echo "handoff-liberty: FAIL, no model in $(LIBERTY_WORK)/$(1)_$(2)_$(3).log"; exit 1; }
	@mv $$@.written $$@
endef
$(foreach level,$(LIBERTY_LEVELS),$(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(LIBERTY_CORNERS),\
  $(eval $(call liberty_model_rule,$(level),$(mode),$(corner))))))

liberty_models = $(foreach corner,$(LIBERTY_CORNERS),$(HANDOFF_BUILD)/$(1)/lib/$(1)_$(2)_$(corner).lib)

# The check of each mode's models: the ports they must have, the clock
# ports that their arcs may hang on, the outputs that may go untimed, and
# the clock that the scan ports shift on. In func mode the top holds the
# shift phase generator clear, so shift_phase is constant. In shift mode
# every register shifts on a phase of test_clk, and the top's model gives
# the arcs of all four phases against test_clk itself.
LIBERTY_PORTS_lane_pair = $(LIBERTY_PAIR_RESULTS)/lane_pair.lef
LIBERTY_PORTS_obu_top = $(LIBERTY_TOP_RESULTS)/6_final.v
LIBERTY_CLOCKS_lane_pair_func = core_clk
LIBERTY_CLOCKS_lane_pair_shift = shift_clk
LIBERTY_CLOCKS_obu_top_func = core_clk,reg_clk,test_clk
LIBERTY_CLOCKS_obu_top_shift = test_clk
LIBERTY_CONSTANT_obu_top_func = shift_phase[0],shift_phase[1]
LIBERTY_SCAN_lane_pair_shift = shift_clk
LIBERTY_SCAN_obu_top_shift = test_clk

# $(call liberty_check,LEVEL,MODE,MODELS)
liberty_check = python3 flow/scripts/handoff_liberty_check.py --mode $(2) --clocks "$(LIBERTY_CLOCKS_$(1)_$(2))" \
  --constant "$(LIBERTY_CONSTANT_$(1)_$(2))" $(if $(LIBERTY_SCAN_$(1)_$(2)),--scan $(LIBERTY_SCAN_$(1)_$(2))) \
  $(1) $(LIBERTY_PORTS_$(1)) $(3)

.PHONY: handoff-liberty-lane_pair handoff-liberty-obu_top handoff-liberty-check handoff-liberty-compare \
  handoff-liberty-selftest handoff-liberty-selftest-lane_pair handoff-liberty-selftest-obu_top

# Check every model of a level
define liberty_level_rules
handoff-liberty-$(1): $(foreach mode,$(LIBERTY_MODES),$(call liberty_models,$(1),$(mode))) \
    $(if $(filter lane_pair,$(1)),$(LIBERTY_PAIR_RESULTS)/lane_pair_fast.lib)
	$(foreach mode,$(LIBERTY_MODES),$(call liberty_check,$(1),$(mode),$(call liberty_models,$(1),$(mode))) || failed=1;) \
	  exit $$$${failed:-0}
endef
$(foreach level,$(LIBERTY_LEVELS),$(eval $(call liberty_level_rules,$(level))))

# Port slack of the top from its model and from its layout, interface by
# interface and mode by mode: setup at the slow corner and hold at the fast
# one. The layout is timed on the partition's views and the sign-off's
# parasitics, as its sign-off times it.
PORT_SLACK_BUILD ?= $(LIBERTY_WORK)/port_slack
PORT_SLACK_TABLES ?= $(HANDOFF_BUILD)/obu_top/lib
PORT_SLACK_MODES ?= $(LIBERTY_MODES)
PORT_SLACK_TOLERANCE_PS = 10
$(foreach mode,$(LIBERTY_MODES),$(foreach corner,slow fast,\
  $(eval PORT_SLACK_MODEL_$(mode)_$(corner) ?= $(HANDOFF_BUILD)/obu_top/lib/obu_top_$(mode)_$(corner).lib)))
port_slack_environment = SLACK_CORNER=$(2) SLACK_MODE=$(1) SLACK_NETLIST=$(LIBERTY_TOP_RESULTS)/6_final.v \
  SLACK_OUT=$(PORT_SLACK_BUILD)/$(3).$(1).$(2).tsv SLACK_OFFSETS=$(PORT_SLACK_BUILD)/reference.$(1).$(2).txt \
  SLACK_UNTIMED=$(PORT_SLACK_UNTIMED)

# $(call port_slack_session,SIDE,MODE,CORNER,ENVIRONMENT)
define port_slack_session
	@echo "port_slack: $(1) in $(2) mode at the $(3) corner, log in $(PORT_SLACK_BUILD)/$(1).$(2).$(3).log"
	@$(call handoff_sta,flow/scripts/port_slack.tcl,SLACK_SIDE=$(1) $(call port_slack_environment,$(2),$(3),$(1)) $(4)) \
	  > $(PORT_SLACK_BUILD)/$(1).$(2).$(3).log 2>&1 < /dev/null; \
	grep -q '^port_slack $(1) $(3) $(2): pass' $(PORT_SLACK_BUILD)/$(1).$(2).$(3).log \
	  || { grep -E 'FAIL|Error' $(PORT_SLACK_BUILD)/$(1).$(2).$(3).log; tail -3 $(PORT_SLACK_BUILD)/$(1).$(2).$(3).log; \
	    echo "port_slack: FAIL, the $(1) session in $(2) mode at the $(3) corner did not finish"; exit 1; }
endef

# The layout is timed in OpenSTA on the mended clock gates
# (flow/clock_gate_liberty.mk), and every register that the mode clocks
# must be timed, but for those that the table lists.
PORT_SLACK_UNTIMED ?= checks/untimed_registers.tsv
port_slack_layout = SLACK_LIBS="$(call gate_libs,$(call liberty_libs,$(2)))" SLACK_SPEF=$(LIBERTY_SPEF_obu_top_$(2)) \
  SLACK_SDC=constraints/obu_top_$(1).sdc
port_slack_model = SLACK_LIBS="$(filter %/asap7sc7p5t_INVBUF_RVT_$(LIBERTY_KIT_$(2))_nldm_220122.lib.gz,$(call liberty_libs,$(2))) \
  $(PORT_SLACK_MODEL_$(1)_$(2))" SLACK_SDC=flow/scripts/port_slack_$(1).sdc

# $(call port_slack_rules,MODE)
define port_slack_rules
.PHONY: handoff-liberty-compare-$(1)
handoff-liberty-compare-$(1): $(call gate_mended,$(call liberty_libs,slow) $(call liberty_libs,fast))
	@rm -f $(PORT_SLACK_BUILD)/*.$(1).*
	@mkdir -p $(PORT_SLACK_BUILD) $(PORT_SLACK_TABLES)
	$(call port_slack_session,layout,$(1),slow,$(call port_slack_layout,$(1),slow))
	$(call port_slack_session,model,$(1),slow,$(call port_slack_model,$(1),slow))
	$(call port_slack_session,layout,$(1),fast,$(call port_slack_layout,$(1),fast))
	$(call port_slack_session,model,$(1),fast,$(call port_slack_model,$(1),fast))
	tclsh flow/scripts/port_slack_table.tcl $(1) $(PORT_SLACK_TABLES)/port_slack_$(1).txt $(PORT_SLACK_TOLERANCE_PS) \
	  flow/scripts/port_slack_notes.tsv $(PORT_SLACK_BUILD)/model.$(1).slow.tsv $(PORT_SLACK_BUILD)/layout.$(1).slow.tsv \
	  $(PORT_SLACK_BUILD)/model.$(1).fast.tsv $(PORT_SLACK_BUILD)/layout.$(1).fast.tsv
endef
$(foreach mode,$(LIBERTY_MODES),$(eval $(call port_slack_rules,$(mode))))

handoff-liberty-compare: $(foreach mode,$(PORT_SLACK_MODES),handoff-liberty-compare-$(mode))

handoff-liberty-check: handoff-liberty-obu_top
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-liberty-compare

# The checks must fail on bad inputs. At the partition: the func models
# handed in as the shift ones, and a model written on parasitics that lack
# most nets. At the top: the fast model handed in as the
# slow one, a shift model whose scan_in[0] is timed against core_clk, slow
# func and shift models whose out_valid leaves 40% later, and the
# partition's parasitics in place of the top's.
LIBERTY_SELFTEST = $(LIBERTY_WORK)/selftest

# $(call liberty_refused,NAME,COMMAND,EXPECTED_LINE)
define liberty_refused
	@echo "handoff-liberty-selftest $(1): running"
	@if $(2) > $(LIBERTY_SELFTEST)/$(1).log 2>&1; then \
	  echo "handoff-liberty-selftest $(1): FAIL, the check passed its bad input; see $(LIBERTY_SELFTEST)/$(1).log"; exit 1; \
	fi
	@grep -m 1 -E '$(strip $(3))' $(LIBERTY_SELFTEST)/$(1).log | sed 's/^/  /' | grep . \
	  || { echo "handoff-liberty-selftest $(1): FAIL, the check failed for another reason"; \
	    tail -5 $(LIBERTY_SELFTEST)/$(1).log; exit 1; }
	@echo "handoff-liberty-selftest $(1): pass, refused"
endef

handoff-liberty-selftest-lane_pair: handoff-liberty-lane_pair
	@mkdir -p $(LIBERTY_SELFTEST)/pair_spef
	$(call liberty_refused,pair_modes,$(call liberty_check,lane_pair,shift,$(call liberty_models,lane_pair,func)),\
	  FAIL. slow model times [0-9]+ pins against core_clk. not a clock of the mode)
	@awk '/^\*D_NET/ { nets++ } nets > 1000 { exit } { print }' $(LIBERTY_SPEF_lane_pair_slow) \
	  > $(LIBERTY_SELFTEST)/pair_spef/SS.spef
	@echo "handoff-liberty-selftest: the partition's slow parasitics cut after 1,000 nets"
	$(call liberty_refused,pair_spef,$(call handoff_pnr,flow/scripts/handoff_liberty.tcl,MODEL_LEVEL=lane_pair \
	  MODEL_MODE=func MODEL_CORNER=slow MODEL_LIBS="$(call liberty_level_libs,lane_pair,slow)" \
	  MODEL_DB=$(LIBERTY_PAIR_RESULTS)/6_final.odb MODEL_SPEF=$(LIBERTY_SELFTEST)/pair_spef/SS.spef \
	  MODEL_SDC=$(LIBERTY_WORK)/sdc/func/lane_pair_func.sdc MODEL_FILE=$(LIBERTY_SELFTEST)/pair_spef/lane_pair_func_slow.lib),\
	  FAIL. the parasitics in .* do not fit the layout)

handoff-liberty-selftest-obu_top: handoff-liberty-obu_top
	@mkdir -p $(LIBERTY_SELFTEST)/scan_in $(LIBERTY_SELFTEST)/out_valid
	$(call liberty_refused,corners,$(call liberty_check,obu_top,func,$(HANDOFF_BUILD)/obu_top/lib/obu_top_func_fast.lib \
	  $(HANDOFF_BUILD)/obu_top/lib/obu_top_func_fast.lib $(HANDOFF_BUILD)/obu_top/lib/obu_top_func_typ.lib),\
	  FAIL. .* outputs leave no later in the slow model)
	@sed -E '/pin\("scan_in\[0\]"\)/,/ pin\(/s/related_pin : "test_clk"/related_pin : "core_clk"/' \
	  $(HANDOFF_BUILD)/obu_top/lib/obu_top_shift_slow.lib > $(LIBERTY_SELFTEST)/scan_in/obu_top_shift_slow.lib
	@echo "handoff-liberty-selftest: obu_top_shift_slow.lib with scan_in[0] timed against core_clk"
	$(call liberty_refused,shift_scan,$(call liberty_check,obu_top,shift,$(LIBERTY_SELFTEST)/scan_in/obu_top_shift_slow.lib \
	  $(HANDOFF_BUILD)/obu_top/lib/obu_top_shift_fast.lib $(HANDOFF_BUILD)/obu_top/lib/obu_top_shift_typ.lib),\
	  FAIL. slow model gives 1 of 32 scan inputs no setup and hold against test_clk. among them scan_in.0.)
	python3 flow/scripts/handoff_liberty_damage.py $(HANDOFF_BUILD)/obu_top/lib/obu_top_func_slow.lib out_valid 1.4 \
	  $(LIBERTY_SELFTEST)/out_valid/obu_top_func_slow.lib
	$(call liberty_refused,func_slack,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  handoff-liberty-compare-func PORT_SLACK_MODEL_func_slow=$(LIBERTY_SELFTEST)/out_valid/obu_top_func_slow.lib \
	  PORT_SLACK_BUILD=$(LIBERTY_SELFTEST)/port_slack PORT_SLACK_TABLES=$(LIBERTY_SELFTEST),\
	  ^port_slack: FAIL. output stream output setup slow)
	python3 flow/scripts/handoff_liberty_damage.py $(HANDOFF_BUILD)/obu_top/lib/obu_top_shift_slow.lib out_valid 1.4 \
	  $(LIBERTY_SELFTEST)/out_valid/obu_top_shift_slow.lib
	$(call liberty_refused,shift_slack,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  handoff-liberty-compare-shift PORT_SLACK_MODEL_shift_slow=$(LIBERTY_SELFTEST)/out_valid/obu_top_shift_slow.lib \
	  PORT_SLACK_BUILD=$(LIBERTY_SELFTEST)/port_slack PORT_SLACK_TABLES=$(LIBERTY_SELFTEST),\
	  ^port_slack: FAIL. output stream output setup slow)
	$(call liberty_refused,wrong_spef,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  handoff-liberty-compare-func LIBERTY_SPEF_obu_top_slow=$(LIBERTY_PAIR_RESULTS)/6_final.spef \
	  PORT_SLACK_BUILD=$(LIBERTY_SELFTEST)/wrong_spef PORT_SLACK_TABLES=$(LIBERTY_SELFTEST)/wrong_spef,\
	  FAIL. the parasitics in .* do not fit the netlist)

handoff-liberty-selftest: handoff-liberty-selftest-lane_pair handoff-liberty-selftest-obu_top
	@echo "handoff-liberty-selftest: pass, every check refused its bad input"
