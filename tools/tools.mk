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

# Equivalence of a level's last netlist with its RTL. The reference is the
# RTL as word-level cells, with the scan outputs taken off both sides, since
# the RTL ties them low and the chains exist only in the layout; scan_en, and
# at the top test_mode, are held at 0. The checker refuses paths through a link and
# inputs in its working folder, so it runs in the real folder with the inputs
# one folder below.
EQUIV_LIBS = $(foreach flavour,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
    $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*)))))

# $(call equiv_level,LEVEL,BUILD,STAGE,CLOCKS,CONSTANTS[,RTL])
# The target is named after the build folder, RTL defaults to LEVEL_RTL, and
# the top module is LEVEL_MODULE where a level sets one.
define equiv_level
.PHONY: $(notdir $(2))-equiv
$(notdir $(2))-equiv: $(2)/$(3).odb
	rm -rf $(2)/equiv
	mkdir -p $(2)/equiv/in
	$$(PYTHON) scripts/netlist_drop_ports.py $(2)/$(3).v $(2)/equiv/in/net.v --top $$(or $$($(1)_MODULE),$(1)) --port scan_out
	$(SYNTH_EXE) ref --top $$(or $$($(1)_MODULE),$(1)) $$(foreach lib,$$(EQUIV_LIBS) $$($(1)_MACRO_LIBS_SLOW),--lib $$(lib)) \
	    $$(foreach box,$$($(1)_BLACKBOX),--blackbox $$(box)) --remove-port scan_out \
	    -o $(2)/equiv/in/ref.v --findings $(2)/equiv/in/findings.txt $$(or $(6),$$($(1)_RTL)) > $(2)/equiv/ref.log 2>&1 \
	    || { tail -20 $(2)/equiv/ref.log; exit 1; }
	$$(PYTHON) tools/equiv_job.py --top $$(or $$($(1)_MODULE),$(1)) $$(foreach clock,$(4),--clock $$(clock)) \
	    $$(foreach constant,$(5),--constant $$(constant)) $$(foreach lib,$$(EQUIV_LIBS) $$($(1)_MACRO_LIBS_SLOW),--lib $$(abspath $$(lib))) \
	    --threads $(THREADS) > $(2)/equiv/job.yaml
	cd $$$$(readlink -f $(2)/equiv) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$$$?; \
	    grep -m1 Verdict run.log || tail -5 run.log; exit $$$$status
endef

# $(call rtl_proof,NAME,OUT,TOP,GOLDEN_RTL,NETLISTS,CLOCKS,CONSTANTS,RESETS)
# A netlist (several are joined) against another level's RTL with free
# registers, both sides from the reset on, so that only the ports count.
# The run ends with the checker's exit: 0 equal, 1 a difference, 2 no answer.
define rtl_proof
.PHONY: $(1)
$(1):
	rm -rf $(2)
	mkdir -p $(2)/in
	cat $(5) > $(2)/in/joined.v
	$$(PYTHON) scripts/netlist_drop_ports.py $(2)/in/joined.v $(2)/in/net.v --top $(3) --port scan_out
	$(SYNTH_EXE) ref --top $(3) $$(foreach lib,$$(EQUIV_LIBS) $$(SRAM_LIB),--lib $$(lib)) --remove-port scan_out \
	    -o $(2)/in/ref.v --findings $(2)/in/findings.txt $(4) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	$$(PYTHON) tools/equiv_job.py --top $(3) $$(foreach clock,$(6),--clock $$(clock)) \
	    $$(foreach constant,$(7),--constant $$(constant)) $$(foreach reset,$(8),--reset $$(reset)) \
	    $$(foreach lib,$$(EQUIV_LIBS) $$(SRAM_LIB),--lib $$(abspath $$(lib))) --threads 4 > $(2)/job.yaml
	cd $$$$(readlink -f $(2)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$$$?; \
	    grep -m1 Verdict run.log || tail -5 run.log; exit $$$$status
endef

# Passes where the last equivalence run whose log is given ended with a
# difference (exit 1), and not where it gave no answer (exit 2)
EQUIV_UNEQUAL = grep -q "Verdict: NOT-EQUIVALENT (exit 1)"

# Gate-level and four-state simulation from a file list, which the calling
# script appends as the last word. Timing checks are off, since the
# netlists carry no delays.
GATE_SIM = $(SIM_EXE) sim -nospecify --threads 4 --build-threads 4 --top $(1) -f

.PHONY: tools-gate-sim
tools-gate-sim:
	@echo '$(call GATE_SIM,$(TOP))'

# Flat timing across the hierarchy, SS and FF side by side on three threads
# each. It reads the placed layouts unless FLAT_STAGE names a later stage,
# and FLAT_BLOCK_STAGE can give the tile a stage of its own.
FLAT_STAGE ?= 4_place
FLAT_BLOCK_STAGE ?=
FLAT_RUN = $(PNR_EXE) -exit -no_splash -no_init -threads 3
FLAT_ARGS = --run "$(FLAT_RUN)" --stage $(FLAT_STAGE) --platform $(PLATFORM_DIR) \
    $(if $(FLAT_BLOCK_STAGE),--block-stage $(FLAT_BLOCK_STAGE))

.PHONY: flat-timing flat-timing-test
flat-timing:
	$(PYTHON) scripts/flat_timing.py $(FLAT_ARGS)

# Tile r0_c1 clocked 200 ps late must fail the x path into it.
flat-timing-test:
	$(PYTHON) scripts/flat_timing.py $(FLAT_ARGS) --out build/flat/test \
	    --extra-sdc tests/cases/flat_clock_shift.sdc --expect-failure "x r0_c0>r0_c1"
