# opa_tile, low-power revision: the same pins, in the same places, as the 1105.92 MHz tile
source flow/opa_tile/pins.tcl
