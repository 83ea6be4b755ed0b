# Power recovery on the routed layout, for a level that sets
# recover_power_percent: cells on paths with setup slack beyond
# recover_setup_margin take a higher threshold or a smaller size. A change
# of threshold keeps the cell's footprint and pins, so its wires stay; a
# smaller size is routed again.

eco_begin
repair_timing -recover_power $recover_power_percent -setup_margin $recover_setup_margin

# changes by kind
set flavour_swaps 0
set resized 0
set report [open $build_dir/reports/6_eco_recovered.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_masters $name]} continue
    set before [dict get $::eco_masters $name]
    set after [[$inst getMaster] getName]
    if {$before eq $after} continue
    puts $report "$name $before $after"
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $before {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} $after {}]} {
        dict set ::eco_masters $name $after
        incr flavour_swaps
    } else {
        incr resized
    }
}
close $report
puts "recover_power: $flavour_swaps cells of another threshold, $resized of another size"

eco_route {}
report_corners 6_eco_recovered
