# Hand-off views of both levels

ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif
include tools/handoff_tools.mk
ifeq ($(origin stamp),undefined)
include stamps.mk
endif
FINAL_VARIANT_lane_pair ?= base
FINAL_VARIANT_obu_top ?= base

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= build/flow
HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
VIEWS_MODES = func shift bist
HANDOFF_MODES ?= $(VIEWS_MODES)
HANDOFF_CORNERS ?= slow fast
HANDOFF_LIB_CORNERS = slow fast typ
HANDOFF_LIB_MODES = func shift
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_STA ?= sta
views_sta = env $(2) $(HANDOFF_STA) -no_init -exit -threads $(THREADS) $(1)

# Kit files
HANDOFF_RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_LYT = $(PLATFORM_DIR)/KLayout/asap7.lyt
HANDOFF_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
HANDOFF_KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(HANDOFF_SRAM_LEF)
handoff_kit_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
HANDOFF_KIT_LIBS_slow = $(call handoff_kit_libs,SS)
HANDOFF_KIT_LIBS_fast = $(call handoff_kit_libs,FF)

# OpenSTA reads the clock gates mended (flow/clock_gate_liberty.mk), and
# every register that the mode clocks must be timed, but for those that
# the table lists
ifeq ($(origin gate_libs),undefined)
include flow/clock_gate_liberty.mk
endif
HANDOFF_UNTIMED ?= checks/untimed_registers_handoff.tsv

# The partition's routed views, which the top was laid out with
HANDOFF_PAIR_VIEWS = $(FLOW_BUILD)/lane_pair/results/asap7/lane_pair/base

# One session into its log, with its own lines shown, then the log judged.
# The expansion is a single shell command, so that sessions can be strung.
# $(call views_session,NAME,LOG,COMMAND,FAULTS,EXPECTED)
views_session = mkdir -p $(dir $(2)); echo "$(1): running, log in $(2)"; \
  { $(3) < /dev/null; echo "exit code $$?"; } > $(2) 2>&1; \
  grep -E '^handoff_[a-z]+[ :]' $(2) | sed 's/^/  /'; \
  python3 flow/scripts/handoff_judge.py "$(1)" $(2) '$(4)' '$(5)'; judged=$$?; \
  grep -q '^exit code 0$$' $(2) || { echo "$(1): FAIL, $$(tail -1 $(2)); see $(2)"; exit 1; }; \
  [ $$judged -eq 0 ] || exit 1;

VIEWS_STA_FAULTS = ^(Warning|Error)

# The top's func models give shift_phase no timing group, since func mode
# holds the shift phase generator clear. The model check makes sure that no
# other output goes untimed.
VIEWS_EXPECTED_obu_top_func = $(call handoff_pnr_untimed,shift_phase\[[01]\],obu_top)

# Fail where a view is missing, naming it
# $(call views_require,FILES)
views_require = @for file in $(1); do \
  [ -s $$file ] || { echo "handoff: FAIL, missing view $$file"; exit 1; }; \
done

# The partition's model that times the top in a mode. The hand-off has no
# bist model, so the top's bist constraints are read on the partition's
# view from its layout, which the top's sign-off also reads.
# $(call views_pair_model,MODE,CORNER)
views_pair_model = $(if $(filter $(HANDOFF_LIB_MODES),$(1)),$(HANDOFF_LIBS_lane_pair)/lane_pair_$(1)_$(2).lib,\
  $(HANDOFF_PAIR_VIEWS)/lane_pair_$(2).lib)

# Rules of one level
# $(call handoff_rules,LEVEL)
define handoff_rules
VIEWS_FINAL_$(1) = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$$(FINAL_VARIANT_$(1))
VIEWS_OUT_$(1) = $(HANDOFF)/$(1)
VIEWS_LOGS_$(1) = $(HANDOFF_WORK)/$(1)

