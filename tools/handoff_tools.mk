# Tool calls of the hand-off

# A script in the router on a saved database or on the views alone
# $(call handoff_pnr,SCRIPT,ENVIRONMENT)
handoff_pnr = env $(2) $(PNR) -exit -no_init -threads $(THREADS) $(1)

# The router's warnings and errors, by their tags. Any of them on a view
# that the read-back reads fails the read-back.
HANDOFF_PNR_FAULTS = ^\[(WARNING|ERROR|CRITICAL) |^Error

# The router's warning on a model output that no timing group reaches
# $(call handoff_pnr_untimed,PIN_PATTERN,CELL)
handoff_pnr_untimed = ^\[WARNING STA-9716\] .* pin $(1) of $(2) has no timing group
