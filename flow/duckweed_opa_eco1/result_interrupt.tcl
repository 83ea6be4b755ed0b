# Release 1.1: the result interrupt, as a functional ECO on the released
# top's routed layout. The new logic is built from kit cells next to the
# registers it joins, every existing cell stays where it is, and only the
# nets whose pins change are routed again.

set stage_input 0_start
set load_corners {slow fast}
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/corner_report.tcl
source flow/common/route_checks.tcl
set_thread_count $::env(THREADS)
routing_setup

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set flavour_tag [kit_tag RVT]
set added_cells {}
set touched_nets [dict create]

# start figures, on parasitics extracted from the start layout
proc eco_parasitics {name} {
    set spef $::build_dir/spef/$::design.$name.spef
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach load_corner $::load_corners {
        read_spef -corner $load_corner $spef
    }
}

eco_parasitics start
report_corners 6_eco_start
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]
set start_cells [cell_names]

source flow/common/eco_registers.tcl

proc touch {net} {
    dict set ::touched_nets [$net getName] $net
}

# One new cell: its output gets a new net, its inputs the nets given.
proc gate {name cell inputs} {
    set master [$::db findMaster ${cell}_ASAP7_75t_$::flavour_tag]
    if {$master eq "NULL"} {
        error "eco: no cell $cell"
    }
    set inst [odb::dbInst_create $::block $master eco1_$name]
    set output [odb::dbNet_create $::block eco1_${name}_y]
    [$inst findITerm Y] connect $output
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    touch $output
    lappend ::added_cells $inst
    return $output
}

