# Packer unit testbench

ifeq ($(origin stamp),undefined)
include stamps.mk
endif

PACKER_BUILD := build/packer
PACKER_THREADS := 4
PACKER_RTL := rtl/luzon_pkg.sv rtl/packer_resolver.sv rtl/packer_reader.sv rtl/packer_output.sv \
	rtl/top_packer.sv
PACKER_TB := tb/packer/packer_tb.sv
PACKER_BIN := $(PACKER_BUILD)/obj/packer_tb
# core reset 1 to 11 cycles after a group's last size report
PACKER_RESET_DELAYS := 1 2 3 4 5 6 7 8 9 10 11
PACKER_SCENARIOS := one_group groups order early drops mixed stall $(addprefix core_reset_,$(PACKER_RESET_DELAYS))
PACKER_CASES := $(notdir $(patsubst %/expect.hex,%,$(wildcard tests/cases/*/expect.hex)))

# backpressure: percent of cycles with out_ready high
PACKER_READY := 100 55 15

.PHONY: packer packer-lint packer-4state

$(PACKER_BIN): $(call stamp,$(PACKER_RTL) $(PACKER_TB))
	@mkdir -p $(PACKER_BUILD)
	$(SIM_COMPILE) --binary --timing --assert -Wno-fatal -j $(PACKER_THREADS) \
		--Mdir $(PACKER_BUILD)/obj --top-module packer_tb -o packer_tb $(PACKER_RTL) $(PACKER_TB) \
		> $(PACKER_BUILD)/compile.log 2>&1 || (tail -30 $(PACKER_BUILD)/compile.log; exit 1)

packer-lint:
	$(SIM_COMPILE) --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PROCASSINIT --top-module top_packer $(PACKER_RTL)

packer: $(PACKER_BIN)
	@passed=0; failed=0; \
	for scenario in $(PACKER_SCENARIOS); do \
	  python3 tb/packer/packer_stimulus.py --scenario $$scenario --out $(PACKER_BUILD)/$$scenario || exit 1; \
	done; \
	for case in $(PACKER_CASES); do \
	  python3 tb/packer/packer_stimulus.py --case tests/cases/$$case --out $(PACKER_BUILD)/case_$$case \
	    || { echo "case $$case: stimulus failed"; failed=$$((failed + 1)); }; \
	done; \
	for folder in $(PACKER_SCENARIOS) $(addprefix case_,$(PACKER_CASES)); do \
	  test -f $(PACKER_BUILD)/$$folder/meta.hex || continue; \
	  for ready in $(PACKER_READY); do \
	    log=$(PACKER_BUILD)/$$folder.ready$$ready.log; \
	    ./$(PACKER_BIN) +case=$(PACKER_BUILD)/$$folder +ready=$$ready > $$log 2>&1; \
	    if [ $$? -eq 0 ] && grep -q '^PACKER PASS' $$log && ! grep -q -E 'PACKER ERROR|Assertion failed|%Error' $$log; then \
	      passed=$$((passed + 1)); echo "pass $$folder ready $$ready%: $$(grep 'group latency' $$log | sed 's/^packer_tb: //')"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL $$folder ready $$ready% (see $$log)"; \
	    fi; \
	  done; \
	done; \
	echo "packer: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# four-state runs of two scenarios
packer-4state:
	@mkdir -p $(PACKER_BUILD)
	@failed=0; \
	for scenario in drops groups; do \
	  python3 tb/packer/packer_stimulus.py --scenario $$scenario --out $(PACKER_BUILD)/$$scenario || exit 1; \
	  log=$(PACKER_BUILD)/$$scenario.4state.log; \
	  $(SIM) $(PACKER_RTL) $(PACKER_TB) --top packer_tb +case=$(PACKER_BUILD)/$$scenario +ready=70 > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q '^PACKER PASS' $$log && ! grep -q -E 'PACKER ERROR|ERROR:' $$log; then \
	    echo "pass $$scenario four-state"; else echo "FAIL $$scenario four-state (see $$log)"; failed=1; fi; \
	done; \
	test $$failed -eq 0
