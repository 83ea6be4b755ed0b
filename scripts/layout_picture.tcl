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

set width_um [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width_um / $::env(WIDTH)}] $::env(PNG)
