# Release 1.3.1: the command-space interrupt on the grade's routed top, in
# the metal masks alone. Each gate of the change is the nearest free spare
# of its kind, cut off its cluster's ties and wired to the registers of
# the base, and CTRL.SPACE_IE is a spare aclk flop that keeps its place in
# its scan chain. No cell is added, removed, moved or resized. This session
# changes connections only and lists the nets for the held-wire routing.

set stage_input 0_start
set ::clock_tree_built 1
source flow/common/load.tcl
set_thread_count $::env(THREADS)

# The base's parasitics, against which mode_timing.tcl judges the change
set spef $build_dir/spef/$design.start.spef
file mkdir [file dirname $spef]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/common/eco_registers.tcl

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The branch of a net with a load nearest a point, through buffers and
# inverter pairs, so that a new load hangs no long wire on the root. Only
# branches of the root's own polarity are taken.
proc nearest_branch {root x y} {
    set best $root
    set best_distance inf
    set pending [list $root 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output [expr {$inverted ^ [string match INV* $master]}]
                }
                continue
            }
            if {$inverted} {
                continue
            }
            lassign [centre $inst] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# A spare gate is free while its output is open and its inputs are on its
# cluster's ties, and a spare flop while its D is on a tie.
proc free_spare {inst} {
    if {[$inst findITerm SI] ne "NULL"} {
        set net [[$inst findITerm D] getNet]
        return [expr {$net ne "NULL" && [regexp {^spare_c\d+_lo$} [$net getName]]}]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![regexp {^spare_c\d+_(lo|hi)$} [$net getName]]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc nearest_spare {pattern x y} {
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]] || ![free_spare $inst]} {
            continue
        }
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco2: no free spare matches $pattern"
    }
    return $best
}

# sources of the change: register outputs (scan flops have QN only), the
# two reset nets near the register block, and old next-state nets
set ctrl_0 [register u_regs.ctrl_q\[0\]]
lassign [centre $ctrl_0] regs_x regs_y
set sources [dict create]
foreach {name register} {
    ar9n u_regs.ar_word_q[9] ar8n u_regs.ar_word_q[8] ar7n u_regs.ar_word_q[7] ar6n u_regs.ar_word_q[6]
    ar5n u_regs.ar_word_q[5] ar4n u_regs.ar_word_q[4] ar3n u_regs.ar_word_q[3] ar2n u_regs.ar_word_q[2]
    ar1n u_regs.ar_word_q[1] ar0n u_regs.ar_word_q[0]
    aw9n u_regs.aw_word_q[9] aw8n u_regs.aw_word_q[8] aw7n u_regs.aw_word_q[7] aw6n u_regs.aw_word_q[6]
    aw5n u_regs.aw_word_q[5] aw4n u_regs.aw_word_q[4] aw3n u_regs.aw_word_q[3] aw2n u_regs.aw_word_q[2]
    aw1n u_regs.aw_word_q[1] aw0n u_regs.aw_word_q[0]
    aw_full u_regs.aw_empty_q w_full u_regs.w_empty_q b_free u_regs.b_valid_q strobe_0n u_regs.w_strb_q[0]
    data_3n u_regs.w_data_q[3] count_2n u_seq.count_q[2] count_1n u_seq.count_q[1] count_0n u_seq.count_q[0]
} {
    set inst [register $register]
    dict set sources $name [list [pin_net $inst QN] [centre $inst]]
}
set reset_n [nearest_branch [pin_net [$block findInst u_aclk_reset_sync.u_bypass] Y] $regs_x $regs_y]
set clk_reset_n [nearest_branch [pin_net [$block findInst u_clk_reset_sync.u_bypass] Y] $regs_x $regs_y]
dict set sources reset_n [list $reset_n [list $regs_x $regs_y]]
dict set sources clk_reset_n [list $clk_reset_n [list $regs_x $regs_y]]
set moved_loads {irq u_regs.irq_q data_3 u_regs.r_data_q[3] data_0 u_regs.r_data_q[0]}
foreach {name register} $moved_loads {
    set inst [register $register]
    dict set sources old_$name [list [pin_net $inst D] [centre $inst]]
}

