# Duckweed-OPA: RTL to placed layout of the tile and the top, and the checks

SHELL := /bin/bash
.DEFAULT_GOAL := test
PYTHON ?= /usr/bin/python3
export PYTHON

include tools/tools.mk
include flow/flow.mk

# RTL by level
TILE_RTL = rtl/opa_clock_gate.sv rtl/opa_fp16_widen.sv rtl/opa_fp_booth_tree.sv \
    rtl/opa_fp_compound_adder.sv rtl/opa_fp_lza.sv rtl/opa_fp32_add.sv rtl/opa_fp32_mul.sv \
    rtl/opa_tile_acc_bank.sv rtl/opa_tile_control.sv rtl/opa_tile_half.sv rtl/opa_tile.sv
TOP_RTL = rtl/opa_reset_sync.sv rtl/opa_sram_256x64.sv rtl/opa_xfeed.sv rtl/opa_yfeed.sv \
    rtl/opa_load.sv rtl/opa_access.sv rtl/opa_seq.sv rtl/opa_regs.sv rtl/opa_drain.sv \
    rtl/duckweed_opa.sv

SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
TILE_VIEWS = build/opa_tile/views

# tile
opa_tile_RTL = $(TILE_RTL)
opa_tile_SDC = constraints/opa_tile.func.sdc
opa_tile_ABSTRACT_SOURCE = 6_eco
$(eval $(call flow_level,opa_tile,build/opa_tile))

# top, with the placed tile's views
duckweed_opa_RTL = $(TILE_RTL) $(TOP_RTL)
duckweed_opa_SDC = constraints/duckweed_opa.func.sdc
duckweed_opa_BLACKBOX = opa_tile
duckweed_opa_MACRO_LEFS = $(SRAM_LEF) $(TILE_VIEWS)/opa_tile.lef
duckweed_opa_MACRO_LIBS_SLOW = $(SRAM_LIB) $(TILE_VIEWS)/opa_tile_slow.lib
duckweed_opa_MACRO_LIBS_FAST = $(SRAM_LIB) $(TILE_VIEWS)/opa_tile_fast.lib
duckweed_opa_MACRO_LIBS_TYPICAL = $(SRAM_LIB) $(TILE_VIEWS)/opa_tile_typical.lib
duckweed_opa_MACRO_GDS = build/opa_tile/7_final.gds
duckweed_opa_DEPENDS = $(TILE_VIEWS)/opa_tile.lef $(TILE_VIEWS)/opa_tile_slow.lib \
    $(TILE_VIEWS)/opa_tile_fast.lib $(TILE_VIEWS)/opa_tile_typical.lib
duckweed_opa_ABSTRACT_SOURCE = 6_eco
$(eval $(call flow_level,duckweed_opa,build/duckweed_opa))

LEVELS = opa_tile duckweed_opa

.PHONY: test model-test cases-check bench early equiv flow-check place layout views layout-signoff

# the test command of CI
test: layout model-test cases-check bench early flow-check equiv own-checks layout-signoff

# both levels at full size to GDS, the tile's routed views in between
place: opa_tile-place opa_tile-views duckweed_opa-place
layout: opa_tile-final opa_tile-views duckweed_opa-final
views: opa_tile-views

# The placed tile's netlist feeds the scan tests' broken copies.
model-test: build/opa_tile/4_place.odb
	SCAN_SHIFT_TILE_NETLIST=$(abspath build/opa_tile/4_place.v) SCAN_SHIFT_SIMULATOR="$(call GATE_SIM,scan_shift_tb)" \
	    RESET_XCHECK_SIMULATOR="$(call GATE_SIM,reset_xcheck_tb)" $(PYTHON) -m pytest -q tests

cases-check:
	$(PYTHON) model/gen_cases.py --check

# RTL, testbench, coverage and mutants by sign-off, both levels
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench:
	signoff run signoff/duckweed_opa.toml --only $(BENCH_CHECKS) --out build/signoff/duckweed_opa.bench -j $(THREADS)
	signoff run signoff/opa_tile.toml --only $(BENCH_CHECKS) --out build/signoff/opa_tile.bench -j $(THREADS)

