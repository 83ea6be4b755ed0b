# duckweed_opa, low-power revision: the 1105.92 MHz top's settings, and what differs
source flow/duckweed_opa/settings.tcl

# pins
# The released top's floorplan gives every pin's layer and place.
set reference_pins_def build/duckweed_opa/2_floorplan.def

# clock tree
# Smaller leaves than the 1105.92 MHz top's BUFx12, for the tree's share
# of the top's own power (27% in release 1.1). The tile trunk, SRAM taps
# and aclk pads keep their cells.
set cts_buffers {BUFx4f BUFx6f}

# power recovery on the routed layout, after the routed-clock fixes
# Flat timing counts a port's budget from a register inside a tile, which
# the top sees only through the tile's view. It read res_ready into
# u_drain's entry gate 28.5 ps worse than the top's own timing (-18.2
# against +10.3 ps, run lp_top3), and pb_q[542] to scan_out[10] about 11 ps
# worse (run lp_top4), so paths from and to the ports keep 40 ps.
set recover_setup_margin 10
set recover_port_margin 40

# routed-layout hold
# The routed-clock fixes left the clk to aclk copies (u_regs.done_copy_q)
# up to 5.7 ps short of hold at FF. A repair aiming at 0 also pads every end
# that meets hold narrowly, which took 824 cells and put hold cells at 7.07%
# of the cell area (run lp_top2), so only the ends that miss are repaired.
set eco_hold_margin -0.5