# GDS
$$(VIEWS_OUT_$(1))/gds/$(1).gds: $$(VIEWS_FINAL_$(1))/6_final.gds $$(call stamp,flow/scripts/handoff_gds.py)
	@mkdir -p $$(dir $$@)
	$(HANDOFF_PYTHON) flow/scripts/handoff_gds.py write $$< $(HANDOFF_LYT) $(HANDOFF_SRAM_LEF) $$@.written
	@mv $$@.written $$@

# Netlist without supplies, as the flow wrote it
$$(VIEWS_OUT_$(1))/netlist/$(1).v: $$(VIEWS_FINAL_$(1))/6_final.def
	@mkdir -p $$(dir $$@)
	cp $$(VIEWS_FINAL_$(1))/6_final.v $$@

# Netlist with supplies, parasitics of both corners and the top's abstract,
# written by the router from the final database. The abstract's supply
# pins are then replaced by the bump pads, from the same array as the
# sign-off feed points.
VIEWS_ROUTER_$(1) = $$(addprefix $$(VIEWS_OUT_$(1))/,netlist/$(1)_pwr.v spef/$(1)_slow.spef spef/$(1)_fast.spef \
  $$(if $$(filter obu_top,$(1)),lef/$(1).lef))
$$(VIEWS_ROUTER_$(1)) &: $$(VIEWS_FINAL_$(1))/6_final.def $(HANDOFF_RC_RULES) $$(call stamp,flow/scripts/handoff_views.tcl \
    $$(if $$(filter obu_top,$(1)),flow/scripts/handoff_lef.py flow/scripts/bump_sources.py))
	@mkdir -p $$(VIEWS_LOGS_$(1))
	@echo "handoff_views: $(1), log in $$(VIEWS_LOGS_$(1))/views.log"
	@$$(call handoff_pnr,flow/scripts/handoff_views.tcl,HANDOFF_LEVEL=$(1) HANDOFF_OUT=$$(VIEWS_OUT_$(1)) \
	  HANDOFF_DB=$$(VIEWS_FINAL_$(1))/6_final.odb HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) \
	  HANDOFF_ABSTRACT=$$(if $$(filter obu_top,$(1)),1,0)) > $$(VIEWS_LOGS_$(1))/views.log 2>&1 \
	  || { tail -5 $$(VIEWS_LOGS_$(1))/views.log; exit 1; }
	@grep '^handoff_views:' $$(VIEWS_LOGS_$(1))/views.log | sed 's/^/  /'
	$$(if $$(filter obu_top,$(1)),python3 flow/scripts/handoff_lef.py --write-bumps $$(VIEWS_OUT_$(1))/lef/$(1).lef \
	  $$(VIEWS_FINAL_$(1))/6_final.def || { rm -f $$(VIEWS_OUT_$(1))/lef/$(1).lef; exit 1; })
	@touch $$(VIEWS_ROUTER_$(1))

# Constraints of each mode, written standalone
$$(foreach mode,$(VIEWS_MODES),$$(VIEWS_OUT_$(1))/sdc/$(1)_$$(mode).sdc): \
    $$(VIEWS_OUT_$(1))/sdc/$(1)_%.sdc: $(STAMPS)/constraints/$(1)_%.sdc.sha256 \
    $$(call stamp,constraints/$(1)_common.sdc flow/scripts/handoff_sdc.tcl) \
    $$(VIEWS_OUT_$(1))/spef/$(1)_slow.spef $$(VIEWS_OUT_$(1))/spef/$(1)_fast.spef
	@mkdir -p $$(dir $$@) $$(VIEWS_LOGS_$(1))
	@$$(call handoff_pnr,flow/scripts/handoff_sdc.tcl,HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$* \
	  HANDOFF_DB=$$(VIEWS_FINAL_$(1))/6_final.odb HANDOFF_SPEF_DIR=$$(VIEWS_OUT_$(1))/spef HANDOFF_SDC=constraints/$(1)_$$*.sdc \
	  HANDOFF_SLOW_LIBS="$$(HANDOFF_KIT_LIBS_slow) $$(if $$(filter obu_top,$(1)),$(HANDOFF_PAIR_VIEWS)/lane_pair_slow.lib)" \
	  HANDOFF_FAST_LIBS="$$(HANDOFF_KIT_LIBS_fast) $$(if $$(filter obu_top,$(1)),$(HANDOFF_PAIR_VIEWS)/lane_pair_fast.lib)" \
	  HANDOFF_FILE=$$@.written) > $$(VIEWS_LOGS_$(1))/sdc_$$*.log 2>&1 || { tail -5 $$(VIEWS_LOGS_$(1))/sdc_$$*.log; exit 1; }
	@grep '^handoff_sdc:' $$(VIEWS_LOGS_$(1))/sdc_$$*.log
	@$$(MAKE) --no-print-directory handoff-sdc-check HANDOFF_SDC_CHECKED=$$@.written
	@mv $$@.written $$@