# A load moves from one net to a new one, so both are routed again.
proc move_load {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# The branch of a buffered net with a load nearest a point, so that a new
# load does not hang a long wire on the root. Only non-inverting buffers are
# followed.
proc nearest_branch {root x y} {
    set best $root
    set best_distance inf
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
                continue
            }
            lassign [$inst getLocation] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# true and complement of a register's value (scan flops have QN only)
proc low {name} { pin_net [register $name] QN }

# The router follows the edits from here, so that only the nets they touch
# get new routes.
global_route -start_incremental

set ctrl_0 [register u_regs.ctrl_q\[0\]]
lassign [$ctrl_0 getLocation] regs_x regs_y
set reset_n [nearest_branch [pin_net [$block findInst u_aclk_reset_sync.u_bypass] Y] $regs_x $regs_y]
set clk_reset_n [nearest_branch [pin_net [$block findInst u_clk_reset_sync.u_bypass] Y] $regs_x $regs_y]

# read address decode: ID (word 0), CTRL (word 1), IRQ_STATUS (word 3)
set ar_high_a [gate ar_high_a AND4x1 [list A [low u_regs.ar_word_q\[9\]] B [low u_regs.ar_word_q\[8\]] \
    C [low u_regs.ar_word_q\[7\]] D [low u_regs.ar_word_q\[6\]]]]
set ar_high_b [gate ar_high_b AND4x1 [list A [low u_regs.ar_word_q\[5\]] B [low u_regs.ar_word_q\[4\]] \
    C [low u_regs.ar_word_q\[3\]] D [low u_regs.ar_word_q\[2\]]]]
set ar_bit_0 [gate ar_bit_0 INVx1 [list A [low u_regs.ar_word_q\[0\]]]]
set ar_bit_1 [gate ar_bit_1 INVx1 [list A [low u_regs.ar_word_q\[1\]]]]
set read_id [gate read_id AND4x1 [list A $ar_high_a B $ar_high_b C [low u_regs.ar_word_q\[1\]] D [low u_regs.ar_word_q\[0\]]]]
set read_ctrl [gate read_ctrl AND4x1 [list A $ar_high_a B $ar_high_b C [low u_regs.ar_word_q\[1\]] D $ar_bit_0]]
set read_irq_status [gate read_irq_status AND4x1 [list A $ar_high_a B $ar_high_b C $ar_bit_1 D $ar_bit_0]]

# write of byte 0 to CTRL (word 1)
set aw_high_a [gate aw_high_a AND4x1 [list A [low u_regs.aw_word_q\[9\]] B [low u_regs.aw_word_q\[8\]] \
    C [low u_regs.aw_word_q\[7\]] D [low u_regs.aw_word_q\[6\]]]]
set aw_high_b [gate aw_high_b AND4x1 [list A [low u_regs.aw_word_q\[5\]] B [low u_regs.aw_word_q\[4\]] \
    C [low u_regs.aw_word_q\[3\]] D [low u_regs.aw_word_q\[2\]]]]
set aw_bit_0 [gate aw_bit_0 INVx1 [list A [low u_regs.aw_word_q\[0\]]]]
set strobe_0 [gate strobe_0 INVx1 [list A [low u_regs.w_strb_q\[0\]]]]
set write_byte_0 [gate write_byte_0 AND4x1 [list A [low u_regs.aw_empty_q] B [low u_regs.w_empty_q] \
    C [low u_regs.b_valid_q] D $strobe_0]]
set write_ctrl [gate write_ctrl AND5x1 [list A $aw_high_a B $aw_high_b C [low u_regs.aw_word_q\[1\]] \
    D $aw_bit_0 E $write_byte_0]]
set keep_ctrl [gate keep_ctrl INVx1 [list A $write_ctrl]]

# CTRL.RESULT_IE, a scan flop with a synchronous reset in its D logic
set flop_master [$ctrl_0 getMaster]
set result_ie [odb::dbInst_create $block $flop_master [string map {\\[0\\] \\[2\\]} [$ctrl_0 getName]]]
lappend added_cells $result_ie
set result_ie_low [odb::dbNet_create $block eco1_result_ie_qn]
[$result_ie findITerm QN] connect $result_ie_low
touch $result_ie_low
set result_ie_next_low [gate result_ie_next_low AOI22x1 [list A1 $write_ctrl A2 [low u_regs.w_data_q\[2\]] \
    B1 $keep_ctrl B2 $result_ie_low]]
set result_ie_d [gate result_ie_d AND2x2 [list A $reset_n B $result_ie_next_low]]
foreach {pin net} [list D $result_ie_d CLK [pin_net $ctrl_0 CLK] SE [pin_net $ctrl_0 SE]] {
    [$result_ie findITerm $pin] connect $net
    touch $net
}
set result_ie_value [gate result_ie_value INVx1 [list A $result_ie_low]]

# IRQ_STATUS.RESULT, 1 while the clk side is out of reset and holds a tile
# In shift mode test_mode bypasses the reset synchronizer, and rst_n then
# reached irq_q through three gates and missed hold at FF by 2 ps in the
# first sign-off run, so the clk domain's reset comes through a delay cell.
set clk_reset_late [gate clk_reset_late HB2xp67 [list A $clk_reset_n]]
set tiles_none_a [gate tiles_none_a AND3x1 [list A [low u_drain.result_tiles_q\[0\]] \
    B [low u_drain.result_tiles_q\[1\]] C [low u_drain.result_tiles_q\[2\]]]]
set tiles_none_b [gate tiles_none_b AND3x1 [list A [low u_drain.result_tiles_q\[3\]] \
    B [low u_drain.result_tiles_q\[4\]] C [low u_drain.result_tiles_q\[5\]]]]
set tiles_some [gate tiles_some NAND2x1 [list A $tiles_none_a B $tiles_none_b]]
set result_waiting [gate result_waiting AND2x2 [list A $clk_reset_late B $tiles_some]]

# irq: the new term ORed into the old next state
set irq [register u_regs.irq_q]
set irq_d [gate irq_d AO21x1 [list A1 $result_ie_d A2 $result_waiting B [pin_net $irq D]]]
move_load $irq D $irq_d

# read data: bit 2 for CTRL and IRQ_STATUS, and ID version 2 in bits 1:0
set read_bit_2 [gate read_bit_2 AO22x1 [list A1 $read_ctrl A2 $result_ie_value B1 $read_irq_status B2 $result_waiting]]
set data_2 [register u_regs.r_data_q\[2\]]
set data_2_d [gate data_2_d AO21x1 [list A1 $reset_n A2 $read_bit_2 B [pin_net $data_2 D]]]
move_load $data_2 D $data_2_d
set data_1 [register u_regs.r_data_q\[1\]]
set data_1_d [gate data_1_d AO21x1 [list A1 $reset_n A2 $read_id B [pin_net $data_1 D]]]
move_load $data_1 D $data_1_d
set not_read_id [gate not_read_id INVx1 [list A $read_id]]
set data_0 [register u_regs.r_data_q\[0\]]
set data_0_d [gate data_0_d AND2x2 [list A [pin_net $data_0 D] B $not_read_id]]
move_load $data_0 D $data_0_d

# Scan: the new flop follows ctrl_q[0] in its chain, and the flop that
# followed ctrl_q[0] now follows the new flop.
set ctrl_0_low [pin_net $ctrl_0 QN]
set next_flops {}
foreach iterm [$ctrl_0_low getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next_flops [$iterm getInst]
    }
}
if {[llength $next_flops] != 1} {
    error "eco: [llength $next_flops] scan successors of [$ctrl_0 getName]"
}
[$result_ie findITerm SI] connect $ctrl_0_low
touch $ctrl_0_low
move_load [lindex $next_flops 0] SI $result_ie_low

