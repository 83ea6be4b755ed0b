# Timing, clock and cell figures at every loaded corner, after a stage

if {![info exists hold_cell_pattern]} {
    set hold_cell_pattern hold*
}

proc cell_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cell area without taps, fill and decap, as sign-off counts it
proc logic_cells {} {
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr count
        set area [expr {$area + [master_area $master]}]
    }
    return [list $count $area]
}

# Cells that a repair added, by master, with their share of the cell area
proc report_added_cells {after before file} {
    set block [ord::get_db_block]
    set masters [dict create]
    set count 0
    set area 0.0
    foreach name [dict keys $after] {
        if {[dict exists $before $name]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set master [$inst getMaster]
        dict incr masters [$master getName]
        incr count
        set area [expr {$area + [master_area $master]}]
    }
    lassign [logic_cells] total_count total_area
    set stream [open $file w]
    puts $stream "added_cells $count"
    puts $stream [format "added_area_um2 %.2f" $area]
    puts $stream [format "added_area_share %.4f" [expr {$total_area > 0 ? $area / $total_area : 0}]]
    foreach master [lsort [dict keys $masters]] {
        puts $stream "$master [dict get $masters $master]"
    }
    close $stream
    puts [format "repair added %d cells, %.2f um2" $count $area]
}

# Rising-edge register clock pins of a clock, each midway between its early
# and late arrival: count, mean, least and most, in ps
proc register_latencies {clock corner} {
    set values {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            lappend values [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $values]} {
        return {0 0 0 0}
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc report_corners {stage} {
    set reports $::build_dir/reports
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    report_design_area > $reports/${stage}_area.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

    lassign [logic_cells] count area
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
            set placed_area [expr {$placed_area + [master_area $master]}]
        }
    }

    # hold cells by the name that repair gives them
    set hold_count 0
    set hold_area 0.0
    foreach inst [$block getInsts] {
        if {[string match $::hold_cell_pattern [$inst getName]]} {
            incr hold_count
            set hold_area [expr {$hold_area + [master_area [$inst getMaster]]}]
        }
    }

    set summary [open $reports/${stage}_summary.txt w]
    puts $summary "cells $count"
    puts $summary [format "cell_area_um2 %.1f" $area]
    puts $summary "hold_cells $hold_count"
    puts $summary [format "hold_area_um2 %.1f" $hold_area]
    puts $summary [format "hold_area_share %.4f" [expr {$area > 0 ? $hold_area / $area : 0}]]
    puts $summary [format "utilization %.4f" [expr {$placed_area / $core_area}]]
    set propagated [expr {[llength [all_clocks]] && [get_property [lindex [all_clocks] 0] is_propagated]}]
    foreach corner $::load_corners {
        report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_${corner}_setup.txt
        report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
            -digits 1 > $reports/${stage}_${corner}_hold.txt
        puts $summary [format "%s_setup_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
        puts $summary [format "%s_setup_tns_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
        puts $summary [format "%s_hold_wns_ps %.1f" $corner [worst_slack -min -corner $corner]]
        puts $summary [format "%s_hold_tns_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
        if {!$propagated} {
            continue
        }
        report_clock_skew -corner $corner -digits 1 > $reports/${stage}_${corner}_skew.txt
        foreach clock [all_clocks] {
            set name [get_name $clock]
            lassign [register_latencies $name $corner] count mean low high
            if {!$count} {
                continue
            }
            puts $summary [format "%s_%s_mean_insertion_ps %.1f" $corner $name $mean]
            puts $summary [format "%s_%s_latency_min_ps %.1f" $corner $name $low]
            puts $summary [format "%s_%s_latency_max_ps %.1f" $corner $name $high]
            puts $summary [format "%s_%s_register_skew_ps %.1f" $corner $name [expr {$high - $low}]]
        }
    }
    close $summary

    set stream [open $reports/${stage}_summary.txt r]
    puts "after $stage:\n[read $stream]"
    close $stream
}
