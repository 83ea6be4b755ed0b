# opa_tile, low-power revision: the 1105.92 MHz tile's settings, and what differs
source flow/opa_tile/settings.tcl

# clock tree
# Smaller buffers than the 1105.92 MHz tile's BUFx16f root and BUFx12
# leaves, for the tree's share of the tile's power (16% in release 1.1)
set cts_root_buffer BUFx8
set cts_buffers {BUFx4f BUFx6f}

# power recovery on the routed layout
# Cells whose paths keep more setup slack than the margin take a higher
# threshold. The margin keeps what flat timing and the neighbour paths read
# worse than the tile's own timing.
set recover_setup_margin 10
