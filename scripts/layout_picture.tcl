# Picture of a placed or routed level from its DEF, for the run records
#
# Environment: DEF, PNG, LEFS (kit and macro LEFs, technology first) and
# WIDTH in pixels.

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The supply straps would hide the cells, so they are left out of the picture.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width_um [expr {[$die dx] / double($dbu)}]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution [expr {$width_um / $::env(WIDTH)}] $::env(PNG)
