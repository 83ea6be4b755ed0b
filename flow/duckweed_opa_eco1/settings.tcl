# duckweed_opa after its first functional ECO: the released top's settings
source flow/duckweed_opa/settings.tcl
