# Tool commands and recipes. Only this folder names the tools.

THREADS ?= 6

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# Versions go into every stage's content stamp, so a new tool reruns the flow.
TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version 2>/dev/null | head -1; $(PNR_EXE) --version 2>/dev/null | head -1)

# synthesis: tools/synth.tcl reads the flow's variables from the environment
RUN_SYNTH = $(SYNTH_EXE) tools/synth.tcl

# layout: one stage script a session, ending with the script
RUN_PNR = $(PNR_EXE) -exit -no_splash -no_init -threads $(THREADS)

# simulation and equivalence
RUN_SIM = $(SIM_EXE) sim
RUN_EQUIV = $(EQUIV_EXE) --config

.PHONY: tools-versions
tools-versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) --version
	@$(SIM_EXE) --version
	@$(EQUIV_EXE) --version
