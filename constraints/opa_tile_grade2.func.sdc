# opa_tile, 1228.8 MHz grade, functional mode (ps, fF)

set period 813.8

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
# Scan enable is held low in functional use. Layout leaves it free
# (flow_scan_free) so that the shift paths get hold repair too.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Outputs drive the channel wire into a neighbour's input register, whose
# hold margin assumes a sharp edge there.
set_max_transition 100 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. An input
# reaches its register through the hold cells for the neighbour lead, which
# take about 280 ps at SS, while an output leaves a register through a
# buffer or two in about 200 ps. A path from one tile to the next needs
# about 35 ps outside the two tiles at SS (20 ps between neighbouring clock
# pins, 7.5 ps of OCV on the top's unshared clock branches, a few ps of
# channel wire). So inputs get 50% of the period as outside delay and
# outputs 65%, which leaves 122 ps (15%) for those 35 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget [expr {round(0.50 * $period)}]
set output_budget [expr {round(0.65 * $period)}]

# A neighbour tile, or a band register of the top, may launch up to 50 ps
# ahead of this tile's clock, OCV included. Every input is hold-fixed here
# for that lead, since the vertical channels hold no cells. Outputs need no
# margin of their own, because the receiving side carries it.
set lead 50

# reset
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min -$lead [get_ports rst_n]

# x broadcast, west to east
set_input_delay {*}$outside -max $input_budget [get_ports {x_in_data[*] x_in_ctrl[*]}]
set_input_delay {*}$outside -min -$lead [get_ports {x_in_data[*] x_in_ctrl[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {x_out_data[*] x_out_ctrl[*]}]
set_output_delay {*}$outside -min 0 [get_ports {x_out_data[*] x_out_ctrl[*]}]

# y broadcast, north to south
set_input_delay {*}$outside -max $input_budget [get_ports {y_in_data[*] y_in_valid}]
set_input_delay {*}$outside -min -$lead [get_ports {y_in_data[*] y_in_valid}]
set_output_delay {*}$outside -max $output_budget [get_ports {y_out_data[*] y_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {y_out_data[*] y_out_valid}]

# passing bus, north to south
set_input_delay {*}$outside -max $input_budget [get_ports {pb_in[*]}]
set_input_delay {*}$outside -min -$lead [get_ports {pb_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {pb_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pb_out[*]}]

# drain chain, east to west
set_input_delay {*}$outside -max $input_budget [get_ports {dr_in_data[*] dr_in_valid}]
set_input_delay {*}$outside -min -$lead [get_ports {dr_in_data[*] dr_in_valid}]
set_output_delay {*}$outside -max $output_budget [get_ports {dr_out_data[*] dr_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {dr_out_data[*] dr_out_valid}]

# test controls
set_input_delay {*}$outside -max $input_budget [get_ports scan_en]
set_input_delay {*}$outside -min -$lead [get_ports scan_en]

# Scan chains, west to east. The lockup latch at each chain's exit opens
# on the falling edge, so half the period is spent inside the sending tile,
# and its clock, D to Q and buffer take about 240 ps more at SS. The chain's
# ports split the period 30% out and 75% in, which leaves 5% for the
# channel and the neighbour skew.
set scan_out_budget [expr {round(0.30 * $period)}]
set scan_in_budget [expr {round(0.75 * $period)}]
set_input_delay {*}$outside -max $scan_in_budget [get_ports {scan_in[*]}]
# The sender's lockup latch opens on the falling edge, so scan_in cannot
# change before half the period less the neighbour lead. The top meets the
# same bound at the first tile of each row by its own hold repair.
set_input_delay {*}$outside -min [expr {round(0.5 * $period) - $lead}] [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
