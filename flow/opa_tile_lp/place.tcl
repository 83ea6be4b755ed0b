# opa_tile, low-power revision: the same placement settings as the 1105.92 MHz tile
source flow/opa_tile/place.tcl
