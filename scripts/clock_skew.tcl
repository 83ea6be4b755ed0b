# Clock tree figures of duckweed_opa at one corner, against the specification's
# clock tree table. Exits 1 on any miss.
#
# Run in the layout tool from the project's root, with the flow's level
# variables set (DESIGN, BUILD_DIR, FLOW_DIR, PLATFORM_DIR, SDC_FILE and the
# MACRO_* lists), and CORNER, CLOCK_STAGE (a checkpoint under BUILD_DIR) and
# CLOCK_PARASITICS (placement, global_routing or a SPEF file). A script that
# has loaded a layout itself sets ::clock_skew_loaded and sources this one.
#
# While the tiles are read as Liberty views, a tile's registers are taken at
# its clk pin plus the view's min and max clock tree path.

set limit_insertion 646.0
set limit_skew 120.0
set limit_neighbour 20.0
set limit_port_window 30.0
set limit_aclk_offset 20.0
# The lead is set at the slow corner and shrinks with the cells at the fast
# one, where it only has to stay clearly ahead.
set sram_lead_range [dict create slow {25.0 55.0} fast {10.0 55.0}]

if {![info exists ::clock_skew_loaded]} {
    set stage_input $::env(CLOCK_STAGE)
    set ::clock_tree_built 1
    source flow/common/load.tcl
    set parasitics placement
    if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) ne ""} {
        set parasitics $::env(CLOCK_PARASITICS)
    }
    switch -- $parasitics {
        placement { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        default { read_spef $parasitics }
    }
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set misses 0
set lines {}

proc note {text} {
    lappend ::lines $text
    puts "clock skew: $text"
}

proc check {name value limit holds} {
    set verdict [expr {$holds ? "ok" : "MISS"}]
    if {!$holds} { incr ::misses }
    note [format "%-58s %8.1f  %-14s %s" $name $value $limit $verdict]
}

proc arrival {name} {
    set pin [get_pins $name]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc late_arrival {name} {
    get_property [get_pins $name] arrival_max_rise
}

proc is_macro {inst} { [$inst getMaster] isBlock }

proc register_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$::block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [is_macro $inst]} continue
        lappend pins [get_full_name $pin]
    }
    return $pins
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Tile clock tree path from its Liberty view
proc tile_tree_path {type} {
    foreach file $::env(MACRO_LIBS_[string toupper $::corner]) {
        set stream [open $file r]
        set text [read $stream]
        close $stream
        if {![regexp {cell\s*\(\s*"?opa_tile"?\s*\)} $text]} continue
        set start [regexp -inline -indices {pin\s*\(\s*"?clk"?\s*\)} $text]
        if {![llength $start]} { error "clock skew: opa_tile has no clk pin in $file" }
        set body [string range $text [lindex $start 0 1] end]
        if {[regexp "timing_type\\s*:\\s*${type}_clock_tree_path\\s*;\[^\}\]*?values\\s*\\(\\s*\"\\s*(\[-0-9.eE\]+)" $body -> value]} {
            return $value
        }
        return 0.0
    }
    error "clock skew: no Liberty view of opa_tile at $::corner"
}

# Registers (clock pins) or tile clock pins at the far side of logic from
# a net: forward to data inputs, or backward to outputs
proc reach {net direction} {
    set seen [dict create]
    set found {}
    set front [list $net]
    for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {$direction eq "forward"} {
                    if {![$iterm isInputSignal]} continue
                    if {[is_macro $inst]} {
                        if {[$master getName] eq "opa_tile"} { lappend found [$inst getName]/clk }
                        continue
                    }
                    if {[$inst findITerm CLK] ne "NULL"} {
                        if {$pin eq "D" && ![string match ICG* [$master getName]]} { lappend found [$inst getName]/CLK }
                        continue
                    }
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                } else {
                    if {![$iterm isOutputSignal]} continue
                    if {[is_macro $inst]} {
                        if {[$master getName] eq "opa_tile"} { lappend found [$inst getName]/clk }
                        continue
                    }
                    if {[$inst findITerm CLK] ne "NULL"} {
                        if {![string match ICG* [$master getName]]} { lappend found [$inst getName]/CLK }
                        continue
                    }
                    foreach in [$inst getITerms] {
                        if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getMTerm] getSigType] eq "SIGNAL"} {
                            lappend next [$in getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
    lsort -unique $found
}

note "corner $::corner, design [$block getName]"

# Tiles
set tile_min [tile_tree_path min]
set tile_max [tile_tree_path max]
set tiles [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "opa_tile"} continue
    regexp {u_tile_r(\d)_c(\d)} [$inst getName] -> row column
    dict set tiles $row,$column [arrival [$inst getName]/clk]
}
note [format "tile clock tree path from its view: %.1f to %.1f ps (registers taken at pin plus these)" $tile_min $tile_max]

