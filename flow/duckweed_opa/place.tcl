# duckweed_opa placement steps, ahead of global placement

set block [ord::get_db_block]

# Straight nets
# A net from one tile to its neighbour crosses a cell-free channel as one
# straight wire. Repair must not buffer it, since the buffer could only sit
# off that line. A net from a tile to a port (the passing bus out) stays
# free, because its port buffer goes in the rows under the tile, straight
# below the pin.
set straight 0
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
    set tile_pins 0
    set drivers 0
    foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] getName] ne "opa_tile"} break
        incr tile_pins
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    if {$tile_pins != 2 || $drivers != 1} continue
    $net setDoNotTouch 1
    incr straight
}
puts "place: $straight straight tile nets kept as they are"
