# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_CMD = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# place and route
PNR_EXE ?= $(shell command -v laypnr)
PNR_CMD = $(PNR_EXE) -no_splash -exit
# laypnr's hold repair also pads ends that already meet the hold margin unless told not to;
# flow/hold_cells.tcl adds these options to each hold step
export HOLD_REPAIR_ARGS = -hold_missed_only

# simulation
SIM_EXE ?= poppy
SIM_CMD = $(SIM_EXE) sim
# a run from a random state of every register and latch of the design, SEED replaced by the
# start's number
SIM_RANDOM_START = --two-state=random:SEED --two-state-module $(TOP)
# one thread for a run and the same path through it each time, for runs side by side
SIM_ONE_THREAD = --threads 1 --build-threads 1 --repeat

# equivalence
EQUIV_EXE ?= eqcheck
EQUIV_CMD = $(EQUIV_EXE) --config

# versions, for tools/README.rst
tool-versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) --version
	@$(SIM_EXE) --version
	@$(EQUIV_EXE) --version
.PHONY: tool-versions