# Insertion delay and skew
set clk_pins [register_pins clk]
set aclk_pins [register_pins aclk]
set arrivals {}
set late {}
foreach pin [concat $clk_pins $aclk_pins] {
    lappend arrivals [arrival $pin]
    lappend late [late_arrival $pin]
}
dict for {key at} $tiles {
    set name u_tile_r[string map {, _c} $key]/clk
    lappend arrivals [expr {$at + $tile_min}] [expr {$at + $tile_max}]
    lappend late [expr {[late_arrival $name] + $tile_max}]
}
set clk_mean [mean [lmap pin $clk_pins { arrival $pin }]]
set aclk_mean [mean [lmap pin $aclk_pins { arrival $pin }]]
note [format "%d clk and %d aclk registers of the top, 8 tiles" [llength $clk_pins] [llength $aclk_pins]]
check "insertion delay, latest register (ps)" [tcl::mathfunc::max {*}$late] "<= $limit_insertion" \
    [expr {[tcl::mathfunc::max {*}$late] <= $limit_insertion}]
set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
check "skew, top and tile registers (ps)" $skew "<= $limit_skew" [expr {$skew <= $limit_skew}]
note [format "mean arrival: clk registers %.1f ps, aclk registers %.1f ps" $clk_mean $aclk_mean]

# Tile clock pins
dict for {key at} $tiles {
    set tile_register [expr {$at + ($tile_min + $tile_max) / 2}]
    note [format "tile %s: clk pin %.1f ps, registers %.1f ps, %+.1f ps from the clk mean" \
        $key $at $tile_register [expr {$tile_register - $clk_mean}]]
}
foreach {a b} {0,0 0,1 0,1 0,2 0,2 0,3 1,0 1,1 1,1 1,2 1,2 1,3 0,0 1,0 0,1 1,1 0,2 1,2 0,3 1,3} {
    set difference [expr {abs([dict get $tiles $a] - [dict get $tiles $b])}]
    check "neighbour tile pins $a and $b (ps)" $difference "<= $limit_neighbour" [expr {$difference <= $limit_neighbour}]
}

# SRAM clock lead
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set drivers {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend drivers {*}[reach [$iterm getNet] backward]
        }
    }
    set drivers [lsort -unique $drivers]
    if {![llength $drivers]} {
        check "SRAM [$inst getName] lead, no driving register" 0 "" 0
        continue
    }
    set lead [expr {[mean [lmap pin $drivers { arrival $pin }]] - [arrival [$inst getName]/clk]}]
    lassign [dict get $sram_lead_range $::corner] low high
    check "SRAM [$inst getName] lead (ps)" $lead "$low to $high" [expr {$lead >= $low && $lead <= $high}]
}

# aclk against clk
set offset [expr {$aclk_mean - $clk_mean}]
check "aclk registers against clk registers (ps)" $offset "within $limit_aclk_offset" \
    [expr {abs($offset) <= $limit_aclk_offset}]

# Port registers
# Tiles that drive or take a port directly count with their registers'
# arrival, their clk pin plus the mean tree path.
set port_groups {
    load clk {ld_valid ld_addr* ld_wr_x ld_wr_y ld_data* ld_ready}
    result clk {res_valid res_ready res_last res_data*}
    passing_in clk {pb_in_*}
    passing_out clk {pb_out_*}
    registers aclk {s_axi_* irq}
}
foreach {group clock patterns} $port_groups {
    set ends {}
    foreach bterm [$block getBTerms] {
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { set match 1 }
        }
        if {!$match || [$bterm getNet] eq "NULL"} continue
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
        lappend ends {*}[reach [$bterm getNet] $direction]
    }
    set ends [lsort -unique $ends]
    set mean_of_clock [expr {$clock eq "clk" ? $clk_mean : $aclk_mean}]
    set worst 0.0
    foreach pin $ends {
        set at [arrival $pin]
        if {[string match u_tile_* $pin]} { set at [expr {$at + ($tile_min + $tile_max) / 2}] }
        set worst [expr {max($worst, abs($at - $mean_of_clock))}]
    }
    if {![llength $ends]} {
        check "port registers, $group: none found" 0 "" 0
        continue
    }
    check [format "port registers, %s (%d), off the %s mean (ps)" $group [llength $ends] $clock] $worst \
        "<= $limit_port_window" [expr {$worst <= $limit_port_window}]
}

set report_path $::env(BUILD_DIR)/reports/clock_skew_$::corner.txt
if {[info exists ::env(CLOCK_SKEW_REPORT)] && $::env(CLOCK_SKEW_REPORT) ne ""} {
    set report_path $::env(CLOCK_SKEW_REPORT)
}
set stream [open $report_path w]
puts $stream [join $lines \n]
puts $stream [expr {$misses ? "FAIL, $misses misses" : "PASS"}]
close $stream
puts "clock skew: [expr {$misses ? "FAIL, $misses misses" : "PASS"}] ($report_path)"
exit [expr {$misses ? 1 : 0}]
