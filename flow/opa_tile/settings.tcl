# opa_tile settings, by stage

# floorplan
# The core takes the synthesized cell area plus 20% for scan, clock tree
# and repair, at 64% utilization. The die snaps to 1.728 um across (32
# sites, 36 M5 tracks, 27 M7 tracks) and 4.32 um up (16 rows, 90 M4
# tracks), so that a tile placed on the grid keeps every pin on a track, and the
# core keeps a margin, so that the pins lie beyond the ends of the straps.
set floorplan_utilization 0.64
set floorplan_growth 0.20
set floorplan_aspect 1.0
set die_grid {1.728 4.32}
set core_margin {1.296 1.08}

# Fixed at RTL freeze from the routed tile before it (run route_dcbb649):
# 2,374 um2 of placed cells at 64% is a core of 3,710 um2. The core keeps its
# 62.64 um height, and its width of 59.2 um snaps up to 36 grid steps.
set die_size {62.208 64.800}
set tap_distance 25

# pins
set pin_layer_west_east M4
set pin_layer_north_south M5

# power grid
set strap_m5 {width 0.216 spacing 0.24 pitch 5.184 offset 1.2}
set strap_m6 {width 0.288 spacing 0.288 pitch 8.64 offset 2.0}

# routing layers, up to the tile's top layer
set routing_layers M2-M6
set clock_routing_layers M4-M6
set clock_wire_layer M5

# clock tree
# The tree is held to 25 ps of skew, so that the port registers stay within
# sign-off's 30 ps of the mean arrival. Hold gets 5 ps in hand at both
# corners, here and at global route, for the paths that flat timing reads
# a little worse.
set cts_root_buffer BUFx16f
set cts_buffers {BUFx12}
set cts_max_skew 25
set cts_max_slew 60
set cts_hold_margin 5

# routing
set route_hold_margin 5
set route_layer_adjustments {M2 0.5 M3 0.4 M4 0.2 M5 0.15 M6 0.15}

# scan: four chains, all on clk, stitched west to east
set scan_chains {
    {scan_in[0] scan_out[0] clk}
    {scan_in[1] scan_out[1] clk}
    {scan_in[2] scan_out[2] clk}
    {scan_in[3] scan_out[3] clk}
}
set scan_exclude {}
set scan_exit_latch 1
set scan_column 6.0

# checks on the placed layout
# Pins by edge, and the pairs that must share a track across a channel.
set pin_sides {
    west  {clk rst_n scan_en scan_in[*] x_in_data[*] x_in_ctrl[*] dr_out_data[*] dr_out_valid}
    east  {scan_out[*] x_out_data[*] x_out_ctrl[*] dr_in_data[*] dr_in_valid}
    north {y_in_data[*] y_in_valid pb_in[*]}
    south {y_out_data[*] y_out_valid pb_out[*]}
}
set pin_pairs {
    x_in_data x_out_data
    x_in_ctrl x_out_ctrl
    y_in_data y_out_data
    y_in_valid y_out_valid
    pb_in pb_out
    dr_in_data dr_out_data
    dr_in_valid dr_out_valid
    scan_in scan_out
}
set clock_pin {clk west 0.5}
set slvt_share_max 0.32
