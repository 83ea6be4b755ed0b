# Power recovery on the routed layout, for a level that sets
# recover_setup_margin (ps): logic cells and registers whose every path has
# more setup slack than the margin take the next higher threshold, SLVT to
# LVT and LVT to RVT. A cell of another flavour keeps its footprint and
# pins, so the wires stay. The clock network keeps its cells, so skew does
# not move. Cells go in order of their slack, most first, and a swap that
# leaves a path under the margin is taken back.

set block [ord::get_db_block]

# Cells that the named nets reach forward, through cells for which
# continue_through says 1, into dict_name; every cell reached is kept when
# keep_all is set, else only those passed through.
proc reach_forward {nets dict_name continue_through keep_all} {
    upvar $dict_name found
    set frontier $nets
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $found [$inst getName]]} continue
            set through [$continue_through $inst]
            if {$through || $keep_all} {
                dict set found [$inst getName] 1
            }
            if {!$through} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend frontier [$out getNet] }
            }
        }
    }
}

proc clock_cell {inst} {
    return [regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]
}

proc logic_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

# clock network: buffers, inverters and gates from the clock ports
set clock_cells [dict create]
set clock_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "CLOCK" || [$bterm getName] in {clk aclk}} {
        lappend clock_nets [$bterm getNet]
    }
}
reach_forward $clock_nets clock_cells clock_cell 0

# Cells on paths from input ports and to output ports, with the registers
# at their ends, keep recover_port_margin where a level sets one.
set port_cells [dict create]
if {[info exists recover_port_margin]} {
    # forward from the inputs
    set input_nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk aclk} && [$bterm getSigType] ne "CLOCK"} {
            lappend input_nets [$bterm getNet]
        }
    }
    reach_forward $input_nets port_cells logic_cell 1

    # back from the outputs
    set frontier {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend frontier [$bterm getNet]
        }
    }
    set seen [dict create]
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            dict set port_cells [$inst getName] 1
            if {![logic_cell $inst]} continue
            foreach in [$inst getITerms] {
                if {[$in isInputSignal]} { lappend frontier [$in getNet] }
            }
        }
    }
}

proc margin_of {name} {
    if {[dict exists $::port_cells $name]} {
        return [expr {max($::recover_setup_margin, $::recover_port_margin)}]
    }
    return $::recover_setup_margin
}

proc next_flavour {master} {
    if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem tag]} {
        return [expr {$tag eq "SL" ? "${stem}L" : "${stem}R"}]
    }
    return ""
}

proc cell_slack {inst} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# candidates and their slack
set candidates {}
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[dict exists $clock_cells $name]} continue
    set master [get_property $inst ref_name]
    if {[next_flavour $master] eq "" || [regexp {^(FILLER|DECAP|TAP|TIE)} $master]} continue
    set slack [cell_slack $inst]
    if {$slack eq "" || $slack < [margin_of $name]} continue
    lappend candidates [list $slack $name]
}
set candidates [lsort -real -decreasing -index 0 $candidates]

# two rounds, so that an SLVT cell may go on to RVT
set swaps [dict create]
for {set round 1} {$round <= 2} {incr round} {
    foreach entry $candidates {
        set name [lindex $entry 1]
        set inst [get_cells $name]
        set before [get_property $inst ref_name]
        set after [next_flavour $before]
        if {$after eq "" || [get_lib_cells -quiet */$after] eq ""} continue
        set margin [margin_of $name]
        set slack [cell_slack $inst]
        if {$slack eq "" || $slack < $margin} continue
        if {[catch {replace_cell $inst $after}]} continue
        set slack [cell_slack $inst]
        if {$slack ne "" && $slack < $margin} {
            replace_cell $inst $before
        } else {
            dict set swaps $name $after
        }
    }
}

set report [open $build_dir/reports/6_eco_recovered.txt w]
dict for {name master} $swaps {
    puts $report "$name $master"
}
close $report
puts "recover_power: [dict size $swaps] cells to a higher threshold, [dict size $clock_cells] clock cells left as they are, [dict size $port_cells] cells on port paths"
report_corners 6_eco_recovered
