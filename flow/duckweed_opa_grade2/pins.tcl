# duckweed_opa, 1228.8 MHz grade: the same pins, in the same places, as the 1105.92 MHz top
source flow/duckweed_opa/pins.tcl
