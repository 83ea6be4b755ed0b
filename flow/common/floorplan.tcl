# Floorplan: outline, tracks, pins, taps and the scan flop swap

set stage_input netlist
source flow/common/load.tcl

# outline, by the level's own script
source $flow_dir/floorplan.tcl

# kit tracks
source $platform_dir/openRoad/make_tracks.tcl

# macros, where the level has any
if {[file exists $flow_dir/macros.tcl]} {
    source $flow_dir/macros.tcl
}

# pins
source $flow_dir/pins.tcl

# well taps and end caps, with rows kept clear of any macro's halo
set tap_halo_options {}
if {[info exists tap_halo]} {
    set tap_halo_options [list -halo_width_x [lindex $tap_halo 0] -halo_width_y [lindex $tap_halo 1]]
}
tapcell -distance $tap_distance \
    -tapcell_master [kit_cell TAPCELL] \
    -endcap_master [kit_cell TAPCELL] \
    {*}$tap_halo_options

source flow/common/scan_swap.tcl

report_design_area > $build_dir/reports/2_floorplan_area.txt
save_stage 2_floorplan
