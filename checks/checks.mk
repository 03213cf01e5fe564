# The project's own sign-off checks

ifeq ($(origin SIM),undefined)
include tools/tools.mk
endif
include tools/checks_tools.mk
ifeq ($(origin stamp),undefined)
include stamps.mk
endif

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= build/flow
SIGNOFF_OUT ?= build/signoff
CHECKS_BUILD ?= build/checks
ifeq ($(origin gate_libs),undefined)
include flow/clock_gate_liberty.mk
endif

# Final results of both levels
CHECKS_PAIR_RESULTS ?= $(FLOW_BUILD)/lane_pair/results/asap7/lane_pair/base
# The top's final layout is the base variant; FINAL_VARIANT_obu_top=eco
# checks a layout made by the ECO stage
FINAL_VARIANT_obu_top ?= base
CHECKS_TOP_RESULTS ?= $(FLOW_BUILD)/obu_top/results/asap7/obu_top/$(FINAL_VARIANT_obu_top)
CHECKS_PAIR_NETLIST ?= $(CHECKS_PAIR_RESULTS)/6_final.v
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_RESULTS)/6_final.v
CHECKS_CHAINS ?= $(FLOW_BUILD)/obu_top/scan_chains.json

.PHONY: own-checks checks-selftest check-shift-sim check-reset-sim check-bist-sim

# Fail where an input is missing, naming it
# $(call require,FILES)
define require
	@for file in $(1); do \
	  [ -s "$$file" ] || { echo "missing input: $$file"; exit 1; }; \
	done
endef

# Run a simulation with its output shown and kept, then judge the log by the
# exit code and the pass line that the testbench prints last
# $(call run_logged,COMMAND,LOG)
define run_logged
	@mkdir -p $(dir $(2))
	@{ $(1); echo "exit code $$?"; } 2>&1 | tee $(2) | grep -v -E '$(CHECKS_SIM_QUIET)|^exit code'
endef

# $(call judge,LOG,PASS_LINE)
define judge
	@grep -q '^exit code 0$$' $(1) && grep -q '^$(2)' $(1) \
	  || { echo "FAIL: see $(1)"; exit 1; }
endef

# The router's sessions show only the checks' own lines
export CHECKS_QUIET = $(CHECKS_PNR_QUIET)

