# duckweed_opa clock tree, after the tree builder: tile trunk, register pads, SRAM taps, aclk match

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set trunk_master [kit_cell $tile_trunk_cell]
set ::pad_master [kit_cell $cts_pad_cell]
set sram_clock_master [kit_cell $sram_clock_cell]
set sram_tap_master [kit_cell $sram_tap_cell]
set sram_repeater_master [kit_cell $sram_repeater_cell]

set ::cts_new_cells {}
source $flow_dir/clock_procs.tcl

# Tile clock insertion delay from the tile's Liberty view of a corner,
# midway between its min and max clock tree path, so that the tile's
# registers centre on the top's
proc tile_insertion {corner} {
    foreach file $::env(MACRO_LIBS_[string toupper $corner]) {
        set stream [open $file r]
        set text [read $stream]
        close $stream
        if {![regexp {cell\s*\(\s*"?opa_tile"?\s*\)} $text]} continue
        set start [regexp -inline -indices {pin\s*\(\s*"?clk"?\s*\)} $text]
        if {![llength $start]} break
        set body [string range $text [lindex $start 0 1] end]
        set paths {}
        foreach type {min max} {
            if {[regexp "timing_type\\s*:\\s*${type}_clock_tree_path\\s*;\[^\}\]*?values\\s*\\(\\s*\"\\s*(\[-0-9.eE\]+)" $body -> value]} {
                lappend paths $value
            }
        }
        if {[llength $paths] != 2} { return 0.0 }
        return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
    }
    error "cts: no Liberty view of opa_tile for $corner"
}

# Clock pins back from cts.tcl
set tile_pins {}
set sram_pins {}
foreach entry $::cts_macro_pins {
    lassign $entry name master net_name
    set inst [$block findInst $name]
    if {$master eq "opa_tile"} {
        lappend tile_pins $inst
    } else {
        lappend sram_pins $inst
    }
}
set clock_port_net [[$block findBTerm clk] getNet]
set clock_port_box [[$block findBTerm clk] getBBox]
set port_x [um [$clock_port_box xMax]]
set port_y [um [expr {([$clock_port_box yMin] + [$clock_port_box yMax]) / 2}]]

estimate_parasitics -placement
set ::register_pins [clock_register_pins clk]
set register_mean [mean_arrival $::register_pins]
puts [format "cts: %d clk registers, mean arrival %.1f ps" [llength $::register_pins] $register_mean]

# Tile trunk
# The eight tile clock pins sit at the middle of each tile's west edge, the
# two rows mirrored about the horizontal channel. One root in the channel
# feeds a branch for each pair of columns, and each branch a leaf for each
# tile, placed in the channel on the tile's column, so every leaf sees the
# same wire to its pin. The trunk runs from the clk port along the channel.
set channel_low 0
set channel_high 0
foreach inst $tile_pins {
    regexp {u_tile_r(\d)_c(\d)} [$inst getName] -> row column
    set box [$inst getBBox]
    if {$row == 0} { set channel_high [um [$box yMin]] } else { set channel_low [um [$box yMax]] }
    dict set pin_x $column [lindex [pin_centre [$inst findITerm clk]] 0]
}
set channel_y [expr {($channel_low + $channel_high) / 2}]
set root_x [expr {([dict get $pin_x 1] + [dict get $pin_x 2]) / 2}]

set feed $clock_port_net
set trunk_length [expr {$root_x - $port_x}]
set repeaters [expr {max(1, int(ceil($trunk_length / $tile_trunk_spacing)))}]
for {set i 0} {$i < $repeaters} {incr i} {
    set x [expr {$port_x + 2.0 + $i * $trunk_length / $repeaters}]
    set feed [clock_buffer tile_clock_trunk_$i $trunk_master $x $channel_y $feed]
}
set root [clock_buffer tile_clock_root $trunk_master $root_x $channel_y $feed]
foreach {side first second} {west 0 1 east 2 3} {
    set branch_x [expr {([dict get $pin_x $first] + [dict get $pin_x $second]) / 2}]
    dict set branch $first [clock_buffer tile_clock_branch_$side $trunk_master $branch_x $channel_y $root]
    dict set branch $second [dict get $branch $first]
}
foreach inst $tile_pins {
    regexp {u_tile_r(\d)_c(\d)} [$inst getName] -> row column
    set y [expr {$row == 0 ? $channel_y + 0.54 : $channel_y - 0.54}]
    set leaf [clock_buffer tile_clock_leaf_r${row}_c${column} $trunk_master \
        [expr {[dict get $pin_x $column] - $tile_leaf_offset}] $y [dict get $branch $column]]
    [$inst findITerm clk] connect $leaf
}

