# opa_tile, low-power revision: placement settings, and LVT scan flops for repair
source flow/opa_tile/place.tcl
unset_dont_use $layout_free_flops
