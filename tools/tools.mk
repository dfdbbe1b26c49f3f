# synthesis
GATESYN ?= gatesyn
SYNTH_CMD = $(GATESYN) $(TOOLS_DIR)/synth.tcl
SYNTH_EFFORT ?= medium

# place and route
LAYPNR ?= $(shell command -v laypnr)
PNR_EXE = $(LAYPNR)

# simulation and equivalence
POPPY ?= poppy
EQCHECK ?= eqcheck
