# Placement: global, scan stitch, repair, detailed

set stage_input 3_pdn
source flow/common/load.tcl

source $flow_dir/place.tcl

set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# global placement against timing, pins fixed
global_placement -timing_driven -density $place_density

source flow/common/spares.tcl
source flow/common/scan_stitch.tcl
if {[file exists $flow_dir/scan_tail.tcl]} {
    source $flow_dir/scan_tail.tcl
}

# repair at placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin

detailed_placement
check_placement -verbose

source flow/common/timing_report.tcl
report_stage 4_place

save_stage 4_place
