# Fixes on the routed layout: the level's own edits, then hold repair if
# the edits left a miss. Each round is legalized, filled and routed again in
# place, and timed on parasitics extracted afresh.

set stage_input 6_route
set load_corners {slow fast}
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/corner_report.tcl
source flow/common/route_checks.tcl
set_thread_count $::env(THREADS)
routing_setup

set ::eco_rounds_run 0
# The routing stage stops on any violation, so its layout starts at none.
set ::eco_violations 0

# Extracted parasitics reach the timer only as SPEF read for each corner.
proc eco_parasitics {} {
    set spef $::build_dir/spef/$::design.eco.spef
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach load_corner $::load_corners {
        read_spef -corner $load_corner $spef
    }
}

# Cells that stood before a round stay where they are, so that only new
# cells are legalized, and fill comes out of the way first.
proc eco_begin {} {
    remove_fillers
    set ::eco_locked {}
    set ::eco_masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::eco_locked [$inst getName]
        }
    }
}

# Wires of the named nets and of every signal net with a pin within reach
# (um) of their pins' cells; returns the count of nets cleared
proc clear_around {names reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($reach * $dbu)}]
    set boxes {}
    foreach name $names {
        foreach iterm [[$block findNet $name] getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set cleared [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set near 0
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                set near 1
                break
            }
        }
        if {!$near} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set cleared [$net getName] $net
        }
    }
    foreach name $names {
        dict set cleared $name [$block findNet $name]
    }
    dict for {name net} $cleared {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    return [dict size $cleared]
}

# New cells and cells of a new size route their nets again, with the nets
# that an edit named.
proc eco_route {nets} {
    set block [ord::get_db_block]
    detailed_placement
    foreach name $::eco_locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend nets [$iterm getNet] }
        }
    }
    filler_placement [fill_masters]
    global_connect
    check_placement -verbose
    set names [dict create]
    foreach net $nets {
        if {$net eq "NULL" || [dict exists $names [$net getName]]} continue
        dict set names [$net getName] 1
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    incr ::eco_rounds_run
    global_route
    detailed_route -output_drc $::build_dir/reports/6_eco_drc.rpt -droute_end_iter $::route_iterations
    set violations [drc_violations $::build_dir/reports/6_eco_drc_check.rpt]
    set unrouted [unrouted_nets]

    # A rerouted clock net keeps its wide rule, and where its pin sits among
    # other clock cells the router can find no way in. The wires of every
    # net around such a pin then go too, in a wider window each time, and
    # the whole patch is routed again.
    foreach reach {3.0 6.0} {
        if {[llength $unrouted] == 0} break
        set cleared [clear_around $unrouted $reach]
        puts "eco: round $::eco_rounds_run, [llength $unrouted] unrouted nets ([lrange $unrouted 0 9]), $cleared nets within $reach um cleared"
        global_route
        detailed_route -output_drc $::build_dir/reports/6_eco_drc.rpt -droute_end_iter $::route_iterations
        set violations [drc_violations $::build_dir/reports/6_eco_drc_check.rpt]
        set unrouted [unrouted_nets]
    }
    set ::eco_violations $violations
    if {$violations != 0 || [llength $unrouted] != 0} {
        save_stage 6_eco_failed
        error "eco: $violations violations, [llength $unrouted] unrouted nets after round $::eco_rounds_run ([lrange $unrouted 0 9])"
    }
    puts "eco: round $::eco_rounds_run routed [dict size $names] nets again"
    eco_parasitics
}

# A level without edits of its own passes its routed layout on, and the
# final stage extracts and reports it.
if {![file exists $flow_dir/eco.tcl]} {
    save_stage 6_eco
} else {
    eco_parasitics
    report_corners 6_eco_start

    source $flow_dir/eco.tcl

    # Hold repair for any miss on extracted wires, which the edits may have
    # made and which repair on global-route wires may not have seen. A level
    # may keep eco_hold_margin ps in hand for what only flat timing sees.
    if {![info exists eco_hold_margin]} {
        set eco_hold_margin 0
    }
    if {[worst_slack -min] < $eco_hold_margin} {
        eco_begin
        set cells_before [cell_names]
        hold_repair -hold_margin $eco_hold_margin
        report_added_cells [cell_names] $cells_before $build_dir/reports/6_eco_hold_cells.txt
        eco_route {}
    }

    save_stage 6_eco
    report_corners 6_eco
    set summary [open $build_dir/reports/6_eco_summary.txt a]
    puts $summary "eco_rounds $::eco_rounds_run"
    puts $summary "router_violations $::eco_violations"
    puts $summary "antenna_violations [check_antennas -report_file $build_dir/reports/6_eco_antenna.txt]"
    puts $summary "unrouted_nets [llength [unrouted_nets]]"
    close $summary
}
