# Stage rules, the same for every level
#
# A level is declared after tools/tools.mk is included:
#
#   opa_tile_RTL = rtl/opa_tile.sv ...
#   opa_tile_SDC = constraints/opa_tile.func.sdc
#   $(eval $(call flow_level,opa_tile,build/opa_tile))
#
# Optional per level: _BLACKBOX (modules kept as macros), _MACRO_LEFS,
# _MACRO_LIBS_SLOW, _MACRO_LIBS_FAST, _MACRO_LIBS_TYPICAL, _DEPENDS (files
# to build before synthesis, such as a hardened block's views) and
# _ABSTRACT_SOURCE (the checkpoint the views are written from) and _FLOW_DIR
# (the level's own scripts and settings, flow/LEVEL by default) and _LIMITS
# (the limits file that the placement check reads), _MACRO_GDS (macro
# layouts for the GDS merge, built first where make has a rule for them) and
# _GDS_ALLOW_EMPTY (macros that may have no layout, fakeram.* by default),
# _MODULE (the top module, when the level is another build of a released
# one, such as a speed grade) and _EXTRA_INPUTS (files that the level's own
# scripts source from another level's folder).
#
# Each stage depends on a content stamp, which is rewritten only when the
# sha256 of the stage's inputs, or its words, change. A stage is then redone
# for a change of content, never for a date alone.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_EFFORT ?= medium
SIGNOFF ?= signoff
VIEW_CORNERS = slow fast typical
FINAL_CORNERS = slow fast
PYTHON_EXE ?= python3