# CTRL.SPACE_IE: the free aclk spare flop nearest the CTRL bits
set flop [nearest_spare spare_c*_flop_aclk $regs_x $regs_y]
set space_ie_low [pin_net $flop QN]
dict set sources space_ie_low [list $space_ie_low [centre $flop]]

# The gates of the change in spare kinds, in order, each as name, kind and
# inputs. An input is a source, an earlier gate, or 0 and 1 for the
# cluster's tie-low and tie-high. The sampled queue count crosses from clk,
# whose tree reaches the register block about 27 ps ahead of aclk's, and
# reached irq_q through three gates with 4.3 ps of hold at FF in the first
# layout, so SPACE passes a spare buffer as a delay on its way to irq_q.
set gates {
    count_low     nand2 {A count_1n B count_0n}
    space_low     oai22 {A1 count_2n A2 count_low B1 clk_reset_n B2 0}
    space         inv   {A space_low}
    space_late    buf   {A space}
    ar_98         nand2 {A ar9n B ar8n}
    ar_76         nand2 {A ar7n B ar6n}
    ar_54         nand2 {A ar5n B ar4n}
    ar_32         nand2 {A ar3n B ar2n}
    ar_9_6        nor2  {A ar_98 B ar_76}
    ar_5_2        nor2  {A ar_54 B ar_32}
    ar_high_n     nand2 {A ar_9_6 B ar_5_2}
    ar_odd        nor2  {A ar_high_n B ar0n}
    ar_1          inv   {A ar1n}
    bit_3_low     ao22  {A1 ar1n A2 space_ie_low B1 ar_1 B2 space_low}
    bit_3_gate    nand2 {A ar_odd B reset_n}
    bit_3         nor2  {A bit_3_gate B bit_3_low}
    data_3_d      ao22  {A1 bit_3 A2 1 B1 old_data_3 B2 1}
    ar_10_n       nand2 {A ar1n B ar0n}
    read_id       nor2  {A ar_high_n B ar_10_n}
    data_0_d      ao22  {A1 read_id A2 reset_n B1 old_data_0 B2 1}
    aw_98         nand2 {A aw9n B aw8n}
    aw_76         nand2 {A aw7n B aw6n}
    aw_54         nand2 {A aw5n B aw4n}
    aw_32         nand2 {A aw3n B aw2n}
    aw_9_6        nor2  {A aw_98 B aw_76}
    aw_5_2        nor2  {A aw_54 B aw_32}
    aw_high_n     nand2 {A aw_9_6 B aw_5_2}
    write_full_n  nand2 {A aw_full B w_full}
    write_word_n  nand2 {A b_free B aw1n}
    write_open    nor2  {A write_full_n B write_word_n}
    write_byte_0  nor2  {A aw0n B strobe_0n}
    write_low_n   nand2 {A write_open B write_byte_0}
    write_ctrl    nor2  {A aw_high_n B write_low_n}
    write_ctrl_n  inv   {A write_ctrl}
    space_ie_next aoi22 {A1 write_ctrl A2 data_3n B1 write_ctrl_n B2 space_ie_low}
    space_ie_d    ao22  {A1 space_ie_next A2 reset_n B1 0 B2 0}
    irq_d         ao22  {A1 old_irq A2 1 B1 space_late B2 space_ie_d}
}

