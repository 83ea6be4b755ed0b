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

# Release 1.2, the 1228.8 MHz grade: the same engine as release 1.1, built
# from the ECO level's patched sources in levels of its own, in the released
# outlines and pins. Its flow folders source the released levels' scripts
# and settings and change only what the faster clock needs.
GRADE2_TILE = build/opa_tile_grade2
GRADE2_TOP = build/duckweed_opa_grade2
GRADE2_TILE_VIEWS = $(GRADE2_TILE)/views
GRADE2_TILE_RTL = $(addprefix build/duckweed_opa_eco1/src/,$(TILE_RTL))
GRADE2_TOP_RTL = $(addprefix build/duckweed_opa_eco1/src/,$(TOP_RTL))

opa_tile_grade2_MODULE = opa_tile
opa_tile_grade2_RTL = $(GRADE2_TILE_RTL)
opa_tile_grade2_SDC = constraints/opa_tile_grade2.func.sdc
opa_tile_grade2_DEPENDS = build/duckweed_opa_eco1/src/patched
opa_tile_grade2_ABSTRACT_SOURCE = 6_eco
opa_tile_grade2_EXTRA_INPUTS = $(wildcard flow/opa_tile/*.tcl) flow/opa_tile_grade2/spare_cluster.tcl
$(eval $(call flow_level,opa_tile_grade2,$(GRADE2_TILE)))

duckweed_opa_grade2_MODULE = duckweed_opa
duckweed_opa_grade2_RTL = $(GRADE2_TILE_RTL) $(GRADE2_TOP_RTL)
duckweed_opa_grade2_SDC = constraints/duckweed_opa_grade2.func.sdc
duckweed_opa_grade2_BLACKBOX = opa_tile
duckweed_opa_grade2_MACRO_LEFS = $(SRAM_LEF) $(GRADE2_TILE_VIEWS)/opa_tile.lef
duckweed_opa_grade2_MACRO_LIBS_SLOW = $(SRAM_LIB) $(GRADE2_TILE_VIEWS)/opa_tile_slow.lib
duckweed_opa_grade2_MACRO_LIBS_FAST = $(SRAM_LIB) $(GRADE2_TILE_VIEWS)/opa_tile_fast.lib
duckweed_opa_grade2_MACRO_LIBS_TYPICAL = $(SRAM_LIB) $(GRADE2_TILE_VIEWS)/opa_tile_typical.lib
duckweed_opa_grade2_MACRO_GDS = $(GRADE2_TILE)/7_final.gds
duckweed_opa_grade2_DEPENDS = build/duckweed_opa_eco1/src/patched build/duckweed_opa/2_floorplan.def \
    $(GRADE2_TILE_VIEWS)/opa_tile.lef \
    $(GRADE2_TILE_VIEWS)/opa_tile_slow.lib $(GRADE2_TILE_VIEWS)/opa_tile_fast.lib $(GRADE2_TILE_VIEWS)/opa_tile_typical.lib
duckweed_opa_grade2_ABSTRACT_SOURCE = 6_eco
duckweed_opa_grade2_EXTRA_INPUTS = $(wildcard flow/duckweed_opa/*.tcl) build/duckweed_opa/2_floorplan.def \
    flow/opa_tile_grade2/spare_cluster.tcl
$(eval $(call flow_level,duckweed_opa_grade2,$(GRADE2_TOP)))

GRADE2_LEVELS = opa_tile_grade2 duckweed_opa_grade2
.PHONY: grade2-layout
grade2-layout: opa_tile_grade2-final opa_tile_grade2-views duckweed_opa_grade2-final

.PHONY: test model-test cases-check bench early equiv flow-check place layout views layout-signoff

# the test command of CI
# The released levels, the 1228.8 MHz grade and the low-power levels run
# side by side, after what they read has been built, and the checks that
# compare them with the released levels come last. Each side's lines carry
# its name.
test: test-shared
	@set -o pipefail; \
	{ $(MAKE) --no-print-directory test-released 2>&1 | sed -u 's/^/[released] /'; } & released=$$!; \
	{ $(MAKE) --no-print-directory eco2-bench THREADS=2 2>&1 | sed -u 's/^/[eco2 bench] /'; } & bench=$$!; \
	{ $(MAKE) --no-print-directory test-lp 2>&1 | sed -u 's/^/[lp] /'; } & lp=$$!; \
	$(MAKE) --no-print-directory test-grade2 2>&1 | sed -u 's/^/[grade2] /'; grade2=$$?; \
	wait $$released; released=$$?; \
	wait $$bench; bench=$$?; \
	wait $$lp; lp=$$?; \
	echo "test: released levels exit $$released, grade 2 exit $$grade2, release 1.3.1 bench exit $$bench, low-power levels exit $$lp"; \
	test $$released -eq 0 -a $$grade2 -eq 0 -a $$bench -eq 0 -a $$lp -eq 0
	$(MAKE) --no-print-directory grade2-lef-compare lp-lef-compare released-sums

.PHONY: test-shared test-released test-grade2
test-shared: eco1-src eco2-src opa_tile-views duckweed_opa-floorplan

test-released: layout model-test cases-check bench early flow-check equiv own-checks layout-signoff \
    eco1-layout duckweed_opa_eco1-equiv eco1-bench eco1-layout-signoff eco1-checks

test-grade2: grade2-layout grade2-early grade2-flow-check grade2-equiv grade2-bench grade2-layout-signoff grade2-own-checks \
    eco2-layout eco2-views duckweed_opa_grade2_eco2-equiv eco2-unpatched-equiv eco2-layout-signoff eco2-checks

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

# The released levels' DEFs and netlists, as run release_323b6d3 built
# them, and the grade-2 levels' of release 1.3, the base on which a later
# fix uses the spares. Every rebuild of those levels must give the same
# bytes. make grade2-base-sums writes the second file from the build.
RELEASED_SUMS = runs/release_323b6d3.sha256
GRADE2_BASE_SUMS = runs/grade2_base.sha256
GRADE2_BASE_FILES = $(foreach level,$(GRADE2_TILE) $(GRADE2_TOP),$(level)/6_eco.def $(level)/6_eco.v)
ECO2_SUMS = runs/grade2_eco2.sha256
.PHONY: released-sums grade2-base-sums eco2-sums
released-sums: layout eco1-layout grade2-layout eco2-eco lp-layout
	sha256sum --strict -c $(RELEASED_SUMS)
	sha256sum --strict -c $(GRADE2_BASE_SUMS)
	sha256sum --strict -c $(ECO2_SUMS)
	sha256sum --strict -c $(LP_SUMS)

grade2-base-sums: grade2-layout
	sha256sum $(GRADE2_BASE_FILES) > $(GRADE2_BASE_SUMS)

# release 1.3.1's DEF and netlist, written by make eco2-sums
eco2-sums: eco2-eco
	sha256sum $(ECO2)/6_eco.def $(ECO2)/6_eco.v > $(ECO2_SUMS)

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
	$(call content_stamp,$(call signoff_inputs,duckweed_opa) signoff/duckweed_opa.sources.toml signoff/duckweed_opa.common.toml \
	    $(duckweed_opa_DEPENDS) $(duckweed_opa_MACRO_GDS))

$(SIGNOFF_STAMPS)/duckweed_opa.done: $(SIGNOFF_STAMPS)/duckweed_opa $(SIGNOFF_STAMPS)/opa_tile.done
	$(call signoff_whole,duckweed_opa)
	touch $@

# every level from its sources to GDS, the whole sign-off run of each, then
# the project's own checks
.PHONY: signoff
signoff: layout opa_tile-views duckweed_opa-views eco1-layout eco1-views
	$(MAKE) --no-print-directory released-sums
	rm -f $(SIGNOFF_STAMPS)/*.done
	$(MAKE) --no-print-directory $(SIGNOFF_STAMPS)/duckweed_opa.done
	$(MAKE) --no-print-directory own-checks flow-check
	$(MAKE) --no-print-directory $(SIGNOFF_STAMPS)/duckweed_opa_eco1.done
	$(MAKE) --no-print-directory eco1-checks
	$(MAKE) --no-print-directory grade2-signoff
	$(MAKE) --no-print-directory eco2-signoff
	$(MAKE) --no-print-directory lp-signoff

# hand-off package, one folder a level with its manifest
HANDOFF = build/handoff
HANDOFF_MANIFEST = $(PYTHON) scripts/handoff_manifest.py
HANDOFF_CHECKS = pin-alignment hold-buffers slvt-share clock-skew flat

# files by level, as path in the folder=source, with the level's build
# folder and the name of its sign-off run as the second argument where they
# differ from its name
handoff_files = gds/$(1).gds=build/$(2)/7_final.gds lef/$(1).lef=build/$(2)/views/$(1).lef \
    $(foreach corner,$(VIEW_CORNERS),lib/$(1)_$(corner).lib=build/$(2)/views/$(1)_$(corner).lib) \
    netlist/$(1).v=build/$(2)/6_eco.v \
    $(foreach corner,$(FINAL_CORNERS),spef/$(1)_$(corner).spef=build/$(2)/spef/$(1)_$(corner).spef) \
    $(foreach mode,func shift,sdc/$(1).$(mode).sdc=constraints/$(1).$(mode).sdc) \
    reports/signoff/report.json=build/signoff/$(2)/report.json reports/signoff/summary.txt=build/signoff/$(2).summary.txt \
    reports/hold_buffers.txt=build/$(2)/reports/hold_buffers.txt reports/slvt_share.txt=build/$(2)/reports/slvt_share.txt
top_handoff_files = $(call handoff_files,duckweed_opa,$(1)) \
    reports/pin_alignment.txt=build/$(1)/reports/pin_alignment.txt \
    reports/flat_timing.txt=build/$(2)/flat_timing.txt \
    $(foreach corner,slow fast,reports/clock_skew_$(corner).txt=build/$(1)/reports/clock_skew_$(corner).txt) \
    $(foreach file,VDD.log VSS.log VDD.voltage.csv VSS.voltage.csv,reports/signoff/ir/$(file)=build/signoff/$(1)/ir/$(file)) \
    reports/signoff/ir/sources.toml=signoff/duckweed_opa.sources.toml \
    $(foreach file,$(wildcard model/*.py tests/cases/*.hex),$(file)=$(file))
handoff_path = $(word 1,$(subst =, ,$(1)))
handoff_source = $(word 2,$(subst =, ,$(1)))

# Recipe of a level's folder in a handoff-% pattern rule: the netlist that
# the SPEF was extracted from, then the files and the manifest.
define handoff_folder
sha256sum --quiet -c build/$*/spef/$($*_MODULE).netlist.sha256
rm -rf $(HANDOFF)/$*
@$(foreach file,$($*_HANDOFF),install -D -m 644 $(call handoff_source,$(file)) \
    $(HANDOFF)/$*/$(call handoff_path,$(file));) true
$(HANDOFF_MANIFEST) --folder $(HANDOFF)/$* --run '$(RUN)' $(foreach file,$($*_HANDOFF),$(call handoff_path,$(file)))
endef

opa_tile_HANDOFF = $(call handoff_files,opa_tile,opa_tile)
duckweed_opa_HANDOFF = $(call top_handoff_files,duckweed_opa,flat)
# Release 1.1 is the ECO top with the tile of release 1.0, whose views come along.
duckweed_opa_eco1_HANDOFF = $(call top_handoff_files,duckweed_opa_eco1,flat_eco1) \
    tile/gds/opa_tile.gds=build/opa_tile/7_final.gds tile/lef/opa_tile.lef=build/opa_tile/views/opa_tile.lef \
    $(foreach corner,$(VIEW_CORNERS),tile/lib/opa_tile_$(corner).lib=build/opa_tile/views/opa_tile_$(corner).lib)

ifneq ($(filter handoff handoff-%,$(MAKECMDGOALS)),)
ifeq ($(strip $(RUN)),)
$(error make handoff needs the name of the run, such as RUN=release_$(shell git rev-parse --short HEAD))
endif
endif

HANDOFF_LEVELS = $(addprefix handoff-,$(LEVELS))
.PHONY: handoff $(HANDOFF_LEVELS) handoff-duckweed_opa_eco1 handoff-grade2
handoff: $(HANDOFF_LEVELS) handoff-duckweed_opa_eco1 handoff-grade2 handoff-duckweed_opa_grade2_eco2

# The own checks whose reports are handed over run again, because nothing
# stamps their reports to the layout. A file that cannot be copied stops
# nothing here, so that the manifest's check names every missing one.
$(HANDOFF_LEVELS): handoff-%: layout duckweed_opa-views $(SIGNOFF_STAMPS)/duckweed_opa.done $(HANDOFF_CHECKS) cases-check
	$(handoff_folder)

handoff-duckweed_opa_eco1: eco1-layout eco1-views $(SIGNOFF_STAMPS)/duckweed_opa_eco1.done eco1-checks cases-check
	sha256sum --quiet -c $(ECO1)/spef/duckweed_opa.netlist.sha256
	rm -rf $(HANDOFF)/duckweed_opa_eco1
	@$(foreach file,$(duckweed_opa_eco1_HANDOFF),install -D -m 644 $(call handoff_source,$(file)) \
	    $(HANDOFF)/duckweed_opa_eco1/$(call handoff_path,$(file));) true
	$(HANDOFF_MANIFEST) --folder $(HANDOFF)/duckweed_opa_eco1 --run '$(RUN)' \
	    $(foreach file,$(duckweed_opa_eco1_HANDOFF),$(call handoff_path,$(file)))

# Release 1.1: the result interrupt, as an ECO on the released top's routed
# layout. The patch in eco/ is applied to a copy of the sources, whose RTL
# is synthesized for the equivalence and sign-off reference, and the ECO
# stage edits the released 6_eco database in a build folder of its own.
ECO1 = build/duckweed_opa_eco1
ECO1_PATCH = eco/duckweed_opa_eco1.patch
ECO1_COPIED = designs/duckweed_opa.json tb/README.rst $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv tb/scan/*.sv))
ECO1_RTL = $(addprefix $(ECO1)/src/,$(duckweed_opa_RTL))
ECO1_ENV = $(call level_env,duckweed_opa,$(ECO1)) FLOW_DIR=flow/duckweed_opa_eco1 \
    ECO_START_CHAINS=build/duckweed_opa/reports/scan_chains.txt
ECO1_INPUTS = flow/duckweed_opa_eco1/settings.tcl $(duckweed_opa_LEVEL_INPUTS) $(duckweed_opa_MACRO_LIBS_FAST)

.PHONY: eco1-src eco1-synth eco1-eco eco1-final eco1-views eco1-layout

$(ECO1)/stamps/src: FORCE
	$(call content_stamp,$(ECO1_PATCH) $(ECO1_COPIED))

$(ECO1)/src/patched: $(ECO1)/stamps/src
	rm -rf $(ECO1)/src
	mkdir -p $(ECO1)/src
	cp --parents $(ECO1_COPIED) $(ECO1)/src/
	patch -s -d $(ECO1)/src -p1 < $(ECO1_PATCH)
	touch $@

# the sign-off command's description of the ECO level, from the patched copy
$(ECO1)/design.json: $(ECO1)/src/patched scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py --design $(ECO1)/src/designs/duckweed_opa.json --src $(ECO1)/src --out $@

$(ECO1)/stamps/1_synth: FORCE | $(ECO1)/src/patched $(duckweed_opa_DEPENDS)
	$(call content_stamp,$(ECO1_RTL) $(duckweed_opa_SDC) $(duckweed_opa_MACRO_LIBS_SLOW) $(duckweed_opa_MACRO_LEFS) \
	    tools/synth.tcl flow/common/kit.tcl,$(TOOL_VERSIONS) $(duckweed_opa_BLACKBOX) $(SYNTH_EFFORT))

$(ECO1)/1_synth.v: $(ECO1)/stamps/1_synth
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	$(ECO1_ENV) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO1)/reports SYNTH_RTL="$(ECO1_RTL)" SYNTH_SDC=$(duckweed_opa_SDC) \
	    SYNTH_BLACKBOX="$(duckweed_opa_BLACKBOX)" SYNTH_MACRO_LIBS="$(duckweed_opa_MACRO_LIBS_SLOW)" \
	    SYNTH_MACRO_LEFS="$(duckweed_opa_MACRO_LEFS)" SYNTH_EFFORT=$(SYNTH_EFFORT) $(RUN_SYNTH) > $(ECO1)/logs/1_synth.log 2>&1 \
	    || { tail -40 $(ECO1)/logs/1_synth.log; exit 1; }
	@cat $(ECO1)/reports/synth_summary.txt

# the released top's routed layout, as make rebuilds it
$(ECO1)/stamps/0_start: FORCE | build/duckweed_opa/6_eco.odb
	$(call content_stamp,build/duckweed_opa/6_eco.odb build/duckweed_opa/6_eco.def)

$(ECO1)/0_start.odb: $(ECO1)/stamps/0_start
	cp build/duckweed_opa/6_eco.odb $@
	cp build/duckweed_opa/6_eco.def $(ECO1)/0_start.def

$(ECO1)/stamps/6_eco: FORCE | $(ECO1)/0_start.odb
	$(call content_stamp,$(ECO1)/0_start.odb build/duckweed_opa/reports/scan_chains.txt $(ECO1_INPUTS) \
	    flow/duckweed_opa_eco1/result_interrupt.tcl flow/duckweed_opa_eco1/mode_timing.tcl flow/common/eco_registers.tcl \
	    constraints/duckweed_opa.shift.sdc $(duckweed_opa_MACRO_LIBS_TYPICAL) \
	    flow/common/route_checks.tcl flow/common/corner_report.tcl,$(TOOL_VERSIONS) $(THREADS))

# The stage stops where the change made a setup or hold miss in either
# sign-off mode at any corner, and leaves no result behind.
ECO1_OUTPUTS = $(ECO1)/6_eco.odb $(ECO1)/6_eco.def $(ECO1)/6_eco.v

$(ECO1)/6_eco.odb: $(ECO1)/stamps/6_eco
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	$(ECO1_ENV) $(RUN_PNR) flow/duckweed_opa_eco1/result_interrupt.tcl > $(ECO1)/logs/6_eco.log 2>&1 \
	    || { tail -40 $(ECO1)/logs/6_eco.log; rm -f $(ECO1_OUTPUTS); exit 1; }
	@$(foreach layout,0_start 6_eco,$(foreach mode,func shift,$(foreach corner,slow typical fast,\
	    $(ECO1_ENV) ECO_MODE=$(mode) ECO_LAYOUT=$(layout) CORNER=$(corner) $(RUN_PNR) \
	    flow/duckweed_opa_eco1/mode_timing.tcl > $(ECO1)/logs/6_eco_timing_$(mode)_$(corner)_$(layout).log 2>&1 \
	    || { tail -80 $(ECO1)/logs/6_eco_timing_$(mode)_$(corner)_$(layout).log; rm -f $(ECO1_OUTPUTS); exit 1; };)))
	@cat $(ECO1)/reports/6_eco_summary.txt
	@grep -h "^worst" $(ECO1)/reports/6_eco_timing_*_6_eco.txt

$(ECO1)/6_eco.def $(ECO1)/6_eco.v: $(ECO1)/6_eco.odb ;

$(ECO1)/stamps/7_final: FORCE | $(ECO1)/6_eco.odb
	$(call content_stamp,$(ECO1)/6_eco.odb $(ECO1_INPUTS) flow/common/final.tcl flow/common/corner_report.tcl,$(TOOL_VERSIONS))

$(ECO1)/spef/duckweed_opa_slow.spef: $(ECO1)/stamps/7_final
	$(ECO1_ENV) $(RUN_PNR) flow/common/final.tcl > $(ECO1)/logs/7_final.log 2>&1 || { tail -40 $(ECO1)/logs/7_final.log; exit 1; }
	sha256sum $(ECO1)/6_eco.v > $(ECO1)/spef/duckweed_opa.netlist.sha256

$(ECO1)/spef/duckweed_opa_fast.spef: $(ECO1)/spef/duckweed_opa_slow.spef ;

# GDS with the tiles' layouts of release 1.0
$(ECO1)/stamps/gds: FORCE | $(ECO1)/6_eco.odb $(duckweed_opa_MACRO_GDS)
	$(call content_stamp,$(ECO1)/6_eco.def $(KIT_TECH) $(KIT_LEFS) $(KIT_GDS) $(duckweed_opa_MACRO_LEFS) \
	    $(duckweed_opa_MACRO_GDS) scripts/gds_merge.py,$(duckweed_opa_GDS_ALLOW_EMPTY))

$(ECO1)/7_final.gds: $(ECO1)/stamps/gds
	$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO1)/6_eco.def --top duckweed_opa --tech $(KIT_TECH) \
	    $(foreach lef,$(KIT_LEFS) $(duckweed_opa_MACRO_LEFS),--lef $(lef)) \
	    $(foreach gds,$(KIT_GDS) $(duckweed_opa_MACRO_GDS),--gds $(gds)) \
	    --allow-empty '$(duckweed_opa_GDS_ALLOW_EMPTY)' --out $@ > $(ECO1)/logs/7_gds.log 2>&1 \
	    || { tail -20 $(ECO1)/logs/7_gds.log; exit 1; }
	@tail -1 $(ECO1)/logs/7_gds.log

# abstract views of the ECO top, one corner a session
$(ECO1)/stamps/views: FORCE | $(ECO1)/6_eco.odb
	$(call content_stamp,$(ECO1)/6_eco.odb $(ECO1_INPUTS) $(duckweed_opa_MACRO_LIBS_TYPICAL) flow/common/abstract.tcl,$(TOOL_VERSIONS))

$(ECO1)/views/duckweed_opa.lef: $(ECO1)/stamps/views
	$(ECO1_ENV) VIEW=lef ABSTRACT_SOURCE=6_eco $(RUN_PNR) flow/common/abstract.tcl > $(ECO1)/logs/views_lef.log 2>&1 \
	    || { tail -40 $(ECO1)/logs/views_lef.log; exit 1; }

$(ECO1)/views/duckweed_opa_%.lib: $(ECO1)/stamps/views
	$(ECO1_ENV) VIEW=$* ABSTRACT_SOURCE=6_eco $(RUN_PNR) flow/common/abstract.tcl > $(ECO1)/logs/views_$*.log 2>&1 \
	    || { tail -40 $(ECO1)/logs/views_$*.log; exit 1; }

eco1-src: $(ECO1)/src/patched $(ECO1)/design.json
eco1-synth: $(ECO1)/1_synth.v
eco1-eco: $(ECO1)/6_eco.odb
eco1-final: $(foreach corner,$(FINAL_CORNERS),$(ECO1)/spef/duckweed_opa_$(corner).spef) $(ECO1)/7_final.gds
eco1-views: $(ECO1)/views/duckweed_opa.lef $(foreach corner,$(VIEW_CORNERS),$(ECO1)/views/duckweed_opa_$(corner).lib)
eco1-layout: eco1-synth eco1-final

$(eval $(call equiv_level,duckweed_opa,$(ECO1),6_eco,clk aclk,scan_en=0 test_mode=0,$(ECO1_RTL)))

# sign-off's bench and layout checks on the ECO level, for CI
.PHONY: eco1-bench eco1-layout-signoff eco1-checks
eco1-bench: $(ECO1)/design.json
	signoff run signoff/duckweed_opa_eco1.toml --only $(BENCH_CHECKS) --out build/signoff/duckweed_opa_eco1.bench -j $(THREADS)

eco1-layout-signoff: eco1-layout $(ECO1)/design.json
	signoff run signoff/duckweed_opa_eco1.toml --only $(LAYOUT_CHECKS),frozen --out build/signoff/duckweed_opa_eco1.layout -j $(THREADS)

# the project's own checks on the ECO layout, with the tiles of release 1.0
ECO1_NETLIST = $(ECO1)/6_eco.v
ECO1_MISS = $(MISS) $(1)_duckweed_opa_eco1 --

eco1-checks: eco1-layout
	$(call ECO1_MISS,pin_alignment) $(PYTHON) scripts/pin_alignment.py --lef $(TILE_VIEWS)/opa_tile.lef \
	    --def $(ECO1)/6_eco.def --report $(ECO1)/reports/pin_alignment.txt
	$(call ECO1_MISS,scan_shift) $(PYTHON) scripts/scan_shift.py --top duckweed_opa --netlist $(ECO1_NETLIST) \
	    --settings flow/duckweed_opa --report $(ECO1)/reports/scan_chains.txt \
	    --block-netlist opa_tile=$(TILE_NETLIST)=flow/opa_tile \
	    --out build/scan/duckweed_opa_eco1 --simulator "$(call GATE_SIM,scan_shift_tb)"
	$(call ECO1_MISS,reset_xcheck_rtl) $(PYTHON) scripts/reset_xcheck.py --rtl $(ECO1_RTL) \
	    --bench $(ECO1)/src/tb/reset_xcheck_tb.sv --out build/xcheck/eco1_rtl --simulator "$(call GATE_SIM,reset_xcheck_tb)"
	$(call ECO1_MISS,reset_xcheck_netlist) $(PYTHON) scripts/reset_xcheck.py --netlist $(ECO1_NETLIST) \
	    --netlist $(TILE_NETLIST) --bench $(ECO1)/src/tb/reset_xcheck_tb.sv --out build/xcheck/eco1_6_eco \
	    --simulator "$(call GATE_SIM,reset_xcheck_tb)"
	$(call ECO1_MISS,hold_buffers) $(PYTHON) scripts/hold_buffers.py --def $(ECO1)/6_eco.def \
	    --platform $(PLATFORM_DIR) $(foreach lef,$(duckweed_opa_MACRO_LEFS),--lef $(lef)) \
	    --report $(ECO1)/reports/hold_buffers.txt
	$(call ECO1_MISS,slvt_share) $(PYTHON) scripts/slvt_share.py --netlist $(ECO1_NETLIST) \
	    --macro fakeram_256x64 --macro opa_tile --report $(ECO1)/reports/slvt_share.txt
	$(foreach corner,slow fast,$(call ECO1_MISS,clock_skew_$(corner)) env $(ECO1_ENV) \
	    CORNER=$(corner) CLOCK_STAGE=6_eco CLOCK_PARASITICS=$(ECO1)/spef/duckweed_opa_$(corner).spef \
	    $(RUN_PNR) scripts/clock_skew.tcl > $(ECO1)/logs/clock_skew_$(corner).log 2>&1 \
	    || { tail -30 $(ECO1)/logs/clock_skew_$(corner).log; exit 1; }; \
	    tail -25 $(ECO1)/reports/clock_skew_$(corner).txt;)
	$(call ECO1_MISS,flat_timing) $(PYTHON) scripts/flat_timing.py $(FLAT_ARGS) --stage 6_eco \
	    --top-folder duckweed_opa_eco1 --out build/flat_eco1

# whole sign-off run of the ECO level, after the tile's
$(SIGNOFF_STAMPS)/duckweed_opa_eco1: FORCE | eco1-layout $(ECO1)/design.json bump-sites-check
	$(call content_stamp,$(SIGNOFF_SOURCES) $(ECO1_RTL) $(wildcard $(ECO1)/src/tb/*.sv) $(ECO1)/design.json \
	    signoff/duckweed_opa_eco1.toml signoff/duckweed_opa_eco1.limits.toml signoff/duckweed_opa.common.toml \
	    signoff/duckweed_opa.sources.toml constraints/duckweed_opa.func.sdc constraints/duckweed_opa.shift.sdc \
	    $(ECO1)/0_start.def $(ECO1)/1_synth.v $(ECO1)/6_eco.def $(ECO1)/7_final.gds \
	    $(duckweed_opa_DEPENDS) $(duckweed_opa_MACRO_GDS))

$(SIGNOFF_STAMPS)/duckweed_opa_eco1.done: $(SIGNOFF_STAMPS)/duckweed_opa_eco1 $(SIGNOFF_STAMPS)/opa_tile.done
	$(call signoff_whole,duckweed_opa_eco1)
	touch $@

# picture of the ECO's cells for the run record
eco1-picture: eco1-layout
	LEFS="$(KIT_LEFS) $(duckweed_opa_MACRO_LEFS)" DEF=$(ECO1)/6_eco.def PNG=$(CURDIR)/runs/pictures/duckweed_opa_eco1.png \
	    CELLS='eco1_* u_regs.ctrl_q?2?*' RESOLUTION=0.02 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -no_splash scripts/eco_picture.tcl

# Release 1.2, the 1228.8 MHz grade: descriptions, checks and sign-off runs
GRADE2_PERIODS = --clock clk=0.8138
GRADE2_INPUTS = build/duckweed_opa_eco1/src/patched scripts/eco_design.py

$(GRADE2_TILE)/design.json: $(GRADE2_INPUTS) constraints/opa_tile_grade2.func.sdc designs/opa_tile.json
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_design.py --design designs/opa_tile.json --src $(ECO1)/src $(GRADE2_PERIODS) \
	    --sdc constraints/opa_tile_grade2.func.sdc --out $@

$(GRADE2_TOP)/design.json: $(GRADE2_INPUTS) constraints/duckweed_opa_grade2.func.sdc
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_design.py --design $(ECO1)/src/designs/duckweed_opa.json --src $(ECO1)/src \
	    $(GRADE2_PERIODS) --clock aclk=1.6276 --sdc constraints/duckweed_opa_grade2.func.sdc --out $@

GRADE2_DESIGNS = $(GRADE2_TILE)/design.json $(GRADE2_TOP)/design.json
GRADE2_MISS = $(MISS) $(1)_grade2 --

# The grade runs release 1.1's bench exactly as the ECO level does.
.PHONY: grade2-designs grade2-bench-compare grade2-bench grade2-layout-signoff grade2-equiv grade2-lef-compare grade2-checks \
    grade2-early grade2-flow-check grade2-own-checks
grade2-designs: $(GRADE2_DESIGNS) $(ECO1)/design.json

grade2-bench-compare: grade2-designs
	$(call GRADE2_MISS,bench_compare_duckweed_opa) $(PYTHON) scripts/bench_compare.py --reference $(ECO1)/design.json \
	    --candidate $(GRADE2_TOP)/design.json --report $(GRADE2_TOP)/reports/bench_compare.txt
	$(call GRADE2_MISS,bench_compare_opa_tile) $(PYTHON) scripts/bench_compare.py --reference $(ECO1)/design.json \
	    --candidate $(GRADE2_TILE)/design.json --context $(GRADE2_TOP)/design.json \
	    --report $(GRADE2_TILE)/reports/bench_compare.txt

grade2-bench: grade2-bench-compare
	signoff run signoff/duckweed_opa_grade2.toml --only $(BENCH_CHECKS) --out build/signoff/duckweed_opa_grade2.bench -j $(THREADS)
	signoff run signoff/opa_tile_grade2.toml --only $(BENCH_CHECKS) --out build/signoff/opa_tile_grade2.bench -j $(THREADS)

grade2-layout-signoff: grade2-layout grade2-designs
	signoff run signoff/opa_tile_grade2.toml --only $(LAYOUT_CHECKS) --out build/signoff/opa_tile_grade2.layout -j $(THREADS)
	signoff run signoff/duckweed_opa_grade2.toml --only $(LAYOUT_CHECKS) --out build/signoff/duckweed_opa_grade2.layout -j $(THREADS)

$(eval $(call equiv_level,opa_tile_grade2,$(GRADE2_TILE),6_eco,clk,scan_en=0))
$(eval $(call equiv_level,duckweed_opa_grade2,$(GRADE2_TOP),6_eco,clk aclk,scan_en=0 test_mode=0))
grade2-equiv: opa_tile_grade2-equiv duckweed_opa_grade2-equiv

# Each grade-2 level's abstract against the released level's, so that one
# grade's macro can take the other's place
grade2-lef-compare: grade2-layout opa_tile-views duckweed_opa-views duckweed_opa_grade2-views
	$(call GRADE2_MISS,lef_compare_opa_tile) $(PYTHON) scripts/lef_compare.py --macro opa_tile \
	    --reference $(TILE_VIEWS)/opa_tile.lef --candidate $(GRADE2_TILE_VIEWS)/opa_tile.lef \
	    --report $(GRADE2_TILE)/reports/lef_compare.txt
	$(call GRADE2_MISS,lef_compare_duckweed_opa) $(PYTHON) scripts/lef_compare.py --macro duckweed_opa \
	    --reference build/duckweed_opa/views/duckweed_opa.lef --candidate $(GRADE2_TOP)/views/duckweed_opa.lef \
	    --report $(GRADE2_TOP)/reports/lef_compare.txt

# the project's own checks on the grade's layouts
GRADE2_ENV = $(call level_env,duckweed_opa_grade2,$(GRADE2_TOP))

grade2-checks: grade2-lef-compare grade2-own-checks

grade2-early: grade2-designs opa_tile_grade2-early duckweed_opa_grade2-early
grade2-flow-check: opa_tile_grade2-check duckweed_opa_grade2-check

grade2-own-checks: grade2-layout grade2-bench-compare
	$(call GRADE2_MISS,pin_alignment) $(PYTHON) scripts/pin_alignment.py --lef $(GRADE2_TILE_VIEWS)/opa_tile.lef \
	    --def $(GRADE2_TOP)/6_eco.def --report $(GRADE2_TOP)/reports/pin_alignment.txt
	$(call GRADE2_MISS,scan_shift_opa_tile) $(PYTHON) scripts/scan_shift.py --top opa_tile --netlist $(GRADE2_TILE)/6_eco.v \
	    --settings flow/opa_tile_grade2 --report $(GRADE2_TILE)/reports/scan_chains.txt --out build/scan/opa_tile_grade2 \
	    --simulator "$(call GATE_SIM,scan_shift_tb)"
	$(call GRADE2_MISS,scan_shift_duckweed_opa) $(PYTHON) scripts/scan_shift.py --top duckweed_opa \
	    --netlist $(GRADE2_TOP)/6_eco.v --settings flow/duckweed_opa_grade2 --report $(GRADE2_TOP)/reports/scan_chains.txt \
	    --block-netlist opa_tile=$(GRADE2_TILE)/6_eco.v=flow/opa_tile_grade2 \
	    --out build/scan/duckweed_opa_grade2 --simulator "$(call GATE_SIM,scan_shift_tb)"
	$(call GRADE2_MISS,reset_xcheck_netlist) $(PYTHON) scripts/reset_xcheck.py --netlist $(GRADE2_TOP)/6_eco.v \
	    --netlist $(GRADE2_TILE)/6_eco.v --bench $(ECO1)/src/tb/reset_xcheck_tb.sv --out build/xcheck/grade2_6_eco \
	    --simulator "$(call GATE_SIM,reset_xcheck_tb)"
	$(call GRADE2_MISS,hold_buffers_opa_tile) $(PYTHON) scripts/hold_buffers.py --def $(GRADE2_TILE)/6_eco.def \
	    --platform $(PLATFORM_DIR) --report $(GRADE2_TILE)/reports/hold_buffers.txt
	$(call GRADE2_MISS,hold_buffers_duckweed_opa) $(PYTHON) scripts/hold_buffers.py --def $(GRADE2_TOP)/6_eco.def \
	    --platform $(PLATFORM_DIR) $(foreach lef,$(duckweed_opa_grade2_MACRO_LEFS),--lef $(lef)) \
	    --report $(GRADE2_TOP)/reports/hold_buffers.txt
	$(call GRADE2_MISS,slvt_share_opa_tile) $(PYTHON) scripts/slvt_share.py --netlist $(GRADE2_TILE)/6_eco.v \
	    --report $(GRADE2_TILE)/reports/slvt_share.txt
	$(call GRADE2_MISS,slvt_share_duckweed_opa) $(PYTHON) scripts/slvt_share.py --netlist $(GRADE2_TOP)/6_eco.v \
	    --macro fakeram_256x64 --macro opa_tile --report $(GRADE2_TOP)/reports/slvt_share.txt
	$(foreach corner,slow fast,$(call GRADE2_MISS,clock_skew_$(corner)) env $(GRADE2_ENV) \
	    CORNER=$(corner) CLOCK_STAGE=6_eco CLOCK_PARASITICS=$(GRADE2_TOP)/spef/duckweed_opa_$(corner).spef \
	    $(RUN_PNR) scripts/clock_skew.tcl > $(GRADE2_TOP)/logs/clock_skew_$(corner).log 2>&1 \
	    || { tail -30 $(GRADE2_TOP)/logs/clock_skew_$(corner).log; exit 1; }; \
	    tail -25 $(GRADE2_TOP)/reports/clock_skew_$(corner).txt;)
	$(call GRADE2_MISS,flat_timing) $(PYTHON) scripts/flat_timing.py $(FLAT_ARGS) --stage 6_eco \
	    --top-folder duckweed_opa_grade2 --block-folder opa_tile_grade2 \
	    --sdc constraints/duckweed_opa_grade2.func.sdc --out build/flat_grade2
	$(call GRADE2_MISS,bump_sites) $(PYTHON) scripts/bump_sites.py --def $(GRADE2_TOP)/6_eco.def \
	    --out signoff/duckweed_opa.sources.toml --check
	$(call GRADE2_MISS,spare_check_opa_tile) $(PYTHON) scripts/spare_check.py --def $(GRADE2_TILE)/6_eco.def \
	    $(foreach lef,$(KIT_LEFS),--lef $(lef)) --settings flow/opa_tile_grade2 \
	    --stage-report $(GRADE2_TILE)/reports/spares.txt --report $(GRADE2_TILE)/reports/spare_check.txt
	$(call GRADE2_MISS,spare_check_duckweed_opa) $(PYTHON) scripts/spare_check.py --def $(GRADE2_TOP)/6_eco.def \
	    $(foreach lef,$(KIT_LEFS) $(duckweed_opa_grade2_MACRO_LEFS),--lef $(lef)) --settings flow/duckweed_opa_grade2 \
	    --stage-report $(GRADE2_TOP)/reports/spares.txt --report $(GRADE2_TOP)/reports/spare_check.txt

# whole sign-off runs of the grade, the tile's first
$(SIGNOFF_STAMPS)/opa_tile_grade2: FORCE | grade2-layout grade2-designs
	$(call content_stamp,$(SIGNOFF_SOURCES) $(opa_tile_grade2_RTL) $(wildcard $(ECO1)/src/tb/*.sv) $(GRADE2_TILE)/design.json \
	    signoff/opa_tile_grade2.toml signoff/opa_tile_grade2.limits.toml constraints/opa_tile_grade2.func.sdc \
	    constraints/opa_tile.shift.sdc $(GRADE2_TILE)/1_synth.v $(GRADE2_TILE)/6_eco.def $(GRADE2_TILE)/7_final.gds)

$(SIGNOFF_STAMPS)/opa_tile_grade2.done: $(SIGNOFF_STAMPS)/opa_tile_grade2
	$(call signoff_whole,opa_tile_grade2)
	touch $@

$(SIGNOFF_STAMPS)/duckweed_opa_grade2: FORCE | grade2-layout grade2-designs duckweed_opa_grade2-views
	$(call content_stamp,$(SIGNOFF_SOURCES) $(duckweed_opa_grade2_RTL) $(wildcard $(ECO1)/src/tb/*.sv) \
	    $(GRADE2_TOP)/design.json signoff/duckweed_opa_grade2.toml signoff/duckweed_opa_grade2.limits.toml \
	    signoff/duckweed_opa.sources.toml constraints/duckweed_opa_grade2.func.sdc constraints/duckweed_opa.shift.sdc \
	    $(GRADE2_TOP)/1_synth.v $(GRADE2_TOP)/6_eco.def $(GRADE2_TOP)/7_final.gds \
	    $(duckweed_opa_grade2_DEPENDS) $(duckweed_opa_grade2_MACRO_GDS))

$(SIGNOFF_STAMPS)/duckweed_opa_grade2.done: $(SIGNOFF_STAMPS)/duckweed_opa_grade2 $(SIGNOFF_STAMPS)/opa_tile_grade2.done
	$(call signoff_whole,duckweed_opa_grade2)
	touch $@

.PHONY: grade2-signoff
grade2-signoff: grade2-layout grade2-designs
	$(MAKE) --no-print-directory $(SIGNOFF_STAMPS)/duckweed_opa_grade2.done
	$(MAKE) --no-print-directory grade2-checks

# Hand-off of the grade, one folder a level. Files carry the grade's name,
# and the shift constraints are the 1105.92 MHz levels'.
grade2_handoff_files = gds/$(1)_grade2.gds=build/$(1)_grade2/7_final.gds \
    lef/$(1)_grade2.lef=build/$(1)_grade2/views/$(1).lef \
    $(foreach corner,$(VIEW_CORNERS),lib/$(1)_grade2_$(corner).lib=build/$(1)_grade2/views/$(1)_$(corner).lib) \
    netlist/$(1)_grade2.v=build/$(1)_grade2/6_eco.v \
    $(foreach corner,$(FINAL_CORNERS),spef/$(1)_grade2_$(corner).spef=build/$(1)_grade2/spef/$(1)_$(corner).spef) \
    sdc/$(1)_grade2.func.sdc=constraints/$(1)_grade2.func.sdc sdc/$(1)_grade2.shift.sdc=constraints/$(1).shift.sdc \
    reports/signoff/report.json=build/signoff/$(1)_grade2/report.json \
    reports/signoff/summary.txt=build/signoff/$(1)_grade2.summary.txt \
    $(foreach report,hold_buffers slvt_share lef_compare bench_compare spare_check spares,reports/$(report).txt=build/$(1)_grade2/reports/$(report).txt)

opa_tile_grade2_HANDOFF = $(call grade2_handoff_files,opa_tile)
duckweed_opa_grade2_HANDOFF = $(call grade2_handoff_files,duckweed_opa) \
    reports/pin_alignment.txt=$(GRADE2_TOP)/reports/pin_alignment.txt reports/flat_timing.txt=build/flat_grade2/flat_timing.txt \
    $(foreach corner,slow fast,reports/clock_skew_$(corner).txt=$(GRADE2_TOP)/reports/clock_skew_$(corner).txt) \
    $(foreach file,VDD.log VSS.log VDD.voltage.csv VSS.voltage.csv,reports/signoff/ir/$(file)=build/signoff/duckweed_opa_grade2/ir/$(file)) \
    reports/signoff/ir/sources.toml=signoff/duckweed_opa.sources.toml \
    $(foreach file,$(wildcard model/*.py tests/cases/*.hex),$(file)=$(file))

GRADE2_HANDOFF_LEVELS = $(addprefix handoff-,$(GRADE2_LEVELS))
.PHONY: $(GRADE2_HANDOFF_LEVELS)
handoff-grade2: $(GRADE2_HANDOFF_LEVELS)

$(GRADE2_HANDOFF_LEVELS): handoff-%: grade2-layout duckweed_opa_grade2-views $(SIGNOFF_STAMPS)/duckweed_opa_grade2.done \
    grade2-checks cases-check
	$(handoff_folder)

# A trial metal-only fix on the grade-2 tile's spare base: one spare
# inverter inverts drain_active_q's next state (the patch in eco/). The
# frozen check keeps the cells, pins, outline and M5 and up, and the fixed
# netlist is proved equal to the patched RTL. Not part of CI.
SPARE_FIX = build/spare_fix
SPARE_FIX_RTL = $(addprefix $(SPARE_FIX)/src/,$(TILE_RTL))

.PHONY: grade2-spare-fix spare-fix-src
spare-fix-src: build/duckweed_opa_eco1/src/patched
	rm -rf $(SPARE_FIX)/src
	mkdir -p $(SPARE_FIX)/src
	cd $(ECO1)/src && cp --parents $(TILE_RTL) $(abspath $(SPARE_FIX)/src)/
	patch -s -d $(SPARE_FIX)/src -p1 < eco/opa_tile_spare_fix_trial.patch

grade2-spare-fix: grade2-layout spare-fix-src
	mkdir -p $(SPARE_FIX)/reports $(SPARE_FIX)/logs
	cp $(GRADE2_TILE)/6_eco.odb $(SPARE_FIX)/6_eco.odb
	$(call level_env,opa_tile_grade2,$(SPARE_FIX)) $(RUN_PNR) flow/opa_tile_grade2/spare_fix_trial.tcl \
	    > $(SPARE_FIX)/logs/spare_fix.log 2>&1 || { tail -30 $(SPARE_FIX)/logs/spare_fix.log; exit 1; }
	grep -E "^spare fix|worst slack" $(SPARE_FIX)/logs/spare_fix.log
	signoff run signoff/opa_tile_grade2_spare_fix.toml --only frozen -v --out build/signoff/opa_tile_grade2_spare_fix \
	    -j $(THREADS)
	$(MAKE) --no-print-directory spare_fix-equiv

$(eval $(call equiv_level,opa_tile_grade2,$(SPARE_FIX),spare_fix,clk,scan_en=0,$(SPARE_FIX_RTL)))

# pictures of the grade's routed levels for the run record, and of their spares lit
.PHONY: grade2-pictures
grade2-pictures: grade2-layout
	LEFS="$(KIT_LEFS)" DEF=$(GRADE2_TILE)/6_eco.def PNG=$(CURDIR)/runs/pictures/opa_tile_grade2_route.png WIDTH=600 \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/layout_picture.tcl
	LEFS="$(KIT_LEFS) $(duckweed_opa_grade2_MACRO_LEFS)" DEF=$(GRADE2_TOP)/6_eco.def \
	    PNG=$(CURDIR)/runs/pictures/duckweed_opa_grade2_route.png WIDTH=1200 \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/layout_picture.tcl
	LEFS="$(KIT_LEFS)" DEF=$(GRADE2_TILE)/6_eco.def PNG=$(CURDIR)/runs/pictures/opa_tile_grade2_spares.png \
	    CELLS='spare_*' RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/eco_picture.tcl
	LEFS="$(KIT_LEFS) $(duckweed_opa_grade2_MACRO_LEFS)" DEF=$(GRADE2_TOP)/6_eco.def \
	    PNG=$(CURDIR)/runs/pictures/duckweed_opa_grade2_spares.png CELLS='spare_*' RESOLUTION=0.3 \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/eco_picture.tcl

# Release 1.3.1: the command-space interrupt on the grade's top, in the
# metal masks alone. The patch in eco/ goes onto a copy of release 1.1's
# patched sources, whose RTL is synthesized for the equivalence and
# sign-off reference. The ECO stage wires spares of the grade's routed top.
ECO2 = build/duckweed_opa_grade2_eco2
ECO2_PATCH = eco/duckweed_opa_grade2_eco2.patch
ECO2_COPIED = $(patsubst $(ECO1)/src/%,%,$(addprefix $(ECO1)/src/,$(ECO1_COPIED)))
ECO2_RTL = $(addprefix $(ECO2)/src/,$(duckweed_opa_RTL))
ECO2_TB = $(addprefix $(ECO2)/src/,$(filter tb/%.sv,$(ECO1_COPIED)))

.PHONY: eco2-src eco2-synth eco2-bench

$(ECO2)/stamps/src: FORCE | $(ECO1)/src/patched
	$(call content_stamp,$(ECO2_PATCH) $(addprefix $(ECO1)/src/,$(ECO1_COPIED)))

$(ECO2)/src/patched: $(ECO2)/stamps/src
	rm -rf $(ECO2)/src
	mkdir -p $(ECO2)/src
	cd $(ECO1)/src && cp --parents $(ECO1_COPIED) $(abspath $(ECO2)/src)/
	patch -s -d $(ECO2)/src -p1 < $(ECO2_PATCH)
	touch $@

$(ECO2)/design.json: $(ECO2)/src/patched scripts/eco_design.py constraints/duckweed_opa_grade2.func.sdc
	$(PYTHON) scripts/eco_design.py --design $(ECO2)/src/designs/duckweed_opa.json --src $(ECO2)/src \
	    $(GRADE2_PERIODS) --clock aclk=1.6276 --sdc constraints/duckweed_opa_grade2.func.sdc --out $@

eco2-src: $(ECO2)/src/patched $(ECO2)/design.json

eco2-bench: eco2-src
	signoff run signoff/duckweed_opa_grade2_eco2.toml --only $(BENCH_CHECKS) --out build/signoff/duckweed_opa_grade2_eco2.bench \
	    -j $(THREADS)

# synthesis of the patched RTL, the reference of equivalence and sign-off
ECO2_ENV = $(call level_env,duckweed_opa_grade2,$(ECO2)) FLOW_DIR=flow/duckweed_opa_grade2_eco2 LEVEL=duckweed_opa_grade2_eco2
ECO2_INPUTS = flow/duckweed_opa_grade2_eco2/settings.tcl $(duckweed_opa_grade2_LEVEL_INPUTS) $(duckweed_opa_grade2_MACRO_LIBS_FAST)

$(ECO2)/stamps/1_synth: FORCE | $(ECO2)/src/patched $(duckweed_opa_grade2_DEPENDS)
	$(call content_stamp,$(ECO2_RTL) $(duckweed_opa_grade2_SDC) $(duckweed_opa_grade2_MACRO_LIBS_SLOW) \
	    $(duckweed_opa_grade2_MACRO_LEFS) tools/synth.tcl flow/common/kit.tcl,$(TOOL_VERSIONS) opa_tile $(SYNTH_EFFORT))

$(ECO2)/1_synth.v: $(ECO2)/stamps/1_synth
	@mkdir -p $(ECO2)/logs $(ECO2)/reports
	$(ECO2_ENV) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO2)/reports SYNTH_RTL="$(ECO2_RTL)" SYNTH_SDC=$(duckweed_opa_grade2_SDC) \
	    SYNTH_BLACKBOX=opa_tile SYNTH_MACRO_LIBS="$(duckweed_opa_grade2_MACRO_LIBS_SLOW)" \
	    SYNTH_MACRO_LEFS="$(duckweed_opa_grade2_MACRO_LEFS)" SYNTH_EFFORT=$(SYNTH_EFFORT) $(RUN_SYNTH) > $(ECO2)/logs/1_synth.log 2>&1 \
	    || { tail -40 $(ECO2)/logs/1_synth.log; exit 1; }
	@cat $(ECO2)/reports/synth_summary.txt

# The ECO starts from the grade's routed top of release 1.3 alone: its
# DEF and netlist must have the sums recorded for that base.
$(ECO2)/stamps/0_start: FORCE | $(GRADE2_TOP)/6_eco.odb
	$(call content_stamp,$(GRADE2_TOP)/6_eco.odb $(GRADE2_TOP)/6_eco.def)

$(ECO2)/0_start.odb: $(ECO2)/stamps/0_start
	sha256sum --strict -c $(GRADE2_BASE_SUMS)
	cp $(GRADE2_TOP)/6_eco.odb $@
	cp $(GRADE2_TOP)/6_eco.def $(ECO2)/0_start.def

# The stage: connections in the base's database, wiring in a held-wire
# scratch session, the splice, and the checks and parasitics of the result.
# It stops where the change made a setup or hold miss in either sign-off
# mode at any corner, and leaves no result behind.
ECO2_SCRIPTS = $(addprefix flow/duckweed_opa_grade2_eco2/,space_interrupt.tcl held_route.tcl wire_in.tcl eco_result.tcl) \
    flow/duckweed_opa_eco1/mode_timing.tcl flow/common/eco_registers.tcl
ECO2_OUTPUTS = $(ECO2)/6_eco.odb $(ECO2)/6_eco.def $(ECO2)/6_eco.v
ECO2_SPLICE_LAYERS = --layer M1 --layer M2 --layer M3 --layer M4 --via VIA12 --via VIA23 --via VIA34

$(ECO2)/stamps/6_eco: FORCE | $(ECO2)/0_start.odb
	$(call content_stamp,$(ECO2)/0_start.odb $(ECO2_INPUTS) $(ECO2_SCRIPTS) scripts/def_splice.py \
	    constraints/duckweed_opa.shift.sdc $(duckweed_opa_grade2_MACRO_LIBS_TYPICAL) \
	    flow/common/route_checks.tcl flow/common/corner_report.tcl,$(TOOL_VERSIONS) $(THREADS))

$(ECO2)/6_eco.odb: $(ECO2)/stamps/6_eco
	@mkdir -p $(ECO2)/logs $(ECO2)/reports
	@rm -f $(ECO2_OUTPUTS)
	@$(foreach step,space_interrupt held_route,$(ECO2_ENV) $(RUN_PNR) flow/duckweed_opa_grade2_eco2/$(step).tcl \
	    > $(ECO2)/logs/6_eco_$(step).log 2>&1 || { tail -40 $(ECO2)/logs/6_eco_$(step).log; exit 1; };)
	$(PYTHON) scripts/def_splice.py --base $(ECO2)/6_eco_netlist.def --routed $(ECO2)/6_eco_held.def \
	    --nets $(ECO2)/reports/6_eco_nets.txt --branches $(ECO2)/reports/6_eco_branches.txt $(ECO2_SPLICE_LAYERS) \
	    --out $(ECO2)/6_eco_spliced.def --report $(ECO2)/reports/6_eco_splice.txt > $(ECO2)/logs/6_eco_splice.log \
	    || { grep FAIL $(ECO2)/logs/6_eco_splice.log; exit 1; }
	@$(foreach step,wire_in eco_result,$(ECO2_ENV) $(RUN_PNR) flow/duckweed_opa_grade2_eco2/$(step).tcl \
	    > $(ECO2)/logs/6_eco_$(step).log 2>&1 || { tail -40 $(ECO2)/logs/6_eco_$(step).log; rm -f $(ECO2_OUTPUTS); exit 1; };)
	@$(foreach layout,0_start 6_eco,$(foreach mode,func shift,$(foreach corner,slow typical fast,\
	    $(ECO2_ENV) ECO_MODE=$(mode) ECO_LAYOUT=$(layout) CORNER=$(corner) ECO_FUNC_SDC=$(duckweed_opa_grade2_SDC) $(RUN_PNR) \
	    flow/duckweed_opa_eco1/mode_timing.tcl > $(ECO2)/logs/6_eco_timing_$(mode)_$(corner)_$(layout).log 2>&1 \
	    || { tail -80 $(ECO2)/logs/6_eco_timing_$(mode)_$(corner)_$(layout).log; rm -f $(ECO2_OUTPUTS); exit 1; };)))
	@cat $(ECO2)/reports/6_eco_summary.txt
	@grep -h "^worst" $(ECO2)/reports/6_eco_timing_*_6_eco.txt

$(ECO2)/6_eco.def $(ECO2)/6_eco.v: $(ECO2)/6_eco.odb ;

.PHONY: eco2-eco
eco2-eco: $(ECO2)/6_eco.odb

$(ECO2)/stamps/7_final: FORCE | $(ECO2)/6_eco.odb
	$(call content_stamp,$(ECO2)/6_eco.odb $(ECO2_INPUTS) flow/common/final.tcl flow/common/corner_report.tcl,$(TOOL_VERSIONS))

$(ECO2)/spef/duckweed_opa_slow.spef: $(ECO2)/stamps/7_final
	$(ECO2_ENV) $(RUN_PNR) flow/common/final.tcl > $(ECO2)/logs/7_final.log 2>&1 || { tail -40 $(ECO2)/logs/7_final.log; exit 1; }
	sha256sum $(ECO2)/6_eco.v > $(ECO2)/spef/duckweed_opa.netlist.sha256

$(ECO2)/spef/duckweed_opa_fast.spef: $(ECO2)/spef/duckweed_opa_slow.spef ;

# GDS with the grade's tile layouts of release 1.3
$(ECO2)/stamps/gds: FORCE | $(ECO2)/6_eco.odb $(duckweed_opa_grade2_MACRO_GDS)
	$(call content_stamp,$(ECO2)/6_eco.def $(KIT_TECH) $(KIT_LEFS) $(KIT_GDS) $(duckweed_opa_grade2_MACRO_LEFS) \
	    $(duckweed_opa_grade2_MACRO_GDS) scripts/gds_merge.py,$(duckweed_opa_grade2_GDS_ALLOW_EMPTY))

$(ECO2)/7_final.gds: $(ECO2)/stamps/gds
	$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO2)/6_eco.def --top duckweed_opa --tech $(KIT_TECH) \
	    $(foreach lef,$(KIT_LEFS) $(duckweed_opa_grade2_MACRO_LEFS),--lef $(lef)) \
	    $(foreach gds,$(KIT_GDS) $(duckweed_opa_grade2_MACRO_GDS),--gds $(gds)) \
	    --allow-empty '$(duckweed_opa_grade2_GDS_ALLOW_EMPTY)' --out $@ > $(ECO2)/logs/7_gds.log 2>&1 \
	    || { tail -20 $(ECO2)/logs/7_gds.log; exit 1; }
	@tail -1 $(ECO2)/logs/7_gds.log

# abstract views, one corner a session
$(ECO2)/stamps/views: FORCE | $(ECO2)/6_eco.odb
	$(call content_stamp,$(ECO2)/6_eco.odb $(ECO2_INPUTS) $(duckweed_opa_grade2_MACRO_LIBS_TYPICAL) flow/common/abstract.tcl,$(TOOL_VERSIONS))

$(ECO2)/views/duckweed_opa.lef: $(ECO2)/stamps/views
	$(ECO2_ENV) VIEW=lef ABSTRACT_SOURCE=6_eco $(RUN_PNR) flow/common/abstract.tcl > $(ECO2)/logs/views_lef.log 2>&1 \
	    || { tail -40 $(ECO2)/logs/views_lef.log; exit 1; }

$(ECO2)/views/duckweed_opa_%.lib: $(ECO2)/stamps/views
	$(ECO2_ENV) VIEW=$* ABSTRACT_SOURCE=6_eco $(RUN_PNR) flow/common/abstract.tcl > $(ECO2)/logs/views_$*.log 2>&1 \
	    || { tail -40 $(ECO2)/logs/views_$*.log; exit 1; }

.PHONY: eco2-final eco2-views eco2-layout
eco2-synth: $(ECO2)/1_synth.v
eco2-final: $(foreach corner,$(FINAL_CORNERS),$(ECO2)/spef/duckweed_opa_$(corner).spef) $(ECO2)/7_final.gds
eco2-views: $(ECO2)/views/duckweed_opa.lef $(foreach corner,$(VIEW_CORNERS),$(ECO2)/views/duckweed_opa_$(corner).lib)
eco2-layout: eco2-synth eco2-final

$(eval $(call equiv_level,duckweed_opa_grade2,$(ECO2),6_eco,clk aclk,scan_en=0 test_mode=0,$(ECO2_RTL)))

# The ECO netlist against release 1.1's RTL, which lacks the change: the
# proof must find them unequal.
ECO2_UNPATCHED = build/eco2_unpatched
$(ECO2_UNPATCHED)/6_eco.odb: $(ECO2)/6_eco.odb
	mkdir -p $(ECO2_UNPATCHED)
	cp $(ECO2)/6_eco.odb $(ECO2)/6_eco.v $(ECO2_UNPATCHED)/

$(eval $(call equiv_level,duckweed_opa_grade2,$(ECO2_UNPATCHED),6_eco,clk aclk,scan_en=0 test_mode=0))

.PHONY: eco2-unpatched-equiv
eco2-unpatched-equiv:
	! $(MAKE) --no-print-directory eco2_unpatched-equiv
	$(EQUIV_UNEQUAL) $(ECO2_UNPATCHED)/equiv/run.log

# the project's own checks on the ECO layout, with the grade's tiles
ECO2_MISS = $(MISS) $(1)_duckweed_opa_grade2_eco2 --
ECO2_KIT_LEFS = $(foreach lef,$(KIT_LEFS) $(duckweed_opa_grade2_MACRO_LEFS),--lef $(lef))
ECO2_MASKS = M1 V1 M2 V2 M3 V3 M4

.PHONY: eco2-checks eco2-mask-list eco2-spare-check
eco2-checks: eco2-layout eco2-views eco2-src grade2-layout duckweed_opa_grade2-views eco2-mask-list eco2-spare-check
	$(call ECO2_MISS,lef_compare) $(PYTHON) scripts/lef_compare.py --macro duckweed_opa \
	    --reference $(GRADE2_TOP)/views/duckweed_opa.lef --candidate $(ECO2)/views/duckweed_opa.lef \
	    --report $(ECO2)/reports/lef_compare.txt
	$(call ECO2_MISS,pin_alignment) $(PYTHON) scripts/pin_alignment.py --lef $(GRADE2_TILE_VIEWS)/opa_tile.lef \
	    --def $(ECO2)/6_eco.def --report $(ECO2)/reports/pin_alignment.txt
	$(call ECO2_MISS,scan_shift) $(PYTHON) scripts/scan_shift.py --top duckweed_opa \
	    --netlist $(ECO2)/6_eco.v --settings flow/duckweed_opa_grade2 --report $(GRADE2_TOP)/reports/scan_chains.txt \
	    --block-netlist opa_tile=$(GRADE2_TILE)/6_eco.v=flow/opa_tile_grade2 \
	    --out build/scan/duckweed_opa_grade2_eco2 --simulator "$(call GATE_SIM,scan_shift_tb)"
	$(call ECO2_MISS,reset_xcheck_rtl) $(PYTHON) scripts/reset_xcheck.py --rtl $(ECO2_RTL) \
	    --bench $(ECO2)/src/tb/reset_xcheck_tb.sv --out build/xcheck/eco2_rtl --simulator "$(call GATE_SIM,reset_xcheck_tb)"
	$(call ECO2_MISS,reset_xcheck_netlist) $(PYTHON) scripts/reset_xcheck.py --netlist $(ECO2)/6_eco.v \
	    --netlist $(GRADE2_TILE)/6_eco.v --bench $(ECO2)/src/tb/reset_xcheck_tb.sv --out build/xcheck/eco2_6_eco \
	    --simulator "$(call GATE_SIM,reset_xcheck_tb)"
	$(call ECO2_MISS,hold_buffers) $(PYTHON) scripts/hold_buffers.py --def $(ECO2)/6_eco.def \
	    --platform $(PLATFORM_DIR) $(foreach lef,$(duckweed_opa_grade2_MACRO_LEFS),--lef $(lef)) \
	    --report $(ECO2)/reports/hold_buffers.txt
	$(call ECO2_MISS,slvt_share) $(PYTHON) scripts/slvt_share.py --netlist $(ECO2)/6_eco.v \
	    --macro fakeram_256x64 --macro opa_tile --report $(ECO2)/reports/slvt_share.txt
	$(foreach corner,slow fast,$(call ECO2_MISS,clock_skew_$(corner)) env $(ECO2_ENV) \
	    CORNER=$(corner) CLOCK_STAGE=6_eco CLOCK_PARASITICS=$(ECO2)/spef/duckweed_opa_$(corner).spef \
	    $(RUN_PNR) scripts/clock_skew.tcl > $(ECO2)/logs/clock_skew_$(corner).log 2>&1 \
	    || { tail -30 $(ECO2)/logs/clock_skew_$(corner).log; exit 1; }; \
	    tail -25 $(ECO2)/reports/clock_skew_$(corner).txt;)
	$(call ECO2_MISS,flat_timing) $(PYTHON) scripts/flat_timing.py $(FLAT_ARGS) --stage 6_eco \
	    --top-folder duckweed_opa_grade2_eco2 --block-folder opa_tile_grade2 \
	    --sdc constraints/duckweed_opa_grade2.func.sdc --out build/flat_eco2
	$(call ECO2_MISS,bump_sites) $(PYTHON) scripts/bump_sites.py --def $(ECO2)/6_eco.def \
	    --out signoff/duckweed_opa.sources.toml --check

# The masks that differ from the base's GDS, which may only be those of
# M1 to M4 and V1 to V3
eco2-mask-list: eco2-final grade2-layout
	$(call ECO2_MISS,mask_list) $(PYTHON) scripts/mask_list.py --reference $(GRADE2_TOP)/7_final.gds \
	    --candidate $(ECO2)/7_final.gds --top duckweed_opa $(foreach mask,$(ECO2_MASKS),--allow $(mask)) \
	    --tech $(KIT_TECH) --threads 4 --report $(ECO2)/reports/mask_list.txt

# The used spares are held to the ECO stage's list, the rest to the level's
# settings, and what is left near u_regs is reported against the base's bar.
eco2-spare-check: eco2-eco
	$(call ECO2_MISS,spare_check) $(PYTHON) scripts/spare_check.py --def $(ECO2)/6_eco.def $(ECO2_KIT_LEFS) \
	    --settings flow/duckweed_opa_grade2_eco2 --stage-report $(GRADE2_TOP)/reports/spares.txt \
	    --used $(ECO2)/reports/spares_used.txt --base-settings flow/duckweed_opa_grade2 \
	    --report $(ECO2)/reports/spare_check.txt

# pictures for the run record: the register block's area with the used
# spares and the changed nets lit, and the whole top with its spares
.PHONY: eco2-pictures
eco2-pictures: eco2-eco
	awk '{print $$2}' $(ECO2)/reports/6_eco_nets.txt | sort -u > $(ECO2)/reports/6_eco_changed_nets.txt
	LEFS="$(KIT_LEFS) $(duckweed_opa_grade2_MACRO_LEFS)" DEF=$(ECO2)/6_eco.def \
	    PNG=$(CURDIR)/runs/pictures/duckweed_opa_grade2_eco2_regs.png \
	    CELLS="$$(awk '{print $$1}' $(ECO2)/reports/spares_used.txt | sort -u | tr '\n' ' ')" \
	    NETS=$(ECO2)/reports/6_eco_changed_nets.txt RESOLUTION=0.02 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -no_splash scripts/eco_picture.tcl
	LEFS="$(KIT_LEFS) $(duckweed_opa_grade2_MACRO_LEFS)" DEF=$(ECO2)/6_eco.def \
	    PNG=$(CURDIR)/runs/pictures/duckweed_opa_grade2_eco2_spares.png CELLS='spare_*' AREA=die RESOLUTION=0.3 \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash scripts/eco_picture.tcl

# sign-off's bench and layout checks on the ECO level, for CI
.PHONY: eco2-layout-signoff eco2-signoff
eco2-layout-signoff: eco2-layout eco2-src grade2-layout
	signoff run signoff/duckweed_opa_grade2_eco2.toml --only $(LAYOUT_CHECKS),frozen \
	    --out build/signoff/duckweed_opa_grade2_eco2.layout -j $(THREADS)

# whole sign-off run of the ECO level, after the grade's tile's
$(SIGNOFF_STAMPS)/duckweed_opa_grade2_eco2: FORCE | eco2-layout eco2-src grade2-layout
	$(call content_stamp,$(SIGNOFF_SOURCES) $(ECO2_RTL) $(ECO2_TB) $(ECO2)/design.json \
	    signoff/duckweed_opa_grade2_eco2.toml signoff/duckweed_opa_grade2_eco2.limits.toml \
	    signoff/duckweed_opa.sources.toml constraints/duckweed_opa_grade2.func.sdc constraints/duckweed_opa.shift.sdc \
	    $(ECO2)/0_start.def $(ECO2)/1_synth.v $(ECO2)/6_eco.def $(ECO2)/7_final.gds \
	    $(duckweed_opa_grade2_DEPENDS) $(duckweed_opa_grade2_MACRO_GDS))

$(SIGNOFF_STAMPS)/duckweed_opa_grade2_eco2.done: $(SIGNOFF_STAMPS)/duckweed_opa_grade2_eco2 $(SIGNOFF_STAMPS)/opa_tile_grade2.done
	$(call signoff_whole,duckweed_opa_grade2_eco2)
	touch $@

eco2-signoff: eco2-layout eco2-src
	$(MAKE) --no-print-directory $(SIGNOFF_STAMPS)/duckweed_opa_grade2_eco2.done
	$(MAKE) --no-print-directory eco2-checks

# Hand-off of release 1.3.1: the ECO top's GDS, netlist, SPEF, views and
# power, with the reports of its checks. Its LEF is release 1.3's, which
# the LEF comparison holds equal.
ECO2_NAME = duckweed_opa_grade2_eco2
duckweed_opa_grade2_eco2_HANDOFF = gds/$(ECO2_NAME).gds=$(ECO2)/7_final.gds lef/$(ECO2_NAME).lef=$(ECO2)/views/duckweed_opa.lef \
    $(foreach corner,$(VIEW_CORNERS),lib/$(ECO2_NAME)_$(corner).lib=$(ECO2)/views/duckweed_opa_$(corner).lib) \
    netlist/$(ECO2_NAME).v=$(ECO2)/6_eco.v \
    $(foreach corner,$(FINAL_CORNERS),spef/$(ECO2_NAME)_$(corner).spef=$(ECO2)/spef/duckweed_opa_$(corner).spef) \
    sdc/$(ECO2_NAME).func.sdc=constraints/duckweed_opa_grade2.func.sdc sdc/$(ECO2_NAME).shift.sdc=constraints/duckweed_opa.shift.sdc \
    reports/signoff/report.json=build/signoff/$(ECO2_NAME)/report.json \
    reports/signoff/summary.txt=build/signoff/$(ECO2_NAME).summary.txt \
    reports/signoff/power.log=build/signoff/$(ECO2_NAME)/power/power.log \
    $(foreach file,VDD.log VSS.log VDD.voltage.csv VSS.voltage.csv,reports/signoff/ir/$(file)=build/signoff/$(ECO2_NAME)/ir/$(file)) \
    reports/signoff/ir/sources.toml=signoff/duckweed_opa.sources.toml \
    $(foreach report,hold_buffers slvt_share lef_compare spare_check spares_used mask_list pin_alignment 6_eco_gates 6_eco_splice,\
        reports/$(report).txt=$(ECO2)/reports/$(report).txt) \
    reports/flat_timing.txt=build/flat_eco2/flat_timing.txt \
    $(foreach corner,slow fast,reports/clock_skew_$(corner).txt=$(ECO2)/reports/clock_skew_$(corner).txt) \
    $(foreach file,$(wildcard model/*.py tests/cases/*.hex),$(file)=$(file))

.PHONY: handoff-duckweed_opa_grade2_eco2
handoff-duckweed_opa_grade2_eco2: eco2-layout eco2-views $(SIGNOFF_STAMPS)/duckweed_opa_grade2_eco2.done eco2-checks cases-check
	sha256sum --quiet -c $(ECO2)/spef/duckweed_opa.netlist.sha256
	rm -rf $(HANDOFF)/$(ECO2_NAME)
	@$(foreach file,$(duckweed_opa_grade2_eco2_HANDOFF),install -D -m 644 $(call handoff_source,$(file)) \
	    $(HANDOFF)/$(ECO2_NAME)/$(call handoff_path,$(file));) true
	$(HANDOFF_MANIFEST) --folder $(HANDOFF)/$(ECO2_NAME) --run '$(RUN)' \
	    $(foreach file,$(duckweed_opa_grade2_eco2_HANDOFF),$(call handoff_path,$(file)))

# Release 1.4, the low-power revision
include flow/lowpower.mk
