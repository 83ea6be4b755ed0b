# Scan stitch by location
#
# The flops of each clock domain are shared among that domain's chains in
# bands by height, and each band is stitched in columns from west to east,
# up one column and down the next. A chain enters at its scan_in port. In a
# hardened block (scan_exit_latch 1) it leaves through a lockup latch (DLLx1,
# transparent while the clock is low) to its scan_out port, so the next
# block's first flop gets half a cycle of hold margin whatever the skew
# between the two. At the top the scan_out ports go to the tester, and the
# last flop drives its port directly.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set link_count 0
set lockup_count 0
if {![info exists scan_exit_latch]} {
    set scan_exit_latch 1
}

source flow/common/clock_root.tcl

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block scan_link_[incr ::link_count]]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block scan_port_[incr ::link_count]]
        $bterm connect $net
    }
    return $net
}

proc centre_y {bterm} {
    set box [$bterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# An output port left tied in the RTL gets a net of its own; the tie cell goes.
proc free_output {name} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                if {![string match TIE* [[$inst getMaster] getName]]} {
                    error "scan stitch: $name is driven by [$inst getName]"
                }
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $old
        }
    }
    set net [odb::dbNet_create $::block scan_port_[incr ::link_count]]
    $bterm connect $net
    return $net
}

# Chains that only pass through hardened blocks, which hold their own
# flops and lockup latches: {in out through {blocks} {block_in block_out}}.
# Kind wired is the same chain already wired in the RTL, which is left as it is.
foreach chain $scan_chains {
    lassign $chain scan_in scan_out kind blocks pins
    if {$kind ne "through"} {
        continue
    }
    lassign $pins block_in block_out
    set previous [port_net $scan_in]
    foreach name $blocks {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "scan stitch: no block $name for $scan_in"
        }
        set entry [$inst findITerm $block_in]
        $entry disconnect
        $entry connect $previous
        set exit [$inst findITerm $block_out]
        $exit disconnect
        set previous [odb::dbNet_create $block scan_link_[incr link_count]]
        $exit connect $previous
    }
    set out_net [free_output $scan_out]
    foreach iterm [$previous getITerms] {
        $iterm disconnect
        $iterm connect $out_net
    }
    odb::dbNet_destroy $previous
}

# scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst $x $y]
}

set latch_master [$db findMaster [kit_cell DLLx1]]
set core [$block getCoreArea]
set column [expr {int($scan_column * $dbu)}]
set report [open $build_dir/reports/scan_chains.txt w]
set stitched 0

dict for {root flops} $domains {
    set chains {}
    foreach chain $scan_chains {
        if {[lindex $chain 2] eq $root && $root ne "through"} {
            lappend chains [list {*}$chain [centre_y [$block findBTerm [lindex $chain 0]]]]
        }
    }
    if {![llength $chains]} {
        error "scan stitch: no chain for the [llength $flops] flops clocked by '$root'"
    }
    set chains [lsort -integer -index 3 $chains]
    set flops [lsort -integer -index 2 $flops]
    set count [llength $chains]
    set total [llength $flops]

    for {set j 0} {$j < $count} {incr j} {
        lassign [lindex $chains $j] scan_in scan_out
        set band [lrange $flops [expr {$j * $total / $count}] [expr {($j + 1) * $total / $count - 1}]]

        # serpentine by columns
        set keyed {}
        foreach flop $band {
            lassign $flop inst x y
            set index [expr {($x - [$core xMin]) / $column}]
            lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $inst]
        }
        set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

        set previous [port_net $scan_in]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }

        set out_net [free_output $scan_out]
        if {$scan_exit_latch} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_[incr lockup_count]]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [port_net $root]
            [$latch findITerm Q] connect $out_net
            set pin_y [centre_y [$block findBTerm $scan_out]]
            set pin_x [[[$block findBTerm $scan_out] getBBox] xMin]
            set west [expr {$pin_x < ([$core xMin] + [$core xMax]) / 2}]
            $latch setLocation [expr {$west ? [$core xMin] : [$core xMax] - [$latch_master getWidth]}] $pin_y
            $latch setPlacementStatus PLACED
        } else {
            # the port joins the last flop's output net, functional loads and all
            set bterm [$block findBTerm $scan_out]
            $bterm disconnect
            odb::dbNet_destroy $out_net
            $bterm connect $previous
        }

        puts $report "$scan_in $scan_out $root [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
        incr stitched [llength $order]
    }
}
close $report
puts "scan stitch: $stitched flops in [llength $scan_chains] chains"
