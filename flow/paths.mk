# Setup paths by unit

ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif
ifeq ($(origin pnr_script),undefined)
include tools/flow_tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= build/flow
PATHS_BUILD ?= build/paths
PATHS_VARIANT ?= base
PATHS_STAGE ?= 6_final
PATHS_MODE ?= func
PATHS_MODES = func bist shift
PATHS_SDC ?= constraints/LEVEL_MODE.sdc
PATHS_ENDPOINTS ?= 20000
PATHS_NEAR_PS ?= 50

# Slow corner: the kit's three flavours and the SRAM in the partition, the
# kit's cells and the partition's routed view at the top
PATHS_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
PATHS_KIT_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(PATHS_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
PATHS_LIBS_lane_pair = $(PATHS_KIT_LIBS) $(PATHS_LIB_DIR)/fakeram_256x128.lib
PATHS_LIBS_obu_top = $(PATHS_KIT_LIBS) $(FLOW_BUILD)/lane_pair/results/asap7/lane_pair/base/lane_pair_slow.lib

# The final stage is timed with the flow's extracted parasitics, earlier
# stages with estimates. PATHS_SPEF names other parasitics.
paths_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(PATHS_VARIANT)
paths_spef = $(if $(filter undefined,$(origin PATHS_SPEF)),$(if $(filter 6_final,$(PATHS_STAGE)),$(call \
  paths_results,$(1))/6_final.spef),$(PATHS_SPEF))

# One run into its log, shown as it goes, then judged by its exit code. The
# databases are no prerequisites, so that a report never starts a layout run.
# $(call paths_run,LEVEL,MODE)
paths_out = $(PATHS_BUILD)/$(1)/$(PATHS_STAGE)
paths_log = $(call paths_out,$(1))/$(2).log
define paths_run
	@mkdir -p $(call paths_out,$(1))
	@echo "paths: $(1) $(PATHS_STAGE) $(2), log in $(call paths_log,$(1),$(2))"
	@{ $(call pnr_script,flow/scripts/path_groups.tcl,PATHS_LEVEL=$(1) PATHS_STAGE=$(PATHS_STAGE) PATHS_MODE=$(2) \
	    PATHS_DB=$(call paths_results,$(1))/$(PATHS_STAGE).odb PATHS_SPEF=$(call paths_spef,$(1)) \
	    PATHS_SDC=$(subst LEVEL,$(1),$(subst MODE,$(2),$(PATHS_SDC))) PATHS_LIBS="$(PATHS_LIBS_$(1))" \
	    PATHS_RC=$(PLATFORM_DIR)/setRC.tcl PATHS_ENDPOINTS=$(PATHS_ENDPOINTS) PATHS_NEAR_PS=$(PATHS_NEAR_PS) \
	    PATHS_OUT=$(call paths_out,$(1))) < /dev/null 2>&1; echo "exit code $$?"; } \
	  | tee $(call paths_log,$(1),$(2)) | grep -v '^exit code'
	@grep -q '^exit code 0$$' $(call paths_log,$(1),$(2)) \
	  || { echo "paths: FAIL, $(1) $(PATHS_STAGE) $(2); see $(call paths_log,$(1),$(2))"; exit 1; }
endef

# Targets of one level: one mode, and every mode one after another
define paths_rules
.PHONY: paths-$(1) paths-modes-$(1)
paths-$(1):
	$$(call paths_run,$(1),$$(PATHS_MODE))

paths-modes-$(1):
	@failed=""; \
	for mode in $(PATHS_MODES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) paths-$(1) PATHS_MODE=$$$$mode \
	    || failed="$$$$failed $$$$mode"; \
	done; \
	[ -z "$$$$failed" ] || { echo "paths: FAIL in$$$$failed"; exit 1; }; \
	echo "paths: $(1) $$(PATHS_STAGE) reported in every mode, tables in $$(call paths_out,$(1))"
endef

$(foreach level,lane_pair obu_top,$(eval $(call paths_rules,$(level))))

# Self-test on the placed partition: a run that must pass, then runs on bad
# inputs that must fail for the reason that each input was made for
PATHS_SELFTEST = $(PATHS_BUILD)/selftest
paths_selftest_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) paths-lane_pair \
  PATHS_STAGE=3_place PATHS_MODE=func PATHS_BUILD=$(PATHS_SELFTEST)/$(1)

