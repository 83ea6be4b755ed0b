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

# Release 1.4, the low-power revision of the 1105.92 MHz grade: the levels
# opa_tile_lp and duckweed_opa_lp, from a source copy of their own with
# release 1.1's patch and then the revision's. Their flow folders source the
# 1105.92 MHz levels' scripts and settings and change the tree's buffers
# and the power recovery (specification, section "Low-power revision").
LP_TILE = build/opa_tile_lp
LP_TOP = build/duckweed_opa_lp
LP_TILE_VIEWS = $(LP_TILE)/views
LP_PATCH = eco/duckweed_opa_lp.patch
LP_SRC = $(LP_TOP)/src
LP_TILE_RTL = $(addprefix $(LP_SRC)/,$(TILE_RTL))
LP_TOP_RTL = $(addprefix $(LP_SRC)/,$(TOP_RTL))

$(LP_TOP)/stamps/src: FORCE
	$(call content_stamp,$(ECO1_PATCH) $(LP_PATCH) $(ECO1_COPIED))

$(LP_SRC)/patched: $(LP_TOP)/stamps/src
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp --parents $(ECO1_COPIED) $(LP_SRC)/
	patch -s -d $(LP_SRC) -p1 < $(ECO1_PATCH)
	patch -s -d $(LP_SRC) -p1 < $(LP_PATCH)
	touch $@