# The chain report of the start gets one flop more on the chain that now
# holds the new flop, found by following it to its scan_out port.
proc chain_port {inst} {
    for {set step 0} {$step < 100000} {incr step} {
        set nets [list [[$inst findITerm QN] getNet]]
        set next ""
        while {[llength $nets] && $next eq ""} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach bterm [$net getBTerms] {
                return [$bterm getName]
            }
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next $load
                } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                    lappend nets [[$load findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} {
            error "eco: the chain through [$inst getName] ends without a port"
        }
        set inst $next
    }
    error "eco: no end of the chain through [$inst getName]"
}
set chain_out [chain_port $result_ie]
set start_report [open $::env(ECO_START_CHAINS) r]
set chain_report [open $build_dir/reports/scan_chains.txt w]
set grown 0
foreach line [split [string trimright [read $start_report] \n] \n] {
    set words [split $line " "]
    if {[lindex $words 1] eq $chain_out} {
        set words [lreplace $words 3 3 [expr {[lindex $words 3] + 1}]]
        incr grown
    }
    puts $chain_report [join $words " "]
}
close $start_report
close $chain_report
if {$grown != 1} {
    error "eco: $grown lines of the start's chain report end at $chain_out"
}
set link_report [open $build_dir/reports/6_eco_scan_link.txt w]
puts $link_report "[$result_ie getName] after [$ctrl_0 getName] before [[lindex $next_flops 0] getName] on the chain to $chain_out"
close $link_report

# Placement: each new cell starts at the mean of the cells it joins, the
# existing cells are locked, and the legalizer moves only the new ones.
proc joined_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [$other_inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return [list $::regs_x $::regs_y]
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach pass {1 2 3} {
    foreach inst $added_cells {
        lassign [joined_centre $inst] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement [fill_masters]
global_connect
check_placement -verbose

# Routing of the touched nets only: their old wires go, and the router
# keeps every other net's guides and wires.
foreach net [dict values $touched_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/6_eco_drc.rpt -droute_end_iter $route_iterations
set violations [drc_violations $build_dir/reports/6_eco_drc_check.rpt]
set unrouted [unrouted_nets]
if {$violations != 0 || [llength $unrouted] != 0} {
    save_stage 6_eco_failed
    error "eco: $violations violations, [llength $unrouted] unrouted nets ([lrange $unrouted 0 9])"
}
# Sign-off's two modes are timed on the saved layout, see mode_timing.tcl.
eco_parasitics eco
save_stage 6_eco
report_corners 6_eco
report_added_cells [cell_names] $start_cells $build_dir/reports/6_eco_added_cells.txt
set net_report [open $build_dir/reports/6_eco_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
    puts $net_report $name
}
close $net_report
set summary [open $build_dir/reports/6_eco_summary.txt w]
puts $summary "cells_added [llength $added_cells]"
puts $summary "nets_touched [dict size $touched_nets]"
puts $summary "router_violations $violations"
puts $summary "antenna_violations [check_antennas -report_file $build_dir/reports/6_eco_antenna.txt]"
puts $summary "unrouted_nets [llength [unrouted_nets]]"
puts $summary [format "setup_ps %.1f to %.1f" $start_setup [worst_slack -max]]
puts $summary [format "hold_ps %.1f to %.1f" $start_hold [worst_slack -min]]
close $summary