VIEWS_$(1) = $$(VIEWS_OUT_$(1))/gds/$(1).gds $$(VIEWS_OUT_$(1))/lef/$(1).lef $$(VIEWS_OUT_$(1))/netlist/$(1).v \
  $$(VIEWS_ROUTER_$(1)) $$(foreach mode,$(VIEWS_MODES),$$(VIEWS_OUT_$(1))/sdc/$(1)_$$(mode).sdc)
HANDOFF_LIBS_$(1) ?= $$(VIEWS_OUT_$(1))/lib
VIEWS_LEFS_$(1) = $$(if $$(filter obu_top,$(1)),$(HANDOFF)/lane_pair/lef/lane_pair.lef) $$(VIEWS_OUT_$(1))/lef/$(1).lef
VIEWS_LIBS_$(1) = $$(foreach mode,$(HANDOFF_LIB_MODES),$$(foreach corner,$(HANDOFF_LIB_CORNERS),\
  $$(HANDOFF_LIBS_$(1))/$(1)_$$(mode)_$$(corner).lib))

.PHONY: handoff-views-$(1) handoff-readback-$(1) handoff-$(1)
handoff-views-$(1): $$(VIEWS_$(1))

# Read-back of every view by the program that consumes it. The timing
# models come from their own target, and the read-back fails without them.
$$(VIEWS_LOGS_$(1))/readback.done: $$(VIEWS_$(1)) $$(wildcard $$(VIEWS_LIBS_$(1))) $$(call stamp,flow/handoff.mk \
    flow/scripts/handoff_read_views.tcl flow/scripts/handoff_timing.tcl flow/scripts/handoff_lef.py \
    flow/scripts/bump_sources.py flow/scripts/handoff_judge.py flow/scripts/handoff_gds.py) | handoff-liberty-$(1)
	@rm -f $$@
	@$$(MAKE) --no-print-directory handoff-readback-$(1)
	@touch $$@

handoff-readback-$(1): handoff-read-gds-$(1) handoff-read-lef-$(1) handoff-read-lib-$(1) handoff-read-timing-$(1)
	@echo "handoff: $(1) read back, every view passes"

.PHONY: handoff-read-gds-$(1) handoff-read-lef-$(1) handoff-read-lib-$(1) handoff-read-timing-$(1)

# GDS in KLayout
handoff-read-gds-$(1):
	$$(call views_require,$$(VIEWS_OUT_$(1))/gds/$(1).gds)
	$$(HANDOFF_PYTHON) flow/scripts/handoff_gds.py check $$(VIEWS_OUT_$(1))/gds/$(1).gds $(1) $$(VIEWS_FINAL_$(1))/6_final.def \
	  $$(if $$(filter obu_top,$(1)),lane_pair) fakeram_256x128

