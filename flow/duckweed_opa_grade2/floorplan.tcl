# duckweed_opa, 1228.8 MHz grade: the same floorplan and outline as the 1105.92 MHz top
source flow/duckweed_opa/floorplan.tcl
