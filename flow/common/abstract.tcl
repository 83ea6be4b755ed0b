# Abstract views of a placed or routed level: LEF, or Liberty for one corner
#
# Each Liberty view is written in a session with only its corner loaded,
# since with several loaded every view takes the slow clock-to-output. The
# constraints are read without their set_driving_cell lines, which would
# otherwise count the port driver into every arc of the model.

set view $::env(VIEW)
set stage_input $::env(ABSTRACT_SOURCE)
set views_dir $::env(BUILD_DIR)/views
file mkdir $views_dir

if {$view ne "lef"} {
    set ::env(CORNER) $view
}
set stage_sdc $::env(BUILD_DIR)/views/[file rootname [file tail $::env(SDC_FILE)]].views.sdc
set source_stream [open $::env(SDC_FILE) r]
set stripped [open $stage_sdc w]
foreach line [split [read $source_stream] \n] {
    if {![string match {*set_driving_cell*} $line]} {
        puts $stripped $line
    }
}
close $source_stream
close $stripped
set ::flow_scan_free 0
set stage_number [lindex [split $stage_input _] 0]
if {$stage_number >= 5} {
    set ::clock_tree_built 1
}

source flow/common/load.tcl

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
} else {
    if {$stage_number >= 6} {
        extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    } else {
        estimate_parasitics -placement
    }
    # The library is named after the level, so that a speed grade's views
    # of the same module can be told apart.
    set lib_file $views_dir/${design}_$view.lib
    write_timing_model -library_name $::env(LEVEL)_$view -cell_name $design $lib_file

    # The model's minimum period on a clock pin follows the clock's own
    # period wherever a scan lockup latch borrows time, so at the slow corner
    # it read the clock period itself. Each clock pin gets the least period
    # of the level's own register paths at this corner instead, with the
    # constraints' setup uncertainty and derates.
    set stream [open $lib_file r]
    set text [read $stream]
    close $stream
    if {![regexp {time_unit : "1ps";} $text]} {
        error "views: $lib_file is not in ps"
    }
    set arc_pattern {related_pin : "PIN";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([-+0-9.eE]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([-+0-9.eE]+)"\);}
    set report [open $build_dir/reports/views_min_period_$view.txt w]
    puts $report "clock pin  model (ps)  own paths (ps)"
    foreach clock [all_clocks] {
        set pin [get_full_name [lindex [get_property $clock sources] 0]]
        set pattern [string map [list PIN $pin] $arc_pattern]
        set found [regexp -all -indices $pattern $text]
        if {$found != 1} {
            error "views: $found minimum_period arcs on $pin in $lib_file, expected 1"
        }
        regexp -indices $pattern $text whole rise fall
        set model_ps [string range $text {*}$rise]
        set own_ps [format %.3f [expr {[sta::find_clk_min_period $clock 0] * 1e12}]]
        if {$own_ps <= 0} {
            error "views: no register path gives $pin a minimum period"
        }
        set text [string replace $text {*}$fall $own_ps]
        set text [string replace $text {*}$rise $own_ps]
        puts $report [format "%-9s  %10.3f  %14.3f" $pin $model_ps $own_ps]
    }
    close $report
    set stream [open $lib_file w]
    puts -nonewline $stream $text
    close $stream
}