# Abstracts, the netlist with supplies and the slow func model, where it is
# built yet, in the router, then the abstracts with each other mode's slow
# model, and the abstract against the routed level. The router warns of a
# cell that two libraries hold, so each mode's model has a session of its own.
handoff-read-lef-$(1):
	$$(call views_require,$$(VIEWS_OUT_$(1))/lef/$(1).lef $$(VIEWS_OUT_$(1))/netlist/$(1)_pwr.v \
	  $$(if $$(filter obu_top,$(1)),$(HANDOFF)/lane_pair/lef/lane_pair.lef $$(HANDOFF_LIBS_lane_pair)/lane_pair_func_slow.lib))
	@$$(call views_session,handoff_read $(1) abstracts,$$(VIEWS_LOGS_$(1))/read_views.log,\
	  $$(call handoff_pnr,flow/scripts/handoff_read_views.tcl,HANDOFF_LEVEL=$(1) HANDOFF_KIT_LEFS="$(HANDOFF_KIT_LEFS)" \
	  HANDOFF_VIEW_LEFS="$$(VIEWS_LEFS_$(1))" HANDOFF_KIT_LIBS="$$(HANDOFF_KIT_LIBS_slow)" \
	  HANDOFF_BLOCK_LIBS="$$(if $$(filter obu_top,$(1)),$$(HANDOFF_LIBS_lane_pair)/lane_pair_func_slow.lib)" \
	  HANDOFF_NETLIST=$$(VIEWS_OUT_$(1))/netlist/$(1)_pwr.v \
	  HANDOFF_VIEW_LIBS="$$(wildcard $$(HANDOFF_LIBS_$(1))/$(1)_func_slow.lib)"),$(HANDOFF_PNR_FAULTS),$$(VIEWS_EXPECTED_$(1)_func))
	@$$(foreach mode,$$(filter-out func,$(HANDOFF_LIB_MODES)),\
	  $$(call views_session,handoff_read $(1) abstracts $$(mode),$$(VIEWS_LOGS_$(1))/read_views_$$(mode).log,\
	  $$(call handoff_pnr,flow/scripts/handoff_read_views.tcl,HANDOFF_LEVEL=$(1) HANDOFF_KIT_LEFS="$(HANDOFF_KIT_LEFS)" \
	  HANDOFF_VIEW_LEFS="$$(VIEWS_LEFS_$(1))" \
	  HANDOFF_VIEW_LIBS="$$(wildcard $$(HANDOFF_LIBS_$(1))/$(1)_$$(mode)_slow.lib)"),$(HANDOFF_PNR_FAULTS),$$(VIEWS_EXPECTED_$(1)_$$(mode))))
	python3 flow/scripts/handoff_lef.py $$(VIEWS_OUT_$(1))/lef/$(1).lef $$(VIEWS_FINAL_$(1))/6_final.def $(1) \
	  $$(if $$(filter obu_top,$(1)),--bumps)

# Timing models, each alone in the router and in OpenSTA
handoff-read-lib-$(1):
	$$(call views_require,$$(VIEWS_LIBS_$(1)))
	@$$(foreach mode,$(HANDOFF_LIB_MODES),$$(foreach corner,$(HANDOFF_LIB_CORNERS),\
	  $$(foreach library,$$(HANDOFF_LIBS_$(1))/$(1)_$$(mode)_$$(corner).lib,\
	  $$(call views_session,handoff_read $$(notdir $$(library)),$$(VIEWS_LOGS_$(1))/read_$$(notdir $$(library)).log,\
	    $$(call handoff_pnr,flow/scripts/handoff_read_views.tcl,HANDOFF_VIEW_LIBS=$$(library)),$(HANDOFF_PNR_FAULTS),$$(VIEWS_EXPECTED_$(1)_$$(mode))) \
	  $$(call views_session,handoff_sta $$(notdir $$(library)),$$(VIEWS_LOGS_$(1))/sta_$$(notdir $$(library)).log,\
	    $$(call views_sta,flow/scripts/handoff_read_views.tcl,HANDOFF_VIEW_LIBS=$$(library)),$(VIEWS_STA_FAULTS)))))

