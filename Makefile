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
$(eval $(call flow_level,opa_tile,build/opa_tile))

# top, with the placed tile's views
duckweed_opa_RTL = $(TILE_RTL) $(TOP_RTL)
duckweed_opa_SDC = constraints/duckweed_opa.func.sdc
duckweed_opa_BLACKBOX = opa_tile
duckweed_opa_MACRO_LEFS = $(SRAM_LEF) $(TILE_VIEWS)/opa_tile.lef
duckweed_opa_MACRO_LIBS_SLOW = $(SRAM_LIB) $(TILE_VIEWS)/opa_tile_slow.lib
duckweed_opa_MACRO_LIBS_FAST = $(SRAM_LIB) $(TILE_VIEWS)/opa_tile_fast.lib
duckweed_opa_MACRO_LIBS_TYPICAL = $(SRAM_LIB) $(TILE_VIEWS)/opa_tile_typical.lib
duckweed_opa_DEPENDS = $(TILE_VIEWS)/opa_tile.lef $(TILE_VIEWS)/opa_tile_slow.lib \
    $(TILE_VIEWS)/opa_tile_fast.lib $(TILE_VIEWS)/opa_tile_typical.lib
$(eval $(call flow_level,duckweed_opa,build/duckweed_opa))

LEVELS = opa_tile duckweed_opa

.PHONY: test model-test cases-check bench early equiv flow-check place views

# the test command of CI
test: model-test cases-check bench place early flow-check equiv

model-test:
	$(PYTHON) -m pytest -q tests

cases-check:
	$(PYTHON) model/gen_cases.py --check

# RTL, testbench and mutants by sign-off, both levels
BENCH_CHECKS ?= lock,design,bench
bench:
	signoff run signoff/duckweed_opa.toml --only $(BENCH_CHECKS) --out build/signoff/duckweed_opa.bench
	signoff run signoff/opa_tile.toml --only $(BENCH_CHECKS) --out build/signoff/opa_tile.bench

place: opa_tile-place opa_tile-views duckweed_opa-place

views: opa_tile-views

# constraints and taps on the placed layouts, and the floorplan and scan targets
early: opa_tile-early duckweed_opa-early

flow-check: opa_tile-check duckweed_opa-check

# equivalence of the placed netlists with the RTL
$(eval $(call equiv_level,opa_tile,build/opa_tile,4_place,clk,scan_en=0))
$(eval $(call equiv_level,duckweed_opa,build/duckweed_opa,4_place,clk aclk,scan_en=0 test_mode=0))

equiv: opa_tile-equiv duckweed_opa-equiv
