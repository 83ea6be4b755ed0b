# Spare cells, in clusters that cover the level's registers
#
# Runs after the first global placement and before the scan stitch, so that
# the spare flops join their domain's chains. A level without spare_cluster
# in its settings gets nothing.

if {![info exists spare_cluster]} {
    return
}
source flow/common/clock_root.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set control_reach [expr {[dict get $spare_reach control] * $dbu}]
set other_reach [expr {[dict get $spare_reach other] * $dbu}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Registers that a fix could change are those with logic in front of their
# D. Those fed straight from a port, a macro or another register (the
# passing bus, the scan tails) need no spares of their own, and neither do the tile
# resets in the channel between the tile rows.
proc has_logic {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master_name [[$driver getMaster] getName]
        if {[regexp {^(DFF|SDFH)} $master_name] || [[$driver getMaster] getType] eq "BLOCK"} {
            return 0
        }
        if {![regexp {^(BUF|INV|HB)} $master_name]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Channels: a point with a macro within channel_max on two opposite sides,
# each macro's side widened by channel_max so that the crossings of two
# channels count too. The top keeps only its tile buffers there.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Global placement may leave cells over a macro until legalization.
proc in_macro {point} {
    lassign $point x y
    set halo [expr {[info exists ::macro_halo] ? [lindex $::macro_halo 0] * $::dbu : 0}]
    foreach macro $::macros {
        lassign $macro x_low y_low x_high y_high
        if {$x >= $x_low - $halo && $x <= $x_high + $halo && $y >= $y_low - $halo && $y <= $y_high + $halo} {
            return 1
        }
    }
    return 0
}

proc in_channel {point} {
    if {![info exists ::channel_max] || ![llength $::macros]} {
        return 0
    }
    lassign $point x y
    set reach [expr {$::channel_max * $::dbu + 1}]
    set sides [dict create]
    foreach macro $::macros {
        lassign $macro x_low y_low x_high y_high
        set beside_y [expr {$y >= $y_low - $reach && $y <= $y_high + $reach}]
        set beside_x [expr {$x >= $x_low - $reach && $x <= $x_high + $reach}]
        if {$beside_y && $x >= $x_high && $x - $x_high <= $reach} { dict set sides west 1 }
        if {$beside_y && $x <= $x_low && $x_low - $x <= $reach} { dict set sides east 1 }
        if {$beside_x && $y >= $y_high && $y - $y_high <= $reach} { dict set sides south 1 }
        if {$beside_x && $y <= $y_low && $y_low - $y <= $reach} { dict set sides north 1 }
    }
    return [expr {([dict exists $sides west] && [dict exists $sides east])
        || ([dict exists $sides south] && [dict exists $sides north])}]
}

# registers with place and clock domain, and the level's own placed logic
set registers {}
set logic {}
set skipped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    set place [centre $inst]
    if {![in_channel $place] && ![in_macro $place]} {
        lappend logic $place
    }
    if {![string match SDFH* [$master getName]] && ![string match DFF* [$master getName]]} {
        continue
    }
    if {![has_logic $inst] || [in_channel $place]} {
        incr skipped
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set domain [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
    lappend registers [list [$inst getName] {*}$place $domain]
}
set registers [lsort -integer -index 2 [lsort -integer -index 1 $registers]]

# the placed cell nearest a point, so that a cluster never lands in a macro,
# its halo or a channel
proc nearest_logic {point} {
    set best ""
    set best_distance 0
    foreach place $::logic {
        set gap [distance $point $place]
        if {$best eq "" || $gap < $best_distance} {
            set best $place
            set best_distance $gap
        }
    }
    return $best
}

# Greedy cover: the first register (west to east) that no cluster reaches
# seeds a cluster at the mean place of the uncovered registers within reach
# of it. Where the snapped place misses the seed, the cluster goes to the
# placed logic nearest the seed.
proc cover {points reach} {
    set uncovered {}
    foreach point $points {
        set reached 0
        foreach cluster $::clusters {
            if {[distance [lrange $point 1 2] [lrange $cluster 0 1]] <= $reach} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            lappend uncovered $point
        }
    }
    while {[llength $uncovered]} {
        set seed [lrange [lindex $uncovered 0] 1 2]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach point $uncovered {
            if {[distance [lrange $point 1 2] $seed] <= $reach} {
                incr sum_x [lindex $point 1]
                incr sum_y [lindex $point 2]
                incr count
            }
        }
        set target [nearest_logic [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
        if {[distance $target $seed] > $reach} {
            set target [nearest_logic $seed]
        }
        lappend ::clusters [list {*}$target normal]
        set left {}
        foreach point [lrange $uncovered 1 end] {
            if {[distance [lrange $point 1 2] $target] > $reach} {
                lappend left $point
            }
        }
        set uncovered $left
    }
}

set clusters {}
set control_registers {}
foreach register $registers {
    if {[matches_any [lindex $register 0] $spare_control]} {
        lappend control_registers $register
    }
}
cover $control_registers $control_reach
set control_clusters [llength $clusters]
cover $registers $other_reach
set covered_clusters [llength $clusters]

# Where a level names a group whose likeliest fix needs more gates than its
# covering clusters hold, dense clusters are added at the group's registers
# nearest its mean place until every kind is there within the distance.
proc kinds_of {variant} {
    set kinds [dict create]
    foreach {kind master count} [expr {$variant eq "dense" ? $::spare_dense : $::spare_cluster}] {
        dict incr kinds $kind $count
    }
    return $kinds
}

proc short_of {needs mean reach} {
    set have [dict create]
    foreach cluster $::clusters {
        if {[distance [lrange $cluster 0 1] $mean] <= $reach} {
            dict for {kind count} [kinds_of [lindex $cluster 2]] {
                dict incr have $kind $count
            }
        }
    }
    set short {}
    dict for {kind count} $needs {
        if {![dict exists $have $kind] || [dict get $have $kind] < $count} {
            lappend short $kind
        }
    }
    return $short
}

if {![info exists spare_capacity]} {
    set spare_capacity {}
}
foreach {patterns reach needs} $spare_capacity {
    set reach [expr {$reach * $dbu}]
    set group {}
    set sum_x 0
    set sum_y 0
    foreach register $registers {
        if {[matches_any [lindex $register 0] $patterns]} {
            lappend group $register
            incr sum_x [lindex $register 1]
            incr sum_y [lindex $register 2]
        }
    }
    if {![llength $group]} {
        error "spares: no register matches $patterns"
    }
    set mean [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set candidates [lsort -integer -index 0 [lmap register $group {
        list [distance [lrange $register 1 2] $mean] {*}[lrange $register 1 2]
    }]]
    foreach candidate $candidates {
        if {![llength [short_of $needs $mean $reach]]} {
            break
        }
        set target [nearest_logic [lrange $candidate 1 2]]
        if {[distance $target $mean] > $reach} {
            continue
        }
        set crowded 0
        foreach cluster $clusters {
            if {[distance [lrange $cluster 0 1] $target] < 2 * $dbu} {
                set crowded 1
            }
        }
        if {!$crowded} {
            lappend clusters [list {*}$target dense]
        }
    }
    set short [short_of $needs $mean $reach]
    if {[llength $short]} {
        error "spares: no room for $short within [expr {$reach / $dbu}] um of $patterns"
    }
}

# cells of each cluster
set scan_enable [[$block findBTerm scan_en] getNet]
set low_master [$db findMaster [kit_cell TIELOx1]]
set high_master [$db findMaster [kit_cell TIEHIx1]]
set flop_master [$db findMaster [kit_cell $spare_flop]]
set report [open $build_dir/reports/spares.txt w]
set created 0
set index 0

foreach cluster $clusters {
    set prefix [format spare_c%02d $index]
    incr index
    lassign $cluster x y variant
    set target [list $x $y]
    set cells {}

    set low [odb::dbInst_create $block $low_master ${prefix}_tielo]
    set low_net [odb::dbNet_create $block ${prefix}_lo]
    [$low findITerm L] connect $low_net
    set high [odb::dbInst_create $block $high_master ${prefix}_tiehi]
    set high_net [odb::dbNet_create $block ${prefix}_hi]
    [$high findITerm H] connect $high_net
    lappend cells $low $high

    foreach {kind master_name count} [expr {$variant eq "dense" ? $spare_dense : $spare_cluster}] {
        set master [$db findMaster [kit_cell $master_name]]
        set tie [expr {[lsearch -exact $spare_tie_high $kind] >= 0 ? $high_net : $low_net}]
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie
                }
            }
            lappend cells $inst
        }
    }

    # one flop for each domain with a register within reach
    set domains {}
    foreach register $registers {
        set domain [lindex $register 3]
        if {$domain ne "" && [lsearch -exact $domains $domain] < 0
            && [distance [lrange $register 1 2] $target] <= $other_reach} {
            lappend domains $domain
        }
    }
    foreach domain [lsort $domains] {
        set flop [odb::dbInst_create $block $flop_master ${prefix}_flop_$domain]
        [$flop findITerm D] connect $low_net
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm CLK] connect [[$block findBTerm $domain] getNet]
        lappend cells $flop
    }

    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![string match *_flop_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
    incr created [llength $cells]
    puts $report [format "%s %.3f %.3f %s %d %s" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        $variant [llength $cells] [join [lsort $domains] ,]]
}
close $report
puts "spares: $created cells in [llength $clusters] clusters ($control_clusters for control registers,\
    [expr {[llength $clusters] - $covered_clusters}] dense), $skipped registers with no logic in front or in a channel left out"