# constraints and taps on the placed layouts, and the floorplan and scan targets
early: opa_tile-early duckweed_opa-early

flow-check: opa_tile-check duckweed_opa-check

# sign-off's layout and timing checks on the routed layouts
LAYOUT_CHECKS ?= placement,macros,grid,routing,slack,electrical
layout-signoff: layout
	signoff run signoff/opa_tile.toml --only $(LAYOUT_CHECKS) --out build/signoff/opa_tile.layout -j $(THREADS)
	signoff run signoff/duckweed_opa.toml --only $(LAYOUT_CHECKS) --out build/signoff/duckweed_opa.layout -j $(THREADS)

# equivalence of the routed netlists with the RTL
$(eval $(call equiv_level,opa_tile,build/opa_tile,6_eco,clk,scan_en=0))
$(eval $(call equiv_level,duckweed_opa,build/duckweed_opa,6_eco,clk aclk,scan_en=0 test_mode=0))

equiv: opa_tile-equiv duckweed_opa-equiv

# own checks on the layouts: scan shift, four-state reset, hold-buffer area, SLVT share
CHECK_STAGE ?= 6_eco
TILE_NETLIST = build/opa_tile/$(CHECK_STAGE).v
TOP_NETLIST = build/duckweed_opa/$(CHECK_STAGE).v

.PHONY: scan-shift reset-xcheck hold-buffers slvt-share clock-skew flat pin-alignment own-checks
MISS = $(PYTHON) scripts/listed_miss.py

scan-shift:
	$(MISS) scan_shift_opa_tile -- $(PYTHON) scripts/scan_shift.py --top opa_tile --netlist $(TILE_NETLIST) \
	    --settings flow/opa_tile --report build/opa_tile/reports/scan_chains.txt --out build/scan/opa_tile \
	    --simulator "$(call GATE_SIM,scan_shift_tb)"
	$(MISS) scan_shift_duckweed_opa -- $(PYTHON) scripts/scan_shift.py --top duckweed_opa --netlist $(TOP_NETLIST) \
	    --settings flow/duckweed_opa --report build/duckweed_opa/reports/scan_chains.txt \
	    --block-netlist opa_tile=$(TILE_NETLIST)=flow/opa_tile \
	    --out build/scan/duckweed_opa --simulator "$(call GATE_SIM,scan_shift_tb)"

reset-xcheck:
	$(MISS) reset_xcheck_rtl -- $(PYTHON) scripts/reset_xcheck.py --rtl $(duckweed_opa_RTL) --out build/xcheck/rtl \
	    --simulator "$(call GATE_SIM,reset_xcheck_tb)"
	$(MISS) reset_xcheck_netlist -- $(PYTHON) scripts/reset_xcheck.py --netlist $(TOP_NETLIST) --netlist $(TILE_NETLIST) \
	    --out build/xcheck/$(CHECK_STAGE) --simulator "$(call GATE_SIM,reset_xcheck_tb)"

hold-buffers:
	$(MISS) hold_buffers_opa_tile -- $(PYTHON) scripts/hold_buffers.py --def build/opa_tile/$(CHECK_STAGE).def \
	    --platform $(PLATFORM_DIR) --report build/opa_tile/reports/hold_buffers.txt
	$(MISS) hold_buffers_duckweed_opa -- $(PYTHON) scripts/hold_buffers.py --def build/duckweed_opa/$(CHECK_STAGE).def \
	    --platform $(PLATFORM_DIR) $(foreach lef,$(duckweed_opa_MACRO_LEFS),--lef $(lef)) \
	    --report build/duckweed_opa/reports/hold_buffers.txt

# SLVT share of each level's final netlist, the one handed over, with the
# cells that the tree, hold repair and the ECO stage added
slvt-share:
	$(MISS) slvt_share_opa_tile -- $(PYTHON) scripts/slvt_share.py --netlist $(TILE_NETLIST) \
	    --report build/opa_tile/reports/slvt_share.txt
	$(MISS) slvt_share_duckweed_opa -- $(PYTHON) scripts/slvt_share.py --netlist $(TOP_NETLIST) \
	    --macro fakeram_256x64 --macro opa_tile --report build/duckweed_opa/reports/slvt_share.txt

