# duckweed_opa, low-power revision: the same scan chain tail as the 1105.92 MHz top
source flow/duckweed_opa/scan_tail.tcl
