# duckweed_opa, low-power revision: the same power grid as the 1105.92 MHz top
source flow/duckweed_opa/pdn.tcl