# clock tree figures of the routed top with its extracted parasitics, one corner a session
clock-skew:
	$(foreach corner,slow fast,$(MISS) clock_skew_$(corner) -- env $(call level_env,duckweed_opa,build/duckweed_opa) \
	    CORNER=$(corner) CLOCK_STAGE=$(CHECK_STAGE) CLOCK_PARASITICS=build/duckweed_opa/spef/duckweed_opa_$(corner).spef \
	    $(RUN_PNR) scripts/clock_skew.tcl > build/duckweed_opa/logs/clock_skew_$(corner).log 2>&1 \
	    || { tail -30 build/duckweed_opa/logs/clock_skew_$(corner).log; exit 1; }; \
	    tail -25 build/duckweed_opa/reports/clock_skew_$(corner).txt;)

# flat timing across the hierarchy on the routed layouts, SS and FF
flat:
	$(MISS) flat_timing -- $(MAKE) --no-print-directory flat-timing FLAT_STAGE=$(CHECK_STAGE)

# tile-to-tile pins on matching tracks across every channel
pin-alignment:
	$(MISS) pin_alignment -- $(PYTHON) scripts/pin_alignment.py --lef $(TILE_VIEWS)/opa_tile.lef \
	    --def build/duckweed_opa/$(CHECK_STAGE).def --report build/duckweed_opa/reports/pin_alignment.txt

own-checks: layout pin-alignment scan-shift reset-xcheck hold-buffers slvt-share clock-skew flat

# the top's feed points at the chip's bump sites, from the routed top
# The DEF is no prerequisite, so that a stale stamp never starts the layout here.
BUMP_SITES = $(PYTHON) scripts/bump_sites.py --def build/duckweed_opa/6_eco.def --out signoff/duckweed_opa.sources.toml
.PHONY: bump-sites bump-sites-check
bump-sites:
	$(BUMP_SITES)

bump-sites-check:
	$(BUMP_SITES) --check

