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
    write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
}
