# duckweed_opa power grid: rails, M7 to M9 mesh, SRAM and tile connections

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# The top's own cells hang on M1 and M2 rails that are joined straight to the
# M7 straps. M8 and M9 carry only supply, and M9 is where the block is fed.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} [list M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
    add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# The default via arrays between M8 and M9 break the cut spacing rule.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# The SRAM supply pins are M4 bars across the macro. M5 and M6 straps over it
# reach down to them and up to the M7 straps that cross it.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo $macro_halo -voltage_domains CORE
foreach {layer strap} [list M5 $sram_m5 M6 $sram_m6] {
    add_pdn_stripe -grid sram -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
# Vias from M6 to M7 need a wider cut pitch than the default, also here.
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

# Tile grids
# A tile brings its own M6 straps as supply pins, and the M7 straps of the
# top grid cross them.
define_pdn_grid -name tile -macro -cells opa_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

