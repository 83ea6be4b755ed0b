# opa_tile, 1228.8 MHz grade: placement settings
source flow/opa_tile/place.tcl