# Netlist, constraints and parasitics in OpenSTA, every mode at each corner
handoff-read-timing-$(1): $$(call gate_mended,$$(foreach corner,$$(HANDOFF_CORNERS),$$(HANDOFF_KIT_LIBS_$$(corner))))
	$$(call views_require,$(HANDOFF_UNTIMED) $$(VIEWS_OUT_$(1))/netlist/$(1).v $$(foreach mode,$$(HANDOFF_MODES),$$(VIEWS_OUT_$(1))/sdc/$(1)_$$(mode).sdc) \
	  $$(foreach corner,$$(HANDOFF_CORNERS),$$(VIEWS_OUT_$(1))/spef/$(1)_$$(corner).spef \
	  $$(if $$(filter obu_top,$(1)),$$(foreach mode,$$(HANDOFF_MODES),$$(call views_pair_model,$$(mode),$$(corner))))))
	@$$(foreach corner,$$(HANDOFF_CORNERS),$$(foreach mode,$$(HANDOFF_MODES),\
	  $$(call views_session,handoff_timing $(1) $$(mode) $$(corner),$$(VIEWS_LOGS_$(1))/timing_$$(mode)_$$(corner).log,\
	    $$(call views_sta,flow/scripts/handoff_timing.tcl,HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$(corner) \
	    HANDOFF_MODE=$$(mode) HANDOFF_KIT_LIBS="$$(call gate_libs,$$(HANDOFF_KIT_LIBS_$$(corner)))" \
	    HANDOFF_UNTIMED=$(HANDOFF_UNTIMED) \
	    HANDOFF_BLOCK_LIBS="$$(if $$(filter obu_top,$(1)),$$(call views_pair_model,$$(mode),$$(corner)))" \
	    HANDOFF_NETLIST=$$(VIEWS_OUT_$(1))/netlist/$(1).v HANDOFF_SDC=$$(VIEWS_OUT_$(1))/sdc/$(1)_$$(mode).sdc \
	    HANDOFF_SPEF=$$(VIEWS_OUT_$(1))/spef/$(1)_$$(corner).spef \
	    HANDOFF_REPORT=$$(VIEWS_LOGS_$(1))/paths_$$(mode)_$$(corner).rpt),$(VIEWS_STA_FAULTS))))

handoff-$(1): handoff-liberty-$(1) handoff-scan-$(1) handoff-ir-$(1) $$(VIEWS_LOGS_$(1))/readback.done
endef

$(eval $(call handoff_rules,lane_pair))
$(eval $(call handoff_rules,obu_top))

# The partition's abstract, as the flow wrote it with its timing views
$(HANDOFF)/lane_pair/lef/lane_pair.lef: $(HANDOFF_PAIR_VIEWS)/lane_pair_fast.lib
	@mkdir -p $(dir $@)
	cp $(HANDOFF_PAIR_VIEWS)/lane_pair.lef $@

# The top's constraints are written on the partition's routed views, and
# its read-back reads the partition's abstract and models
$(foreach mode,$(VIEWS_MODES),$(HANDOFF)/obu_top/sdc/obu_top_$(mode).sdc): $(HANDOFF_PAIR_VIEWS)/lane_pair_fast.lib
$(HANDOFF_WORK)/obu_top/readback.done: $(HANDOFF)/lane_pair/lef/lane_pair.lef | handoff-liberty-lane_pair

# Written constraints must stand alone: no path of a tool installation, no
# procedure of the project's or the sign-off command's, no library of one
# corner, and every port delay a number
HANDOFF_SDC_CHECKED ?=
.PHONY: handoff-sdc-check
handoff-sdc-check:
	@[ -s "$(HANDOFF_SDC_CHECKED)" ] || { echo "handoff_sdc: FAIL, no constraints at '$(HANDOFF_SDC_CHECKED)'"; exit 1; }
	@if grep -n -E '/opt/|FLOW_HOME|PLATFORM_DIR|\$$::env|mean_arrival|clock_arrival| -library |^[[:space:]]*(source|proc|set|if|foreach|for|switch)[[:space:]]' \
	    $(HANDOFF_SDC_CHECKED); then \
	  echo "handoff_sdc: FAIL, $(HANDOFF_SDC_CHECKED) names a path, a variable, a procedure or a library (lines above)"; exit 1; \
	fi
	@if grep -E '^set_(input|output)_delay' $(HANDOFF_SDC_CHECKED) \
	    | grep -v -E '^set_(input|output)_delay -?[0-9]+(\.[0-9]+)? '; then \
	  echo "handoff_sdc: FAIL, $(HANDOFF_SDC_CHECKED) has port delays that are no number (lines above)"; exit 1; \
	fi
	@delays=$$(grep -c -E '^set_(input|output)_delay' $(HANDOFF_SDC_CHECKED)); \
	[ "$$delays" -gt 0 ] || { echo "handoff_sdc: FAIL, $(HANDOFF_SDC_CHECKED) has no port delay"; exit 1; }; \
	echo "handoff_sdc: $(HANDOFF_SDC_CHECKED) stands alone, $$delays port delays, each a number"

