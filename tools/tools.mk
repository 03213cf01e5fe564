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
