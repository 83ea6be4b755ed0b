# Spare cluster of both grade-2 levels
# Clusters cover the registers after global placement, the control
# registers at the shorter reach (um, x plus y). The kinds in
# spare_tie_high have their inputs on the tie-high cell, the rest on
# tie-low. The spare check allows spare_margin um for legalization.
set spare_cluster {
    inv INVx2 2
    nand2 NAND2x1 2
    nor2 NOR2x1 2
    aoi22 AOI22x1 1
    oai22 OAI22x1 1
    ao22 AO22x1 1
    xor2 XOR2x1 1
    buf BUFx4 2
}
# dense clusters, where a level's spare_capacity asks for more gates
set spare_dense {
    nand2 NAND2x1 5
    nor2 NOR2x1 2
    inv INVx2 2
    ao22 AO22x1 1
}
set spare_tie_high {nor2 oai22 ao22}
set spare_flop SDFHx1
set spare_margin 4.0
