# Drop at the partition pins of the top

DROP_PINS_BUILD ?= $(CHECKS_BUILD)/drop_pins
DROP_PINS_GRID ?= $(DROP_PINS_BUILD)/grid
DROP_PINS_DB ?= $(CHECKS_TOP_RESULTS)/6_final.odb
DROP_PINS_PARTITION_RUN ?= $(SIGNOFF_OUT)/drop_lane_pair
DROP_PINS_RC ?= $(PLATFORM_DIR)/setRC.tcl flow/scripts/obu_top_supply_rc.tcl
DROP_PINS_LIBS ?= $(filter-out %/fakeram_256x128.lib,$(CHECKS_LIBS_typical)) $(IR_PAIR_VIEW)
DROP_PINS_SDC ?= constraints/obu_top_func.sdc

# Power of each partition: its drop run's, unless given in mW
DROP_PINS_PARTITION_MW ?=

# Power of the top's own cells: the instance table of the top's drop run;
# "liberty" for their Liberty power at the SDC's clocks with the default
# activity, or "none" on a floorplan, whose cells are not on the rails yet.
# DROP_PINS_CELLS_MW scales their total to a given figure.
DROP_PINS_CELL_POWER ?= $(SIGNOFF_OUT)/drop_obu_top/power/instances.tsv
DROP_PINS_CELLS_MW ?=

drop_pins_run_mw = $$(sed -n 's/^macro_mw\.lane_pair *= *//p' $(DROP_PINS_PARTITION_RUN)/partition_power.toml)
drop_pins_partition_mw = $(if $(DROP_PINS_PARTITION_MW),$(DROP_PINS_PARTITION_MW),$(drop_pins_run_mw))
drop_pins_judge = python3 checks/drop_pins.py $(DROP_PINS_GRID) --partition-run $(DROP_PINS_PARTITION_RUN) \
  --volts $(IR_SUPPLY_VOLTS) --limit $(IR_TOP_LIMIT_PCT) --scale $(IR_SCALE) \
  $(if $(DROP_PINS_PARTITION_MW),--partition-mw $(DROP_PINS_PARTITION_MW)) \
  $(if $(DROP_PINS_CELLS_MW),--cells-mw $(DROP_PINS_CELLS_MW)) --out $(DROP_PINS_BUILD) --title "$(DROP_PINS_DB)"

.PHONY: check-drop-pins drop-pins-grid drop-pins-judge selftest-drop-pins

# The sign-off command's drop check draws each partition's whole current at
# one node at its centre. Here the grid is fed at its bumps and each
# partition draws at its own supply pins, as its drop run's current map
# gives it, and the top's share is judged at those pins and at its cells.
check-drop-pins:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) drop-pins-grid
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) drop-pins-judge

# The router's session: the grid's network for each rail, with the bumps
# as its sources
drop-pins-grid:
	$(call require,$(DROP_PINS_DB) $(DROP_PINS_PARTITION_RUN)/partition_power.toml $(IR_PAIR_VIEW) \
	  $(filter-out none liberty,$(DROP_PINS_CELL_POWER)))
	@rm -rf $(DROP_PINS_GRID)
	@checks/run_session.sh "drop_pins grid" $(DROP_PINS_BUILD)/grid.log \
	  $(call checks_pnr,checks/drop_pins.tcl,CHECK_DB=$(DROP_PINS_DB) CHECK_LIBS="$(DROP_PINS_LIBS)" \
	  CHECK_RC_SCRIPTS="$(DROP_PINS_RC)" CHECK_OUT=$(DROP_PINS_GRID) CHECK_VOLTS=$(IR_SUPPLY_VOLTS) \
	  CHECK_PARTITION_MW=$(drop_pins_partition_mw) CHECK_CELL_POWER=$(DROP_PINS_CELL_POWER) \
	  CHECK_SDC=$(DROP_PINS_SDC) CHECK_BUMP_SCRIPT=flow/scripts/bump_sources.py)

# The judge on a written grid, then a map of each rail's pins at 1.25 times
# the power
drop-pins-judge:
	$(call require,$(DROP_PINS_GRID)/VDD.sp $(DROP_PINS_GRID)/VSS.sp)
	@$(drop_pins_judge)
	@for net in VDD VSS; do \
	  rail=$$([ $$net = VDD ] && echo $(IR_SUPPLY_VOLTS) || echo 0); \
	  tclsh checks/ir_map.tcl $(DROP_PINS_BUILD)/$$net.voltage.csv $$rail $(IR_SUPPLY_VOLTS) $(IR_TOP_LIMIT_PCT) \
	    $(IR_SCALE) "obu_top $$net at the partition pins" $(DROP_PINS_BUILD)/obu_top.$$net.pins.png || exit 1; \
	done

