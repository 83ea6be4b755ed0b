# duckweed_opa, scan shift mode (ps, fF)

# Clocks
# The tester shifts both domains at 100 MHz from one edge.
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name aclk -period $shift_period [get_ports aclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The integration notes allow clk and aclk to reach their ports up to 30 ps
# apart, so the crossings in both directions carry that on top.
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
# Shift holds scan enable and test mode high, which also bypasses the reset
# synchronizers, so rst_n and aresetn are ordinary inputs here.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]
set port_delay [expr {0.4 * $shift_period}]

# aclk ports
set aclk_in [concat [get_ports -filter "direction == input" s_axi_*] [get_ports {aresetn scan_in[15]}]]
set aclk_out [concat [get_ports -filter "direction == output" s_axi_*] [get_ports {irq scan_out[15]}]]
set_input_delay {*}$aclk_outside -max $port_delay $aclk_in
set_input_delay {*}$aclk_outside -min 0 $aclk_in
set_output_delay {*}$aclk_outside -max $port_delay $aclk_out
set_output_delay {*}$aclk_outside -min 0 $aclk_out

# clk ports
set clk_in {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk aclk} && $port ni $aclk_in} {
        lappend clk_in $port
    }
}
set clk_out {}
foreach port [all_outputs] {
    if {$port ni $aclk_out} {
        lappend clk_out $port
    }
}
set_input_delay {*}$clk_outside -max $port_delay $clk_in
set_input_delay {*}$clk_outside -min 0 $clk_in
set_output_delay {*}$clk_outside -max $port_delay $clk_out
set_output_delay {*}$clk_outside -min 0 $clk_out

# Resets
# The first synchronizer stage samples rst_n and aresetn asynchronously in
# every mode, and in shift its output is bypassed, so hold into that stage
# is no requirement. The bypassed resets keep the port budgets above.
set first_stage [get_pins -hierarchical {*u_stage_0*/D}]
set_false_path -hold -from [get_ports {rst_n aresetn}] -to $first_stage
