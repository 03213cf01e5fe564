# Lane pair and top unit benches, run from the repository root

ifeq ($(origin SIM),undefined)
include tools/tools.mk
endif

PAIR_BUILD ?= build/pair
PAIR_JOBS ?= 4

# the lane's own files, whatever its submodules are called
PAIR_LANE_RTL ?= rtl/tile_lane.sv $(filter-out rtl/lane_pair.sv,$(wildcard rtl/lane_*.sv))

PAIR_FILES = rtl/luzon_pkg.sv rtl/clock_mux.sv rtl/sram_256x128.sv sim/fakeram_256x128.sv \
	$(PAIR_LANE_RTL) rtl/lane_pair.sv tb/pair/pair_tb.sv
REGS_FILES = rtl/sync_2ff.sv rtl/top_reg_port.sv rtl/top_regfile.sv tb/pair/regs_tb.sv
PHASE_FILES = rtl/clock_gate.sv sim/icg_cell.sv rtl/top_shift_phase.sv tb/pair/phase_tb.sv

PAIR_SIM_OPTIONS = --timescale 1ns/1ps
PAIR_COMPILE_OPTIONS = --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j $(PAIR_JOBS)

.PHONY: pair-test pair-sim pair-compiled

pair-test: pair-sim pair-compiled

# four-state runs
pair-sim: $(PAIR_FILES) $(REGS_FILES) $(PHASE_FILES)
	@mkdir -p $(PAIR_BUILD)
	@echo "pair-sim: lane_pair, partition 6"
	$(SIM) $(PAIR_SIM_OPTIONS) --top pair_tb -G PairIndex=6 $(PAIR_FILES) > $(PAIR_BUILD)/pair_6.log 2>&1 \
		|| { tail -20 $(PAIR_BUILD)/pair_6.log; exit 1; }
	@grep "passed" $(PAIR_BUILD)/pair_6.log
	@echo "pair-sim: lane_pair, partition 1"
	$(SIM) $(PAIR_SIM_OPTIONS) --top pair_tb -G PairIndex=1 $(PAIR_FILES) > $(PAIR_BUILD)/pair_1.log 2>&1 \
		|| { tail -20 $(PAIR_BUILD)/pair_1.log; exit 1; }
	@grep "passed" $(PAIR_BUILD)/pair_1.log
	@echo "pair-sim: register port and register file"
	$(SIM) $(PAIR_SIM_OPTIONS) --top regs_tb $(REGS_FILES) > $(PAIR_BUILD)/regs.log 2>&1 \
		|| { tail -20 $(PAIR_BUILD)/regs.log; exit 1; }
	@grep "passed" $(PAIR_BUILD)/regs.log
	@echo "pair-sim: shift phase generator"
	$(SIM) $(PAIR_SIM_OPTIONS) --top phase_tb $(PHASE_FILES) > $(PAIR_BUILD)/phase.log 2>&1 \
		|| { tail -20 $(PAIR_BUILD)/phase.log; exit 1; }
	@grep "passed" $(PAIR_BUILD)/phase.log

# compiled two-state runs of the same benches
pair-compiled: $(PAIR_FILES) $(REGS_FILES) $(PHASE_FILES)
	@mkdir -p $(PAIR_BUILD)
	@echo "pair-compiled: building the benches"
	$(SIM_COMPILE) $(PAIR_COMPILE_OPTIONS) --top-module pair_tb -Mdir $(PAIR_BUILD)/pair_tb -o pair_tb \
		$(PAIR_FILES) > $(PAIR_BUILD)/pair_tb.build.log 2>&1 || { tail -20 $(PAIR_BUILD)/pair_tb.build.log; exit 1; }
	$(SIM_COMPILE) $(PAIR_COMPILE_OPTIONS) --top-module regs_tb -Mdir $(PAIR_BUILD)/regs_tb -o regs_tb \
		$(REGS_FILES) > $(PAIR_BUILD)/regs_tb.build.log 2>&1 || { tail -20 $(PAIR_BUILD)/regs_tb.build.log; exit 1; }
	$(SIM_COMPILE) $(PAIR_COMPILE_OPTIONS) --top-module phase_tb -Mdir $(PAIR_BUILD)/phase_tb -o phase_tb \
		$(PHASE_FILES) > $(PAIR_BUILD)/phase_tb.build.log 2>&1 || { tail -20 $(PAIR_BUILD)/phase_tb.build.log; exit 1; }
	@echo "pair-compiled: running"
	$(PAIR_BUILD)/pair_tb/pair_tb > $(PAIR_BUILD)/pair_tb.run.log 2>&1 || { tail -20 $(PAIR_BUILD)/pair_tb.run.log; exit 1; }
	@grep "passed" $(PAIR_BUILD)/pair_tb.run.log
	$(PAIR_BUILD)/regs_tb/regs_tb > $(PAIR_BUILD)/regs_tb.run.log 2>&1 || { tail -20 $(PAIR_BUILD)/regs_tb.run.log; exit 1; }
	@grep "passed" $(PAIR_BUILD)/regs_tb.run.log
	$(PAIR_BUILD)/phase_tb/phase_tb > $(PAIR_BUILD)/phase_tb.run.log 2>&1 || { tail -20 $(PAIR_BUILD)/phase_tb.run.log; exit 1; }
	@grep "passed" $(PAIR_BUILD)/phase_tb.run.log
