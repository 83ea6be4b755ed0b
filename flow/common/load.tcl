# Load the kit, the level's settings and its last checkpoint

source flow/common/kit.tcl

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set flow_dir $::env(FLOW_DIR)
set corner slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set corner $::env(CORNER)
}
file mkdir $build_dir/reports

source $flow_dir/settings.tcl

# Libraries of the corner, then those of the level's macros. A stage that
# sets load_corners (the first is the main one) times them all in one session.
proc read_corner_libraries {corner options} {
    foreach lib [kit_liberty $corner] {
        read_liberty {*}$options $lib
    }
    set macro_libs_variable MACRO_LIBS_[string toupper $corner]
    if {[info exists ::env($macro_libs_variable)]} {
        foreach lib $::env($macro_libs_variable) {
            read_liberty {*}$options $lib
        }
    }
}

if {[info exists load_corners] && [llength $load_corners] > 1} {
    set corner [lindex $load_corners 0]
    define_corners {*}$load_corners
    foreach load_corner $load_corners {
        read_corner_libraries $load_corner [list -corner $load_corner]
    }
} else {
    set load_corners [list $corner]
    read_corner_libraries $corner {}
}

# netlist for the first stage, the previous checkpoint otherwise
if {$stage_input eq "netlist"} {
    foreach lef [kit_lefs] {
        read_lef $lef
    }
    if {[info exists ::env(MACRO_LEFS)]} {
        foreach lef $::env(MACRO_LEFS) {
            read_lef $lef
        }
    }
    read_verilog $build_dir/1_synth.v
    link_design $design
} else {
    read_db $build_dir/$stage_input.odb
}

# constraints and wires
if {![info exists stage_sdc]} {
    set stage_sdc $::env(SDC_FILE)
}
if {![info exists ::flow_scan_free]} {
    set ::flow_scan_free 1
}
# Behind the clock tree, port budgets count from the registers' mean
# arrival, which the constraints measure when clock_tree_built is set.
read_sdc $stage_sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
}

set_dont_use [concat $kit_dont_use [kit_flop_bars]]
unset_dont_use $kit_layout_free
if {[info exists layout_dont_use] && [llength $layout_dont_use]} {
    set_dont_use $layout_dont_use
}

# A level may keep cells for hold repair alone (hold_only_cells), so that
# design and setup repair buffer with buffers and not with delay cells.
proc hold_repair {args} {
    if {[info exists ::hold_only_cells]} {
        unset_dont_use $::hold_only_cells
    }
    repair_timing -hold {*}$args
    if {[info exists ::hold_only_cells]} {
        set_dont_use $::hold_only_cells
    }
}
if {[info exists hold_only_cells]} {
    set_dont_use $hold_only_cells
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog $::build_dir/$name.v
}
