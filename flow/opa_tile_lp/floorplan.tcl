# opa_tile, low-power revision: the same floorplan and outline as the 1105.92 MHz tile
source flow/opa_tile/floorplan.tcl
