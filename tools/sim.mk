# FOUR-STATE SIMULATION
# Compiles and runs at once. Registers, latches and memories start unknown unless the source
# gives them a value. The caller names FOUR_STATE_TOP, FOUR_STATE_FILES and FOUR_STATE_LOG.
SIM_EXE ?= $(shell command -v poppy)
FOUR_STATE_THREADS ?= 4
FOUR_STATE_SIM = $(SIM_EXE) sim --threads $(FOUR_STATE_THREADS) --build-threads $(FOUR_STATE_THREADS) --seed 1

.PHONY: four-state-run

four-state-run:
	test -n "$(SIM_EXE)"
	$(FOUR_STATE_SIM) --top $(FOUR_STATE_TOP) $(FOUR_STATE_FILES) > $(FOUR_STATE_LOG) 2>&1

# COMPILED SIMULATION
# Takes Verilator's options and builds a binary. Gate netlists of the sky130 cells go through this
# one: plain Verilator 5.046 evaluates the cells' flip-flop primitives out of order within a time
# step, so that in a chain of flip-flops one can take its neighbour's new value.
COMPILED_SIM = $(SIM_EXE) verilate

.PHONY: compiled-build

compiled-build:
	test -n "$(SIM_EXE)"
	$(COMPILED_SIM) $(COMPILED_OPTIONS) > $(COMPILED_LOG) 2>&1

# ACTIVITY RUN
# Four-state, with a second top that dumps the VCD, and the cell models' specify blocks off. The
# kit's flip-flop and latch tables start at random values of the run's seed: the netlist's
# registers without reset would otherwise stay unknown until loaded and carry no transitions. The
# caller names ACTIVITY_TOPS, ACTIVITY_FILES and ACTIVITY_LOG.
ACTIVITY_THREADS ?= 3
ACTIVITY_SEED ?= 1
ACTIVITY_SIM = $(SIM_EXE) sim --threads $(ACTIVITY_THREADS) --build-threads $(ACTIVITY_THREADS) \
  --seed $(ACTIVITY_SEED) -initreg random:$(ACTIVITY_SEED) -nospecify

.PHONY: activity-run

activity-run:
	test -n "$(SIM_EXE)"
	$(ACTIVITY_SIM) $(addprefix --top ,$(ACTIVITY_TOPS)) $(ACTIVITY_FILES) > $(ACTIVITY_LOG) 2>&1

# COMPARISON RUN
# Four-state, from a file list, with the top's parameters as NAME=VALUE. Gate netlists run with
# the cell models' specify blocks off (COMPARE_GATES=1). The caller names COMPARE_TOP,
# COMPARE_LIST, COMPARE_DEFINES, COMPARE_PARAMETERS, COMPARE_PLUSARGS and COMPARE_LOG.
.PHONY: compare-run

compare-run:
	test -n "$(SIM_EXE)"
	$(FOUR_STATE_SIM) --top $(COMPARE_TOP) $(if $(COMPARE_GATES),-nospecify) $(addprefix +define+,$(COMPARE_DEFINES)) \
	  -f $(COMPARE_LIST) $(addprefix -G ,$(COMPARE_PARAMETERS)) $(COMPARE_PLUSARGS) > $(COMPARE_LOG) 2>&1
