# Checks and parasitics of the wired change, saved as the level's ECO stage

set stage_input 6_eco_wired
set load_corners {slow fast}
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/corner_report.tcl
source flow/common/route_checks.tcl
set_thread_count $::env(THREADS)

set violations [drc_violations $build_dir/reports/6_eco_drc_check.rpt]
set unrouted [unrouted_nets]
check_placement -verbose

# Sign-off's two modes are timed on the saved layout with these parasitics.
set spef $build_dir/spef/$design.eco.spef
file mkdir [file dirname $spef]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach load_corner $load_corners {
    read_spef -corner $load_corner $spef
}
report_corners 6_eco
set summary [open $build_dir/reports/6_eco_summary.txt w]
puts $summary "router_violations $violations"
puts $summary "antenna_violations [check_antennas -report_file $build_dir/reports/6_eco_antenna.txt]"
puts $summary "unrouted_nets [llength $unrouted]"
puts $summary [format "setup_ps %.1f" [worst_slack -max]]
puts $summary [format "hold_ps %.1f" [worst_slack -min]]
close $summary
if {$violations != 0 || [llength $unrouted] != 0} {
    error "eco2: $violations violations, [llength $unrouted] unrouted nets ([lrange $unrouted 0 9])"
}
save_stage 6_eco
