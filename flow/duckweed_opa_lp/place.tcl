# duckweed_opa, low-power revision: placement steps, and LVT scan flops for repair
source flow/duckweed_opa/place.tcl
unset_dont_use $layout_free_flops