# Every view of both levels, read back, the top's model against its own
# port timing, then the manifest
.PHONY: handoff
handoff: handoff-lane_pair handoff-obu_top handoff-liberty-check
	python3 flow/scripts/handoff_manifest.py $(HANDOFF)

# Self-test: the read-back must refuse a damaged copy of a view. Each copy
# of the hand-off links to the good views but for the one damaged.
VIEWS_SELFTEST = $(HANDOFF_WORK)/selftest

# $(call views_damaged_copy,FOLDER,SUBFOLDER)
define views_damaged_copy
	@rm -rf $(1) && mkdir -p $(1)/obu_top/$(2)
	@ln -s $(abspath $(HANDOFF))/lane_pair $(1)/lane_pair
	@for view in $(abspath $(HANDOFF))/obu_top/*; do \
	  [ $$(basename $$view) = $(2) ] || ln -s $$view $(1)/obu_top/; \
	done
	@for view in $(abspath $(HANDOFF))/obu_top/$(2)/*; do ln -s $$view $(1)/obu_top/$(2)/; done
endef

# $(call views_expect_failure,NAME,MAKE_ARGUMENTS,EXPECTED_LINE)
define views_expect_failure
	@echo "handoff-selftest $(1): running"
	@if $(MAKE) --no-print-directory $(2) > $(VIEWS_SELFTEST)/$(1).log 2>&1; then \
	  echo "handoff-selftest $(1): FAIL, the read-back passed a damaged view; see $(VIEWS_SELFTEST)/$(1).log"; exit 1; \
	elif grep -q -E '$(3)' $(VIEWS_SELFTEST)/$(1).log; then \
	  echo "handoff-selftest $(1): pass, the read-back failed as it must:"; \
	  grep -m 1 -B 1 -E '$(3)' $(VIEWS_SELFTEST)/$(1).log | sed 's/^/  /'; \
	else \
	  echo "handoff-selftest $(1): FAIL, the read-back failed for another reason; see $(VIEWS_SELFTEST)/$(1).log"; \
	  tail -5 $(VIEWS_SELFTEST)/$(1).log; exit 1; \
	fi
endef

.PHONY: handoff-selftest
handoff-selftest: handoff-views-obu_top handoff-views-lane_pair
	@mkdir -p $(VIEWS_SELFTEST)

	$(call views_damaged_copy,$(VIEWS_SELFTEST)/lef,lef)
	@rm $(VIEWS_SELFTEST)/lef/obu_top/lef/obu_top.lef
	@awk '/^  PIN out_valid$$/ { pin = 1 } pin && /^ +RECT / { next } /^  END out_valid$$/ { pin = 0 } { print }' \
	  $(HANDOFF)/obu_top/lef/obu_top.lef > $(VIEWS_SELFTEST)/lef/obu_top/lef/obu_top.lef
	@echo "handoff-selftest lef: obu_top.lef without the RECT of pin out_valid"
	$(call views_expect_failure,lef,handoff-read-lef-obu_top HANDOFF=$(VIEWS_SELFTEST)/lef \
	  HANDOFF_WORK=$(VIEWS_SELFTEST)/lef_logs,obu_top has pins without a shape: out_valid)

	@rm -rf $(VIEWS_SELFTEST)/bumps && mkdir -p $(VIEWS_SELFTEST)/bumps
	@awk '/^  PIN VDD$$/ { pin = 1 } pin && !moved && /^ +RECT / { $$2 += 25; $$4 += 25; moved = 1 } \
	  /^  END VDD$$/ { pin = 0 } { print }' $(HANDOFF)/obu_top/lef/obu_top.lef > $(VIEWS_SELFTEST)/bumps/obu_top.lef
	@echo "handoff-selftest bumps: obu_top.lef with one VDD bump pad moved 25 um east, off the array"
	@echo "handoff-selftest bumps: running"
	@if python3 flow/scripts/handoff_lef.py $(VIEWS_SELFTEST)/bumps/obu_top.lef $(VIEWS_FINAL_obu_top)/6_final.def \
	  obu_top --bumps > $(VIEWS_SELFTEST)/bumps.log 2>&1; then \
	  echo "handoff-selftest bumps: FAIL, the abstract check passed a pad off the array"; exit 1; \
	elif grep -q 'the VDD pin misses 1 of its bump pads' $(VIEWS_SELFTEST)/bumps.log; then \
	  echo "handoff-selftest bumps: pass, the abstract check failed as it must:"; \
	  grep -m 1 FAIL $(VIEWS_SELFTEST)/bumps.log | sed 's/^/  /'; \
	else \
	  echo "handoff-selftest bumps: FAIL, the abstract check failed for another reason; see $(VIEWS_SELFTEST)/bumps.log"; \
	  exit 1; \
	fi

	$(call views_damaged_copy,$(VIEWS_SELFTEST)/spef,spef)
	@rm $(VIEWS_SELFTEST)/spef/obu_top/spef/obu_top_slow.spef
	@head -c 20000000 $(HANDOFF)/obu_top/spef/obu_top_slow.spef > $(VIEWS_SELFTEST)/spef/obu_top/spef/obu_top_slow.spef
	@echo "handoff-selftest spef: obu_top_slow.spef cut off after 20 MB"
	$(call views_expect_failure,spef,handoff-read-timing-obu_top HANDOFF=$(VIEWS_SELFTEST)/spef \
	  HANDOFF_WORK=$(VIEWS_SELFTEST)/spef_logs HANDOFF_MODES=func HANDOFF_CORNERS=slow,obu_top_slow.spef line [0-9]+. syntax error)

	$(call views_require,$(HANDOFF_LIBS_lane_pair)/lane_pair_func_slow.lib $(HANDOFF_LIBS_lane_pair)/lane_pair_shift_slow.lib)
	@rm -rf $(VIEWS_SELFTEST)/lib && mkdir -p $(VIEWS_SELFTEST)/lib
	@ln -s $(abspath $(HANDOFF_LIBS_lane_pair))/lane_pair_func_slow.lib $(VIEWS_SELFTEST)/lib/
	@sed -E 's/pin *\( *"?bist_mode"? *\)/pin("bist_modx")/' $(HANDOFF_LIBS_lane_pair)/lane_pair_shift_slow.lib \
	  > $(VIEWS_SELFTEST)/lib/lane_pair_shift_slow.lib
	@grep -q bist_modx $(VIEWS_SELFTEST)/lib/lane_pair_shift_slow.lib \
	  || { echo "handoff-selftest lib: FAIL, no pin bist_mode to rename"; exit 1; }
	@echo "handoff-selftest lib: lane_pair_shift_slow.lib with pin bist_mode renamed bist_modx"
	$(call views_expect_failure,lib,handoff-read-lef-lane_pair HANDOFF_LIBS_lane_pair=$(abspath $(VIEWS_SELFTEST)/lib) \
	  HANDOFF_WORK=$(VIEWS_SELFTEST)/lib_logs,and its abstract differ. model only: bist_modx)

	@echo "handoff-selftest sdc: the project's own func constraints, which source their common file"
	$(call views_expect_failure,sdc,handoff-sdc-check HANDOFF_SDC_CHECKED=constraints/obu_top_func.sdc,obu_top_func.sdc names a path)
	@echo "handoff-selftest: pass, every damaged view was refused"
