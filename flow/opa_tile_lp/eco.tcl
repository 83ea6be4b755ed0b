# opa_tile, low-power revision: power recovery on the routed layout
source flow/common/recover_power.tcl
