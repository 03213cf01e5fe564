# Failing paths by register

# The router's own report tells, for each register or port that misses,
# where its time goes: logic, wire or skew.
report_failing_paths -format tsv -scene slow -file $::env(REPORTS_DIR)/3_place_failing.tsv
