# Picture of the cells that an ECO added, lit among the level's other cells
#
# Environment: DEF, PNG, LEFS (technology LEF first), CELLS (glob patterns
# of the added cells' names) and RESOLUTION in um a pixel. It needs the GUI
# (openroad -gui, headless with QT_QPA_PLATFORM=offscreen) to light cells.
# Optional: NETS, a file of net names to light with their wires, and
# AREA=die for the whole die instead of the lit cells' area.

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $::env(CELLS) {
        if {[string match $pattern $name]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
            gui::highlight_inst [$inst getName] 0
            break
        }
    }
}
if {[llength $xs] == 0} {
    error "eco picture: no cell matches $::env(CELLS)"
}

# the added cells' bounding box and 6 um round it, cells only
set margin [expr {6 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
if {[info exists ::env(AREA)] && $::env(AREA) eq "die"} {
    set die [$block getDieArea]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
}
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(NETS)]} {
    set stream [open $::env(NETS) r]
    set names [split [string trim [read $stream]] \n]
    close $stream
    foreach name $names {
        if {[$block findNet $name] eq "NULL"} {
            error "eco picture: no net $name"
        }
        gui::highlight_net $name 1
    }
    puts "eco picture: [llength $names] nets lit"
}
save_image -area $area -resolution $::env(RESOLUTION) $::env(PNG)
puts "eco picture: [llength $xs] cells lit in $area"
