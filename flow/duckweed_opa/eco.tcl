# duckweed_opa routed-clock fixes: SRAM clock leads and aclk against clk

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set ::pad_master [kit_cell $cts_pad_cell]
set sram_clock_master [kit_cell $sram_clock_cell]
set sram_tap_master [kit_cell $sram_tap_cell]
set sram_repeater_master [kit_cell $sram_repeater_cell]
set ::cts_new_cells {}
source $flow_dir/clock_procs.tcl

lassign $eco_sram_lead lead_low lead_high
set lead_aim [expr {($lead_low + $lead_high) / 2.0}]
set eco_report [open $build_dir/reports/6_eco_clock.txt w]
proc say {text} {
    puts "eco: $text"
    puts $::eco_report $text
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend srams $inst }
}
set drivers [dict create]
foreach inst $srams {
    set found [driving_registers $inst]
    if {![llength $found]} { error "eco: no registers drive [$inst getName]" }
    dict set drivers [$inst getName] $found
}
set ::register_pins [clock_register_pins clk]
set ::aclk_pins [clock_register_pins aclk]

proc key {inst} { string map {. _} [$inst getName] }
proc chain_cell {name key} {
    expr {$name eq "sram_clock_$key" || [string match sram_clock_${key}_* $name]
          || [string match sram_clock_pad_${key}_* $name]}
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}

# The chain from the tree net to an SRAM's clock pin: its cells from the
# tree side, and the tree net. An SRAM left on the tree has no buffer of its
# own, and its chain holds only its pads, if any.
proc sram_chain {inst} {
    set key [key $inst]
    set cell [$::block findInst sram_clock_$key]
    set cells {}
    if {$cell eq "NULL"} {
        if {[$inst getName] ni $::sram_on_tree} { error "eco: [$inst getName] has no clock buffer" }
        set net [[$inst findITerm clk] getNet]
        set cell [driver_of $net]
        if {$cell eq "NULL" || ![chain_cell [$cell getName] $key]} { return [list {} $net] }
    }
    set cells [list $cell]
    while 1 {
        set net [[$cell findITerm A] getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![chain_cell [$driver getName] $key]} break
        set cell $driver
        set cells [linsert $cells 0 $cell]
    }
    list $cells $net
}

# The pin that a pad goes in front of: the chain's first input, or the
# SRAM's clock pin where the chain is empty
proc chain_front {inst cells} {
    if {![llength $cells]} { return [$inst findITerm clk] }
    [lindex $cells 0] findITerm A
}

proc pads_of {cells} {
    set pads {}
    foreach cell $cells {
        if {[string match sram_clock_pad_* [$cell getName]]} { lappend pads $cell }
    }
    return $pads
}

# Takes a buffer out, its loads moving to its input net
proc bypass {cell} {
    set in [[$cell findITerm A] getNet]
    set out [[$cell findITerm Y] getNet]
    set loads {}
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads {
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $in
    }
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out
    return $in
}

proc free_name {prefix} {
    for {set i 0} {[$::block findInst ${prefix}_$i] ne "NULL"} {incr i} {}
    return ${prefix}_$i
}

