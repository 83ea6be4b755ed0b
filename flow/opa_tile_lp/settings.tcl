# opa_tile, low-power revision: the 1105.92 MHz tile's settings, and what differs
source flow/opa_tile/settings.tcl

# registers
# make gives this level the kit's flavours RVT first, so its registers,
# clock gates and tree buffers are RVT. An RVT scan flop is 18 to 27 ps
# slower from clock to output at SS, so repair may still take the LVT one
# where a path needs it.
set layout_free_flops {SDFH*_ASAP7_75t_L}

# clock tree
# Smaller buffers than the 1105.92 MHz tile's BUFx16f root and BUFx12
# leaves, for the tree's share of the tile's power (16% in release 1.1)
set cts_root_buffer BUFx8
set cts_buffers {BUFx4f BUFx6f}

# power recovery on the routed layout
# Cells on paths with more setup slack than the margin take a higher
# threshold or a smaller size. The margin keeps what flat timing and the
# neighbour paths read worse than the tile's own timing.
set recover_power_percent 100
set recover_setup_margin 10
