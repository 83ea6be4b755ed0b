# duckweed_opa, low-power revision: the same floorplan and outline as the 1105.92 MHz top
source flow/duckweed_opa/floorplan.tcl
