# Tool calls of the project's own checks

# thread count of every check, kept low so that checks can run beside a layout
CHECKS_THREADS ?= 4

# Four-state run of netlists with the kit's cell models, timing off
# $(call checks_sim,TOP,FILE_LIST,INCLUDE_DIR,PLUSARGS)
checks_sim = $(SIM) --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) -nospecify \
  --timescale 1ns/1ps +incdir+$(3) --top $(1) -f $(2) $(4)

# A script in the router, with the environment given
# $(call checks_pnr,SCRIPT,ENVIRONMENT)
checks_pnr = env $(2) $(PNR) -exit -no_init -threads $(CHECKS_THREADS) $(1)

# The tools' own lines, which the checks' output leaves out: the simulator's
# closing report, and the router's notes, file records and drop report
CHECKS_SIM_QUIET = ^-[[:space:]]
CHECKS_PNR_QUIET = ^(\[|read |wrote |generated-by|\#|Net  |Corner  |Total power|Supply voltage|Worstcase|Average|Percentage)
