# duckweed_opa, 1228.8 MHz grade: the 1105.92 MHz top's settings, and what differs
source flow/duckweed_opa/settings.tcl
