# Tile lane unit tests, run from the repository root

ifndef SIM_COMPILE
include tools/tools.mk
endif
ifeq ($(origin stamp),undefined)
include stamps.mk
endif

PYTHON ?= python3
LANE_THREADS ?= 4
LANE_BUILD := build/lane
LANE_CASES := mixed hazards gaps carry carry_long limits ff_release ff_carry ff_runs

LANE_RTL := rtl/luzon_pkg.sv sim/fakeram_256x128.sv rtl/sram_256x128.sv rtl/lane_adapt.sv rtl/lane_coder.sv \
	rtl/lane_carry.sv rtl/lane_packer.sv rtl/tile_lane.sv
LANE_SOURCES := $(LANE_RTL) tb/lane/tb_lane.sv

.PHONY: lane-test lane-lint lane-stimulus

# luzon_pkg also holds constants of other units, which the lane does not use,
# and the checks' armed flags start at 0 by their declaration on purpose
lane-lint:
	$(SIM_COMPILE) --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PROCASSINIT --top-module tile_lane tb/lane/lint.vlt $(LANE_RTL)

# write the stimulus, then the expected tiles from the reference model
lane-stimulus:
	$(PYTHON) tb/lane/gen_stimulus.py --out $(LANE_BUILD)/cases
	@for name in $(LANE_CASES); do \
		echo "lane-stimulus: model on $$name"; \
		$(PYTHON) model/luzon_model.py lane --words $(LANE_BUILD)/cases/$$name/words.hex \
			--out $(LANE_BUILD)/cases/$$name/expect.hex || exit 1; \
	done

$(LANE_BUILD)/obj/tb_lane: $(call stamp,$(LANE_SOURCES))
	@mkdir -p $(LANE_BUILD)
	$(SIM_COMPILE) --binary --timing --assert -j $(LANE_THREADS) --timescale 1ns/1ps --top-module tb \
		-Mdir $(LANE_BUILD)/obj -o tb_lane $(LANE_SOURCES) > $(LANE_BUILD)/compile.log 2>&1 \
		|| (cat $(LANE_BUILD)/compile.log; exit 1)

$(LANE_BUILD)/files.f: $(call stamp,$(LANE_SOURCES))
	@mkdir -p $(LANE_BUILD)
	@printf '%s\n' $(abspath $(LANE_SOURCES)) > $@

# run every case in the compiled two-state simulation and in the four-state simulation
lane-test: lane-lint lane-stimulus $(LANE_BUILD)/obj/tb_lane $(LANE_BUILD)/files.f
	@failed=0; \
	for name in $(LANE_CASES); do \
		folder=$(LANE_BUILD)/cases/$$name; \
		arguments="+words=$$folder/words.hex +expect=$$folder/expect.hex +meta=$$folder/meta.hex"; \
		echo "lane-test: $$name, two-state"; \
		if $(LANE_BUILD)/obj/tb_lane $$arguments > $$folder/two_state.log 2>&1 \
			&& grep -q "lane tb: PASS" $$folder/two_state.log; then \
			grep "lane tb: [0-9]* tiles\|back to back\|late symbol\|per cycle" $$folder/two_state.log; \
		else \
			echo "lane-test: $$name FAILED in two states, see $$folder/two_state.log"; failed=1; \
		fi; \
		echo "lane-test: $$name, four-state"; \
		if $(SIM) -f $(LANE_BUILD)/files.f --top tb $$arguments > $$folder/four_state.log 2>&1 \
			&& grep -q "lane tb: PASS" $$folder/four_state.log; then \
			echo "lane-test: $$name passed"; \
		else \
			echo "lane-test: $$name FAILED in four states, see $$folder/four_state.log"; failed=1; \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "lane-test: all cases passed"; else echo "lane-test: FAILED"; exit 1; fi
