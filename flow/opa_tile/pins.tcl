# opa_tile pins
#
# Each input and the output that forwards it sit on the same track of
# opposite edges, so that a net between neighbouring tiles is one straight
# wire across the channel. Spans are shares of the edge, from the south or
# west end.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Tracks of a layer across an edge, in um: y for west and east, x for north and south
proc edge_tracks {layer side} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$side in {west east}} {
        set coordinates [$grid getGridY]
    } else {
        set coordinates [$grid getGridX]
    }
    return [lmap coordinate $coordinates { expr {double($coordinate) / $::dbu} }]
}

# Spread the ports over a span of tracks; their partners go on the same tracks opposite.
proc place_group {ports partners layer side low high} {
    set opposite [dict get {west east east west north south south north} $side]
    set length [expr {$side in {west east} ? $::die_height : $::die_width}]
    set tracks {}
    set nearest {}
    foreach track [edge_tracks $layer $side] {
        if {$track >= $low * $length && $track <= $high * $length} {
            lappend tracks $track
        }
        if {$nearest eq "" || abs($track - $low * $length) < abs($nearest - $low * $length)} {
            set nearest $track
        }
    }
    if {$low == $high} {
        set tracks [list $nearest]
    }
    set count [llength $ports]
    if {$count > [llength $tracks]} {
        error "pins: $count ports do not fit between $low and $high of the $side edge"
    }
    set step [expr {$count > 1 ? double([llength $tracks] - 1) / ($count - 1) : 0}]
    set first [expr {$count > 1 ? 0 : [llength $tracks] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        set track [lindex $tracks [expr {$first + int(round($i * $step))}]]
        place_port [lindex $ports $i] $layer $side $track
        if {[llength $partners]} {
            place_port [lindex $partners $i] $layer $opposite $track
        }
    }
}

proc place_port {port layer side track} {
    switch $side {
        west  { set location [list 0 $track] }
        east  { set location [list $::die_width $track] }
        south { set location [list $track 0] }
        north { set location [list $track $::die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

proc bus {name low high} {
    set bits {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

set horizontal $pin_layer_west_east
set vertical $pin_layer_north_south

# drain chain: in from the east, out to the west, in the lower part
place_group [concat [bus dr_out_data 0 63] dr_out_valid] [concat [bus dr_in_data 0 63] dr_in_valid] \
    $horizontal west 0.04 0.44

# clock at the middle of the west edge, with reset, scan enable and the chains around it
place_group {clk} {} $horizontal west 0.50 0.50
place_group {scan_en} {} $horizontal west 0.49 0.49
place_group {rst_n} {} $horizontal west 0.51 0.51
place_group {scan_in[0]} {scan_out[0]} $horizontal west 0.46 0.46
place_group {scan_in[1]} {scan_out[1]} $horizontal west 0.47 0.47
place_group {scan_in[2]} {scan_out[2]} $horizontal west 0.53 0.53
place_group {scan_in[3]} {scan_out[3]} $horizontal west 0.54 0.54

# x broadcast: in from the west, out to the east, in the upper part
place_group [concat [bus x_in_data 0 95] [bus x_in_ctrl 0 7]] [concat [bus x_out_data 0 95] [bus x_out_ctrl 0 7]] \
    $horizontal west 0.56 0.96

# y broadcast, north to south. t feeds k3 in the real half on the west, c
# feeds k1 in the middle and u feeds k2 in the imaginary half on the east.
place_group [bus y_in_data 32 63] [bus y_out_data 32 63] $vertical north 0.04 0.18
place_group [concat [bus y_in_data 0 31] y_in_valid] [concat [bus y_out_data 0 31] y_out_valid] \
    $vertical north 0.20 0.32
place_group [bus y_in_data 64 95] [bus y_out_data 64 95] $vertical north 0.70 0.96

# passing bus, north to south, in the middle third
place_group [bus pb_in 0 135] [bus pb_out 0 135] $vertical north 0.34 0.66
