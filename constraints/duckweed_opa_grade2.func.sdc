# duckweed_opa, 1228.8 MHz grade, functional mode (ps, fF)

# Clocks
# aclk is clk's source divided by two outside the block, so both start at 0
# and every second clk edge meets an aclk edge.
set clk_period 813.8
set aclk_period 1627.6
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The integration notes allow clk and aclk to reach their ports up to 30 ps
# apart, and the two trees are balanced only from there on, so the crossings
# in both directions carry those 30 ps on top of the usual uncertainty.
foreach {from to} {clk aclk aclk clk} {
    set_clock_uncertainty -setup [expr {27 + 30}] -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold [expr {8 + 30}] -from [get_clocks $from] -to [get_clocks $to]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Mode
# Layout leaves scan_en free (flow_scan_free), so that the shift paths get
# hold repair as well. It leaves test_mode free too, so that the reset
# paths through the synchronizers' test bypass are timed in the layout; the
# paths from test_mode itself are cut there, since both sign-off modes hold
# it constant.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    # Functional use holds both test controls low.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    set_false_path -from [get_ports test_mode]
}

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# Load port
set load_in [get_ports {ld_valid ld_addr[*] ld_wr_x ld_wr_y ld_data[*]}]
set_input_delay {*}$clk_outside -max 366.4 $load_in
set_input_delay {*}$clk_outside -min 0 $load_in
set_output_delay {*}$clk_outside -max 366.4 [get_ports ld_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports ld_ready]

# Result port
set_input_delay {*}$clk_outside -max 366.4 [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports res_ready]
set result_out [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$clk_outside -max 366.4 $result_out
set_output_delay {*}$clk_outside -min 0 $result_out

# Passing bus
set passing_in [get_ports {pb_in_data[*] pb_in_ctrl[*]}]
set passing_out [get_ports {pb_out_data[*] pb_out_ctrl[*]}]
set_input_delay {*}$clk_outside -max 325.9 $passing_in
set_input_delay {*}$clk_outside -min 0 $passing_in
set_output_delay {*}$clk_outside -max 325.9 $passing_out
set_output_delay {*}$clk_outside -min 0 $passing_out

# Register block
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [concat [get_ports -filter "direction == output" s_axi_*] [get_ports irq]]
set_input_delay {*}$aclk_outside -max 813.8 $axi_in
set_input_delay {*}$aclk_outside -min 0 $axi_in
set_output_delay {*}$aclk_outside -max 813.8 $axi_out
set_output_delay {*}$aclk_outside -min 0 $axi_out

# Test ports
# Chains 0 to 14 hold clk registers and chain 15 the aclk ones, so each end
# counts from the clock of its chain.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set test_in [get_ports [concat scan_en test_mode $clk_scan_in]]
set test_out [get_ports $clk_scan_out]
set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $test_in
set_input_delay {*}$clk_outside -min 0 $test_in
set_output_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $test_out
set_output_delay {*}$clk_outside -min 0 $test_out
set_input_delay {*}$aclk_outside -max [expr {0.4 * $aclk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$aclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$aclk_outside -max [expr {0.4 * $aclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$aclk_outside -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n and aresetn are asynchronous and enter only through the first stage
# of their two-flop synchronizers, so they get no port delay. The paths are
# bounded to one clk period to keep the port wires short, and their hold
# check is dropped because the synchronizer absorbs any arrival time.
set first_stage [get_pins -hierarchical {*u_stage_0*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n aresetn}] -to $first_stage
set_false_path -hold -from [get_ports {rst_n aresetn}] -to $first_stage

# Layout only
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    # scan_en is free in layout for hold repair alone. Sign-off holds it
    # constant in func and times it at 10 ns in shift, so its setup at the
    # functional period is no requirement.
    set_false_path -setup -from [get_ports scan_en]
}
