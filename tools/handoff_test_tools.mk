# Tool calls of the scan definition and the hand-off pictures

HANDOFF_TEST_THREADS ?= 4

# A timing script in the router, with the environment given
# $(call handoff_test_pnr,SCRIPT,ENVIRONMENT)
handoff_test_pnr = env $(2) $(PNR) -exit -no_init -threads $(HANDOFF_TEST_THREADS) $(1)

# A picture script in OpenROAD, without a window. The router draws no
# picture, so OpenROAD reads the routed DEF instead.
# $(call handoff_test_picture,SCRIPT,ENVIRONMENT)
HANDOFF_PICTURE_EXE ?= openroad
handoff_test_picture = env QT_QPA_PLATFORM=offscreen $(2) $(HANDOFF_PICTURE_EXE) -exit -no_init -no_splash \
  -threads $(HANDOFF_TEST_THREADS) $(1)

# The tools' own lines, which the progress output leaves out
HANDOFF_TEST_QUIET = ^(\[|read |generated-by|QStandardPaths)