# whole sign-off run of each level, redone when one of its inputs changes
# A run empties its own folder first, so the stamps are kept beside it.
SIGNOFF_STAMPS = build/signoff/stamps
SIGNOFF_SOURCES = $(duckweed_opa_RTL) $(wildcard tb/*.sv tb/models/*.sv tests/cases/*.hex) signoff/pending
signoff_inputs = $(SIGNOFF_SOURCES) designs/$(1).json signoff/$(1).toml signoff/$(1).limits.toml \
    constraints/$(1).func.sdc constraints/$(1).shift.sdc build/$(1)/1_synth.v build/$(1)/6_eco.def build/$(1)/7_final.gds

$(SIGNOFF_STAMPS)/opa_tile: FORCE | layout
	$(call content_stamp,$(call signoff_inputs,opa_tile))

# The console summary of each whole run is kept beside its folder, since a
# run empties the folder, and the hand-off package carries it.
signoff_whole = signoff run signoff/$(1).toml --out build/signoff/$(1) -j $(THREADS) | tee build/signoff/$(1).summary.txt; \
    exit $${PIPESTATUS[0]}

$(SIGNOFF_STAMPS)/opa_tile.done: $(SIGNOFF_STAMPS)/opa_tile
	$(call signoff_whole,opa_tile)
	touch $@

# The top's run takes each tile's power from the tile's own whole run, so it
# comes after that run and again whenever that run is redone.
$(SIGNOFF_STAMPS)/duckweed_opa: FORCE | layout bump-sites-check
	$(call content_stamp,$(call signoff_inputs,duckweed_opa) signoff/duckweed_opa.sources.toml \
	    $(duckweed_opa_DEPENDS) $(duckweed_opa_MACRO_GDS))

$(SIGNOFF_STAMPS)/duckweed_opa.done: $(SIGNOFF_STAMPS)/duckweed_opa $(SIGNOFF_STAMPS)/opa_tile.done
	$(call signoff_whole,duckweed_opa)
	touch $@

# every level from its sources to GDS, the whole sign-off run of each, then
# the project's own checks
.PHONY: signoff
signoff: layout opa_tile-views duckweed_opa-views
	rm -f $(SIGNOFF_STAMPS)/*.done
	$(MAKE) --no-print-directory $(SIGNOFF_STAMPS)/duckweed_opa.done
	$(MAKE) --no-print-directory own-checks flow-check

# hand-off package, one folder a level with its manifest
HANDOFF = build/handoff
HANDOFF_MANIFEST = $(PYTHON) scripts/handoff_manifest.py
HANDOFF_CHECKS = pin-alignment hold-buffers slvt-share clock-skew flat

# files by level, as path in the folder=source
handoff_files = gds/$(1).gds=build/$(1)/7_final.gds lef/$(1).lef=build/$(1)/views/$(1).lef \
    $(foreach corner,$(VIEW_CORNERS),lib/$(1)_$(corner).lib=build/$(1)/views/$(1)_$(corner).lib) \
    netlist/$(1).v=build/$(1)/6_eco.v \
    $(foreach corner,$(FINAL_CORNERS),spef/$(1)_$(corner).spef=build/$(1)/spef/$(1)_$(corner).spef) \
    $(foreach mode,func shift,sdc/$(1).$(mode).sdc=constraints/$(1).$(mode).sdc) \
    reports/signoff/report.json=build/signoff/$(1)/report.json reports/signoff/summary.txt=build/signoff/$(1).summary.txt \
    reports/hold_buffers.txt=build/$(1)/reports/hold_buffers.txt reports/slvt_share.txt=build/$(1)/reports/slvt_share.txt
handoff_path = $(word 1,$(subst =, ,$(1)))
handoff_source = $(word 2,$(subst =, ,$(1)))

opa_tile_HANDOFF = $(call handoff_files,opa_tile)
duckweed_opa_HANDOFF = $(call handoff_files,duckweed_opa) \
    reports/pin_alignment.txt=build/duckweed_opa/reports/pin_alignment.txt \
    reports/flat_timing.txt=build/flat/flat_timing.txt \
    $(foreach corner,slow fast,reports/clock_skew_$(corner).txt=build/duckweed_opa/reports/clock_skew_$(corner).txt) \
    $(foreach file,VDD.log VSS.log VDD.voltage.csv VSS.voltage.csv,reports/signoff/ir/$(file)=build/signoff/duckweed_opa/ir/$(file)) \
    reports/signoff/ir/sources.toml=signoff/duckweed_opa.sources.toml \
    $(foreach file,$(wildcard model/*.py tests/cases/*.hex),$(file)=$(file))

ifneq ($(filter handoff handoff-%,$(MAKECMDGOALS)),)
ifeq ($(strip $(RUN)),)
$(error make handoff needs the name of the run, such as RUN=release_$(shell git rev-parse --short HEAD))
endif
endif

HANDOFF_LEVELS = $(addprefix handoff-,$(LEVELS))
.PHONY: handoff $(HANDOFF_LEVELS)
handoff: $(HANDOFF_LEVELS)

# The own checks whose reports are handed over run again, because nothing
# stamps their reports to the layout. A file that cannot be copied stops
# nothing here, so that the manifest's check names every missing one.
$(HANDOFF_LEVELS): handoff-%: layout duckweed_opa-views $(SIGNOFF_STAMPS)/duckweed_opa.done $(HANDOFF_CHECKS) cases-check
	sha256sum --quiet -c build/$*/spef/$*.netlist.sha256
	rm -rf $(HANDOFF)/$*
	@$(foreach file,$($*_HANDOFF),install -D -m 644 $(call handoff_source,$(file)) \
	    $(HANDOFF)/$*/$(call handoff_path,$(file));) true
	$(HANDOFF_MANIFEST) --folder $(HANDOFF)/$* --run '$(RUN)' $(foreach file,$($*_HANDOFF),$(call handoff_path,$(file)))
