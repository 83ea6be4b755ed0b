# duckweed_opa, 1228.8 MHz grade: placement steps
source flow/duckweed_opa/place.tcl
