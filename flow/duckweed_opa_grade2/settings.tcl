# duckweed_opa, 1228.8 MHz grade: the 1105.92 MHz top's settings, and what differs
source flow/duckweed_opa/settings.tcl

# pins
# The released top's floorplan gives every pin's layer and place.
set reference_pins_def build/duckweed_opa/2_floorplan.def

# spare cells
# The register block, sequencer and drain are the control registers, and
# aclk's flops sit only near the register block.
source flow/opa_tile_grade2/spare_cluster.tcl
set spare_control {u_regs.* u_seq.* u_drain.*}
set spare_reach {control 15.0 other 40.0}
# A register bit like release 1.1's result interrupt, restated in spare
# kinds, within the control reach and margin of the register block's mean
set spare_capacity {
    {u_regs.*} 19.0 {nand2 26 nor2 10 inv 11 ao22 4 aoi22 1 buf 2}
}
set spare_min_clusters 16
# With its spare flops as sinks, the tree builder put the whole clk tree
# 48 ps later in one of two layouts (436 against 388 ps of mean insertion
# at SS), so the flops join the finished tree at its nearest leaves.
set spare_flops_after_tree 1
set spare_min_flops {clk 16 aclk 2}

# repair
# Setup repair and rebuffering took the HB1 delay cell as a small buffer
# 936 times in the first routed grade-2 top (0.94% of its cell area), which
# the hold-cell count takes for hold cells. Here they serve hold repair alone.
set hold_only_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# routing
# On global-route wires the grade's top read hold at FF 4.7 ps short at
# the north band's port registers, whose clock branches that estimate puts
# 20 to 45 ps later than extraction does, and the repair then padded 1,630
# ends (1.6% of the cell area). Only a miss of more than 10 ps is repaired
# there, and the routed layout is timed on extracted wires.
set route_hold_margin -10.0
# Flat timing read res_data[7]'s hold at FF 1.8 ps below the top's own
# timing (-0.7 against +1.1 ps in the first layout with spares), since its
# budget counts from a register inside a tile whose clock the top sees
# only through the tile's view. The ECO stage keeps 3 ps in hand.
set eco_hold_margin 3.0