# Spares and their ties are dont_touch, which also bars new connections.
set tapped [dict create]
set whole [dict create]
set used [list $flop]
set gate_report [open $build_dir/reports/6_eco_gates.txt w]
puts $gate_report "gate kind spare distance_um target_x target_y"
foreach {name kind inputs} $gates {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach {pin source} $inputs {
        if {[dict exists $sources $source]} {
            lassign [lindex [dict get $sources $source] 1] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        error "eco2: gate $name has no placed source"
    }
    set target_x [expr {$sum_x / $count}]
    set target_y [expr {$sum_y / $count}]
    set spare [nearest_spare spare_c*_${kind}_* $target_x $target_y]
    lassign [centre $spare] spare_x spare_y
    puts $gate_report [format "%s %s %s %.2f %.2f %.2f" $name $kind [$spare getName] \
        [expr {double(abs($spare_x - $target_x) + abs($spare_y - $target_y)) / $dbu}] \
        [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}]]
    regexp {^(spare_c\d+)_} [$spare getName] -> cluster
    $spare setDoNotTouch 0
    foreach {pin source} $inputs {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco2: [$spare getName] has no pin $pin"
        }
        set old [$iterm getNet]
        if {$source in {0 1}} {
            set net [$block findNet ${cluster}_[expr {$source ? "hi" : "lo"}]]
        } elseif {[dict exists $sources $source]} {
            set net [lindex [dict get $sources $source] 0]
        } else {
            error "eco2: gate $name reads $source, which is neither a source nor an earlier gate"
        }
        if {$net eq $old} {
            continue
        }
        foreach changed [list $old $net] {
            $changed setDoNotTouch 0
        }
        $iterm disconnect
        $iterm connect $net
        dict set whole [$old getName] $old
        if {[regexp {^spare_c\d+_(lo|hi)$} [$net getName]] || [dict exists $whole [$net getName]]} {
            dict set whole [$net getName] $net
        } else {
            dict lappend tapped [$net getName] "[$spare getName] $pin"
        }
    }
    set output [odb::dbNet_create $block eco2_$name]
    [$spare findITerm Y] connect $output
    dict set whole [$output getName] $output
    dict set sources $name [list $output [centre $spare]]
    lappend used $spare
}
close $gate_report

# CTRL.SPACE_IE takes its next state off the tie. Its QN already runs to
# the next flop's SI, and the gates that read it are taps of that net.
set flop_d [$flop findITerm D]
set tie [$flop_d getNet]
$tie setDoNotTouch 0
$flop_d disconnect
$flop_d connect [lindex [dict get $sources space_ie_d] 0]
dict set whole [$tie getName] $tie

# The old next states of irq_q and the read data's bits 3 and 0 now feed
# the gates' OR terms, and each register takes the gate's output.
foreach {name register} $moved_loads {
    set d [[register $register] findITerm D]
    set old [$d getNet]
    $d disconnect
    $d connect [lindex [dict get $sources ${name}_d] 0]
    dict set whole [$old getName] $old
    dict unset tapped [$old getName]
}

# A net whose pins changed is routed again whole only where all its wiring
# is on the layers that the change may use.
set layer_top [[[ord::get_db_tech] findLayer $eco2_top_layer] getRoutingLevel]
foreach name [dict keys $whole] {
    set wire [[dict get $whole $name] getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getTopLayer] getRoutingLevel]
        } else {
            set layer [[$shape getTechLayer] getRoutingLevel]
        }
        if {$layer > $layer_top} {
            error "eco2: $name has wiring above $eco2_top_layer and would be routed again whole"
        }
    }
}

# lists for the held-wire routing and the spare check
set stream [open $build_dir/reports/6_eco_nets.txt w]
foreach name [lsort [dict keys $whole]] {
    puts $stream "whole $name"
}
foreach name [lsort [dict keys $tapped]] {
    foreach load [dict get $tapped $name] {
        puts $stream "tap $name $load"
    }
}
close $stream
set stream [open $build_dir/reports/spares_used.txt w]
foreach spare $used {
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            puts $stream "[$spare getName] [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
        }
    }
}
close $stream
puts "eco2: [llength $used] spares used, [dict size $whole] nets routed again whole, [dict size $tapped] nets tapped"
write_db $build_dir/6_eco_netlist.odb
write_def $build_dir/6_eco_netlist.def
