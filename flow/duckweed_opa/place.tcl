# duckweed_opa placement steps, ahead of global placement

set block [ord::get_db_block]

# Straight nets
# A net from one tile to its neighbour, or from a tile to the port straight
# across its margin (the passing bus out), crosses a cell-free channel or
# margin as one straight wire. Repair must not buffer it, since the buffer
# could only sit off that line.
proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set straight 0
foreach net [$block getNets] {
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $iterms] + [llength $bterms] != 2} continue
    set tile_pins 0
    set drivers {}
    foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] getName] ne "opa_tile"} break
        incr tile_pins
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {$tile_pins != [llength $iterms] || [llength $drivers] != 1} continue
    if {[llength $bterms]} {
        lassign [box_centre [[lindex $drivers 0] getBBox]] x0 y0
        lassign [box_centre [[lindex $bterms 0] getBBox]] x1 y1
        if {$x0 != $x1 && $y0 != $y1} continue
    }
    $net setDoNotTouch 1
    incr straight
}
puts "place: $straight straight tile nets kept as they are"
