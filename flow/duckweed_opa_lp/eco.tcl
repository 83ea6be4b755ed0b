# duckweed_opa, low-power revision: the 1105.92 MHz top's routed-clock fixes, then power recovery
source flow/duckweed_opa/eco.tcl
source flow/common/recover_power.tcl
