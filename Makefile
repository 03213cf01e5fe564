# Luzon-OBU build, test and sign-off

.DEFAULT_GOAL := help

include tools/tools.mk
include model/model.mk
# The unit benches' source lists name the RTL that each unit held in release
# 1.0. The clock gates added since then need the clock-gate wrapper and the
# kit cell's simulation model beside the unit's own files, so the lists are
# given here, ahead of the bench makefiles, which leave them as set.
CLOCK_GATE_SOURCES := sim/icg_cell.sv rtl/clock_gate.sv
override LANE_RTL := rtl/luzon_pkg.sv sim/fakeram_256x128.sv $(CLOCK_GATE_SOURCES) rtl/sram_256x128.sv \
	rtl/lane_adapt.sv rtl/lane_coder.sv rtl/lane_carry.sv rtl/lane_packer.sv rtl/tile_lane.sv
PAIR_LANE_RTL := $(CLOCK_GATE_SOURCES) rtl/tile_lane.sv $(filter-out rtl/lane_pair.sv,$(wildcard rtl/lane_*.sv))
override REGS_FILES := $(CLOCK_GATE_SOURCES) rtl/sync_2ff.sv rtl/top_reg_port.sv rtl/top_regfile.sv \
	tb/pair/regs_tb.sv
override PACKER_RTL := rtl/luzon_pkg.sv $(CLOCK_GATE_SOURCES) rtl/packer_resolver.sv rtl/packer_reader.sv \
	rtl/packer_output.sv rtl/top_packer.sv

include tb/lane/lane.mk
include tb/pair/pair.mk
include tb/packer/packer.mk
include tb/bench.mk
# Release 1.3's speed grade: the bench runs at the core clock's period
BENCH_PERIOD_NS := 1.000
include flow/flow.mk
include flow/eco.mk
include checks/checks.mk
include checks/drop_pins.mk
include flow/handoff.mk
include flow/handoff_liberty.mk
include flow/handoff_test.mk
include flow/paths.mk

SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff

.PHONY: help units ci ci-signoff ci-early ci-early-lane_pair ci-early-obu_top signoff

help:
	@echo "make model       reference model self-test and test cases"
	@echo "make units       unit benches of the lane, the partition and the packer"
	@echo "make bench       top-level testbench, every run"
	@echo "make place-lane_pair, place-obu_top   synthesis, floorplan and global placement"
	@echo "make own-checks  the project's own sign-off scripts, after a sign-off run"
	@echo "make ci          what CI runs, one step after another (make -j 3 -k ci runs them side by side)"

# unit benches
units: lane-test pair-test packer

# Unit benches for CI: a bench with a listed miss (checks/listed_misses.tsv)
# is reported by name. Any other failure of the bench fails the step.
.PHONY: units-ci
units-ci: pair-test packer
	@rm -f build/lane/cases/*/two_state.log build/lane/cases/*/four_state.log
	@$(MAKE) --no-print-directory lane-test || python3 checks/listed_miss.py lane-test \
	  build/lane/cases/*/two_state.log build/lane/cases/*/four_state.log
	python3 checks/listed_miss.py --self-test

# sign-off checks that need only the sources, on the top. The mutants run
# apart from the rest, so that CI can run them side by side.
.PHONY: ci-signoff-top ci-signoff-mutants
ci-signoff: ci-signoff-top ci-signoff-mutants

ci-signoff-top:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/obu_top.toml --only lock,design,bench,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/ci_obu_top

ci-signoff-mutants:
	$(SIGNOFF) run signoff/obu_top.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_obu_top_mutants

# constraints of every level before routing
ci-early: ci-early-lane_pair ci-early-obu_top

ci-early-lane_pair: place-lane_pair
	$(SIGNOFF) run signoff/lane_pair.toml --early $(FLOW_BUILD)/lane_pair/results/asap7/lane_pair/base/3_place.def \
	  -j $(THREADS) --out $(SIGNOFF_OUT)/early_lane_pair

ci-early-obu_top: synth-obu_top
	$(SIGNOFF) run signoff/obu_top.toml --early $(FLOW_BUILD)/obu_top/synth/obu_top.v \
	  -j $(THREADS) --out $(SIGNOFF_OUT)/early_obu_top

# CI steps, each logged by .ci/step into CI_LOGS. A step runs its own make
# with -j 1, because the flow's stage targets call make on several steps at
# once and would run them side by side. The steps after the partition's
# placement wait for it, so that nothing is built twice.
CI_LOGS ?= build/ci
ci_step = CI_LOGS=$(CI_LOGS) .ci/step $(1) $(MAKE) --no-print-directory -j 1 $(2)
CI_STEPS ?= top-mutants pair-place model units top-signoff top-early pair-early pair-equivalence pair-checks check-test \
  eco-proof
.PHONY: ci-steps ci-step-top-mutants ci-step-pair-place ci-step-model ci-step-units ci-step-top-signoff \
  ci-step-top-early ci-step-pair-early ci-step-pair-equivalence ci-step-pair-checks ci-step-check-test \
  ci-step-eco-proof

# names of the steps, as the table shows them
ci-steps:
	@echo $(CI_STEPS:top-early=top-synth top-early)

ci-step-model:
	@$(call ci_step,model,model-check)

ci-step-units:
	@$(call ci_step,units,units-ci)

ci-step-top-signoff:
	@$(call ci_step,top-signoff,ci-signoff-top)

ci-step-top-mutants:
	@$(call ci_step,top-mutants,ci-signoff-mutants)

ci-step-pair-place:
	@$(call ci_step,pair-place,place-lane_pair)

ci-step-pair-checks: ci-step-pair-place
	@$(call ci_step,pair-checks,placed-check-lane_pair check-lane_pair)

ci-step-pair-equivalence: ci-step-pair-place
	@$(call ci_step,pair-equivalence,equiv-lane_pair)

ci-step-check-test: ci-step-pair-place
	@$(call ci_step,check-test,check-test check-clock-gate selftest-clock-gate)

# The ECO stage's proof on the top's netlist and its refusal of a wrong
# patch, after the partition's placement, whose views the top's synthesis
# reads
ci-step-eco-proof: ci-step-pair-place
	@$(call ci_step,eco-proof,eco-proof eco-proof-selftest)

ci-step-pair-early: ci-step-pair-place
	@$(call ci_step,pair-early,ci-early-lane_pair)

# The top's early run follows its synthesis in the same slot, because make
# would otherwise give the slot to a later step first.
ci-step-top-early: ci-step-pair-place
	@$(call ci_step,top-synth,synth-obu_top)
	@$(call ci_step,top-early,ci-early-obu_top)

ci: $(addprefix ci-step-,$(CI_STEPS))
	@echo "ci: every step passed"
