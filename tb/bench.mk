# Top-level testbench: one build, one run for each entry of BENCH_RUNS

ifndef SIM_COMPILE
include tools/tools.mk
endif
ifeq ($(origin stamp),undefined)
include stamps.mk
endif

BENCH_BUILD := build/bench
BENCH_JOBS := 4
BENCH_PERIOD_NS := 1.111
BENCH_RUNS := smoke contexts carries limits tiles early_close stalls core_reset reg_reset bist shift workload

BENCH_RTL := rtl/luzon_pkg.sv $(filter-out rtl/luzon_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	sim/fakeram_256x128.sv sim/icg_cell.sv
BENCH_TB := $(addprefix tb/,obu_tb_pkg.sv obu_tb_clock.sv obu_tb_regs.sv obu_tb_links.sv \
	obu_tb_stream.sv obu_tb_ports.sv obu_tb.sv)
BENCH_PROGRAM := $(BENCH_BUILD)/obj/obu_tb

BENCH_FLAGS := --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps \
	--x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
	--top-module obu_tb --Mdir $(BENCH_BUILD)/obj -o obu_tb

$(BENCH_PROGRAM): $(call stamp,$(BENCH_RTL) $(BENCH_TB) tb/bench.mk)
	@mkdir -p $(BENCH_BUILD)
	@echo "bench: building $(BENCH_PROGRAM)"
	@$(SIM_COMPILE) $(BENCH_FLAGS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_BUILD)/build.log 2>&1 \
		|| { grep -E '^%Error' $(BENCH_BUILD)/build.log | head -20; echo "bench: build failed, see $(BENCH_BUILD)/build.log"; exit 1; }

# A run passes when it exits 0, prints no BENCH FAIL or simulator error, and its
# last line apart from the simulator's own report and FIGURE lines is BENCH PASS.
.PHONY: bench
bench: $(BENCH_PROGRAM)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_BUILD)/$$run.log; \
		start=$$(date +%s.%N); \
		$(BENCH_PROGRAM) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		code=$$?; \
		seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
		last=$$(grep -v -E '^(- |FIGURE )' $$log | grep -v -E '^[[:space:]]*$$' | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
			passed=$$((passed + 1)); verdict=pass; \
		else \
			failed=$$((failed + 1)); verdict="FAIL ($$(grep -m 1 -E '^ERROR|BENCH FAIL|%Error|%Fatal' $$log | cut -c 1-160))"; \
		fi; \
		printf 'bench: %-12s %6.1f s  %s\n' $$run $$seconds "$$verdict"; \
		grep '^FIGURE ' $$log | sed 's/^/bench:   /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
