# duckweed_opa scan tails, after the chains are stitched
#
# Chains 0 to 7 leave the east column of tiles through a lockup latch that
# opens on the falling edge, some 300 um from their scan_out ports on the
# west edge, and func times those ports at 40% of the period. Each such chain
# gets one rising-edge scan flop of the top, fixed on the first row above its
# tile. The latch then has half a cycle to the flop, and the flop a whole
# cycle to the port.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tail_master [[ord::get_db] findMaster [kit_cell SDFHx1]]
set tail_clock [[$block findBTerm clk] getNet]
set tail_enable [[$block findBTerm scan_en] getNet]

# Chain exits: tile scan outputs whose net reaches no other tile
set exits {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "opa_tile"} continue
    foreach iterm [$inst getITerms] {
        if {![string match scan_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set to_tile 0
        foreach other [[$iterm getNet] getITerms] {
            if {$other ne $iterm && [[[$other getInst] getMaster] getName] eq "opa_tile"} { set to_tile 1 }
        }
        if {!$to_tile} { lappend exits [list [$inst getName]/[[$iterm getMTerm] getName] $iterm] }
    }
}

# The lowest row above a box that spans the last 20 um of its east end
proc row_above {box} {
    set best ""
    foreach row [$::block getRows] {
        set area [$row getBBox]
        if {[$area yMin] < [$box yMax] || [$area xMin] > [$box xMax] - 20 * $::dbu || [$area xMax] < [$box xMax] - $::dbu} continue
        if {$best eq "" || [$area yMin] < [[$best getBBox] yMin]} { set best $row }
    }
    return $best
}

set tails 0
set offset [dict create]
foreach entry [lsort -dictionary -index 0 $exits] {
    set exit [lindex $entry 1]
    set tile [$exit getInst]
    set port_net [$exit getNet]
    $exit disconnect
    set link [odb::dbNet_create $block scan_tail_link_$tails]
    $exit connect $link
    set flop [odb::dbInst_create $block $tail_master scan_tail_$tails]
    [$flop findITerm D] connect $link
    [$flop findITerm SI] connect $link
    [$flop findITerm SE] connect $tail_enable
    [$flop findITerm CLK] connect $tail_clock
    [$flop findITerm QN] connect $port_net

    set row [row_above [$tile getBBox]]
    if {$row eq ""} { error "scan tail: no row above [$tile getName]" }
    set site_width [[$row getSite] getWidth]
    set area [$row getBBox]
    dict incr offset [$tile getName]
    set x [expr {[[$tile getBBox] xMax] - 2 * [dict get $offset [$tile getName]] * [$tail_master getWidth]}]
    set x [expr {[$area xMin] + ($x - [$area xMin]) / $site_width * $site_width}]
    $flop setOrient [$row getOrient]
    $flop setLocation $x [$area yMin]
    $flop setPlacementStatus LOCKED
    incr tails
}
puts "scan tail: $tails chain exits end in a flop of the top"
