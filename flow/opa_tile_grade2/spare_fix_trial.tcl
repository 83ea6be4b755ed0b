# Trial metal-only fix on the grade-2 tile's base: drain_active_q takes
# the inverse of acc_drain_q (eco/opa_tile_spare_fix_trial.patch). The
# nearest free spare inverter is cut off its tie and put on the one gate
# pin that carries acc_drain_q into drain_active_q's next state, and only
# the changed nets are routed again, on M2 to M4. No cell is added,
# removed, moved or resized, and fill stays.

set stage_input 6_eco
set load_corners {slow fast}
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/common/route_checks.tcl
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc only_match {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "spare fix: [llength $found] cells match $pattern"
    }
    return [lindex $found 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# whether a net carries a register's output, through buffers and inverters
proc carries {net register} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {$inst eq $register} {
            return 1
        }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# the gate in front of drain_active_q and its pin that carries acc_drain_q
set target [only_match {u_control.drain_active_q*}]
set source [only_match {u_control.acc_drain_q*}]
set gate [[driver_of [[$target findITerm D] getNet]] getInst]
set gate_pin ""
foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [carries [$iterm getNet] $source]} {
        set gate_pin $iterm
    }
}
if {$gate_pin eq ""} {
    error "spare fix: no pin of [$gate getName] carries [$source getName]"
}
set source_net [$gate_pin getNet]
puts "spare fix: [$gate getName] ([[$gate getMaster] getName]) pin [[$gate_pin getMTerm] getName] on [$source_net getName]"

# nearest free spare inverter: input on a spare tie, output open
lassign [$gate getLocation] gate_x gate_y
set spare ""
foreach inst [$block getInsts] {
    if {![string match spare_c*_inv_* [$inst getName]]} {
        continue
    }
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq "NULL" || ![string match spare_c*_lo [$input_net getName]]
        || [[$inst findITerm Y] getNet] ne "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set gap [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$spare eq "" || $gap < $spare_gap} {
        set spare $inst
        set spare_gap $gap
    }
}
if {$spare eq ""} {
    error "spare fix: no free spare inverter"
}
set tie_net [[$spare findITerm A] getNet]
puts [format "spare fix: %s, %.1f um from the gate" [$spare getName] [expr {double($spare_gap) / $dbu}]]

# Spares and their ties are dont_touch, which also bars new connections.
global_route -start_incremental
foreach object [list $spare $tie_net $source_net] {
    $object setDoNotTouch 0
}
[$spare findITerm A] disconnect
[$spare findITerm A] connect $source_net
set fix_net [odb::dbNet_create $block spare_fix_n]
[$spare findITerm Y] connect $fix_net
$gate_pin disconnect
$gate_pin connect $fix_net
foreach net [list $source_net $tie_net] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set_routing_layers -signal M2-M4
detailed_route -output_drc $build_dir/reports/spare_fix_drc.rpt -droute_end_iter $route_iterations
set violations [drc_violations $build_dir/reports/spare_fix_drc_check.rpt]
puts "spare fix: $violations router violations"

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/spare_fix.spef
foreach load_corner $load_corners {
    read_spef -corner $load_corner $build_dir/spare_fix.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -through [$spare getName]/Y -digits 1

write_db $build_dir/spare_fix.odb
write_def $build_dir/spare_fix.def
write_verilog $build_dir/spare_fix.v
if {$violations != 0} {
    error "spare fix: $violations router violations"
}