# Cell models for the simulator. The kit ships RVT models only, so the LVT
# and SLVT cells are the same models under their own names. Flops get a
# clock-to-output delay of 10 ps, so that a flop behind more buffers of the
# zero-delay clock tree can never take the value that its neighbour took
# in the same time step.
CHECKS_MODELS = $(CHECKS_BUILD)/models
CHECKS_CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
$(CHECKS_MODELS)/models.f: $(call stamp,checks/checks.mk)
	@mkdir -p $(CHECKS_MODELS)
	@rm -f $(CHECKS_MODELS)/*.v
	@for file in $(filter-out %/dff.v,$(wildcard $(CHECKS_CELL_MODELS)/*.v)); do \
	  for flavour in R L SL; do \
	    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	      -e 's/^(\s*)buf \((QN?), /\1buf #(0.01) (\2, /' \
	      $$file > $(CHECKS_MODELS)/$$flavour.$$(basename $$file); \
	  done; \
	done
	@ls $(CHECKS_MODELS)/*.v > $@
	@echo "models: $$(wc -l < $@) cell model files in $(CHECKS_MODELS)"

# Scan shift through every chain, partitions and top together
SHIFT_BUILD = $(CHECKS_BUILD)/shift
SHIFT_PAIR_NETLIST ?= $(CHECKS_PAIR_NETLIST)
SHIFT_TOP_NETLIST ?= $(CHECKS_TOP_NETLIST)
SHIFT_CHAINS ?= $(CHECKS_CHAINS)
check-shift-sim: $(CHECKS_MODELS)/models.f
	$(call require,$(SHIFT_PAIR_NETLIST) $(SHIFT_TOP_NETLIST) $(SHIFT_CHAINS))
	@mkdir -p $(SHIFT_BUILD)
	@tclsh checks/chain_bench.tcl $(SHIFT_CHAINS) $(SHIFT_BUILD)/chains.svh
	@{ cat $<; echo sim/fakeram_256x128.sv; echo $(SHIFT_PAIR_NETLIST); echo $(SHIFT_TOP_NETLIST); \
	  echo checks/shift_tb.sv; } > $(SHIFT_BUILD)/files.f
	@echo "shift: $(SHIFT_TOP_NETLIST) with $(SHIFT_PAIR_NETLIST)"
	$(call run_logged,$(call checks_sim,shift_tb,$(SHIFT_BUILD)/files.f,$(SHIFT_BUILD),),$(SHIFT_BUILD)/shift.log)
	$(call judge,$(SHIFT_BUILD)/shift.log,SHIFT PASS)

# Four-state run in functional mode: no control output unknown after reset
RESET_BUILD = $(CHECKS_BUILD)/reset
RESET_ARGS ?=
check-reset-sim: $(CHECKS_MODELS)/models.f
	$(call require,$(CHECKS_PAIR_NETLIST) $(CHECKS_TOP_NETLIST))
	@mkdir -p $(RESET_BUILD)
	@{ cat $<; echo sim/fakeram_256x128.sv; echo $(CHECKS_PAIR_NETLIST); echo $(CHECKS_TOP_NETLIST); \
	  echo checks/netlist_tb.sv; } > $(RESET_BUILD)/files.f
	$(call run_logged,$(call checks_sim,netlist_tb,$(RESET_BUILD)/files.f,$(RESET_BUILD),+test=reset $(RESET_ARGS)),$(RESET_BUILD)/reset.log)
	$(call judge,$(RESET_BUILD)/reset.log,NETLIST PASS)

# Memory BIST: every macro passes, and a stuck bit in one macro is found
# and named. Macro 8p+m is macro m of u_pair_p (interface guide, "Memory
# BIST"), so 46 is lane 1's low tile buffer in u_pair_5.
BIST_BUILD = $(CHECKS_BUILD)/bist
BIST_FAULT_MACRO ?= 46
BIST_FAULT_WORD ?= 90
BIST_FAULT_BIT ?= 77
BIST_FAULT_VALUE ?= 0
BIST_CLEAN_MODEL ?= sim/fakeram_256x128.sv
BIST_CLEAN_ARGS ?=
bist_banks = u_cdf_lo u_cdf_hi u_tile_lo u_tile_hi
bist_fault_args = +bist_expect=$(BIST_FAULT_MACRO) +bist_stuck_pair=u_pair_$(shell expr $(BIST_FAULT_MACRO) / 8) \
  +bist_stuck_macro=u_lane_$(shell expr $(BIST_FAULT_MACRO) % 8 / 4)/$(word $(shell expr $(BIST_FAULT_MACRO) % 4 + 1),$(bist_banks))/u_macro \
  +bist_stuck_word=$(BIST_FAULT_WORD) +bist_stuck_bit=$(BIST_FAULT_BIT) +bist_stuck_value=$(BIST_FAULT_VALUE)

check-bist-sim: $(CHECKS_MODELS)/models.f
	$(call require,$(CHECKS_PAIR_NETLIST) $(CHECKS_TOP_NETLIST))
	@mkdir -p $(BIST_BUILD)
	@{ cat $<; echo $(BIST_CLEAN_MODEL); echo $(CHECKS_PAIR_NETLIST); echo $(CHECKS_TOP_NETLIST); \
	  echo checks/netlist_tb.sv; } > $(BIST_BUILD)/clean.f
	@{ cat $<; echo checks/fakeram_256x128_stuck.sv; echo $(CHECKS_PAIR_NETLIST); echo $(CHECKS_TOP_NETLIST); \
	  echo checks/netlist_tb.sv; } > $(BIST_BUILD)/fault.f
	@echo "bist: every macro as built"
	$(call run_logged,$(call checks_sim,netlist_tb,$(BIST_BUILD)/clean.f,$(BIST_BUILD),+test=bist $(BIST_CLEAN_ARGS)),$(BIST_BUILD)/clean.log)
	$(call judge,$(BIST_BUILD)/clean.log,NETLIST PASS)
	@echo "bist: macro $(BIST_FAULT_MACRO) with bit $(BIST_FAULT_BIT) of word $(BIST_FAULT_WORD) stuck at $(BIST_FAULT_VALUE)"
	$(call run_logged,$(call checks_sim,netlist_tb,$(BIST_BUILD)/fault.f,$(BIST_BUILD),+test=bist $(bist_fault_args)),$(BIST_BUILD)/fault.log)
	$(call judge,$(BIST_BUILD)/fault.log,NETLIST PASS)
	@[ "$$(grep -c '^fakeram: bit' $(BIST_BUILD)/fault.log)" = 1 ] \
	  || { echo "FAIL: the stuck bit was not placed in exactly one macro"; exit 1; }

# Liberty of a corner: the kit's three flavours and the SRAM
CHECKS_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
checks_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(CHECKS_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(CHECKS_LIB_DIR)/fakeram_256x128.lib
CHECKS_LIBS_slow = $(call checks_libs,SS)
CHECKS_LIBS_fast = $(call checks_libs,FF)
CHECKS_LIBS_typical = $(call checks_libs,TT)

# The sign-off command's export of each level, and its parasitics of each
# corner, which it names as the kit does
CHECKS_SPEF_slow = SS
CHECKS_SPEF_fast = FF
FLAT_PAIR_NETLIST ?= $(SIGNOFF_OUT)/lane_pair/layout/final.v
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/obu_top/layout/final.v
FLAT_PAIR_PARASITICS ?= $(SIGNOFF_OUT)/lane_pair/parasitics
FLAT_TOP_PARASITICS ?= $(SIGNOFF_OUT)/obu_top/parasitics
flat_environment = CHECK_LIBS="$(call gate_libs,$(CHECKS_LIBS_$(1)))" CHECK_PAIR_NETLIST=$(FLAT_PAIR_NETLIST) \
  CHECK_TOP_NETLIST=$(FLAT_TOP_NETLIST) CHECK_PAIR_SPEF=$(FLAT_PAIR_PARASITICS)/$(CHECKS_SPEF_$(1)).spef \
  CHECK_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(CHECKS_SPEF_$(1)).spef CHECK_CORNER=$(1) CHECK_UNTIMED=$(CHECKS_UNTIMED)
flat_gate_libs = $(call gate_mended,$(foreach corner,$(CHECKS_CORNERS),$(CHECKS_LIBS_$(corner))))

# Registers that a mode leaves untimed on purpose, each with its reason
CHECKS_UNTIMED ?= checks/untimed_registers.tsv

.PHONY: check-flat-timing check-clock-tree check-vt-mix check-scan-chains check-ir-drop check-utilization

CHECKS_MODES ?= func shift bist
CHECKS_CORNERS ?= slow fast

# Flat timing, both levels with each copy's parasitics, every mode and corner.
# It runs in OpenSTA: in shift mode the router's timer kept a clock gating
# check of reg_clk at the register clock mux (-911 ps) and the scan flops'
# data paths from out_ready, which the mode's case analysis turns off and
# the sign-off timing does not report (obu_top-19). The three modes of a
# corner run side by side.
FLAT_BUILD = $(CHECKS_BUILD)/flat
FLAT_STA ?= sta
checks_sta = env $(2) $(FLAT_STA) -no_init -exit -threads $(CHECKS_THREADS) $(1)
FLAT_SDC ?= constraints/obu_top_MODE.sdc
check-flat-timing: $(flat_gate_libs)
	$(call require,$(CHECKS_UNTIMED) $(FLAT_PAIR_NETLIST) $(FLAT_TOP_NETLIST) $(foreach corner,$(CHECKS_CORNERS),\
	  $(FLAT_PAIR_PARASITICS)/$(CHECKS_SPEF_$(corner)).spef $(FLAT_TOP_PARASITICS)/$(CHECKS_SPEF_$(corner)).spef))
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_BUILD)/failed.txt
	@$(foreach corner,$(CHECKS_CORNERS),\
	sessions=""; \
	$(foreach mode,$(CHECKS_MODES),\
	{ checks/run_session.sh "flat_timing $(corner) $(mode)" $(FLAT_BUILD)/$(mode).$(corner).log \
	  $(call checks_sta,checks/flat_timing.tcl,$(call flat_environment,$(corner)) CHECK_MODE=$(mode) \
	  CHECK_SDC=$(subst MODE,$(mode),$(FLAT_SDC)) CHECK_REPORTS=$(FLAT_BUILD)) \
	  || echo "$(corner)/$(mode)" >> $(FLAT_BUILD)/failed.txt; } & sessions="$$sessions $$!";) \
	wait $$sessions;) \
	echo "flat_timing: summary"; \
	grep -h "setup WNS" $(FLAT_BUILD)/*.log | sed 's/^/  /'; \
	if [ -s $(FLAT_BUILD)/failed.txt ]; then echo "flat_timing: FAIL in" $$(cat $(FLAT_BUILD)/failed.txt); exit 1; fi; \
	echo "flat_timing: pass in every mode at every corner"

# One clock gate and its flop in OpenSTA, with the gate held open and held
# shut by case analysis: held open it must pass the clock, held shut never
CLOCK_GATE_CASES_LIB ?= $(CHECKS_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
.PHONY: check-clock-gate
check-clock-gate: $(call gate_mended,$(CLOCK_GATE_CASES_LIB))
	@checks/run_session.sh clock_gate_cases $(CHECKS_BUILD)/clock_gate/cases.log \
	  $(call checks_sta,checks/clock_gate_cases.tcl,CHECK_LIBS="$(call gate_libs,$(CLOCK_GATE_CASES_LIB))" \
	  CHECK_NETLIST=checks/clock_gate_flop.v)

# Core clock insertion and skew through the hierarchy, and their split
CLOCK_BUILD = $(CHECKS_BUILD)/clock
CLOCK_LIMITS = CHECK_INSERTION_PS=600 CHECK_SKEW_PS=100 CHECK_TOP_INSERTION_PS=300 CHECK_TOP_SKEW_PS=40 \
  CHECK_PARTITION_INSERTION_PS=270 CHECK_PARTITION_SKEW_PS=50
check-clock-tree: $(flat_gate_libs)
	$(call require,$(CHECKS_UNTIMED) $(FLAT_PAIR_NETLIST) $(FLAT_TOP_NETLIST) $(foreach corner,$(CHECKS_CORNERS),\
	  $(FLAT_PAIR_PARASITICS)/$(CHECKS_SPEF_$(corner)).spef $(FLAT_TOP_PARASITICS)/$(CHECKS_SPEF_$(corner)).spef))
	@failed=""; \
	$(foreach corner,$(CHECKS_CORNERS),\
	checks/run_session.sh "clock_tree $(corner)" $(CLOCK_BUILD)/$(corner).log \
	  $(call checks_pnr,checks/clock_tree.tcl,$(call flat_environment,$(corner)) $(CLOCK_LIMITS) \
	  CHECK_SDC=$(subst MODE,func,$(FLAT_SDC))) || failed="$$failed $(corner)";) \
	[ -z "$$failed" ] || { echo "clock_tree: FAIL at$$failed"; exit 1; }; \
	echo "clock_tree: pass at every corner"

# Vt mix over every level
VT_SLVT_LIMIT_PCT = 28
check-vt-mix:
	$(call require,$(CHECKS_PAIR_NETLIST) $(CHECKS_TOP_NETLIST))
	@tclsh checks/vt_mix.tcl $(CHECKS_TOP_NETLIST) $(CHECKS_PAIR_NETLIST) $(VT_SLVT_LIMIT_PCT)

# Scan chains: count, balance, route and phases, and their ends
CHAIN_BUILD = $(CHECKS_BUILD)/chains
CHECKS_PAIR_CHAINS ?= $(FLOW_BUILD)/lane_pair/scan_chains.json
CHECKS_SYNCHRONIZERS = rtl/sync_2ff.sv rtl/reset_sync.sv
check-scan-chains:
	$(call require,$(CHECKS_CHAINS) $(CHECKS_PAIR_CHAINS) $(CHECKS_PAIR_NETLIST) $(CHECKS_TOP_NETLIST))
	@mkdir -p $(CHAIN_BUILD)
	@tclsh checks/scan_chains.tcl $(CHECKS_CHAINS) $(CHECKS_PAIR_CHAINS) $(CHECKS_TOP_NETLIST) $(CHECKS_PAIR_NETLIST) \
	  $(CHAIN_BUILD)/cells.txt $(CHECKS_SYNCHRONIZERS)
	@checks/run_session.sh chain_clocks $(CHAIN_BUILD)/chain_clocks.log \
	  $(call checks_pnr,checks/chain_clocks.tcl,CHECK_LIBS="$(CHECKS_LIBS_slow)" CHECK_PAIR_NETLIST=$(CHECKS_PAIR_NETLIST) \
	  CHECK_TOP_NETLIST=$(CHECKS_TOP_NETLIST) CHECK_SDC=$(subst MODE,shift,$(FLAT_SDC)) CHECK_CELLS=$(CHAIN_BUILD)/cells.txt)

# The partitions' scan outputs on core_clk, bounded by the constraints to
# one shift period in func and bist mode: every load behind them must be a
# scan input that the mode's case analysis deselects
SCAN_EXCEPTION_MODES ?= func bist
.PHONY: check-scan-exceptions
check-scan-exceptions:
	$(call require,$(CHECKS_TOP_NETLIST) $(CHECKS_PAIR_RESULTS)/lane_pair_slow.lib)
	@failed=""; \
	for mode in $(SCAN_EXCEPTION_MODES); do \
	  checks/run_session.sh "scan_exceptions $$mode" $(CHECKS_BUILD)/scan_exceptions/$$mode.log \
	    $(call checks_pnr,checks/scan_exceptions.tcl,CHECK_MODE=$$mode CHECK_TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
	    CHECK_LIBS="$(filter-out %/fakeram_256x128.lib,$(CHECKS_LIBS_slow)) $(CHECKS_PAIR_RESULTS)/lane_pair_slow.lib" \
	    CHECK_SDC=$(subst MODE,$$mode,$(FLAT_SDC))) || failed="$$failed $$mode"; \
	done; \
	[ -z "$$failed" ] || { echo "scan_exceptions: FAIL in$$failed"; exit 1; }; \
	echo "scan_exceptions: pass"

# Static IR drop of the shift workload at both levels, and the maps of both
# workloads. The sign-off command judges the functional workload and leaves
# its voltage files, which are only drawn here. The limits are the shares
# at the measured power, 0.6% in a partition and 1.8% at the top. The maps
# show the drop at 1.25 times the power, red at 1.25 times the limit.
IR_BUILD = $(CHECKS_BUILD)/ir
IR_PAIR_DB ?= $(CHECKS_PAIR_RESULTS)/6_final.odb
IR_TOP_DB ?= $(CHECKS_TOP_RESULTS)/6_final.odb
IR_TOP_DEF ?= $(CHECKS_TOP_RESULTS)/6_final.def
IR_PAIR_VIEW ?= $(CHECKS_PAIR_RESULTS)/lane_pair_typ.lib
IR_PAIR_SPEF ?= $(wildcard $(SIGNOFF_OUT)/lane_pair/parasitics/TT.spef)
IR_TOP_SPEF ?= $(wildcard $(SIGNOFF_OUT)/obu_top/parasitics/TT.spef)
IR_TOP_RC ?= flow/scripts/obu_top_supply_rc.tcl
IR_FUNC_PAIR ?= $(SIGNOFF_OUT)/lane_pair/ir
IR_FUNC_TOP ?= $(SIGNOFF_OUT)/obu_top/ir
IR_SUPPLY_VOLTS = 0.7
IR_SRAM_IDLE_MW ?= 0.3
IR_SCALE = 1.25
IR_PAIR_LIMIT_PCT = 0.6
IR_TOP_LIMIT_PCT = 1.8
ir_environment = CHECK_VOLTS=$(IR_SUPPLY_VOLTS) CHECK_SRAM_MW=$(IR_SRAM_IDLE_MW) CHECK_SCALE=$(IR_SCALE) \
  CHECK_SDC=constraints/$(1)_shift.sdc CHECK_LEVEL=$(1) CHECK_OUT=$(IR_BUILD)/$(1)

check-ir-drop:
	$(call require,$(IR_PAIR_DB) $(IR_TOP_DB) $(IR_TOP_DEF) $(IR_PAIR_VIEW) $(IR_TOP_RC))
	@failed=""; \
	checks/run_session.sh "ir_drop lane_pair" $(IR_BUILD)/lane_pair.log \
	  $(call checks_pnr,checks/ir_drop.tcl,$(call ir_environment,lane_pair) CHECK_LIBS="$(CHECKS_LIBS_typical)" \
	  CHECK_DB=$(IR_PAIR_DB) CHECK_SPEF=$(IR_PAIR_SPEF) CHECK_RC_SCRIPTS=$(PLATFORM_DIR)/setRC.tcl \
	  CHECK_SHIFT_CLOCK=shift_clk CHECK_SOURCES=ports CHECK_LIMIT_PCT=$(IR_PAIR_LIMIT_PCT)) || failed="$$failed lane_pair"; \
	mkdir -p $(IR_BUILD)/obu_top; \
	python3 flow/scripts/bump_sources.py --csv $(IR_BUILD)/obu_top $(IR_TOP_DEF) || failed="$$failed obu_top/bumps"; \
	checks/run_session.sh "ir_drop obu_top" $(IR_BUILD)/obu_top.log \
	  $(call checks_pnr,checks/ir_drop.tcl,$(call ir_environment,obu_top) \
	  CHECK_LIBS="$(filter-out %/fakeram_256x128.lib,$(CHECKS_LIBS_typical)) $(IR_PAIR_VIEW)" \
	  CHECK_DB=$(IR_TOP_DB) CHECK_SPEF=$(IR_TOP_SPEF) CHECK_RC_SCRIPTS="$(PLATFORM_DIR)/setRC.tcl $(IR_TOP_RC)" \
	  CHECK_SHIFT_CLOCK=shift_clk0 CHECK_SOURCES=bumps CHECK_LIMIT_PCT=$(IR_TOP_LIMIT_PCT) \
	  CHECK_PARTITION_POWER=$(IR_BUILD)/lane_pair/power_w.txt) || failed="$$failed obu_top"; \
	for level in lane_pair obu_top; do \
	  limit=$$([ $$level = lane_pair ] && echo $(IR_PAIR_LIMIT_PCT) || echo $(IR_TOP_LIMIT_PCT)); \
	  functional=$$([ $$level = lane_pair ] && echo $(IR_FUNC_PAIR) || echo $(IR_FUNC_TOP)); \
	  for net in VDD VSS; do \
	    rail=$$([ $$net = VDD ] && echo $(IR_SUPPLY_VOLTS) || echo 0); \
	    tclsh checks/ir_map.tcl $(IR_BUILD)/$$level/$$net.voltage.csv $$rail $(IR_SUPPLY_VOLTS) $$limit $(IR_SCALE) \
	      "$$level $$net, shift workload" $(IR_BUILD)/$$level.$$net.shift.png || failed="$$failed $$level/$$net/shift-map"; \
	    tclsh checks/ir_map.tcl $$functional/$$net.voltage.csv $$rail $(IR_SUPPLY_VOLTS) $$limit $(IR_SCALE) \
	      "$$level $$net, functional workload" $(IR_BUILD)/$$level.$$net.functional.png \
	      || failed="$$failed $$level/$$net/functional-map"; \
	  done; \
	done; \
	[ -z "$$failed" ] || { echo "ir_drop: FAIL in$$failed"; exit 1; }; \
	echo "ir_drop: pass, maps in $(IR_BUILD)"

# Drop on the specification's basis, each level on its own configuration:
# every SRAM macro at 4 mW or more, and power over the longest span with a
# tile open in every lane. The top counts each partition with the power of
# the partition's run, so drop-lane_pair runs first.
SIGNOFF ?= signoff
drop_limit_lane_pair = $(IR_PAIR_LIMIT_PCT)
drop_limit_obu_top = $(IR_TOP_LIMIT_PCT)
drop_figure = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
  $(SIGNOFF_OUT)/drop_$(1)/report.json $(2)

# Show the run's figures and map each rail at 1.25 times its drop, then
# fail where the run failed. The maps are drawn first, since a failing drop
# is where they are needed.
# $(call drop_report,LEVEL)
define drop_report
	@echo "drop $(1): power $$($(call drop_figure,$(1),power_mw)) mW, macros $$($(call drop_figure,$(1),macro_power_mw)) mW," \
	  "drop $$($(call drop_figure,$(1),ir_drop_pct))% (at most $(drop_limit_$(1))%)"
	@for net in VDD VSS; do \
	  rail=$$([ $$net = VDD ] && echo $(IR_SUPPLY_VOLTS) || echo 0); \
	  tclsh checks/ir_map.tcl $(SIGNOFF_OUT)/drop_$(1)/ir/$$net.voltage.csv $$rail $(IR_SUPPLY_VOLTS) $(drop_limit_$(1)) \
	    $(IR_SCALE) "$(1) $$net, specification basis" $(SIGNOFF_OUT)/drop_$(1)/$(1).$$net.png || exit 1; \
	done
	@if grep -q '"verdict": "PARTIAL"' $(SIGNOFF_OUT)/drop_$(1)/report.json; then \
	  echo "drop $(1): pass"; \
	elif grep -q '"verdict": "OPEN"' $(SIGNOFF_OUT)/drop_$(1)/report.json; then \
	  echo "drop $(1): OPEN, not signed off: what failed stands in tb/pending"; \
	else \
	  echo "drop $(1): FAIL, see $(SIGNOFF_OUT)/drop_$(1)/report.json"; exit 1; \
	fi
endef

.PHONY: drop drop-lane_pair drop-obu_top
drop:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) drop-lane_pair
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) drop-obu_top

drop-lane_pair:
	-$(SIGNOFF) run signoff/lane_pair_drop.toml --only power,ir -j $(CHECKS_THREADS) --out $(SIGNOFF_OUT)/drop_lane_pair
	$(call drop_report,lane_pair)
	@printf '# Written by make drop-lane_pair\n[power]\nmacro_mw.lane_pair = %s\n' \
	  "$$($(call drop_figure,lane_pair,power_mw))" > $(SIGNOFF_OUT)/drop_lane_pair/partition_power.toml

drop-obu_top:
	$(call require,$(SIGNOFF_OUT)/drop_lane_pair/partition_power.toml)
	-$(SIGNOFF) run signoff/obu_top_drop.toml --only power,ir -j $(CHECKS_THREADS) \
	  -D partition_run=$(SIGNOFF_OUT)/drop_lane_pair --out $(SIGNOFF_OUT)/drop_obu_top
	$(call drop_report,obu_top)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-drop-cells
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-drop-pins

# The sign-off command's drop check draws each partition's whole current at
# one node at the partition's centre, while the partition takes it over its
# supply straps under the top's grid. This check stands in for the top's
# share: the worst drop at the top's own cells in the same run's voltages.
DROP_CELLS_RUN ?= $(SIGNOFF_OUT)/drop_obu_top
.PHONY: check-drop-cells
check-drop-cells:
	python3 checks/drop_cells.py $(DROP_CELLS_RUN) --volts $(IR_SUPPLY_VOLTS) --limit $(IR_TOP_LIMIT_PCT) --scale $(IR_SCALE)

# Utilization by the specification's definition, by the flow's own check,
# on the floorplan where the target is judged, and on the final layout
ifeq ($(origin pnr),undefined)
include tools/flow_tools.mk
endif
UTILIZATION_PAIR_FLOORPLAN ?= $(CHECKS_PAIR_RESULTS)/2_floorplan.odb
UTILIZATION_PAIR_FINAL ?= $(CHECKS_PAIR_RESULTS)/6_final.odb
UTILIZATION_TOP_FINAL ?= $(CHECKS_TOP_RESULTS)/6_final.odb
utilization_run = $(call pnr,$(1),$(FLOW_BUILD)/$(1),run RUN_SCRIPT=$(CURDIR)/flow/checks/floorplan_check.tcl \
  RUN_LOG_NAME_STEM=own_utilization_$(2) CHECK_STAGE=$(2) CHECK_DB=$(abspath $(3)))
check-utilization: THREADS = $(CHECKS_THREADS)
check-utilization:
	$(call require,$(UTILIZATION_PAIR_FLOORPLAN) $(UTILIZATION_PAIR_FINAL) $(UTILIZATION_TOP_FINAL))
	@failed=""; \
	checks/run_session.sh "utilization lane_pair floorplan" $(CHECKS_BUILD)/utilization/lane_pair.floorplan.log \
	  $(call utilization_run,lane_pair,floorplan,$(UTILIZATION_PAIR_FLOORPLAN)) || failed="$$failed lane_pair/floorplan"; \
	checks/run_session.sh "utilization lane_pair final" $(CHECKS_BUILD)/utilization/lane_pair.final.log \
	  $(call utilization_run,lane_pair,place,$(UTILIZATION_PAIR_FINAL)) || failed="$$failed lane_pair/final"; \
	checks/run_session.sh "utilization obu_top final" $(CHECKS_BUILD)/utilization/obu_top.final.log \
	  $(call utilization_run,obu_top,place,$(UTILIZATION_TOP_FINAL)) || failed="$$failed obu_top/final"; \
	[ -z "$$failed" ] || { echo "utilization: FAIL in$$failed"; exit 1; }; \
	echo "utilization: pass"

# Every check, run to the end whatever fails on the way. The first group
# reads only the layouts, the second the sign-off runs' parasitics and drop.
OWN_CHECKS_LAYOUT = check-clock-gate check-shift-sim check-reset-sim check-bist-sim check-vt-mix check-scan-chains check-utilization \
  check-scan-exceptions
OWN_CHECKS_SIGNOFF = check-flat-timing check-clock-tree check-ir-drop
OWN_CHECK_TARGETS = $(OWN_CHECKS_LAYOUT) $(OWN_CHECKS_SIGNOFF)
own-checks:
	@failed=""; \
	for check in $(OWN_CHECK_TARGETS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	echo "== own checks"; \
	for check in $(OWN_CHECK_TARGETS); do \
	  case " $$failed " in *" $$check "*) echo "  $$check: FAIL";; *) echo "  $$check: pass";; esac; \
	done; \
	[ -z "$$failed" ] || exit 1

# Self-test: each check must fail on a deliberately bad input, for the
# reason that the input was made for
SELFTEST_BUILD = $(CHECKS_BUILD)/selftest
selftest_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECKS_BUILD=$(SELFTEST_BUILD)/$(1)

# $(call expect_failure,NAME,MAKE_ARGUMENTS,EXPECTED_LINE)
define expect_failure
	@echo "selftest $(1): running"; \
	mkdir -p $(SELFTEST_BUILD); \
	if $(call selftest_make,$(1)) $(2) > $(SELFTEST_BUILD)/$(1).log 2>&1; then \
	  echo "selftest $(1): FAIL, the check passed a bad input; see $(SELFTEST_BUILD)/$(1).log"; exit 1; \
	elif grep -q -E '$(3)' $(SELFTEST_BUILD)/$(1).log; then \
	  echo "selftest $(1): pass, the check failed as it must:"; \
	  grep -m 3 -E '$(3)' $(SELFTEST_BUILD)/$(1).log | sed 's/^/  /'; \
	else \
	  echo "selftest $(1): FAIL, the check failed for another reason; see $(SELFTEST_BUILD)/$(1).log"; \
	  tail -5 $(SELFTEST_BUILD)/$(1).log; exit 1; \
	fi
endef

SELFTEST_TARGETS = selftest-shift selftest-reset selftest-bist selftest-flat-timing selftest-flat-untimed \
  selftest-clock-gate selftest-clock-tree selftest-vt-mix selftest-scan-chains selftest-ir-drop selftest-utilization \
  selftest-drop-cells selftest-drop-pins selftest-scan-exceptions
.PHONY: $(SELFTEST_TARGETS)

# Shift mode's constraints, where scan_en selects every scan input
selftest-scan-exceptions:
	$(call expect_failure,scan-exceptions,check-scan-exceptions SCAN_EXCEPTION_MODES=shift,whose SE is 1 in shift mode)

# The partition's chain 0 has its cells 100 and 200 swapped in its netlist, so
# every partition's segment 0 has them swapped; the load check fails in each
# chain whose two cells are to hold different bits
selftest-shift:
	$(call require,$(CHECKS_CHAINS) $(CHECKS_PAIR_NETLIST))
	@tclsh checks/bad_inputs.tcl swap $(CHECKS_CHAINS) $(CHECKS_PAIR_NETLIST) $(SELFTEST_BUILD)/swapped/lane_pair.v 0 100 200
	$(call expect_failure,shift,check-shift-sim SHIFT_PAIR_NETLIST=$(SELFTEST_BUILD)/swapped/lane_pair.v,shift: FAIL. after load. chain [0-9]* cell 100 )

# No reset at all
selftest-reset:
	$(call expect_failure,reset,check-reset-sim RESET_ARGS=+no_reset,reset: FAIL. out_valid is)

# A stuck bit in the run that must pass
selftest-bist:
	$(call expect_failure,bist,check-bist-sim BIST_CLEAN_MODEL=checks/fakeram_256x128_stuck.sv \
	  BIST_CLEAN_ARGS="$(filter-out +bist_expect=%,$(bist_fault_args))",bist: FAIL. BIST_FAIL is)

# A clock uncertainty of 2 ns, which no path meets
selftest-flat-timing:
	@mkdir -p $(SELFTEST_BUILD)
	@printf 'source %s\nset_clock_uncertainty -setup 2000 [all_clocks]\n' $(CURDIR)/constraints/obu_top_func.sdc \
	  > $(SELFTEST_BUILD)/uncertain_func.sdc
	$(call expect_failure,flat-timing,check-flat-timing CHECKS_MODES=func CHECKS_CORNERS=slow \
	  FLAT_SDC=$(SELFTEST_BUILD)/uncertain_MODE.sdc,flat_timing: FAIL. slow func has negative slack)

# The kit's clock gates, through which OpenSTA passes no clock where
# scan_en holds them open
selftest-flat-untimed:
	$(call expect_failure,flat-untimed,check-flat-timing CHECKS_MODES=shift CHECKS_CORNERS=slow \
	  CLOCK_GATE_LIBERTY=kit,flat_timing: FAIL. slow shift leaves registers untimed)

selftest-clock-gate:
	$(call expect_failure,clock-gate,check-clock-gate CLOCK_GATE_LIBERTY=kit,clock_gate_cases: FAIL. [0-9]+ cases)

# Forty buffers ahead of u_pair_5's clock pin
selftest-clock-tree:
	$(call require,$(FLAT_TOP_NETLIST))
	@tclsh checks/bad_inputs.tcl clock $(FLAT_TOP_NETLIST) $(SELFTEST_BUILD)/late_clock/obu_top.v u_pair_5 40
	$(call expect_failure,clock-tree,check-clock-tree CHECKS_CORNERS=slow \
	  FLAT_TOP_NETLIST=$(SELFTEST_BUILD)/late_clock/obu_top.v,clock_tree top_skew: FAIL)

# Every RVT cell of the partition made SLVT
selftest-vt-mix:
	$(call require,$(CHECKS_PAIR_NETLIST))
	@tclsh checks/bad_inputs.tcl slvt $(CHECKS_PAIR_NETLIST) $(SELFTEST_BUILD)/slvt/lane_pair.v
	$(call expect_failure,vt-mix,check-vt-mix CHECKS_PAIR_NETLIST=$(SELFTEST_BUILD)/slvt/lane_pair.v,vt_mix: FAIL. SLVT is)

# Chain 0 without its first 100 cells
selftest-scan-chains:
	$(call require,$(CHECKS_CHAINS))
	@tclsh checks/bad_inputs.tcl short $(CHECKS_CHAINS) $(SELFTEST_BUILD)/short/scan_chains.json 0 100
	$(call expect_failure,scan-chains,check-scan-chains CHECKS_CHAINS=$(SELFTEST_BUILD)/short/scan_chains.json,scan_chains balance: FAIL)

# SRAMs drawing 100 mW each while idle
selftest-ir-drop:
	$(call expect_failure,ir-drop,check-ir-drop IR_SRAM_IDLE_MW=100,ir_drop lane_pair/VDD: FAIL)

# The final partition judged as a floorplan, which its cells overfill
selftest-drop-cells:
	@rm -rf $(SELFTEST_BUILD)/hot_cell && mkdir -p $(SELFTEST_BUILD)/hot_cell/ir
	$(call require,$(DROP_CELLS_RUN)/ir/VDD.voltage.csv $(DROP_CELLS_RUN)/ir/VSS.voltage.csv)
	@cp $(DROP_CELLS_RUN)/ir/VDD.voltage.csv $(SELFTEST_BUILD)/hot_cell/ir/
	@awk -F, 'BEGIN { OFS = "," } NR == 2 { $$6 = "0.020" } { print }' $(DROP_CELLS_RUN)/ir/VSS.voltage.csv \
	  > $(SELFTEST_BUILD)/hot_cell/ir/VSS.voltage.csv
	$(call expect_failure,drop-cells,check-drop-cells DROP_CELLS_RUN=$(SELFTEST_BUILD)/hot_cell,drop_cells VSS: FAIL)

selftest-utilization:
	$(call expect_failure,utilization,check-utilization UTILIZATION_PAIR_FLOORPLAN=$(UTILIZATION_PAIR_FINAL),check utilization: FAIL)

checks-selftest:
	@failed=""; \
	for test in $(SELFTEST_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$test || failed="$$failed $$test"; \
	done; \
	[ -z "$$failed" ] || { echo "checks-selftest: FAIL in$$failed"; exit 1; }; \
	echo "checks-selftest: every check failed on its bad input"
