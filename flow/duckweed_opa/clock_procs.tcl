# duckweed_opa clock-tree procedures, shared by the tree and the routed-clock fixes

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# Corners of the session: the scene names, or one empty name for a session
# with one corner, whose name is then the flow's corner
set ::scenes [lmap scene [sta::scenes] { $scene name }]
if {[llength $::scenes] == 1} { set ::scenes {{}} }
proc corner_of {scene} { expr {$scene eq "" ? $::corner : $scene} }

# Midway between early and late rising arrival at a pin, in ps; the slow
# corner's, or the given one's
proc arrival {name {scene slow}} {
    if {[lindex $::scenes 0] eq ""} {
        set pin [get_pins $name]
        return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    if {$scene ni $::scenes} { set scene [lindex $::scenes 0] }
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $name }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "cts: no rising clock arrival at $name"
    }
    expr {($early + $late) / 2.0}
}

proc clock_inst {name master x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} { error "cts: cannot create $name" }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::cts_new_cells $name
    return $inst
}

# A buffer from net to a new net; returns the new net
proc clock_buffer {name master x y net} {
    set inst [clock_inst $name $master $x $y]
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create $::block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm Y] connect $out
    return $out
}

# A pad buffer in front of loads that share a net, placed beside the first
# load, so that the net keeps its wire and only the pad's delay is added.
# Returns the pad's input pin.
proc pad_loads {name loads {hop 0.27} {master ""}} {
    if {$master eq ""} { set master $::pad_master }
    set net [[lindex $loads 0] getNet]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    foreach iterm $loads { $iterm disconnect }
    set out [clock_buffer $name $master [um $x] [expr {[um $y] + $hop}] $net]
    foreach iterm $loads { $iterm connect $out }
    [$::block findInst $name] findITerm A
}

# Repeaters every tile_trunk_spacing on the way from one point to another,
# across and then up or down; returns the last net
proc clock_repeaters {prefix master x0 y0 x1 y1 net} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int($length / $::tile_trunk_spacing)}]
    for {set i 1} {$i <= $count} {incr i} {
        set along [expr {$i * $length / ($count + 1)}]
        if {$along <= abs($x1 - $x0)} {
            set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set rest [expr {$along - abs($x1 - $x0)}]
            set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
        }
        set net [clock_buffer ${prefix}_$i $master $x $y $net]
    }
    return $net
}

# An SRAM's clock chain from a tree net: a tap buffer beside the net's
# driver at (x, y), repeaters on the way, and the SRAM's own buffer at
# (x1, y1). Returns the net of the SRAM's clock pin.
proc sram_clock_chain {inst net x y x1 y1} {
    set name sram_clock_[string map {. _} [$inst getName]]
    set link [clock_buffer ${name}_tap $::sram_tap_master $x [expr {$y + 0.27}] $net]
    set link [clock_repeaters ${name}_hop $::sram_repeater_master $x $y $x1 $y1 $link]
    set out [clock_buffer $name $::sram_clock_master $x1 $y1 $link]
    [$inst findITerm clk] connect $out
    return $out
}

# One of the two forms of an SRAM's clock from the tree net driven at
# (x, y): the chain, or the SRAM's buffer alone beside the net's driver.
# Returns the form's first buffer, whose input is on the tree net.
proc sram_clock_form {inst variant net x y x1 y1} {
    set name sram_clock_[string map {. _} [$inst getName]]
    if {$variant eq "single"} {
        set out [clock_buffer $name $::sram_clock_master $x [expr {$y + 0.27}] $net]
        [$inst findITerm clk] connect $out
        return [$::block findInst $name]
    }
    sram_clock_chain $inst $net $x $y $x1 $y1
    return [$::block findInst ${name}_tap]
}

# Takes either form off an SRAM's clock pin again
proc remove_sram_clock {inst} {
    set name sram_clock_[string map {. _} [$inst getName]]
    [$inst findITerm clk] disconnect
    remove_repeaters ${name}_hop
    foreach cell [list $name ${name}_tap] {
        set buffer [$::block findInst $cell]
        if {$buffer eq "NULL"} continue
        set out [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
    }
}

proc remove_repeaters {prefix} {
    for {set i 1} {[set inst [$::block findInst ${prefix}_$i]] ne "NULL"} {incr i} {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

proc clock_register_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$::block findInst [get_full_name [get_property $pin instance]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
        lappend pins [get_full_name $pin]
    }
    return $pins
}

# With several corners each arrival is a report of its own, so a large set
# is sampled evenly.
proc mean_arrival {pins {scene slow}} {
    set stride 1
    if {[llength $::scenes] > 1} { set stride [expr {max(1, [llength $pins] / 400)}] }
    set sum 0.0
    set count 0
    for {set i 0} {$i < [llength $pins]} {incr i $stride} {
        set sum [expr {$sum + [arrival [lindex $pins $i] $scene]}]
        incr count
    }
    expr {$sum / $count}
}

# Registers that drive the data pins of an instance, through logic
proc driving_registers {inst} {
    set seen [dict create]
    set found {}
    set front {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 24 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                set master [$driver getMaster]
                if {[$master isBlock]} continue
                set clock_pin [$driver findITerm CLK]
                if {$clock_pin ne "NULL"} {
                    if {![string match ICG* [$master getName]]} { lappend found [$driver getName]/CLK }
                    continue
                }
                foreach in [$driver getITerms] {
                    if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend next [$in getNet] }
                }
            }
        }
        set front $next
    }
    lsort -unique $found
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# An ungated tree net of clk, reached from the port through buffers and an
# even number of inverters
proc ungated {net} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk" && $inversions % 2 == 0}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}