# Trunk against the register tree
# Each tile pin must arrive T_tile ahead of the top's registers, at both
# corners. A late trunk delays the register tree by pads after the port, an
# early one gets pads at its start.
set ::tile_pin_names [lmap inst $tile_pins { string cat [$inst getName] /clk }]
set register_root_loads {}
foreach iterm [$clock_port_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "tile_clock_trunk_0"} {
        lappend register_root_loads $iterm
    }
}

# Gaps by corner, and the worst of them
proc tile_gaps {} {
    estimate_parasitics -placement
    set gaps {}
    foreach scene $::scenes {
        lappend gaps [expr {[mean_arrival $::register_pins $scene] - [tile_insertion [corner_of $scene]] \
            - [mean_arrival $::tile_pin_names $scene]}]
    }
    return $gaps
}
proc worst {gaps} { tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }] }
proc shifted {gaps steps} { lmap gap $gaps step $steps { expr {$gap + $step} } }

# Each round takes the pad, on the trunk or on the register tree, that is
# foreseen to bring the worst corner closer, from the last step measured on
# that side (a first guess before), and stops when neither does.
set gaps [tile_gaps]
puts "cts: T_tile [lmap scene $::scenes { tile_insertion [corner_of $scene] }] ps, trunk [lmap gap $gaps { format %+.1f [expr {-$gap}] }] ps from its aim"
set guess [lrepeat [llength $::scenes] 15.0]
set steps [dict create trunk [lmap step $guess { expr {-$step} }] registers $guess]
set pads [dict create trunk 0 registers 0]
for {set round 0} {$round < $cts_pad_rounds && [worst $gaps] > $tile_match_tolerance} {incr round} {
    set side [expr {[worst [shifted $gaps [dict get $steps trunk]]] < [worst [shifted $gaps [dict get $steps registers]]] ? "trunk" : "registers"}]
    if {[worst [shifted $gaps [dict get $steps $side]]] >= [worst $gaps] - 1.0} break
    if {$side eq "trunk"} {
        pad_loads tile_clock_pad_$round [list [[$block findInst tile_clock_trunk_0] findITerm A]]
    } else {
        set register_root_loads [list [pad_loads clock_register_pad_$round $register_root_loads]]
    }
    dict incr pads $side
    set new_gaps [tile_gaps]
    dict set steps $side [lmap new $new_gaps old $gaps { expr {$new - $old} }]
    set gaps $new_gaps
}
puts "cts: [dict get $pads trunk] trunk pads, [dict get $pads registers] register pads, gaps [lmap gap $gaps { format %+.1f $gap }] ps"

# SRAM clock taps
# Each SRAM takes its clock from the register tree through a buffer beside
# its clock pin, and arrives sram_clock_lead ahead of the registers that
# drive its inputs. A second buffer beside the tap keeps the wire off the
# tree net. Only ungated tree nets of clk serve as taps, and the search leans
# to early taps, since pads beside the tap can only delay. A far tap would
# put a long wire in the SRAM's clock, which does not scale with the tree
# across corners, so taps are sought within sram_tap_reach first, and a far
# one gets repeaters. The SRAM inputs' registers sit behind clock gates, so
# the aim follows their own arrival, not the tree's mean. The taps come after
# the register pads, so that the aims are final and the nets between the
# pads serve as taps too. An SRAM named in sram_on_tree is on the tree
# already, clocked early by the builder.

set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [string match tile_clock_* [$inst getName]]} continue
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    if {![ungated [$out getNet]]} continue
    lassign [$inst getLocation] x y
    lappend taps [list [$inst getName] [$out getNet] [um $x] [um $y] [arrival [$inst getName]/Y]]
}
puts "cts: [llength $taps] ungated tree nets of clk"

