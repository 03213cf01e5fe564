# Clock gate Liberty for OpenSTA

# The kit's ICG cells give the gated clock a falling-edge arc under each
# state condition beside the plain arc. Where case analysis holds ENA or SE
# at 1, OpenSTA takes the true condition's arc in place of the plain one
# and passes no rising edge, so every register behind the gate goes
# untimed. OpenSTA sessions read a copy of each SEQ file, written here at
# run time, with those arcs dropped and the gate's function given.
# CLOCK_GATE_LIBERTY=kit reads the kit's files as they are.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CLOCK_GATE_LIBERTY ?= mended
CLOCK_GATE_LIBERTY_DIR ?= build/liberty

# The mended copies that a list of Liberty files needs
# $(call gate_mended,LIBRARIES)
gate_mended = $(strip $(if $(filter mended,$(CLOCK_GATE_LIBERTY)),$(foreach library,$(1),\
  $(if $(findstring _SEQ_,$(notdir $(library))),$(CLOCK_GATE_LIBERTY_DIR)/$(notdir $(library))))))

# A list of Liberty files with each SEQ file replaced by its mended copy
# $(call gate_libs,LIBRARIES)
gate_libs = $(strip $(if $(filter mended,$(CLOCK_GATE_LIBERTY)),$(foreach library,$(1),\
  $(if $(findstring _SEQ_,$(notdir $(library))),$(CLOCK_GATE_LIBERTY_DIR)/$(notdir $(library)),$(library))),$(1)))

$(CLOCK_GATE_LIBERTY_DIR)/asap7sc7p5t_SEQ_%.lib: $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_%.lib \
    $(call stamp,flow/scripts/clock_gate_liberty.py)
	@python3 flow/scripts/clock_gate_liberty.py $< $@
