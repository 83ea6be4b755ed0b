# Routing: global route and repair, fill, detailed route and its checks

set stage_input 5_cts
set load_corners {slow fast}
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/corner_report.tcl
source flow/common/port_buffers.tcl
source flow/common/route_checks.tcl

# settings and their defaults
foreach {name value} {
    route_repair 1
    route_setup_margin 0
    route_hold_margin 0
    antenna_diode ""
    port_buffer_cell BUFx2
} {
    if {![info exists $name]} {
        set $name $value
    }
}
set_thread_count $::env(THREADS)

routing_setup

# Repair may have taken out a port buffer, which goes back in here.
if {[buffer_input_ports [kit_cell $port_buffer_cell]] + [buffer_output_ports [kit_cell $port_buffer_cell]]} {
    detailed_placement
}

# global route
global_route -congestion_report_file $build_dir/reports/6_route_congestion.rpt
estimate_parasitics -global_routing
report_corners 6_route_global

# repair on global-route wires
if {$route_repair && ([worst_slack -max] < $route_setup_margin || [worst_slack -min] < $route_hold_margin)} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $route_setup_margin
    set cells_before [cell_names]
    hold_repair -hold_margin $route_hold_margin
    detailed_placement
    global_route -end_incremental
    report_added_cells [cell_names] $cells_before $build_dir/reports/6_route_hold_cells.txt
    estimate_parasitics -global_routing
    report_corners 6_route_repaired
}

# antennas, where the kit has rules and a diode
set antenna_count [check_antennas -report_file $build_dir/reports/6_route_antenna_global.txt]
if {$antenna_count > 0 && $antenna_diode ne ""} {
    global_route -start_incremental
    repair_antennas [kit_cell $antenna_diode]
    detailed_placement
    global_route -end_incremental
}

# Fill and decap go in ahead of detailed routing, which then routes
# around their pins and stays clean.
filler_placement [fill_masters]
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $build_dir/reports/6_route_drc.rpt -droute_end_iter $route_iterations
set violations [drc_violations $build_dir/reports/6_route_drc_check.rpt]
set antenna_routed [check_antennas -report_file $build_dir/reports/6_route_antenna.txt]
set unrouted [unrouted_nets]

# A failed route is kept under its own name, so that make never takes it
# for a finished stage.
if {$violations != 0 || [llength $unrouted] != 0} {
    save_stage 6_route_failed
    error "route: $violations violations, [llength $unrouted] unrouted nets ([lrange $unrouted 0 9])"
}
save_stage 6_route

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corners 6_route
set summary [open $build_dir/reports/6_route_summary.txt a]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antenna_routed"
puts $summary "unrouted_nets [llength $unrouted]"
close $summary
