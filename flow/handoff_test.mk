# Scan definition and IR maps for the hand-off

ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif
include tools/handoff_test_tools.mk

FLOW_BUILD ?= build/flow
FINAL_VARIANT_lane_pair ?= base
FINAL_VARIANT_obu_top ?= base
HANDOFF_BUILD ?= build/handoff
HANDOFF_TEST_WORK ?= build/handoff_work/test

.PHONY: handoff-scan-lane_pair handoff-scan-obu_top handoff-scan-selftest
.PHONY: handoff-ir-lane_pair handoff-ir-obu_top pictures picture-top-strips pictures-ir

# Fail where an input is missing, naming it
# $(call handoff_require,FILES)
define handoff_require
	@for file in $(1); do \
	  [ -s "$$file" ] || { echo "missing input: $$file"; exit 1; }; \
	done
endef

# Run a tool session with its log kept, showing only the scripts' own lines
# $(call handoff_logged,NAME,LOG,COMMAND)
define handoff_logged
	@echo "$(1): running, log in $(2)"
	@mkdir -p $(dir $(2))
	@{ $(3) < /dev/null; echo "exit code $$?"; } > $(2) 2>&1; \
	grep -v -E '$(HANDOFF_TEST_QUIET)|^exit code' $(2) | grep -E '^$(1):' ; \
	grep -q '^exit code 0$$' $(2) || { echo "$(1): FAIL, see $(2)"; tail -5 $(2); exit 1; }
endef

# Scan chain definition of a level, from the chains traced on its final
# database and the shift clock of every register
HANDOFF_SCAN_LIBS ?= $(CHECKS_LIBS_slow)
HANDOFF_PAIR_NETLIST ?= $(FLOW_BUILD)/lane_pair/results/asap7/lane_pair/base/6_final.v
HANDOFF_TOP_NETLIST ?= $(FLOW_BUILD)/obu_top/results/asap7/obu_top/$(FINAL_VARIANT_obu_top)/6_final.v
HANDOFF_NETLISTS_lane_pair = $(HANDOFF_PAIR_NETLIST)
HANDOFF_NETLISTS_obu_top = $(HANDOFF_PAIR_NETLIST) $(HANDOFF_TOP_NETLIST)
HANDOFF_CHAINS_lane_pair ?= $(FLOW_BUILD)/lane_pair/scan_chains.json
HANDOFF_CHAINS_obu_top ?= $(FLOW_BUILD)/obu_top/scan_chains.json

# The protocol goes with its pictures, so that its copy shows them
HANDOFF_PROTOCOL_PICTURES = doc/obu_top_strips.png $(foreach level,lane_pair obu_top,\
  $(foreach net,VDD VSS,$(foreach workload,functional shift,doc/ir/$(level).$(net).$(workload).png)))

# The top's partition segments are compared with the partition's own chains
HANDOFF_SCAN_BEFORE_obu_top = handoff-scan-lane_pair
HANDOFF_SCAN_PARTITION_obu_top = --partition $(HANDOFF_BUILD)/lane_pair/scan

