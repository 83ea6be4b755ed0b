# Stand-in for the clock skew check: one tile clock pin 60 ps late at the slow corner

set stage_input $::env(CLOCK_STAGE)
set ::clock_tree_built 1
source flow/common/load.tcl

set block [ord::get_db_block]
set pin [[$block findInst u_tile_r0_c1] findITerm clk]
set net [$pin getNet]
lassign [$pin getAvgXY] found x y
for {set i 0} {$i < 3} {incr i} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [kit_cell BUFx2]] clock_fault_$i]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block clock_fault_net_$i]
    $pin disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $pin connect $out
    set net $out
}
estimate_parasitics -placement

set ::clock_skew_loaded 1
source scripts/clock_skew.tcl
