# Worst setup path of each class of a level, at one stage and corner

set stage_input $::env(CLASS_STAGE)
set stage_number [lindex [split $stage_input _] 0]
if {$stage_number >= 5} {
    set ::clock_tree_built 1
}
set ::flow_scan_free 0
source flow/common/load.tcl

if {$stage_number >= 6} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# classes: name, start cells or ports, end cells or ports ("" for any)
proc registers {pattern} {
    return [get_cells -quiet $pattern]
}

set tile_classes {
    {accumulate_first "" {u_re.u_acc.* u_im.u_acc.*}}
    {accumulate_second {u_re.u_acc.* u_im.u_acc.*} {u_re.u_bank.* u_im.u_bank.*}}
    {multiply_first "" {u_re.u_mul.* u_im.u_mul.* u_k1.*}}
    {multiply_second {u_re.u_mul.* u_im.u_mul.* u_k1.*} {u_re.k_q* u_im.k_q* u_re.k1_q* u_im.k1_q*}}
    {post_add_first "" {u_re.u_post.* u_im.u_post.*}}
    {post_add_second {u_re.u_post.* u_im.u_post.*} {u_re.p_q* u_im.p_q*}}
    {control "" {u_control.*}}
    {drain "" {dr_data_q* dr_valid_q*}}
    {boundary_in inputs ""}
    {boundary_out "" outputs}
}
set top_classes {
    {sram_read {u_xbuf_*.u_macro u_ybuf_*.u_macro u_drain_*.u_macro} ""}
    {sram_inputs "" {u_xbuf_*.u_macro u_ybuf_*.u_macro u_drain_*.u_macro}}
    {feeders "" {g_xfeed*.u_xfeed.* g_yfeed*.u_yfeed.*}}
    {tile_inputs "" {u_tile_*}}
    {tile_outputs {u_tile_*} ""}
    {load_path "" {u_load.* u_access.*}}
    {sequencer "" {u_seq.*}}
    {drain "" {u_drain.*}}
    {registers "" {u_regs.*}}
    {passing_bus "" {pb_q*}}
    {ports_in inputs ""}
    {ports_out "" outputs}
}
set classes [expr {[get_cells -quiet u_tile_*] eq "" ? $tile_classes : $top_classes}]

proc class_points {patterns} {
    if {$patterns eq "inputs"} {
        return [all_inputs -no_clocks]
    }
    if {$patterns eq "outputs"} {
        return [all_outputs]
    }
    set cells {}
    foreach pattern $patterns {
        set cells [concat $cells [get_cells -quiet $pattern]]
    }
    return $cells
}

set report_file $build_dir/reports/path_classes_${stage_input}_$corner.txt
set stream [open $report_file w]
puts $stream "stage $stage_input, corner $corner, setup slack in ps"
puts $stream [format "%-18s %9s  %s" class slack "startpoint -> endpoint"]
foreach class $classes {
    lassign $class name from to
    set options {}
    if {$from ne ""} {
        set points [class_points $from]
        if {$points eq ""} {
            error "path classes: $name matches no start point"
        }
        lappend options -from $points
    }
    if {$to ne ""} {
        set points [class_points $to]
        if {$points eq ""} {
            error "path classes: $name matches no end point"
        }
        lappend options -to $points
    }
    set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1]
    if {$paths eq ""} {
        puts $stream [format "%-18s %9s  %s" $name - "no constrained path"]
        continue
    }
    # one path a group comes back, so the worst is picked here
    set path [lindex $paths 0]
    foreach candidate $paths {
        if {[get_property $candidate slack] < [get_property $path slack]} {
            set path $candidate
        }
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $stream [format "%-18s %9.1f  %s -> %s" $name $slack $start $end]
}
close $stream
puts "path classes: $report_file"
