# Synthesis of one level with gatesyn, driven by the flow's make variables

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

proc optional {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

set top [setting DESIGN]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir $reports

source flow/common/kit.tcl

set_thread_count [setting THREADS 6]

# libraries: cells first, since the first sets the units, macros last
read_liberty [kit_liberty slow]
foreach lib [optional SYNTH_MACRO_LIBS] {
    read_liberty $lib
}
read_lef [kit_lefs]
foreach lef [optional SYNTH_MACRO_LEFS] {
    read_lef $lef
}

set_dont_use [concat $kit_dont_use [kit_flop_bars] [optional SYNTH_DONT_USE]]

# design rules
# Registers keep their names and polarity, and none are joined or dropped
# for being constant or equal, so that sign-off and equivalence can pair
# them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high [list [kit_cell TIEHIx1] H] -low [list [kit_cell TIELOx1] L] -per_port

# sources
set rtl_options [list -top $top]
foreach module [optional SYNTH_BLACKBOX] {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[setting SYNTH_RTL]

# wires as the layout sees them
flow_source $platform_dir/setRC.tcl

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium]

# reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 4 > $reports/synth_checks.txt
report_estimate > $reports/synth_estimate.txt

write_netlist $netlist

# cell count and flavour shares, from the netlist as written
set counts [dict create]
set total 0
set stream [open $netlist r]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*\S+_ASAP7_75t_(L|R|SL|SRAM)\s} $line -> tag]} {
        dict incr counts $tag
        incr total
    }
}
close $stream
set summary [open $reports/synth_summary.txt w]
puts $summary "cells $total"
foreach tag {L R SL} {
    set count [expr {[dict exists $counts $tag] ? [dict get $counts $tag] : 0}]
    puts $summary [format "share_%s %.4f" $tag [expr {$total ? double($count) / $total : 0}]]
}
close $summary
puts "synthesis: $total cells, see $reports/synth_summary.txt"
