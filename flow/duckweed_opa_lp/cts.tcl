# duckweed_opa, low-power revision: the same clock tree steps as the 1105.92 MHz top, and LVT scan flops for repair
source flow/duckweed_opa/cts.tcl
unset_dont_use $layout_free_flops
