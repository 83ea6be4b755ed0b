# opa_tile power grid: M1 and M2 rails under M5 and M6 straps
#
# The M6 straps are the tile's supply pins, which the top joins from M7.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width [dict get $strap_m5 width] \
    -spacing [dict get $strap_m5 spacing] -pitch [dict get $strap_m5 pitch] \
    -offset [dict get $strap_m5 offset]
add_pdn_stripe -grid tile -layer M6 -width [dict get $strap_m6 width] \
    -spacing [dict get $strap_m6 spacing] -pitch [dict get $strap_m6 pitch] \
    -offset [dict get $strap_m6 offset]

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
