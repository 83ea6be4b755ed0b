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
set recover_setup_margin 10
