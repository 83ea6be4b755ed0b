# duckweed_opa outline: die, tile array, SRAMs and channels

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]

proc snap_up {value grid} { expr {int(ceil(double($value) / $grid)) * $grid} }
proc snap_down {value grid} { expr {int(floor(double($value) / $grid)) * $grid} }
proc lcm {a b} {
    set x $a
    set y $b
    while {$y} { lassign [list $y [expr {$x % $y}]] x y }
    expr {$a / $x * $b}
}
proc pitch {layer} { [$::tech findLayer $layer] getPitch }
proc um {value} { expr {double($value) / [$::tech getDbUnitsPerMicron]} }
proc dbu {value} { expr {round($value * [$::tech getDbUnitsPerMicron])} }

# Macro sizes (database units)
set tile [$db findMaster opa_tile]
set tile_w [$tile getWidth]
set tile_h [$tile getHeight]
set ram [$db findMaster fakeram_256x64]
set ram_w [$ram getWidth]
set ram_h [$ram getHeight]

# Tile grid
# Tile origins are common multiples of the pitches of the tile's pin layers,
# so every tile pin lies on a track of the top and each tile-to-tile net is
# one straight wire.
set grid_x 1
set grid_y 1
foreach mterm [$tile getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set grid_y [lcm $grid_y [$layer getPitch]]
            } else {
                set grid_x [lcm $grid_x [$layer getPitch]]
            }
        }
    }
}
set channel_max [dbu $channel_max]
set pitch_x [snap_down [expr {$tile_w + $channel_max}] $grid_x]
set pitch_y [snap_down [expr {$tile_h + $channel_max}] $grid_y]
set channel_x [expr {$pitch_x - $tile_w}]
set channel_y [expr {$pitch_y - $tile_h}]
set array_w [expr {3 * $pitch_x + $tile_w}]
set array_h [expr {$pitch_y + $tile_h}]

# Bands
# The west band holds the port logic, then each tile row's pair of x SRAMs
# side by side with the row's feeder between them, and one channel width of
# wires to the array. The north band holds the y SRAMs with a strip below
# them for the passing-bus entry registers and the y load path.
set halo [dbu [lindex $macro_halo 0]]
set tap_strip [dbu $tap_strip]
set feeder_strip [dbu $feeder_strip]
set port_strip [dbu $port_strip]
set margin [dbu $core_margin]
set west_band [expr {$port_strip + $halo + $ram_w + $halo + $feeder_strip + $halo + $ram_w + $channel_x}]
set north_band [expr {$halo + $ram_h + $halo + $tap_strip}]

# Site and row height
foreach lib [$db getLibs] {
    set site [$lib findSite $kit_site]
    if {$site ne "NULL"} break
}
set row_h [$site getHeight]

# South strip
# Each pb_out port gets a buffer in rows under tile row 1, on the line below
# its tile pin. The pins are closer than a buffer is wide, so the strip takes
# as many rows as it needs for each buffer to sit under its own pin.
set port_buffer [$db findMaster [kit_cell $port_buffer_cell]]
set pb_out_x {}
foreach mterm [$tile getMTerms] {
    if {[string match pb_out* [$mterm getName]]} { lappend pb_out_x [[$mterm getBBox] xMin] }
}
set pb_out_x [lsort -integer $pb_out_x]
set pb_out_pitch [expr {[lindex $pb_out_x end] - [lindex $pb_out_x 0]}]
for {set i 1} {$i < [llength $pb_out_x]} {incr i} {
    set pb_out_pitch [expr {min($pb_out_pitch, [lindex $pb_out_x $i] - [lindex $pb_out_x [expr {$i - 1}]])}]
}
set south_rows [expr {int(ceil(double([$port_buffer getWidth]) / $pb_out_pitch))}]
if {[llength $pb_out_x] * [$port_buffer getWidth] > $south_rows * $tile_w} {
    error "floorplan: [llength $pb_out_x] port buffers do not fit in $south_rows rows under a tile"
}
set south_strip [expr {$south_rows * $row_h + $halo}]

set array_x0 [snap_up [expr {$margin + $west_band}] $grid_x]
set array_y0 [snap_up [expr {$margin + $south_strip}] $grid_y]

# The core's edges fall on whole sites and rows, and the array's east edge
# lies on or inside them.
set core_w [snap_up [expr {$array_x0 + $array_w - $margin}] [$site getWidth]]
set core_h [snap_up [expr {$array_y0 + $array_h + $north_band - $margin}] [$site getHeight]]
set die_w [expr {$core_w + 2 * $margin}]
set die_h [expr {$core_h + 2 * $margin}]

initialize_floorplan -site $kit_site \
    -die_area [list 0 0 [um $die_w] [um $die_h]] \
    -core_area [list [um $margin] [um $margin] [um [expr {$die_w - $margin}]] [um [expr {$die_h - $margin}]]]

puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, channels %.3f and %.3f um, array at %.3f %.3f, %d rows under it" \
    [um $die_w] [um $die_h] [um $tile_w] [um $tile_h] [um $channel_x] [um $channel_y] [um $array_x0] [um $array_y0] $south_rows]

# Tile array
# Row 0 is the north row and column 0 the west column, all unmirrored.
proc tile_x {column} { expr {$::array_x0 + $column * $::pitch_x} }
proc tile_y {row} { expr {$::array_y0 + (1 - $row) * $::pitch_y} }
proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
}

set tiles 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "opa_tile"} continue
    if {![regexp {u_tile_r(\d)_c(\d)} [$inst getName] -> row column]} {
        error "floorplan: tile [$inst getName] has no row and column in its name"
    }
    place_at $inst [tile_x $column] [tile_y $row] R0
    incr tiles
}
if {$tiles != 8} { error "floorplan: found $tiles tiles, expected 8" }

# SRAMs
# Row r's x SRAMs stand beside the row facing each other across its feeder,
# u_xbuf_2r (MY) to the west and u_xbuf_2r+1 (R0) to the east. Each y SRAM
# stands above its column on the side away from the tile's y inputs, pins
# towards them. The drain SRAMs share the north-west corner, facing the
# result logic between them.
proc pin_center_x {master names} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {![string match $names [$mterm getName]]} continue
        set box [$mterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    expr {$count ? $sum / $count : [$master getWidth] / 2.0}
}
set y_inputs_west [expr {[pin_center_x $tile y_in_*] < $tile_w / 2.0}]
set ram_grid [pitch M4]
set ram_top [snap_down [expr {$die_h - $margin - $halo - $ram_h}] $ram_grid]
set xbuf_east [expr {$array_x0 - $channel_x - $ram_w}]
set xbuf_west [expr {$xbuf_east - $halo - $feeder_strip - $halo - $ram_w}]
set drain_x [list [expr {$margin + $halo}]]
lappend drain_x [expr {[lindex $drain_x 0] + $ram_w + $halo + $feeder_strip + $halo}]

set rams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {![regexp {u_(xbuf|ybuf|drain)_(\d)} [$inst getName] -> kind index]} {
        error "floorplan: SRAM [$inst getName] is not an operand or drain buffer"
    }
    switch $kind {
        xbuf {
            set y [snap_down [expr {[tile_y [expr {$index / 2}]] + ($tile_h - $ram_h) / 2}] $ram_grid]
            if {$index % 2 == 0} {
                place_at $inst $xbuf_west $y MY
            } else {
                place_at $inst $xbuf_east $y R0
            }
        }
        ybuf {
            if {$y_inputs_west} {
                place_at $inst [expr {[tile_x $index] + $tile_w - $ram_w}] $ram_top R0
            } else {
                place_at $inst [tile_x $index] $ram_top MY
            }
        }
        drain {
            place_at $inst [lindex $drain_x $index] $ram_top [expr {$index == 0 ? "MY" : "R0"}]
        }
    }
    incr rams
}
if {$rams != 10} { error "floorplan: found $rams SRAMs, expected 10" }
if {[lindex $drain_x 1] + $ram_w + $halo > $array_x0} { error "floorplan: the drain SRAMs do not fit west of the array" }
if {$ram_h + 2 * $halo > $tile_h + $channel_y} { error "floorplan: an x SRAM is taller than its tile row" }

# Channels
# The vertical channels carry only straight tile-to-tile wires and straps,
# so they get placement blockages. Every row stub too short for a tap goes,
# which also clears the channels and the gap beside each row's east x SRAM
# of taps and end caps.
cut_rows -halo_width_x [um $halo] -halo_width_y [um $halo]

# South strip rows
# cut_rows also drops any strip of fewer than three rows between a macro's
# halo and the core edge, which takes out the south strip although it clears
# the halo of tile row 1. Its rows are laid again across the core here, and
# the tap step keeps them only with a y halo that leaves three rows or more.
if {$array_y0 - [dbu [lindex $tap_halo 1]] - $margin < 3 * $row_h} {
    error "floorplan: a tap halo of [lindex $tap_halo 1] um in y drops the rows under the array"
}
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] <= $margin + $south_rows * $row_h} { odb::dbRow_destroy $row }
}
for {set i 0} {$i < $south_rows} {incr i} {
    odb::dbRow_create $block south_row_$i $site $margin [expr {$margin + $i * $row_h}] \
        [expr {$i % 2 ? "MX" : "R0"}] HORIZONTAL [expr {$core_w / [$site getWidth]}] [$site getWidth]
}
foreach row {0 1} {
    set y0 [tile_y $row]
    set y1 [expr {$y0 + $tile_h}]
    for {set column 0} {$column < 3} {incr column} {
        create_blockage -region [list [um [expr {[tile_x $column] + $tile_w}]] [um $y0] [um [tile_x [expr {$column + 1}]]] [um $y1]]
    }
}
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $tap_strip} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "floorplan: $removed row stubs under [um $tap_strip] um removed"
