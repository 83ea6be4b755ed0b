# opa_tile, 1228.8 MHz grade: the same floorplan and outline as the 1105.92 MHz tile
source flow/opa_tile/floorplan.tcl
