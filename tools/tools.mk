# TOOLS
# Included by the root Makefile. Nothing here is specific to one level.
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_EXE ?= $(shell command -v gatesyn)
PNR_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= $(shell command -v poppy)
EQUIV_EXE ?= $(shell command -v eqcheck)

# FLOW VARIABLES THAT NAME A TOOL
# The router runs every stage of the flow in place of openroad.
export OPENROAD_EXE := $(PNR_EXE)
# Synthesis reads this to share tie cells by place and to fit its wire estimate to the router.
export PNR_TOOL := laypnr
export SYNTH_GATESYN_TCL := $(TOOLS_DIR)/synth.tcl

# SYNTHESIS INSIDE THE FLOW
# The flow's run-yosys target runs one program with every flow variable exported.
# Synthesis then reads them by --orfs and writes 1_2_yosys.v and 1_synth.sdc into RESULTS_DIR.
FLOW_SYNTH_GOAL = YOSYS_EXE=$(SYNTH_EXE) RUN_YOSYS_ARGS=--orfs run-yosys

# EXTRACTION
# The router lists couplings between layers only when asked, and the fill model needs them.
PNR_EXTRACT_PAIRS := -pairs

# SIMULATION AND EQUIVALENCE
SIM_RUN = $(SIM_EXE) sim
EQUIV_RUN = $(EQUIV_EXE) --config
