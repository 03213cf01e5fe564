# Luzon-OBU build, test and sign-off

.DEFAULT_GOAL := help

include tools/tools.mk
include model/model.mk
include tb/lane/lane.mk
include tb/pair/pair.mk
include tb/packer/packer.mk
include tb/bench.mk
include flow/flow.mk
include checks/checks.mk
include flow/handoff.mk
include flow/handoff_liberty.mk
include flow/handoff_test.mk

SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff

.PHONY: help units ci ci-signoff ci-early signoff

help:
	@echo "make model       reference model self-test and test cases"
	@echo "make units       unit benches of the lane, the partition and the packer"
	@echo "make bench       top-level testbench, every run"
	@echo "make place-lane_pair, place-obu_top   synthesis, floorplan and global placement"
	@echo "make own-checks  the project's own sign-off scripts, after a sign-off run"
	@echo "make ci          what CI runs"

# unit benches
units: lane-test pair-test packer

# sign-off checks that need only the sources, on the top
ci-signoff:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/obu_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_obu_top

# constraints of every level before routing
ci-early: place-lane_pair synth-obu_top
	$(SIGNOFF) run signoff/lane_pair.toml --early $(FLOW_BUILD)/lane_pair/results/asap7/lane_pair/base/3_place.def \
	  --out $(SIGNOFF_OUT)/early_lane_pair
	$(SIGNOFF) run signoff/obu_top.toml --early $(FLOW_BUILD)/obu_top/synth/obu_top.v \
	  --out $(SIGNOFF_OUT)/early_obu_top

ci: model-check units ci-signoff ci-flow check-test ci-early
	@echo "ci: every step passed"
