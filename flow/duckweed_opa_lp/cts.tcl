# duckweed_opa, low-power revision: the same clock tree steps as the 1105.92 MHz top
source flow/duckweed_opa/cts.tcl
