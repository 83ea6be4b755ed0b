# opa_tile, low-power revision: the same power grid as the 1105.92 MHz tile
source flow/opa_tile/pdn.tcl
