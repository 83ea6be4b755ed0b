# duckweed_opa, low-power revision: the same steps after the clock tree as the 1105.92 MHz top
source flow/duckweed_opa/cts_post.tcl
