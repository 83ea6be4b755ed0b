# Parasitics of one level estimated from its placed DEF, written as SPEF

source flow/common/kit.tcl

set level $::env(FLAT_LEVEL)
set stage $::env(FLAT_LEVEL_STAGE)
set corner $::env(FLAT_CORNER)
set inputs $::env(FLAT_INPUTS)
set sram fakeram_256x64
set block opa_tile

# views
foreach lef [kit_lefs] {
    read_lef $lef
}
read_lef $platform_dir/lef/$sram.lef
foreach lib [kit_liberty $corner] {
    read_liberty $lib
}
read_liberty $platform_dir/lib/NLDM/$sram.lib
if {$level ne $block} {
    read_lef $inputs/$block/views/$block.lef
    read_liberty $inputs/$block/views/${block}_$corner.lib
}

read_def $inputs/$level/$stage.def

# The constraints are read only to tell clock nets from signal nets.
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc constraints/$level.func.sdc

source flow/$level/settings.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