# kit views for the GDS merge, in the flavour order of flow/common/kit.tcl
KIT_TAGS = L R SL
KIT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach tag,$(KIT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
KIT_GDS = $(foreach tag,$(KIT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

.PHONY: FORCE
FORCE:

# $(call content_stamp,FILES,WORDS)
# Two makes may stamp the same stage at once, so each writes its own file.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.$$PPID.new
	@if cmp -s $@.$$PPID.new $@; then rm -f $@.$$PPID.new; else mv -f $@.$$PPID.new $@; echo "changed: $@"; fi
endef

# $(call run_stage,LEVEL,BUILD,SCRIPT,LOG,EXTRA_ENV)
define run_stage
	@mkdir -p $(2)/logs $(2)/reports
	$(call level_env,$(1),$(2)) $(5) $(RUN_PNR) flow/common/$(3).tcl > $(2)/logs/$(4).log 2>&1 \
	    || { tail -40 $(2)/logs/$(4).log; exit 1; }
endef

define level_env
DESIGN=$(or $($(1)_MODULE),$(1)) LEVEL=$(1) BUILD_DIR=$(2) FLOW_DIR=$($(1)_FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
SDC_FILE=$($(1)_SDC) THREADS=$(THREADS) \
MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS_SLOW="$($(1)_MACRO_LIBS_SLOW)" \
MACRO_LIBS_FAST="$($(1)_MACRO_LIBS_FAST)" MACRO_LIBS_TYPICAL="$($(1)_MACRO_LIBS_TYPICAL)"
endef

LOAD_INPUTS = flow/common/load.tcl flow/common/kit.tcl

define flow_level
$(1)_MODULE ?= $(1)
$(1)_ABSTRACT_SOURCE ?= 4_place
$(1)_GDS_ALLOW_EMPTY ?= fakeram.*
$(1)_FLOW_DIR ?= flow/$(1)
$(1)_LIMITS ?= signoff/$(1).limits.toml
$(1)_SIGNOFF_CONFIG ?= signoff/$(1).toml
$(1)_LEVEL_INPUTS = $$($(1)_FLOW_DIR)/settings.tcl $$($(1)_SDC) $$($(1)_MACRO_LEFS) \
    $$($(1)_MACRO_LIBS_SLOW) $(LOAD_INPUTS) $$($(1)_EXTRA_INPUTS)

# synthesis
$(2)/stamps/1_synth: FORCE | $$($(1)_DEPENDS)
	$$(call content_stamp,$$($(1)_RTL) $$($(1)_SDC) $$($(1)_MACRO_LIBS_SLOW) $$($(1)_MACRO_LEFS) \
	    tools/synth.tcl flow/common/kit.tcl,$$(TOOL_VERSIONS) $$($(1)_BLACKBOX) $$(SYNTH_EFFORT))

$(2)/1_synth.v: $(2)/stamps/1_synth
	@mkdir -p $(2)/logs $(2)/reports
	$$(call level_env,$(1),$(2)) SYNTH_NETLIST=$$@ SYNTH_REPORTS=$(2)/reports \
	    SYNTH_RTL="$$($(1)_RTL)" SYNTH_SDC=$$($(1)_SDC) SYNTH_BLACKBOX="$$($(1)_BLACKBOX)" \
	    SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS_SLOW)" SYNTH_MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	    SYNTH_EFFORT=$$(SYNTH_EFFORT) $$(RUN_SYNTH) > $(2)/logs/1_synth.log 2>&1 \
	    || { tail -40 $(2)/logs/1_synth.log; exit 1; }
	@cat $(2)/reports/synth_summary.txt

# floorplan, pins, taps and scan swap
$(2)/stamps/2_floorplan: FORCE | $(2)/1_synth.v
	$$(call content_stamp,$(2)/1_synth.v $$($(1)_LEVEL_INPUTS) flow/common/floorplan.tcl \
	    flow/common/scan_swap.tcl $$($(1)_FLOW_DIR)/floorplan.tcl $$($(1)_FLOW_DIR)/pins.tcl \
	    $$(wildcard $$($(1)_FLOW_DIR)/macros.tcl),$$(TOOL_VERSIONS))

$(2)/2_floorplan.odb: $(2)/stamps/2_floorplan
	$$(call run_stage,$(1),$(2),floorplan,2_floorplan)

# power grid
$(2)/stamps/3_pdn: FORCE | $(2)/2_floorplan.odb
	$$(call content_stamp,$(2)/2_floorplan.odb $$($(1)_LEVEL_INPUTS) flow/common/pdn.tcl \
	    $$($(1)_FLOW_DIR)/pdn.tcl,$$(TOOL_VERSIONS))

$(2)/3_pdn.odb: $(2)/stamps/3_pdn
	$$(call run_stage,$(1),$(2),pdn,3_pdn)

# placement, scan stitch and repair
$(2)/stamps/4_place: FORCE | $(2)/3_pdn.odb
	$$(call content_stamp,$(2)/3_pdn.odb $$($(1)_LEVEL_INPUTS) flow/common/place.tcl \
	    flow/common/spares.tcl flow/common/clock_root.tcl flow/common/scan_stitch.tcl flow/common/timing_report.tcl \
	    $$($(1)_FLOW_DIR)/place.tcl \
	    $$(wildcard $$($(1)_FLOW_DIR)/scan_tail.tcl),$$(TOOL_VERSIONS) $$(THREADS))

$(2)/4_place.odb: $(2)/stamps/4_place
	$$(call run_stage,$(1),$(2),place,4_place)

# clock tree and its repair, at the slow and fast corners
$(2)/stamps/5_cts: FORCE | $(2)/4_place.odb
	$$(call content_stamp,$(2)/4_place.odb $$($(1)_LEVEL_INPUTS) $$($(1)_MACRO_LIBS_FAST) \
	    flow/common/cts.tcl flow/common/corner_report.tcl flow/common/port_buffers.tcl \
	    $$(wildcard $$($(1)_FLOW_DIR)/cts.tcl $$($(1)_FLOW_DIR)/cts_post.tcl $$($(1)_FLOW_DIR)/clock_procs.tcl),$$(TOOL_VERSIONS) $$(THREADS))

$(2)/5_cts.odb: $(2)/stamps/5_cts
	$$(call run_stage,$(1),$(2),cts,5_cts)

# global route and repair, fill, detailed route
$(2)/stamps/6_route: FORCE | $(2)/5_cts.odb
	$$(call content_stamp,$(2)/5_cts.odb $$($(1)_LEVEL_INPUTS) $$($(1)_MACRO_LIBS_FAST) \
	    flow/common/route.tcl flow/common/route_checks.tcl flow/common/corner_report.tcl \
	    flow/common/port_buffers.tcl,$$(TOOL_VERSIONS) $$(THREADS))

$(2)/6_route.odb: $(2)/stamps/6_route
	$$(call run_stage,$(1),$(2),route,6_route)

# fixes on the routed layout, where the level has its own
$(2)/stamps/6_eco: FORCE | $(2)/6_route.odb
	$$(call content_stamp,$(2)/6_route.odb $$($(1)_LEVEL_INPUTS) $$($(1)_MACRO_LIBS_FAST) \
	    flow/common/eco.tcl flow/common/route_checks.tcl flow/common/corner_report.tcl \
	    $$(wildcard $$($(1)_FLOW_DIR)/eco.tcl $$($(1)_FLOW_DIR)/clock_procs.tcl),$$(TOOL_VERSIONS) $$(THREADS))

$(2)/6_eco.odb: $(2)/stamps/6_eco
	$$(call run_stage,$(1),$(2),eco,6_eco)

# extraction, parasitics by corner and the final timing reports
$(2)/stamps/7_final: FORCE | $(2)/6_eco.odb
	$$(call content_stamp,$(2)/6_eco.odb $$($(1)_LEVEL_INPUTS) $$($(1)_MACRO_LIBS_FAST) \
	    flow/common/final.tcl flow/common/corner_report.tcl,$$(TOOL_VERSIONS))

$(2)/spef/$$($(1)_MODULE)_slow.spef: $(2)/stamps/7_final
	$$(call run_stage,$(1),$(2),final,7_final)
	sha256sum $(2)/6_eco.v > $(2)/spef/$$($(1)_MODULE).netlist.sha256

$(2)/spef/$$($(1)_MODULE)_fast.spef: $(2)/spef/$$($(1)_MODULE)_slow.spef ;

# GDS of the routed layout, with the kit's cells and the macros' layouts
$(2)/stamps/gds: FORCE | $(2)/6_eco.odb $$($(1)_MACRO_GDS)
	$$(call content_stamp,$(2)/6_eco.def $$(KIT_TECH) $$(KIT_LEFS) $$(KIT_GDS) $$($(1)_MACRO_LEFS) \
	    $$($(1)_MACRO_GDS) scripts/gds_merge.py,$$($(1)_GDS_ALLOW_EMPTY))

$(2)/7_final.gds: $(2)/stamps/gds
	$$(PYTHON_EXE) scripts/gds_merge.py --def $(2)/6_eco.def --top $$($(1)_MODULE) --tech $$(KIT_TECH) \
	    $$(foreach lef,$$(KIT_LEFS) $$($(1)_MACRO_LEFS),--lef $$(lef)) \
	    $$(foreach gds,$$(KIT_GDS) $$($(1)_MACRO_GDS),--gds $$(gds)) \
	    --allow-empty '$$($(1)_GDS_ALLOW_EMPTY)' --out $$@ > $(2)/logs/7_gds.log 2>&1 \
	    || { tail -20 $(2)/logs/7_gds.log; exit 1; }
	@tail -1 $(2)/logs/7_gds.log

$(2)/2_floorplan.def: $(2)/2_floorplan.odb ;
$(2)/3_pdn.def: $(2)/3_pdn.odb ;
$(2)/4_place.def: $(2)/4_place.odb ;
$(2)/5_cts.def: $(2)/5_cts.odb ;
$(2)/6_route.def: $(2)/6_route.odb ;
$(2)/6_eco.def: $(2)/6_eco.odb ;
$(2)/5_cts.v: $(2)/5_cts.odb ;
$(2)/6_route.v: $(2)/6_route.odb ;
$(2)/6_eco.v: $(2)/6_eco.odb ;

# abstract views
$(2)/stamps/views: FORCE | $(2)/$$($(1)_ABSTRACT_SOURCE).odb
	$$(call content_stamp,$(2)/$$($(1)_ABSTRACT_SOURCE).odb $$($(1)_LEVEL_INPUTS) \
	    $$($(1)_MACRO_LIBS_FAST) $$($(1)_MACRO_LIBS_TYPICAL) flow/common/abstract.tcl,$$(TOOL_VERSIONS) $$($(1)_ABSTRACT_SOURCE))

$(2)/views/$$($(1)_MODULE).lef: $(2)/stamps/views
	$$(call run_stage,$(1),$(2),abstract,views_lef,VIEW=lef ABSTRACT_SOURCE=$$($(1)_ABSTRACT_SOURCE))

$(2)/views/$$($(1)_MODULE)_%.lib: $(2)/stamps/views
	$$(call run_stage,$(1),$(2),abstract,views_$$*,VIEW=$$* ABSTRACT_SOURCE=$$($(1)_ABSTRACT_SOURCE))

# targets by name
.PHONY: $(notdir $(2))-synth $(notdir $(2))-floorplan $(notdir $(2))-pdn $(notdir $(2))-place \
    $(notdir $(2))-cts $(notdir $(2))-route $(notdir $(2))-eco $(notdir $(2))-final \
    $(notdir $(2))-views $(notdir $(2))-check $(notdir $(2))-early
$(notdir $(2))-synth: $(2)/1_synth.v
$(notdir $(2))-floorplan: $(2)/2_floorplan.odb
$(notdir $(2))-pdn: $(2)/3_pdn.odb
$(notdir $(2))-place: $(2)/4_place.odb
$(notdir $(2))-cts: $(2)/5_cts.odb
$(notdir $(2))-route: $(2)/6_route.odb
$(notdir $(2))-eco: $(2)/6_eco.odb
$(notdir $(2))-final: $(foreach corner,$(FINAL_CORNERS),$(2)/spef/$$($(1)_MODULE)_$(corner).spef) $(2)/7_final.gds
$(notdir $(2))-views: $(2)/views/$$($(1)_MODULE).lef $(foreach corner,$(VIEW_CORNERS),$(2)/views/$$($(1)_MODULE)_$(corner).lib)
$(notdir $(2))-check: $(2)/4_place.def
	python3 scripts/flow_check.py --level $(1) --def $(2)/4_place.def --flow $$($(1)_FLOW_DIR) \
	    --limits $$($(1)_LIMITS) --platform $(PLATFORM_DIR) $$(foreach lef,$$($(1)_MACRO_LEFS),--lef $$(lef))
$(notdir $(2))-early: $(2)/4_place.def
	$(SIGNOFF) run $$($(1)_SIGNOFF_CONFIG) --early $(2)/4_place.def --out $(2)/early -j $(THREADS)
endef
