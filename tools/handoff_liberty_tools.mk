# Router and OpenSTA runs of the hand-off's timing models

ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif

HANDOFF_THREADS ?= 4
HANDOFF_STA ?= sta

# A script in the router on a saved database
# $(call handoff_pnr,SCRIPT,ENVIRONMENT)
handoff_pnr = env $(2) $(PNR) -exit -no_init -threads $(HANDOFF_THREADS) $(1)

# A script in OpenSTA
# $(call handoff_sta,SCRIPT,ENVIRONMENT)
handoff_sta = env $(2) $(HANDOFF_STA) -no_init -exit -threads $(HANDOFF_THREADS) $(1)