# $(call paths_expect_failure,NAME,MAKE_ARGUMENTS,EXPECTED_LINE)
define paths_expect_failure
	@echo "paths-selftest $(1): running"; \
	if $(call paths_selftest_make,$(1)) $(2) > $(PATHS_SELFTEST)/$(1).log 2>&1; then \
	  echo "paths-selftest $(1): FAIL, the script passed a bad input; see $(PATHS_SELFTEST)/$(1).log"; exit 1; \
	elif grep -q -E '$(3)' $(PATHS_SELFTEST)/$(1).log; then \
	  echo "paths-selftest $(1): pass, the script failed as it must:"; \
	  grep -m 1 -E '$(3)' $(PATHS_SELFTEST)/$(1).log | sed 's/^/  /'; \
	else \
	  echo "paths-selftest $(1): FAIL, the script failed for another reason; see $(PATHS_SELFTEST)/$(1).log"; \
	  tail -5 $(PATHS_SELFTEST)/$(1).log; exit 1; \
	fi
endef

.PHONY: paths-selftest
paths-selftest:
	@rm -rf $(PATHS_SELFTEST) && mkdir -p $(PATHS_SELFTEST)
	@echo "paths-selftest good: running"
	@$(call paths_selftest_make,good) > $(PATHS_SELFTEST)/good.log 2>&1 \
	  || { echo "paths-selftest good: FAIL, the placed partition did not pass; see $(PATHS_SELFTEST)/good.log"; exit 1; }
	@echo "paths-selftest good: pass"
	$(call paths_expect_failure,missing-spef,PATHS_SPEF=$(PATHS_SELFTEST)/missing.spef,path_groups .*: FAIL. no parasitics at)
	$(call paths_expect_failure,missing-sdc,PATHS_SDC=$(PATHS_SELFTEST)/missing_MODE.sdc,path_groups .*: FAIL. no constraints at)
	@echo "# no clock" > $(PATHS_SELFTEST)/no_clock_func.sdc
	$(call paths_expect_failure,no-clock,PATHS_SDC=$(PATHS_SELFTEST)/no_clock_MODE.sdc,path_groups .*: FAIL. no timed path)
	@echo "paths-selftest: pass, the script failed on every bad input"

# Leakage that the SLVT cells cost at each level, at the typical corner as
# sign-off's power takes it: the kit cells as laid out, and with every SLVT
# cell on its RVT twin
LEAKAGE_LIBS_lane_pair = $(subst _SS_,_TT_,$(PATHS_KIT_LIBS)) $(PATHS_LIB_DIR)/fakeram_256x128.lib
LEAKAGE_LIBS_obu_top = $(subst _SS_,_TT_,$(PATHS_KIT_LIBS)) $(FLOW_BUILD)/lane_pair/results/asap7/lane_pair/base/lane_pair_typ.lib
.PHONY: vt-leakage
vt-leakage:
	@mkdir -p $(PATHS_BUILD)
	@for level in lane_pair obu_top; do \
	  $(call pnr_script,flow/scripts/vt_leakage.tcl,LEAKAGE_LEVEL=$$level \
	    LEAKAGE_DB=$(FLOW_BUILD)/$$level/results/asap7/$$level/$(PATHS_VARIANT)/6_final.odb \
	    LEAKAGE_LIBS="$$([ $$level = lane_pair ] && echo '$(LEAKAGE_LIBS_lane_pair)' || echo '$(LEAKAGE_LIBS_obu_top)')" \
	    LEAKAGE_SDC=constraints/$${level}_func.sdc) < /dev/null > $(PATHS_BUILD)/vt_leakage_$$level.log 2>&1 \
	    || { tail -5 $(PATHS_BUILD)/vt_leakage_$$level.log; echo "vt-leakage: FAIL, $$level"; exit 1; }; \
	  grep '^vt_leakage' $(PATHS_BUILD)/vt_leakage_$$level.log || { echo "vt-leakage: FAIL, no figure for $$level"; exit 1; }; \
	done
