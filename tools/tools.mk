# Synthesis, equivalence, layout and simulation tools with their options

# synthesis
GATESYN ?= gatesyn
SYNTHESIS = $(GATESYN) tools/synthesis.tcl
SYNTHESIS_VERSION := $(shell $(GATESYN) --version 2>/dev/null)

# equivalence, run by a script that also writes the reference with the synthesis tool
EQCHECK ?= eqcheck
EQUIVALENCE = tclsh tools/equivalence.tcl gatesyn $(GATESYN) eqcheck $(EQCHECK)
EQUIVALENCE_BUDGET_S ?= 3600
EQUIVALENCE_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

# layout
LAYPNR ?= laypnr
LAYOUT_TOOL = $(LAYPNR)
LAYOUT_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)

# simulation
POPPY ?= poppy
SIMULATION_VERSION := $(shell $(POPPY) --version 2>/dev/null)

# a layout script, run to its end with a pinned thread count
LAYOUT_RUN = $(LAYPNR) -no_init -threads $(LAYOUT_THREADS) -exit

# Simulation of a file list from an unknown start, four-state, with the cells' timing off, for the
# reset and scan checks: $(call simulate,LIST,TOP)
SIMULATION_THREADS ?= 4
SIMULATION_SEED ?= 1
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(SIMULATION_SEED) --threads $(SIMULATION_THREADS) \
  --build-threads $(SIMULATION_THREADS) -nospecify --timescale 1ns/1ps

# programs that CI finds installed before it starts (make -s print-TOOL_PROGRAMS)
TOOL_PROGRAMS = $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY)

print-%:
	@echo $($*)