# Self-test: the grid and judge pass on the inputs as they are, then the
# judge fails on the same grid with every partition's map and power ten
# times larger, with a garbled line in the VDD map and with the VSS map
# missing
DROP_PINS_SELFTEST = $(SELFTEST_BUILD)/drop_pins
selftest-drop-pins:
	$(call require,$(DROP_PINS_PARTITION_RUN)/ir/VDD.current.csv $(DROP_PINS_PARTITION_RUN)/ir/VSS.current.csv \
	  $(DROP_PINS_PARTITION_RUN)/partition_power.toml)
	@echo "selftest drop-pins-good: running"
	@mkdir -p $(DROP_PINS_SELFTEST)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-drop-pins \
	  DROP_PINS_BUILD=$(DROP_PINS_SELFTEST)/good > $(DROP_PINS_SELFTEST)/good.log 2>&1 \
	  && grep -q '^drop_pins: pass$$' $(DROP_PINS_SELFTEST)/good.log; then \
	  echo "selftest drop-pins-good: pass, the inputs as they are pass:"; \
	  grep -E '^drop_pins: (VDD|VSS): (pass|FAIL)' $(DROP_PINS_SELFTEST)/good.log | sed 's/^/  /'; \
	else \
	  echo "selftest drop-pins-good: FAIL, see $(DROP_PINS_SELFTEST)/good.log"; \
	  tail -5 $(DROP_PINS_SELFTEST)/good.log; exit 1; \
	fi
	@rm -rf $(DROP_PINS_SELFTEST)/hot $(DROP_PINS_SELFTEST)/garbled $(DROP_PINS_SELFTEST)/no_map
	@mkdir -p $(DROP_PINS_SELFTEST)/hot/ir $(DROP_PINS_SELFTEST)/garbled/ir $(DROP_PINS_SELFTEST)/no_map/ir
	@for net in VDD VSS; do \
	  awk -F, 'BEGIN { OFS = "," } NR > 1 { $$7 = sprintf("%.4e", 10 * $$7) } { print }' \
	    $(DROP_PINS_PARTITION_RUN)/ir/$$net.current.csv > $(DROP_PINS_SELFTEST)/hot/ir/$$net.current.csv; \
	done
	@awk '/^macro_mw/ { $$3 = 10 * $$3 } { print }' $(DROP_PINS_PARTITION_RUN)/partition_power.toml \
	  > $(DROP_PINS_SELFTEST)/hot/partition_power.toml
	@awk 'NR == 5 { $$0 = "M1,1.0980,garbled" } { print }' $(DROP_PINS_PARTITION_RUN)/ir/VDD.current.csv \
	  > $(DROP_PINS_SELFTEST)/garbled/ir/VDD.current.csv
	@cp $(DROP_PINS_PARTITION_RUN)/ir/VSS.current.csv $(DROP_PINS_SELFTEST)/garbled/ir/
	@cp $(DROP_PINS_PARTITION_RUN)/ir/VDD.current.csv $(DROP_PINS_SELFTEST)/no_map/ir/
	@for run in garbled no_map; do cp $(DROP_PINS_PARTITION_RUN)/partition_power.toml $(DROP_PINS_SELFTEST)/$$run/; done
	$(call expect_failure,drop-pins-hot,drop-pins-judge DROP_PINS_GRID=$(DROP_PINS_SELFTEST)/good/grid \
	  DROP_PINS_PARTITION_RUN=$(DROP_PINS_SELFTEST)/hot,drop_pins: VSS: FAIL)
	$(call expect_failure,drop-pins-garbled,drop-pins-judge DROP_PINS_GRID=$(DROP_PINS_SELFTEST)/good/grid \
	  DROP_PINS_PARTITION_RUN=$(DROP_PINS_SELFTEST)/garbled,unparsed line 5 of .*/VDD.current.csv)
	$(call expect_failure,drop-pins-no-map,drop-pins-judge DROP_PINS_GRID=$(DROP_PINS_SELFTEST)/good/grid \
	  DROP_PINS_PARTITION_RUN=$(DROP_PINS_SELFTEST)/no_map,missing input: .*/VSS.current.csv)
