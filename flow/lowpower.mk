# Low-power revision (release 1.4): power analysis of any signed-off level

# Power by unit from a sign-off run's folder, e.g.
#   make power-breakdown POWER_LEVEL=tile POWER_RUN=build/signoff/opa_tile
POWER_LEVEL ?= tile
POWER_RUN ?= build/signoff/opa_tile
POWER_CLOCKS = $(if $(filter top,$(POWER_LEVEL)),clk aclk,clk)
TYPICAL_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*)

.PHONY: power-breakdown
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --level $(POWER_LEVEL) --table $(POWER_RUN)/power/instances.tsv \
	    --netlist $(POWER_RUN)/layout/final.v --activity $(POWER_RUN)/activity/activity.tcl \
	    --liberty $(TYPICAL_LIBS) $(wildcard $(POWER_RUN)/power/macro*.lib) $(foreach clock,$(POWER_CLOCKS),--clock $(clock))

# Cell swaps on the same run, for planning, e.g.
#   make power-whatif POWER_RUN=... WHATIF_STEPS="SDFH*:_L:_R"
WHATIF_STEPS ?=
.PHONY: power-whatif
power-whatif:
	env PLATFORM_DIR=$(PLATFORM_DIR) WHATIF_RUN=$(abspath $(POWER_RUN)) WHATIF_STEPS='$(WHATIF_STEPS)' \
	    WHATIF_REPORT=$(abspath build/power_whatif.txt) \
	    WHATIF_LEFS="$(if $(filter top,$(POWER_LEVEL)),$(duckweed_opa_MACRO_LEFS))" \
	    $(RUN_PNR) scripts/power_whatif.tcl
