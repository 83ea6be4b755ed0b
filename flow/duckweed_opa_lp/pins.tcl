# duckweed_opa, low-power revision: every pin where the 1105.92 MHz top has it, as in the 1228.8 MHz grade
source flow/duckweed_opa_grade2/pins.tcl
