# Clock tree, repair behind it and legalization, at the slow and fast corners

set stage_input 4_place
set load_corners {slow fast}
source flow/common/load.tcl
source flow/common/corner_report.tcl
source flow/common/port_buffers.tcl

# settings and their defaults
foreach {name value} {
    cts_root_buffer BUFx16f
    cts_buffers {BUFx12}
    cts_max_skew 25
    cts_max_slew 60
    cts_cluster_size 24
    cts_cluster_diameter 12
    cts_setup_margin 0
    cts_hold_margin 0
    cts_hold_buffer_percent 10
    port_buffer_cell BUFx2
} {
    if {![info exists $name]} {
        set $name $value
    }
}

set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# the level's own tree structure
if {[file exists $flow_dir/cts.tcl]} {
    source $flow_dir/cts.tcl
}

# A level that sets latencies on clock pins has them built as skew.
set cts_options {}
if {[info exists cts_latency_as_skew] && $cts_latency_as_skew} {
    lappend cts_options -latency_as_skew
}
clock_tree_synthesis {*}$cts_options \
    -root_buf [kit_cell $cts_root_buffer] \
    -buf_list [lmap buffer $cts_buffers { kit_cell $buffer }] \
    -max_skew $cts_max_skew \
    -max_slew $cts_max_slew \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter

if {[file exists $flow_dir/cts_post.tcl]} {
    source $flow_dir/cts_post.tcl
}

buffer_input_ports [kit_cell $port_buffer_cell]
buffer_output_ports [kit_cell $port_buffer_cell]
detailed_placement

# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $stage_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 5_cts_tree

# electrical, setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
set cells_before [cell_names]
hold_repair -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
report_added_cells [cell_names] $cells_before $build_dir/reports/5_cts_hold_cells.txt

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 5_cts

save_stage 5_cts
