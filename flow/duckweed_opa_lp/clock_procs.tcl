# duckweed_opa, low-power revision: the same clock procedures as the 1105.92 MHz top
source flow/duckweed_opa/clock_procs.tcl
