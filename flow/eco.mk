# Functional ECO of the top: the patch applied to the base netlist and proved
# equal to the current RTL before any layout work

# The base is the top's own synthesized netlist, which the routed base layout
# is made from. Another base and patch can be given on the command line, as
# ECO_BASE_NETLIST and ECO_PATCH.
ECO_BASE_NETLIST ?= $(FLOW_BUILD)/obu_top/synth/obu_top.v
ECO_PATCH ?= eco/none.patch
ECO_PROOF = $(FLOW_BUILD)/obu_top/eco_proof
OBU_TOP_RESYNTH = $(FLOW_BUILD)/obu_top/synth

# Record the base and patch in use. The file is written again only when they
# change, so that a change on the command line rebuilds the patched netlist
# while a repeated call leaves it as it is. Like a stamp, it is written under
# make -n too, which would otherwise show the whole ECO as out of date.
.PHONY: eco-inputs
$(ECO_PROOF)/inputs.txt: eco-inputs
	+@mkdir -p $(@D) && echo "base $(ECO_BASE_NETLIST) patch $(ECO_PATCH)" > $@.new \
	  && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_PROOF)/patched.v: $(ECO_PROOF)/inputs.txt \
    $(call stamp,$(ECO_BASE_NETLIST) $(ECO_PATCH) flow/scripts/eco_patch_netlist.py)
	mkdir -p $(@D)
	python3 flow/scripts/eco_patch_netlist.py $(ECO_BASE_NETLIST) $(ECO_PATCH) $@ | tee $(ECO_PROOF)/patch_counts.txt

# Prove the patched base netlist equal to the RTL, with the RTL's synthesis
# as hints
.PHONY: eco-proof
eco-proof: $(ECO_PROOF)/patched.v $(OBU_TOP_RESYNTH)/obu_top.v
	@echo "eco-proof: $(ECO_BASE_NETLIST) with $(ECO_PATCH) against the RTL"
	THREADS=$(THREADS) tools/equivalence.sh obu_top $< $(OBU_TOP_RESYNTH)/stages $(ECO_PROOF)/equiv \
	  "$(EQUIV_LIBS) $(abspath $(LANE_PAIR_VIEWS))/lane_pair_placed_slow.lib" lane_pair $(OBU_TOP_RTL)
	@echo "eco-proof: the patched base netlist equals the RTL"

# The proof must fail on a wrong patch: the patch in use with one more move,
# which gives FRAME_CFG's tu_open flop the next value of seq_hdr (bit 16 for
# bit 17). Synthesis adds a suffix of the register's kind to the RTL's name
# (u_regs/seq_hdr$_SDFF_PP0_), so both instances are looked up in the base.
# Only exit code 1 of a proof that ran counts as a refusal, because the other
# codes stand for a crash, a refused input or no answer within the budget.
# On release 1.2's base, where tu_open is a flop of the patch, name two of
# the base's registers instead:
#   ECO_WRONG_FLOP=u_regs/seq_hdr ECO_WRONG_SOURCE=u_regs/cfg_seq_hdr
ECO_WRONG_FLOP ?= u_regs/tu_open
ECO_WRONG_SOURCE ?= u_regs/seq_hdr
eco_instance = zcat -f $(ECO_BASE_NETLIST) | awk -v name='$(1)' \
  '{ instance = $$2; sub(/^\\/, "", instance) } instance == name || index(instance, name "$$") == 1 { print instance; exit }'

.PHONY: eco-proof-selftest
eco-proof-selftest: $(call stamp,$(ECO_BASE_NETLIST) $(ECO_PATCH) flow/scripts/eco_patch_netlist.py) \
    $(OBU_TOP_RESYNTH)/obu_top.v
	rm -rf $(ECO_PROOF)/selftest
	mkdir -p $(ECO_PROOF)/selftest
	@flop=$$($(call eco_instance,$(ECO_WRONG_FLOP))); source=$$($(call eco_instance,$(ECO_WRONG_SOURCE))); \
	if [ -z "$$flop" ] || [ -z "$$source" ]; then \
	  echo "eco-proof-selftest: FAIL, no register $(ECO_WRONG_FLOP) or $(ECO_WRONG_SOURCE) in $(ECO_BASE_NETLIST)"; exit 1; \
	fi; \
	{ cat $(ECO_PATCH); echo "move $$flop/D $$source/D"; } > $(ECO_PROOF)/selftest/wrong.patch; \
	echo "eco-proof-selftest: wrong patch $(ECO_PROOF)/selftest/wrong.patch, ending in"; \
	tail -n 1 $(ECO_PROOF)/selftest/wrong.patch
	python3 flow/scripts/eco_patch_netlist.py $(ECO_BASE_NETLIST) $(ECO_PROOF)/selftest/wrong.patch \
	  $(ECO_PROOF)/selftest/patched.v
	@echo "eco-proof-selftest: proving the wrong patch, which must fail"
	@THREADS=$(THREADS) tools/equivalence.sh obu_top $(ECO_PROOF)/selftest/patched.v $(OBU_TOP_RESYNTH)/stages \
	  $(ECO_PROOF)/selftest/equiv "$(EQUIV_LIBS) $(abspath $(LANE_PAIR_VIEWS))/lane_pair_placed_slow.lib" \
	  lane_pair $(OBU_TOP_RTL) > $(ECO_PROOF)/selftest/equiv.log 2>&1; status=$$?; \
	tail -n 5 $(ECO_PROOF)/selftest/equiv.log; \
	echo "eco-proof-selftest: the proof ended with exit code $$status"; \
	if [ $$status -eq 0 ]; then \
	  echo "eco-proof-selftest: FAIL, the proof passed the wrong patch"; exit 1; \
	fi; \
	if [ $$status -ne 1 ] || ! grep -q "^equivalence: proving obu_top" $(ECO_PROOF)/selftest/equiv.log; then \
	  echo "eco-proof-selftest: FAIL, the proof gave no answer"; exit 1; \
	fi
	@echo "eco-proof-selftest: pass, the proof refused the wrong patch"

# ECO of the top's routed base layout, written as the layout variant eco:
# the patch mapped onto the base's spare cells, its nets routed again, then
# the finishing stages' report, parasitics and GDS. The empty patch uses no
# spare and touches no net. The base netlist must be the one the routed base
# was made from, because the gate names that a patch uses (_29489_) are
# given again by every synthesis and would land on other pins.
ECO_RESULTS = $(FLOW_BUILD)/obu_top/results/asap7/obu_top/eco
ECO_LOGS = $(FLOW_BUILD)/obu_top/logs/asap7/obu_top/eco
ECO_REPORTS = $(FLOW_BUILD)/obu_top/reports/asap7/obu_top/eco

$(ECO_RESULTS)/6_1_fill.odb: $(obu_top_RESULTS)/6_final.def $(ECO_PROOF)/patched.v \
    $(call stamp,flow/scripts/eco_spares.tcl)
	zcat -f $(ECO_BASE_NETLIST) | cmp -s - $(obu_top_RESULTS)/1_2_yosys.v \
	  || { echo "eco-obu_top: $(ECO_BASE_NETLIST) is not the netlist that the routed base was made from"; exit 1; }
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