opa_tile_lp_MODULE = opa_tile
opa_tile_lp_RTL = $(LP_TILE_RTL)
opa_tile_lp_SDC = constraints/opa_tile.func.sdc
opa_tile_lp_DEPENDS = $(LP_SRC)/patched
opa_tile_lp_ABSTRACT_SOURCE = 6_eco
opa_tile_lp_EXTRA_INPUTS = $(wildcard flow/opa_tile/*.tcl) flow/common/recover_power.tcl
$(eval $(call flow_level,opa_tile_lp,$(LP_TILE)))

duckweed_opa_lp_MODULE = duckweed_opa
duckweed_opa_lp_RTL = $(LP_TILE_RTL) $(LP_TOP_RTL)
duckweed_opa_lp_SDC = constraints/duckweed_opa.func.sdc
duckweed_opa_lp_BLACKBOX = opa_tile
duckweed_opa_lp_MACRO_LEFS = $(SRAM_LEF) $(LP_TILE_VIEWS)/opa_tile.lef
duckweed_opa_lp_MACRO_LIBS_SLOW = $(SRAM_LIB) $(LP_TILE_VIEWS)/opa_tile_slow.lib
duckweed_opa_lp_MACRO_LIBS_FAST = $(SRAM_LIB) $(LP_TILE_VIEWS)/opa_tile_fast.lib
duckweed_opa_lp_MACRO_LIBS_TYPICAL = $(SRAM_LIB) $(LP_TILE_VIEWS)/opa_tile_typical.lib
duckweed_opa_lp_MACRO_GDS = $(LP_TILE)/7_final.gds
duckweed_opa_lp_DEPENDS = $(LP_SRC)/patched build/duckweed_opa/2_floorplan.def $(LP_TILE_VIEWS)/opa_tile.lef \
    $(LP_TILE_VIEWS)/opa_tile_slow.lib $(LP_TILE_VIEWS)/opa_tile_fast.lib $(LP_TILE_VIEWS)/opa_tile_typical.lib
duckweed_opa_lp_ABSTRACT_SOURCE = 6_eco
duckweed_opa_lp_EXTRA_INPUTS = $(wildcard flow/duckweed_opa/*.tcl) flow/duckweed_opa_grade2/pins.tcl \
    flow/common/recover_power.tcl build/duckweed_opa/2_floorplan.def
$(eval $(call flow_level,duckweed_opa_lp,$(LP_TOP)))

LP_LEVELS = opa_tile_lp duckweed_opa_lp
.PHONY: lp-src lp-layout
lp-src: $(LP_SRC)/patched
lp-layout: opa_tile_lp-final opa_tile_lp-views duckweed_opa_lp-final

# the sign-off command's descriptions, from the patched copy
LP_INPUTS = $(LP_SRC)/patched scripts/eco_design.py
$(LP_TILE)/design.json: $(LP_INPUTS) designs/opa_tile.json
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_design.py --design designs/opa_tile.json --src $(LP_SRC) --out $@

$(LP_TOP)/design.json: $(LP_INPUTS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_design.py --design $(LP_SRC)/designs/duckweed_opa.json --src $(LP_SRC) --out $@

LP_DESIGNS = $(LP_TILE)/design.json $(LP_TOP)/design.json
LP_MISS = $(MISS) $(1)_lp --

.PHONY: lp-designs lp-bench lp-layout-signoff lp-equiv lp-early lp-flow-check
lp-designs: $(LP_DESIGNS)

# The bench's thread count touches no layout, so CI's lane gives it fewer.
LP_BENCH_THREADS ?= $(THREADS)
lp-bench: lp-designs
	signoff run signoff/duckweed_opa_lp.toml --only $(BENCH_CHECKS) --out build/signoff/duckweed_opa_lp.bench -j $(LP_BENCH_THREADS)
	signoff run signoff/opa_tile_lp.toml --only $(BENCH_CHECKS) --out build/signoff/opa_tile_lp.bench -j $(LP_BENCH_THREADS)

lp-layout-signoff: lp-layout lp-designs
	signoff run signoff/opa_tile_lp.toml --only $(LAYOUT_CHECKS) --out build/signoff/opa_tile_lp.layout -j $(THREADS)
	signoff run signoff/duckweed_opa_lp.toml --only $(LAYOUT_CHECKS) --out build/signoff/duckweed_opa_lp.layout -j $(THREADS)

$(eval $(call equiv_level,opa_tile_lp,$(LP_TILE),6_eco,clk,scan_en=0))
$(eval $(call equiv_level,duckweed_opa_lp,$(LP_TOP),6_eco,clk aclk,scan_en=0 test_mode=0))
lp-equiv: opa_tile_lp-equiv duckweed_opa_lp-equiv

lp-early: lp-designs opa_tile_lp-early duckweed_opa_lp-early
lp-flow-check: opa_tile_lp-check duckweed_opa_lp-check

# Same outline and pins as release 1.0: each level's LEF against 1.0's
.PHONY: lp-lef-compare lp-own-checks lp-checks
lp-lef-compare: lp-layout opa_tile-views duckweed_opa-views duckweed_opa_lp-views
	$(call LP_MISS,lef_compare_opa_tile) $(PYTHON) scripts/lef_compare.py --macro opa_tile \
	    --reference $(TILE_VIEWS)/opa_tile.lef --candidate $(LP_TILE_VIEWS)/opa_tile.lef \
	    --report $(LP_TILE)/reports/lef_compare.txt
	$(call LP_MISS,lef_compare_duckweed_opa) $(PYTHON) scripts/lef_compare.py --macro duckweed_opa \
	    --reference build/duckweed_opa/views/duckweed_opa.lef --candidate $(LP_TOP)/views/duckweed_opa.lef \
	    --report $(LP_TOP)/reports/lef_compare.txt

LP_ENV = $(call level_env,duckweed_opa_lp,$(LP_TOP))

lp-own-checks: lp-layout
	$(call LP_MISS,pin_alignment) $(PYTHON) scripts/pin_alignment.py --lef $(LP_TILE_VIEWS)/opa_tile.lef \
	    --def $(LP_TOP)/6_eco.def --report $(LP_TOP)/reports/pin_alignment.txt
	$(call LP_MISS,scan_shift_opa_tile) $(PYTHON) scripts/scan_shift.py --top opa_tile --netlist $(LP_TILE)/6_eco.v \
	    --settings flow/opa_tile_lp --report $(LP_TILE)/reports/scan_chains.txt --out build/scan/opa_tile_lp \
	    --simulator "$(call GATE_SIM,scan_shift_tb)"
	$(call LP_MISS,scan_shift_duckweed_opa) $(PYTHON) scripts/scan_shift.py --top duckweed_opa \
	    --netlist $(LP_TOP)/6_eco.v --settings flow/duckweed_opa_lp --report $(LP_TOP)/reports/scan_chains.txt \
	    --block-netlist opa_tile=$(LP_TILE)/6_eco.v=flow/opa_tile_lp \
	    --out build/scan/duckweed_opa_lp --simulator "$(call GATE_SIM,scan_shift_tb)"
	$(call LP_MISS,reset_xcheck_netlist) $(PYTHON) scripts/reset_xcheck.py --netlist $(LP_TOP)/6_eco.v \
	    --netlist $(LP_TILE)/6_eco.v --bench $(LP_SRC)/tb/reset_xcheck_tb.sv --out build/xcheck/lp_6_eco \
	    --simulator "$(call GATE_SIM,reset_xcheck_tb)"
	$(call LP_MISS,hold_buffers_opa_tile) $(PYTHON) scripts/hold_buffers.py --def $(LP_TILE)/6_eco.def \
	    --platform $(PLATFORM_DIR) --report $(LP_TILE)/reports/hold_buffers.txt
	$(call LP_MISS,hold_buffers_duckweed_opa) $(PYTHON) scripts/hold_buffers.py --def $(LP_TOP)/6_eco.def \
	    --platform $(PLATFORM_DIR) $(foreach lef,$(duckweed_opa_lp_MACRO_LEFS),--lef $(lef)) \
	    --report $(LP_TOP)/reports/hold_buffers.txt
	$(call LP_MISS,slvt_share_opa_tile) $(PYTHON) scripts/slvt_share.py --netlist $(LP_TILE)/6_eco.v \
	    --report $(LP_TILE)/reports/slvt_share.txt
	$(call LP_MISS,slvt_share_duckweed_opa) $(PYTHON) scripts/slvt_share.py --netlist $(LP_TOP)/6_eco.v \
	    --macro fakeram_256x64 --macro opa_tile --report $(LP_TOP)/reports/slvt_share.txt
	$(foreach corner,slow fast,$(call LP_MISS,clock_skew_$(corner)) env $(LP_ENV) \
	    CORNER=$(corner) CLOCK_STAGE=6_eco CLOCK_PARASITICS=$(LP_TOP)/spef/duckweed_opa_$(corner).spef \
	    $(RUN_PNR) scripts/clock_skew.tcl > $(LP_TOP)/logs/clock_skew_$(corner).log 2>&1 \
	    || { tail -30 $(LP_TOP)/logs/clock_skew_$(corner).log; exit 1; }; \
	    tail -25 $(LP_TOP)/reports/clock_skew_$(corner).txt;)
	$(call LP_MISS,flat_timing) $(PYTHON) scripts/flat_timing.py $(FLAT_ARGS) --stage 6_eco \
	    --top-folder duckweed_opa_lp --block-folder opa_tile_lp \
	    --sdc constraints/duckweed_opa.func.sdc --out build/flat_lp
	$(call LP_MISS,bump_sites) $(PYTHON) scripts/bump_sites.py --def $(LP_TOP)/6_eco.def \
	    --out signoff/duckweed_opa.sources.toml --check

lp-checks: lp-lef-compare lp-own-checks

# The CI lane of the revision. Its LEF comparison reads the released
# levels' views, which the released lane builds, so make test runs it after
# the lanes.
.PHONY: test-lp
test-lp: lp-layout lp-early lp-flow-check lp-equiv lp-layout-signoff lp-own-checks
	$(MAKE) --no-print-directory lp-bench LP_BENCH_THREADS=3

# The levels' DEFs and netlists of the run that the release is made from,
# which make released-sums compares with every build
LP_SUMS = runs/lp.sha256
.PHONY: lp-sums
lp-sums: lp-layout
	sha256sum $(LP_TILE)/6_eco.def $(LP_TILE)/6_eco.v $(LP_TOP)/6_eco.def $(LP_TOP)/6_eco.v > $(LP_SUMS)

# whole sign-off runs of the revision, the tile's first, since the top
# counts each tile at that run's power
$(SIGNOFF_STAMPS)/opa_tile_lp: FORCE | lp-layout lp-designs
	$(call content_stamp,$(SIGNOFF_SOURCES) $(opa_tile_lp_RTL) $(wildcard $(LP_SRC)/tb/*.sv) $(LP_TILE)/design.json \
	    signoff/opa_tile_lp.toml signoff/opa_tile_lp.limits.toml constraints/opa_tile.func.sdc \
	    constraints/opa_tile.shift.sdc $(LP_TILE)/1_synth.v $(LP_TILE)/6_eco.def $(LP_TILE)/7_final.gds)

$(SIGNOFF_STAMPS)/opa_tile_lp.done: $(SIGNOFF_STAMPS)/opa_tile_lp
	$(call signoff_whole,opa_tile_lp)
	touch $@

$(SIGNOFF_STAMPS)/duckweed_opa_lp: FORCE | lp-layout lp-designs duckweed_opa_lp-views
	$(call content_stamp,$(SIGNOFF_SOURCES) $(duckweed_opa_lp_RTL) $(wildcard $(LP_SRC)/tb/*.sv) \
	    $(LP_TOP)/design.json signoff/duckweed_opa_lp.toml signoff/duckweed_opa_lp.limits.toml \
	    signoff/duckweed_opa.sources.toml constraints/duckweed_opa.func.sdc constraints/duckweed_opa.shift.sdc \
	    $(LP_TOP)/1_synth.v $(LP_TOP)/6_eco.def $(LP_TOP)/7_final.gds \
	    $(duckweed_opa_lp_DEPENDS) $(duckweed_opa_lp_MACRO_GDS))

$(SIGNOFF_STAMPS)/duckweed_opa_lp.done: $(SIGNOFF_STAMPS)/duckweed_opa_lp $(SIGNOFF_STAMPS)/opa_tile_lp.done
	$(call signoff_whole,duckweed_opa_lp)
	touch $@

.PHONY: lp-signoff
lp-signoff: lp-layout lp-designs
	$(MAKE) --no-print-directory $(SIGNOFF_STAMPS)/duckweed_opa_lp.done
	$(MAKE) --no-print-directory lp-checks

# pictures of the routed levels for the run record
.PHONY: lp-pictures
lp-pictures: lp-layout
	LEFS="$(KIT_LEFS)" DEF=$(LP_TILE)/6_eco.def PNG=$(CURDIR)/runs/pictures/opa_tile_lp_route.png WIDTH=600 \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/layout_picture.tcl
	LEFS="$(KIT_LEFS) $(duckweed_opa_lp_MACRO_LEFS)" DEF=$(LP_TOP)/6_eco.def \
	    PNG=$(CURDIR)/runs/pictures/duckweed_opa_lp_route.png WIDTH=1200 \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/layout_picture.tcl

# Attempts to prove each level equal to release 1.1's RTL at its ports (not
# in CI). The tile differs by design at dr_out_data while dr_out_valid is
# low; the top's proof is long and has ended without an answer.
$(eval $(call rtl_proof,lp-rtl-proof-tile,build/lp_proof/tile,opa_tile,$(addprefix $(ECO1)/src/,$(TILE_RTL)),$(LP_TILE)/1_synth.v,clk,scan_en=0,rst_n=0))
$(eval $(call rtl_proof,lp-rtl-proof-top,build/lp_proof/top,duckweed_opa,$(ECO1_RTL),$(LP_TOP)/1_synth.v $(LP_TILE)/1_synth.v,clk aclk,scan_en=0 test_mode=0,rst_n=0 aresetn=0))
lp-rtl-proof-tile: $(ECO1)/src/patched $(LP_TILE)/1_synth.v
lp-rtl-proof-top: $(ECO1)/src/patched $(LP_TOP)/1_synth.v $(LP_TILE)/1_synth.v

# Hand-off of the revision, one folder a level, files under the level's
# name; the constraints are the 1105.92 MHz levels'.
lp_handoff_files = gds/$(1)_lp.gds=build/$(1)_lp/7_final.gds \
    lef/$(1)_lp.lef=build/$(1)_lp/views/$(1).lef \
    $(foreach corner,$(VIEW_CORNERS),lib/$(1)_lp_$(corner).lib=build/$(1)_lp/views/$(1)_$(corner).lib) \
    netlist/$(1)_lp.v=build/$(1)_lp/6_eco.v \
    $(foreach corner,$(FINAL_CORNERS),spef/$(1)_lp_$(corner).spef=build/$(1)_lp/spef/$(1)_$(corner).spef) \
    $(foreach mode,func shift,sdc/$(1)_lp.$(mode).sdc=constraints/$(1).$(mode).sdc) \
    reports/signoff/report.json=build/signoff/$(1)_lp/report.json \
    reports/signoff/summary.txt=build/signoff/$(1)_lp.summary.txt \
    reports/signoff/power.log=build/signoff/$(1)_lp/power/power.log \
    $(foreach report,hold_buffers slvt_share lef_compare,reports/$(report).txt=build/$(1)_lp/reports/$(report).txt)

opa_tile_lp_HANDOFF = $(call lp_handoff_files,opa_tile)
duckweed_opa_lp_HANDOFF = $(call lp_handoff_files,duckweed_opa) \
    reports/pin_alignment.txt=$(LP_TOP)/reports/pin_alignment.txt reports/flat_timing.txt=build/flat_lp/flat_timing.txt \
    $(foreach corner,slow fast,reports/clock_skew_$(corner).txt=$(LP_TOP)/reports/clock_skew_$(corner).txt) \
    $(foreach file,VDD.log VSS.log VDD.voltage.csv VSS.voltage.csv,reports/signoff/ir/$(file)=build/signoff/duckweed_opa_lp/ir/$(file)) \
    reports/signoff/ir/sources.toml=signoff/duckweed_opa.sources.toml \
    $(foreach file,$(wildcard model/*.py tests/cases/*.hex),$(file)=$(file))

LP_HANDOFF_LEVELS = $(addprefix handoff-,$(LP_LEVELS))
.PHONY: handoff-lp $(LP_HANDOFF_LEVELS)
handoff-lp: $(LP_HANDOFF_LEVELS)

$(LP_HANDOFF_LEVELS): handoff-%: lp-layout duckweed_opa_lp-views $(SIGNOFF_STAMPS)/duckweed_opa_lp.done lp-checks cases-check
	$(handoff_folder)
