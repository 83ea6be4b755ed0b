# opa_tile, 1228.8 MHz grade: the 1105.92 MHz tile's settings, and what differs
source flow/opa_tile/settings.tcl
