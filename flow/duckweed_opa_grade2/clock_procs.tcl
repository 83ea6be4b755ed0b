# duckweed_opa, 1228.8 MHz grade: the same clock procedures as the 1105.92 MHz top
source flow/duckweed_opa/clock_procs.tcl
