# Tool commands, included by the Makefile

# synthesis
SYNTH ?= gatesyn

# place and route
PNR ?= laypnr

# simulation: four-state event simulation, and compiled two-state runs
SIM ?= poppy sim
SIM_COMPILE ?= poppy verilate

# equivalence
EQUIV ?= eqcheck

# thread count of every tool run, pinned so runs repeat exactly
THREADS ?= 8

# fail at once where a tool is missing
.PHONY: tool-check
tool-check:
	@for command in gatesyn laypnr poppy eqcheck; do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
	@echo "tool-check: synthesis, router, simulator and equivalence tools found"
