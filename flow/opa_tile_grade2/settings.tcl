# opa_tile, 1228.8 MHz grade: the 1105.92 MHz tile's settings, and what differs
source flow/opa_tile/settings.tcl

# spare cells
source flow/opa_tile_grade2/spare_cluster.tcl
set spare_control {u_control.*}
set spare_reach {control 8.0 other 18.0}
set spare_min_clusters 16
set spare_min_flops {clk 16}
