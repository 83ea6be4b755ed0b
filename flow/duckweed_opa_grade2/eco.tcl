# duckweed_opa, 1228.8 MHz grade: the same fixes on the routed layout as the 1105.92 MHz top
source flow/duckweed_opa/eco.tcl
