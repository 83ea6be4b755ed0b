# opa_tile, low-power revision: the 1105.92 MHz tile's settings, and what differs
source flow/opa_tile/settings.tcl

# clock tree
# Smaller buffers than the 1105.92 MHz tile's BUFx16f root and BUFx12
# leaves, for the tree's share of the tile's power (16% in release 1.1).
# With BUFx4f among them the inputs' clock came so late against the hold
# cells that the routed tile kept 0.1 ps of setup (run lp_tile5); BUFx6f
# and BUFx8 keep 8.9 ps for 0.09 mW more (run lp_tile6).
set cts_root_buffer BUFx8
set cts_buffers {BUFx6f BUFx8}

# power recovery on the routed layout
# Cells whose paths keep more setup slack than the margin take a higher
# threshold. The margin keeps what flat timing and the neighbour paths read
# worse than the tile's own timing.
set recover_setup_margin 10