define handoff_scan_rules
handoff-scan-$(1): scan-chains-$(1) $$(HANDOFF_SCAN_BEFORE_$(1))
	$$(call handoff_require,$$(HANDOFF_CHAINS_$(1)) $$(HANDOFF_NETLISTS_$(1)) $$(HANDOFF_SCAN_LIBS) \
	  doc/test_protocol.rst $$(HANDOFF_PROTOCOL_PICTURES))
	@mkdir -p $(HANDOFF_BUILD)/$(1)/scan/ir
	@rm -f $(HANDOFF_TEST_WORK)/$(1)/scan_clocks.txt
	$$(call handoff_logged,scan_clocks,$(HANDOFF_TEST_WORK)/$(1)/scan_clocks.log,\
	  $$(call handoff_test_pnr,flow/scripts/scan_clocks.tcl,SCAN_LIBS="$$(HANDOFF_SCAN_LIBS)" \
	  SCAN_NETLISTS="$$(HANDOFF_NETLISTS_$(1))" SCAN_TOP=$(1) SCAN_SDC=constraints/$(1)_shift.sdc \
	  SCAN_CLOCKS=$(HANDOFF_TEST_WORK)/$(1)/scan_clocks.txt))
	@python3 flow/scripts/scan_definition.py write --chains $$(HANDOFF_CHAINS_$(1)) \
	  --clocks $(HANDOFF_TEST_WORK)/$(1)/scan_clocks.txt --out $(HANDOFF_BUILD)/$(1)/scan
	@python3 flow/scripts/scan_definition.py check --chains $$(HANDOFF_CHAINS_$(1)) \
	  --definition $(HANDOFF_BUILD)/$(1)/scan $$(HANDOFF_SCAN_PARTITION_$(1))
	@cp doc/test_protocol.rst doc/obu_top_strips.png $(HANDOFF_BUILD)/$(1)/scan/
	@cp doc/ir/*.png $(HANDOFF_BUILD)/$(1)/scan/ir/
	@echo "handoff-scan-$(1): definition and test protocol in $(HANDOFF_BUILD)/$(1)/scan"
endef
$(eval $(call handoff_scan_rules,lane_pair))
$(eval $(call handoff_scan_rules,obu_top))

# The check must refuse a definition whose traced chains were damaged:
# chain 2 of the partition cut by five cells, its length left as it was
HANDOFF_SELFTEST = $(HANDOFF_TEST_WORK)/selftest
handoff-scan-selftest: handoff-scan-lane_pair
	@mkdir -p $(HANDOFF_SELFTEST)
	@python3 flow/scripts/scan_definition.py damage --chains $(HANDOFF_CHAINS_lane_pair) \
	  --out $(HANDOFF_SELFTEST)/scan_chains.json --chain 2 --cells 5
	@echo "handoff-scan-selftest: checking the partition's definition against the damaged chains"
	@if python3 flow/scripts/scan_definition.py check --chains $(HANDOFF_SELFTEST)/scan_chains.json \
	    --definition $(HANDOFF_BUILD)/lane_pair/scan > $(HANDOFF_SELFTEST)/check.log 2>&1; then \
	  cat $(HANDOFF_SELFTEST)/check.log; echo "handoff-scan-selftest: FAIL, the check passed damaged chains"; exit 1; \
	fi
	@grep -q "scan_definition: FAIL, .* differences" $(HANDOFF_SELFTEST)/check.log \
	  || { cat $(HANDOFF_SELFTEST)/check.log; echo "handoff-scan-selftest: FAIL, the check failed for another reason"; exit 1; }
	@sed 's/^/  /' $(HANDOFF_SELFTEST)/check.log
	@echo "handoff-scan-selftest: writing a definition from the damaged chains"
	@if python3 flow/scripts/scan_definition.py write --chains $(HANDOFF_SELFTEST)/scan_chains.json \
	    --clocks $(HANDOFF_TEST_WORK)/lane_pair/scan_clocks.txt --out $(HANDOFF_SELFTEST)/scan > $(HANDOFF_SELFTEST)/write.log 2>&1; then \
	  echo "handoff-scan-selftest: FAIL, a definition was written from damaged chains"; exit 1; \
	fi
	@sed -n 's/^scan_definition: FAIL, chain 2 gives length \([0-9]*\) but lists \([0-9]*\) cells$$/\1 \2/p' \
	    $(HANDOFF_SELFTEST)/write.log | awk '$$1 - $$2 == 5 { found = 1 } END { exit !found }' \
	  || { cat $(HANDOFF_SELFTEST)/write.log; echo "handoff-scan-selftest: FAIL, the writer failed for another reason"; exit 1; }
	@sed 's/^/  /' $(HANDOFF_SELFTEST)/write.log
	@echo "handoff-scan-selftest: pass, the check and the writer refused the damaged chains"

# IR maps of both workloads at 1.25 times their power, and the worst drop of
# each rail. The functional workload's voltage files are the sign-off
# command's, the shift workload's come from check-ir-drop, whose settings
# these maps share.
HANDOFF_IR_FUNCTIONAL_lane_pair = $(IR_FUNC_PAIR)
HANDOFF_IR_FUNCTIONAL_obu_top = $(IR_FUNC_TOP)
HANDOFF_IR_LIMIT_lane_pair = $(IR_PAIR_LIMIT_PCT)
HANDOFF_IR_LIMIT_obu_top = $(IR_TOP_LIMIT_PCT)

define handoff_ir_rules
handoff-ir-$(1):
	$$(call handoff_require,$$(foreach net,VDD VSS,$$(HANDOFF_IR_FUNCTIONAL_$(1))/$$(net).voltage.csv \
	  $(IR_BUILD)/$(1)/$$(net).voltage.csv))
	@mkdir -p $(HANDOFF_BUILD)/$(1)/ir
	@for net in VDD VSS; do \
	  rail=$$$$([ $$$$net = VDD ] && echo $(IR_SUPPLY_VOLTS) || echo 0); \
	  for workload in functional shift; do \
	    source=$$$$([ $$$$workload = functional ] && echo $$(HANDOFF_IR_FUNCTIONAL_$(1)) || echo $(IR_BUILD)/$(1)); \
	    tclsh checks/ir_map.tcl $$$$source/$$$$net.voltage.csv $$$$rail $(IR_SUPPLY_VOLTS) $$(HANDOFF_IR_LIMIT_$(1)) \
	      $(IR_SCALE) "$(1) $$$$net, $$$$workload workload" $(HANDOFF_BUILD)/$(1)/ir/$(1).$$$$net.$$$$workload.png \
	      || exit 1; \
	  done; \
	done
	@python3 flow/scripts/ir_worst.py --level $(1) --supply $(IR_SUPPLY_VOLTS) --scale $(IR_SCALE) \
	  --limit $$(HANDOFF_IR_LIMIT_$(1)) --out $(HANDOFF_BUILD)/$(1)/ir/worst_drop.txt \
	  $$(foreach workload,functional shift,$$(foreach net,VDD VSS,$$(workload):$$(net):$$(if $$(filter functional,$$(workload)),$$(HANDOFF_IR_FUNCTIONAL_$(1)),$(IR_BUILD)/$(1))/$$(net).voltage.csv))
	@echo "handoff-ir-$(1): maps and worst drops in $(HANDOFF_BUILD)/$(1)/ir"
endef
$(eval $(call handoff_ir_rules,lane_pair))
$(eval $(call handoff_ir_rules,obu_top))

# Committed pictures: the routed top with its strips and core clock trunk,
# and the IR maps of both levels
HANDOFF_TOP_DEF ?= $(FLOW_BUILD)/obu_top/results/asap7/obu_top/$(FINAL_VARIANT_obu_top)/6_final.def
HANDOFF_TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(FLOW_BUILD)/lane_pair/results/asap7/lane_pair/base/lane_pair.lef
pictures: picture-top-strips pictures-ir

picture-top-strips:
	$(call handoff_require,$(HANDOFF_TOP_DEF) $(HANDOFF_TOP_LEFS))
	$(call handoff_logged,top_picture,$(HANDOFF_TEST_WORK)/top_picture.log,\
	  $(call handoff_test_picture,flow/scripts/top_picture.tcl,PICTURE_LEFS="$(HANDOFF_TOP_LEFS)" \
	  PICTURE_DEF=$(HANDOFF_TOP_DEF) PICTURE_FILE=doc/obu_top_strips.png PICTURE_WIDTH=1000))

pictures-ir: handoff-ir-lane_pair handoff-ir-obu_top
	@mkdir -p doc/ir
	@for level in lane_pair obu_top; do cp $(HANDOFF_BUILD)/$$level/ir/*.png doc/ir/; done
	@echo "pictures-ir: $$(ls doc/ir/*.png | wc -l) maps in doc/ir"
