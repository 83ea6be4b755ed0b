# opa_tile, scan shift mode (ps, fF)

set period 10000

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Shift mode holds scan enable high, so every flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 100 [all_outputs]

# Port budgets count from the mean clock arrival. Scan ports keep 40% of
# the shift period. The functional ports reach only D pins, which no flop
# takes while scan enable is high, and get the same budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {round(0.4 * $period)}]

# The 50 ps neighbour lead of functional mode holds in shift too, since the
# clocks are the same wires.
set lead 50

# Scan chains. scan_in comes from the sending tile's lockup latch, which
# opens on the falling edge, so it arrives between half the period less the
# lead and 55% of the period.
set_input_delay {*}$outside -max [expr {round(0.55 * $period)}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min [expr {round(0.5 * $period) - $lead}] [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional inputs and outputs
set data_inputs [get_ports {rst_n x_in_data[*] x_in_ctrl[*] y_in_data[*] y_in_valid pb_in[*] dr_in_data[*] dr_in_valid}]
set data_outputs [get_ports {x_out_data[*] x_out_ctrl[*] y_out_data[*] y_out_valid pb_out[*] dr_out_data[*] dr_out_valid}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min -$lead $data_inputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
