# duckweed_opa settings, by stage

# floorplan
# floorplan.tcl derives the die from the tile and SRAM LEFs and these sizes.
# A row stub beside a macro gets no tap below 14 um, so no strip of logic
# between macros is narrower than that inside its halos.
set channel_max 10.0
set macro_halo {2.0 2.0}
# The tap step cuts the rows again and drops a strip of fewer than three rows
# between a halo and the core edge, so its y halo is smaller than the macros'
# to keep the two rows under the array.
set tap_halo {2.0 1.0}
set tap_strip 14.0
set feeder_strip 20.0
set port_strip 16.0
# 2.16 um is 40 sites and 8 rows, so the core starts on the site grid.
set core_margin 2.16
set tap_distance 25
# The rows under tile row 1 are sized for one of these at each pb_out port.
set port_buffer_cell BUFx2
# Tiles and SRAMs take about 64% of the core, and the top's own cells, the tree
# and hold repair must stay within the rest of this.
set floorplan_utilization 0.72
set macro_orientations {N FN}

# pins
set pin_layer_west_east M4
set pin_layer_north_south M5
set pin_sides {
    west {clk aclk rst_n aresetn ld_* res_* s_axi_* irq scan_* test_mode}
    north {pb_in_*}
    south {pb_out_*}
}
set pin_pairs {pb_in_data pb_out_data pb_in_ctrl pb_out_ctrl}

# power grid
# Fed at the bumps alone, the M8 and M9 mesh spreads each bump's current over
# 50 um, and M9 is thin (0.4 ohm a square). Straps of 1.6 um, 21.6 um apart
# a net, dropped 4.2% there; at the 2 um maximum width and 7.2 um apart the
# mesh has 3.75 times the metal.
set strap_m7 {width 0.544 spacing 4.856 pitch 10.8 offset 2.0}
set strap_m8 {width 2.0 spacing 1.6 pitch 7.2 offset 4.0}
set strap_m9 {width 2.0 spacing 1.6 pitch 7.2 offset 4.0}
set sram_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.0}
set sram_m6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.0}

# placement
set place_density 0.55
set place_setup_margin 0
set routing_layers M2-M7
set clock_routing_layers M4-M7
set clock_wire_layer M5

# scan: chains 0 to 7 run through the tile rows and are wired in the RTL
# (kind wired: checked, not stitched); the top's own registers take chains
# 8 to 14 (clk) and 15 (aclk)
set scan_chains {
    {scan_in[0] scan_out[0] wired {u_tile_r0_c0 u_tile_r0_c1 u_tile_r0_c2 u_tile_r0_c3} {scan_in[0] scan_out[0]}}
    {scan_in[1] scan_out[1] wired {u_tile_r0_c0 u_tile_r0_c1 u_tile_r0_c2 u_tile_r0_c3} {scan_in[1] scan_out[1]}}
    {scan_in[2] scan_out[2] wired {u_tile_r0_c0 u_tile_r0_c1 u_tile_r0_c2 u_tile_r0_c3} {scan_in[2] scan_out[2]}}
    {scan_in[3] scan_out[3] wired {u_tile_r0_c0 u_tile_r0_c1 u_tile_r0_c2 u_tile_r0_c3} {scan_in[3] scan_out[3]}}
    {scan_in[4] scan_out[4] wired {u_tile_r1_c0 u_tile_r1_c1 u_tile_r1_c2 u_tile_r1_c3} {scan_in[0] scan_out[0]}}
    {scan_in[5] scan_out[5] wired {u_tile_r1_c0 u_tile_r1_c1 u_tile_r1_c2 u_tile_r1_c3} {scan_in[1] scan_out[1]}}
    {scan_in[6] scan_out[6] wired {u_tile_r1_c0 u_tile_r1_c1 u_tile_r1_c2 u_tile_r1_c3} {scan_in[2] scan_out[2]}}
    {scan_in[7] scan_out[7] wired {u_tile_r1_c0 u_tile_r1_c1 u_tile_r1_c2 u_tile_r1_c3} {scan_in[3] scan_out[3]}}
    {scan_in[8] scan_out[8] clk}
    {scan_in[9] scan_out[9] clk}
    {scan_in[10] scan_out[10] clk}
    {scan_in[11] scan_out[11] clk}
    {scan_in[12] scan_out[12] clk}
    {scan_in[13] scan_out[13] clk}
    {scan_in[14] scan_out[14] clk}
    {scan_in[15] scan_out[15] aclk}
}
set scan_exclude {*u_stage_0* *u_stage_1*}
set scan_exit_latch 0
set scan_column 6.0

# clock tree
# The tile trunk, the SRAM taps and the pads are built after the tree, of
# its flavour. The tighter skew bound keeps the port registers in their window.
set cts_max_skew 20
set tile_trunk_cell BUFx16f
set tile_trunk_spacing 60.0
set tile_leaf_offset 3.0
set tile_match_tolerance 10.0
set cts_pad_cell BUFx2
set cts_pad_rounds 40
set aclk_pad_cell BUFx12
set aclk_pad_hop 40.0
set sram_clock_cell BUFx8
set sram_tap_cell BUFx8
# Repeaters on a far tap's way, as strong as the tile trunk's
set sram_repeater_cell BUFx16f
set sram_clock_lead 40.0
# The SRAM farthest from the clk port, in the north-east corner, found no
# tree net early enough for its lead: its best tap, 76 um away, left it 41 ps
# late at the tree stage and 7 ps late once routed. It stays on the tree,
# and the builder clocks it early.
set sram_on_tree {u_ybuf_3.u_macro}
set cts_latency_as_skew 1
set sram_tap_buffer_delay 50.0
set sram_tap_bias 15.0
# A tree net this near an SRAM's pin may feed the SRAM's buffer alone, which
# drives the wire to the pin and saves the tap buffer's delay.
set sram_single_reach 50.0
set sram_tap_ps_per_um 0.5
set sram_tap_tries 30
set sram_tap_reach 100.0
set sram_buffer_offset 3.0
# Every input port register takes about a tenth of the insertion delay in
# hold, since the port delays count from one register's arrival, so hold
# repair needs more buffers than the stage's default allows.
set cts_hold_buffer_percent 20
# Hold at the tree's repair aims 4 ps above zero, which the port and crossing
# paths need once extracted (the clk to aclk crossing missed by 2.5 ps at
# FF with a margin of 0), while repair on global-route wires only fixes
# what misses.
set cts_hold_margin 4

# routing
# Hold repair on global-route wires pads only the ends that miss. At a margin
# of 0 it also pads every end that meets hold narrowly, and this estimate puts
# the long clock branches to the port registers 20 to 45 ps later than
# extraction does, so those ends came out with up to 60 ps to spare once
# routed.
set route_hold_margin -0.5

# routed-clock fixes
# The tree's taps and pads are aimed on placement wires, which put it about
# 11% late, so the SRAM leads and the aclk offset are trimmed once more on
# extracted wires. The window keeps 3 ps inside the clock-tree check's
# 25 to 55 ps at SS and 10 ps at FF, and aclk 8 ps inside its 20 ps. It is
# wider than one pad (about 23 ps at SS), so that a lead never swings from
# one side of it to the other.
set eco_sram_lead {28.0 52.0}
set eco_sram_lead_fast 13.0
set eco_aclk_offset 12.0
set eco_pad_delay 12.0
set eco_rounds 4
set eco_single_reach 80.0