foreach inst $sram_pins {
    set name [$inst getName]
    set drivers [driving_registers $inst]
    if {![llength $drivers]} { error "cts: no registers drive $name" }
    set aim [expr {[mean_arrival $drivers] - $sram_clock_lead}]
    lassign [pin_centre [$inst findITerm clk]] pin_x_um pin_y_um
    set box [$inst getBBox]
    if {abs($pin_x_um - [um [$box xMin]]) < abs($pin_x_um - [um [$box xMax]])} {
        set buffer_x [expr {$pin_x_um - $sram_buffer_offset}]
    } else {
        set buffer_x [expr {$pin_x_um + $sram_buffer_offset}]
    }
    # Each candidate comes in two forms: the chain (a tap buffer beside the
    # net's driver, repeaters, the SRAM's buffer beside its pin), or, for a
    # net within sram_single_reach, the SRAM's buffer alone beside the net's
    # driver, driving the wire to the pin, which saves a buffer's delay.
    set ranked {}
    foreach reach [list $sram_tap_reach 1e9] {
        foreach tap $taps {
            lassign $tap driver net x y at
            set distance [expr {abs($x - $pin_x_um) + abs($y - $pin_y_um)}]
            if {$distance > $reach} continue
            foreach variant {chain single} {
                if {$variant eq "single" && $distance > $sram_single_reach} continue
                set buffers [expr {$variant eq "single" ? $sram_tap_buffer_delay / 2.0 : $sram_tap_buffer_delay}]
                set expected [expr {$at + $buffers + $sram_tap_ps_per_um * $distance}]
                if {$expected > $aim + $tile_match_tolerance} continue
                lappend ranked [list [expr {abs($expected - $aim + $sram_tap_bias)}] $driver $net $x $y $variant]
            }
        }
        if {[llength $ranked]} break
    }
    # No net early enough by the estimate: try the earliest ones, measured,
    # so the SRAM is clocked as early as the tree allows and hold repair
    # covers what is left.
    if {![llength $ranked]} {
        foreach tap $taps {
            lassign $tap driver net x y at
            set distance [expr {abs($x - $pin_x_um) + abs($y - $pin_y_um)}]
            foreach variant {chain single} {
                if {$variant eq "single" && $distance > $sram_single_reach} continue
                set buffers [expr {$variant eq "single" ? $sram_tap_buffer_delay / 2.0 : $sram_tap_buffer_delay}]
                set expected [expr {$at + $buffers + $sram_tap_ps_per_um * $distance}]
                lappend ranked [list $expected $driver $net $x $y $variant]
            }
        }
        puts "cts: no tree net is early enough for $name by the estimate, trying the earliest"
    }
    set ranked [lsort -real -index 0 $ranked]
    set best ""
    foreach candidate [lrange $ranked 0 [expr {$sram_tap_tries - 1}]] {
        lassign $candidate cost driver net x y variant
        sram_clock_form $inst $variant $net $x $y $buffer_x $pin_y_um
        estimate_parasitics -placement
        set miss [expr {[arrival $name/clk] - $aim}]
        # early taps can be padded, late ones not
        set score [expr {$miss > $tile_match_tolerance ? 1000 + $miss : abs($miss)}]
        if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $miss $driver $net $x $y $variant] }
        remove_sram_clock $inst
        if {abs($miss) <= $tile_match_tolerance} break
    }
    lassign $best score miss driver net x y variant
    set head [sram_clock_form $inst $variant $net $x $y $buffer_x $pin_y_um]

    # pads ahead of the first buffer for an early one
    set loads [list [$head findITerm A]]
    set step 0.0
    set sram_pads 0
    while {-$miss > $tile_match_tolerance && $step < -2 * $miss && $sram_pads < $cts_pad_rounds} {
        set loads [list [pad_loads sram_clock_pad_[string map {. _} $name]_$sram_pads $loads]]
        incr sram_pads
        estimate_parasitics -placement
        set new_miss [expr {[arrival $name/clk] - $aim}]
        set step [expr {$new_miss - $miss}]
        set miss $new_miss
    }
    puts [format "cts: %s on %s (%s) with %d pads, %d driving registers, %+.1f ps from its aim" \
        $name $driver $variant $sram_pads [llength $drivers] $miss]
}

# aclk against clk
# aclk has few registers and a shallow tree, so pads after its port bring
# its registers to clk's insertion delay. Each pad drives a hop of wire, as
# the tree's buffers do, so that the pads scale with the tree across corners.
set aclk_port_net [[$block findBTerm aclk] getNet]
set ::aclk_pins [clock_register_pins aclk]
proc aclk_gaps {} {
    estimate_parasitics -placement
    lmap scene $::scenes { expr {[mean_arrival $::register_pins $scene] - [mean_arrival $::aclk_pins $scene]} }
}
set aclk_loads {}
foreach iterm [$aclk_port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend aclk_loads $iterm }
}
set gaps [aclk_gaps]
set steps [lmap step $guess { expr {-$step} }]
set aclk_pads 0
while {$aclk_pads < $cts_pad_rounds && [worst $gaps] > $tile_match_tolerance
       && [worst [shifted $gaps $steps]] < [worst $gaps] - 1.0} {
    set hop [expr {$aclk_pads % 2 ? -$aclk_pad_hop : $aclk_pad_hop}]
    set aclk_loads [list [pad_loads aclk_pad_$aclk_pads $aclk_loads $hop [kit_cell $aclk_pad_cell]]]
    incr aclk_pads
    set new_gaps [aclk_gaps]
    set steps [lmap new $new_gaps old $gaps { expr {$new - $old} }]
    set gaps $new_gaps
}
puts "cts: $aclk_pads aclk pads, clk registers against aclk [lmap gap $gaps { format %+.1f $gap }] ps"

# Repair and later steps must keep the hand-built cells where and as they are.
set kept 0
foreach name [lsort -unique $::cts_new_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setDoNotTouch 1
    incr kept
}
puts "cts: $kept hand-built clock cells kept"