# Ungated tree nets of clk and the arrival at their drivers
proc tree_taps {} {
    set taps {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {[string match tile_clock_* $name] || [string match sram_clock_* $name] || [string match aclk_* $name]} continue
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL" || ![ungated [$out getNet]]} continue
        lassign [$inst getLocation] x y
        lappend taps [list $name [$out getNet] [um $x] [um $y] [arrival $name/Y slow]]
    }
    return $taps
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc place_of {inst} {
    lassign [$inst getLocation] x y
    list [um $x] [um $y]
}

proc sram_leads {} {
    set leads [dict create]
    foreach inst $::srams {
        set name [$inst getName]
        foreach scene {slow fast} {
            dict set leads $name $scene [expr {[mean_arrival [dict get $::drivers $name] $scene] - [arrival $name/clk $scene]}]
        }
    }
    return $leads
}

proc aclk_offsets {} {
    lmap scene {slow fast} { expr {[mean_arrival $::aclk_pins $scene] - [mean_arrival $::register_pins $scene]} }
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
    set leads [sram_leads]
    set offsets [aclk_offsets]
    foreach inst $srams {
        set name [$inst getName]
        say [format "round %d: %s lead %+.1f ps SS, %+.1f ps FF, %d pads" $round $name \
            [dict get $leads $name slow] [dict get $leads $name fast] [llength [pads_of [lindex [sram_chain $inst] 0]]]]
    }
    say [format "round %d: aclk registers against clk %+.1f ps SS, %+.1f ps FF" $round {*}$offsets]

    # A pad's delay at SS, from the pads in place
    set pad_delays {}
    foreach inst $srams {
        foreach pad [pads_of [lindex [sram_chain $inst] 0]] {
            lappend pad_delays [expr {[arrival [$pad getName]/Y slow] - [arrival [$pad getName]/A slow]}]
        }
    }
    set pad_delay $eco_pad_delay
    if {[llength $pad_delays]} { set pad_delay [expr {[tcl::mathop::+ {*}$pad_delays] / [llength $pad_delays]}] }

    # Chain delay against the distance from its tree net to the SRAM's
    # buffer, fitted over every chain, pads taken out
    set points {}
    foreach inst $srams {
        if {[$inst getName] in $sram_on_tree} continue
        lassign [sram_chain $inst] cells net
        set head [lindex $cells 0]
        set delay [expr {[arrival [$inst getName]/clk slow] - [arrival [$head getName]/A slow] - [llength [pads_of $cells]] * $pad_delay}]
        lappend points [list [manhattan [place_of $head] [place_of [lindex $cells end]]] $delay]
    }
    set n [llength $points]
    set sum_x 0.0; set sum_y 0.0; set sum_xx 0.0; set sum_xy 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]
        set sum_xx [expr {$sum_xx + $x * $x}]; set sum_xy [expr {$sum_xy + $x * $y}]
    }
    set spread [expr {$n * $sum_xx - $sum_x * $sum_x}]
    set slope [expr {$spread > 1e-6 ? ($n * $sum_xy - $sum_x * $sum_y) / $spread : $sram_tap_ps_per_um}]
    set slope [expr {max(0.0, $slope)}]
    set intercept [expr {($sum_y - $slope * $sum_x) / $n}]
    say [format "round %d: pad %.1f ps, chain %.1f ps + %.3f ps/um at SS" $round $pad_delay $intercept $slope]

    # edits for this round
    set edits {}
    foreach inst $srams {
        set name [$inst getName]
        set slow [dict get $leads $name slow]
        set fast [dict get $leads $name fast]
        set pads [pads_of [lindex [sram_chain $inst] 0]]
        if {$slow > $lead_high} {
            lappend edits [list pad $inst [expr {max(1, round(($slow - $lead_aim) / $pad_delay))}]]
        } elseif {$slow < $lead_low || $fast < $eco_sram_lead_fast} {
            set count [expr {max(1, round(($lead_aim - $slow) / $pad_delay))}]
            if {[llength $pads] >= $count} {
                lappend edits [list unpad $inst $count]
            } elseif {[llength $pads]} {
                lappend edits [list unpad $inst [llength $pads]]
            } elseif {$name ni $sram_on_tree} {
                lappend edits [list retap $inst 0]
            } else {
                say [format "round %d: %s is on the tree with no pads, and stays" $round $name]
            }
        }
    }
    lassign $offsets offset_slow offset_fast
    set aclk_port_net [[$block findBTerm aclk] getNet]
    set aclk_head ""
    foreach iterm [$aclk_port_net getITerms] {
        if {[$iterm isInputSignal]} { set aclk_head [$iterm getInst] }
    }
    if {$aclk_head eq ""} { error "eco: the aclk port drives nothing" }
    # The tree stage's aclk pads (a BUFx12 and its hop of wire) move aclk by
    # more than the window is wide, so the fine steps are BUFx2 pads beside
    # the first load, aclk_fine_*. A late aclk loses its first pad of either
    # kind; an early one gets as many fine pads as its slow offset needs, at
    # the delay that the fine pads in place show (eco_pad_delay before any).
    if {max($offset_slow, $offset_fast) > $eco_aclk_offset} {
        if {[string match aclk_pad_* [$aclk_head getName]] || [string match aclk_fine_* [$aclk_head getName]]} {
            lappend edits [list aclk_unpad $aclk_head]
        }
    } elseif {min($offset_slow, $offset_fast) < -$eco_aclk_offset} {
        set fine_delays {}
        foreach cell [$block getInsts] {
            if {[string match aclk_fine_* [$cell getName]]} {
                lappend fine_delays [expr {[arrival [$cell getName]/Y slow] - [arrival [$cell getName]/A slow]}]
            }
        }
        set fine_delay $eco_pad_delay
        if {[llength $fine_delays]} { set fine_delay [expr {[tcl::mathop::+ {*}$fine_delays] / [llength $fine_delays]}] }
        lappend edits [list aclk_pad $aclk_head [expr {max(1, round(-$offset_slow / $fine_delay))}]]
    }
    if {![llength $edits]} break
    set taps [tree_taps]
    eco_begin
    set touched {}
    set applied 0
    foreach edit $edits {
        lassign $edit kind inst amount
        switch -- $kind {
            pad {
                for {set i 0} {$i < $amount} {incr i} {
                    lassign [sram_chain $inst] cells net
                    set front [chain_front $inst $cells]
                    if {[llength $cells]} { [$front getInst] setDoNotTouch 0 }
                    pad_loads [free_name sram_clock_pad_[key $inst]] [list $front]
                    lappend touched $net
                }
                say "round $round: [$inst getName] $amount pads more"
                incr applied
            }
            unpad {
                for {set i 0} {$i < $amount} {incr i} {
                    lassign [sram_chain $inst] cells net
                    lappend touched [bypass [lindex $cells 0]]
                }
                say "round $round: [$inst getName] $amount pads fewer"
                incr applied
            }
            retap {
                lassign [sram_chain $inst] cells old_net
                set final [lindex $cells end]
                lassign [place_of $final] buffer_x buffer_y
                set name [$inst getName]
                set mean [mean_arrival [dict get $drivers $name] slow]
                # A near tree net feeds the SRAM's buffer alone, placed beside
                # the net's driver, which saves the tap buffer's delay.
                set best ""
                foreach tap $taps {
                    lassign $tap driver net x y at
                    set distance [manhattan [list $x $y] [list $buffer_x $buffer_y]]
                    foreach variant {single chain} {
                        if {$variant eq "single" && $distance > $eco_single_reach} continue
                        set delay [expr {($variant eq "single" ? $intercept / 2.0 : $intercept) + $slope * $distance}]
                        set predicted [expr {$mean - $at - $delay}]
                        if {$predicted < $lead_aim} continue
                        set cost [expr {abs($predicted - $lead_aim - $pad_delay)}]
                        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $driver $net $x $y $predicted $variant] }
                    }
                }
                if {$best eq ""} {
                    set near [lrange [lsort -real -index 0 [lmap tap $taps { lassign $tap driver net x y at; list [manhattan [list $x $y] [list $buffer_x $buffer_y]] $driver $at }]] 0 7]
                    say "round $round: no tree net is early enough for $name, whose drivers are at $mean ps; the nearest are $near"
                    continue
                }
                lassign $best cost driver net x y predicted variant
                [$inst findITerm clk] disconnect
                foreach cell $cells {
                    $cell setDoNotTouch 0
                }
                foreach cell $cells {
                    set out [[$cell findITerm Y] getNet]
                    odb::dbInst_destroy $cell
                    odb::dbNet_destroy $out
                }
                set key [key $inst]
                set head [sram_clock_form $inst $variant $net $x $y $buffer_x $buffer_y]
                set pads [expr {round(($predicted - $lead_aim) / $pad_delay)}]
                for {set i 0} {$i < $pads} {incr i} {
                    set head [[pad_loads [free_name sram_clock_pad_$key] [list [$head findITerm A]]] getInst]
                }
                lappend touched $old_net $net
                say [format "round %d: %s taps %s (%s), %.1f ps lead foreseen before %d pads" $round $name $driver $variant $predicted $pads]
                incr applied
            }
            aclk_unpad {
                lappend touched [bypass $inst]
                say "round $round: one aclk pad fewer"
                incr applied
            }
            aclk_pad {
                set head $inst
                for {set i 0} {$i < $amount} {incr i} {
                    $head setDoNotTouch 0
                    set head [[pad_loads [free_name aclk_fine] [list [$head findITerm A]]] getInst]
                }
                lappend touched $aclk_port_net
                say "round $round: $amount aclk fine pads more"
                incr applied
            }
        }
    }
    foreach cell [$block getInsts] {
        if {[string match sram_clock_* [$cell getName]] || [string match aclk_pad_* [$cell getName]]
            || [string match aclk_fine_* [$cell getName]]} {
            $cell setDoNotTouch 1
        }
    }
    if {!$applied} break
    eco_route $touched
}

set leads [sram_leads]
foreach inst $srams {
    set name [$inst getName]
    say [format "final: %s lead %+.1f ps SS, %+.1f ps FF" $name [dict get $leads $name slow] [dict get $leads $name fast]]
}
say [format "final: aclk registers against clk %+.1f ps SS, %+.1f ps FF" {*}[aclk_offsets]]
close $eco_report
