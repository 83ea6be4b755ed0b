# duckweed_opa pins: passing bus over its columns, everything else on the west edge

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {value} { expr {double($value) / [$::tech getDbUnitsPerMicron]} }
set die [$block getDieArea]

# Passing bus
# Each pb port lies on the track of the tile pin that it feeds or is driven
# by, so the entry register sits under a straight wire and the exit is one.
# A port is traced to its tile pin through at most a few buffers, inverters
# and the entry register.
proc is_macro {inst} { [$inst getMaster] isBlock }

proc tile_pin_after {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_macro $inst]} {
            if {[[$inst getMaster] getName] eq "opa_tile"} { return $iterm }
            continue
        }
        if {$depth == 0 || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            set found [tile_pin_after [$out getNet] [expr {$depth - 1}]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc tile_pin_before {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "opa_tile"} { return $iterm }
        if {[is_macro $inst] || $depth == 0} continue
        foreach in [$inst getITerms] {
            if {![$in isInputSignal] || [$in getNet] eq "NULL"} continue
            set found [tile_pin_before [$in getNet] [expr {$depth - 1}]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc pin_track_x {iterm} {
    set box [$iterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match pb_in_* $name]} {
        set iterm [tile_pin_after [$bterm getNet] 4]
        set y [$die yMax]
    } elseif {[string match pb_out_* $name]} {
        set iterm [tile_pin_before [$bterm getNet] 3]
        set y [$die yMin]
    } else {
        continue
    }
    if {$iterm eq ""} { error "pins: $name reaches no tile pin" }
    place_pin -pin_name $name -layer $pin_layer_north_south -location [list [um [pin_track_x $iterm]] [um $y]]
    incr placed
}
if {$placed != 2 * 544} { error "pins: placed $placed passing-bus pins, expected [expr {2 * 544}]" }

# West edge
# From north to south: the result port beside the drain SRAMs, the load port
# beside row 0 and the north band, clocks and resets level with the
# horizontal channel, then the register block and the test ports.
proc ports {args} {
    set names {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    return [lsort -dictionary $names]
}
proc bbox_of {name} { [$::block findInst $name] getBBox }

set top [um [$die yMax]]
set row0_bottom [um [[bbox_of u_tile_r0_c0] yMin]]
set row1_top [um [[bbox_of u_tile_r1_c0] yMax]]
set drain_bottom $top
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match u_drain_* [$inst getName]]} {
        set drain_bottom [expr {min($drain_bottom, [um [[$inst getBBox] yMin]])}]
    }
}
set channel_middle [expr {($row0_bottom + $row1_top) / 2}]
set axi_bottom [expr {$row1_top / 3}]

set windows [list \
    [ports res_*] $drain_bottom [expr {$top - 2}] \
    [ports ld_valid ld_ready ld_addr* ld_wr_* ld_data*] $row0_bottom $drain_bottom \
    [ports clk aclk rst_n aresetn] [expr {$channel_middle - 2}] [expr {$channel_middle + 2}] \
    [ports s_axi_* irq] $axi_bottom $row1_top \
    [ports scan_* test_mode] 2 $axi_bottom]
foreach {names low high} $windows {
    set_io_pin_constraint -pin_names $names -region [format "left:%.3f-%.3f" $low $high]
}
place_pins -hor_layers $pin_layer_west_east -ver_layers $pin_layer_north_south -min_distance 2 -min_distance_in_tracks
