# Functional ECO of the top: the patch applied to the base netlist and proved
# equal to the current RTL before any layout work

ECO_PATCH ?= eco/tu_open.patch
ECO_PROOF = $(FLOW_BUILD)/obu_top/eco_proof
OBU_TOP_RESYNTH = $(FLOW_BUILD)/obu_top/synth

$(ECO_PROOF)/patched.v: $(call stamp,$(BASE_NETLIST) $(ECO_PATCH) flow/scripts/eco_patch_netlist.py)
	mkdir -p $(@D)
	python3 flow/scripts/eco_patch_netlist.py $(BASE_NETLIST) $(ECO_PATCH) $@ | tee $(ECO_PROOF)/patch_counts.txt

# Prove the patched base netlist equal to the RTL, with the RTL's synthesis
# as hints
.PHONY: eco-proof
eco-proof: $(ECO_PROOF)/patched.v $(OBU_TOP_RESYNTH)/obu_top.v
	THREADS=$(THREADS) tools/equivalence.sh obu_top $< $(OBU_TOP_RESYNTH)/stages $(ECO_PROOF)/equiv \
	  "$(EQUIV_LIBS) $(abspath $(LANE_PAIR_VIEWS))/lane_pair_placed_slow.lib" lane_pair $(OBU_TOP_RTL)
	@echo "eco-proof: the patched base netlist equals the RTL"

# The proof must fail on a wrong patch: here one without the frame's end
# on its last beat taken
.PHONY: eco-proof-selftest
eco-proof-selftest: $(OBU_TOP_RESYNTH)/obu_top.v
	mkdir -p $(ECO_PROOF)/selftest
	grep -v "^move _29489_/D" $(ECO_PATCH) > $(ECO_PROOF)/selftest/short.patch
	python3 flow/scripts/eco_patch_netlist.py $(BASE_NETLIST) $(ECO_PROOF)/selftest/short.patch \
	  $(ECO_PROOF)/selftest/patched.v
	@if THREADS=$(THREADS) tools/equivalence.sh obu_top $(ECO_PROOF)/selftest/patched.v $(OBU_TOP_RESYNTH)/stages \
	    $(ECO_PROOF)/selftest/equiv "$(EQUIV_LIBS) $(abspath $(LANE_PAIR_VIEWS))/lane_pair_placed_slow.lib" \
	    lane_pair $(OBU_TOP_RTL) > $(ECO_PROOF)/selftest/equiv.log 2>&1; then \
	  echo "eco-proof-selftest: FAIL, the proof passed a patch without the frame's end"; exit 1; \
	fi
	@grep -m 1 "Verdict" $(ECO_PROOF)/selftest/equiv.log
	@echo "eco-proof-selftest: pass, the proof refused the short patch"

# ECO of the top's routed base layout, written as the layout variant eco:
# the patch mapped onto the base's spare cells, its nets routed again, then
# the finishing stages' report, parasitics and GDS
ECO_RESULTS = $(FLOW_BUILD)/obu_top/results/asap7/obu_top/eco
ECO_LOGS = $(FLOW_BUILD)/obu_top/logs/asap7/obu_top/eco
ECO_REPORTS = $(FLOW_BUILD)/obu_top/reports/asap7/obu_top/eco

$(ECO_RESULTS)/6_1_fill.odb: $(obu_top_RESULTS)/6_final.def $(ECO_PROOF)/patched.v \
    $(call stamp,flow/scripts/eco_spares.tcl)
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(obu_top_RESULTS)/6_1_fill.odb $(obu_top_RESULTS)/5_route.sdc $(ECO_RESULTS)/
	$(call pnr,obu_top,$(obu_top_WORK),FLOW_VARIANT=eco ECO_PATCH=$(abspath $(ECO_PATCH)) \
	  ECO_REPORT=$(abspath $(ECO_REPORTS))/eco_mapping.tsv \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_spares.tcl RUN_LOG_NAME_STEM=6_0_eco)
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(call pnr,obu_top,$(obu_top_WORK),FLOW_VARIANT=eco do-6_final.sdc do-6_report)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(call pnr,obu_top,$(obu_top_WORK),FLOW_VARIANT=eco do-gds)

.PHONY: eco-obu_top
eco-obu_top: $(ECO_RESULTS)/6_final.gds

# What the ECO changed: the masks whose shapes differ from the base's GDS,
# and the routed length of the touched nets before and after
ECO_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(ECO_REPORTS)/eco_summary.txt: $(ECO_RESULTS)/6_final.gds $(obu_top_RESULTS)/6_final.gds \
    $(call stamp,flow/scripts/gds_layer_diff.py flow/scripts/eco_wire_length.tcl)
	$(ECO_PYTHON) flow/scripts/gds_layer_diff.py $(obu_top_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds \
	  --cell obu_top --report $(ECO_REPORTS)/gds_layers.tsv | tee $@.written
	for variant in base eco; do \
	  echo "$$variant:"; \
	  $(call pnr_script,flow/scripts/eco_wire_length.tcl,ECO_DB=$(FLOW_BUILD)/obu_top/results/asap7/obu_top/$$variant/6_final.odb \
	    ECO_REPORT=$(ECO_REPORTS)/eco_mapping.tsv) | grep '^eco_wire_length'; \
	done | tee -a $@.written
	mv $@.written $@

.PHONY: eco-summary
eco-summary: $(ECO_REPORTS)/eco_summary.txt
