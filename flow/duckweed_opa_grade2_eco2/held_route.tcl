# Wiring of the change in a scratch session that holds every other shape.
# Nets near the change become special nets whose wires are special wires,
# so that the router cannot move them, and nets far from it are dropped.
# Nets whose pins changed are routed whole, and a tapped net keeps its
# wiring and gets only the branch to its new load. The patched DEF then
# takes the new wiring (scripts/def_splice.py).

source flow/common/kit.tcl
set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/settings.tcl
source flow/common/route_checks.tcl
set_thread_count $::env(THREADS)

foreach lef [concat [kit_lefs] $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build_dir/6_eco_netlist.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set whole {}
set new_loads [dict create]
set stream [open $build_dir/reports/6_eco_nets.txt r]
foreach line [split [string trim [read $stream]] \n] {
    switch -- [lindex $line 0] {
        whole { lappend whole [lindex $line 1] }
        tap { dict lappend new_loads [lindex $line 1] [[$block findInst [lindex $line 2]] findITerm [lindex $line 3]] }
        default { error "eco2: unread line in the net list: $line" }
    }
}
close $stream
set tapped [dict keys $new_loads]

# the window: every pin of the routed nets, and a margin
set x_low inf
set y_low inf
set x_high -inf
set y_high -inf
foreach name [concat $whole $tapped] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco2: no net $name in the patched DEF"
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x_low [expr {min($x_low, [$box xMin])}]
        set y_low [expr {min($y_low, [$box yMin])}]
        set x_high [expr {max($x_high, [$box xMax])}]
        set y_high [expr {max($y_high, [$box yMax])}]
    }
}
set margin [expr {int($eco2_window_margin * $dbu)}]
set window [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]]
puts [format "eco2: window %.1f %.1f %.1f %.1f um" {*}[lmap value $window {expr {double($value) / $dbu}}]]

proc in_window {box} {
    lassign $::window x_low y_low x_high y_high
    return [expr {[$box xMax] >= $x_low && [$box xMin] <= $x_high && [$box yMax] >= $y_low && [$box yMin] <= $y_high}]
}

proc wire_shapes {net} {
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $found
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend found [list via $via {*}[$shape getViaXY]]
        } else {
            lappend found [list box [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $found
}

proc shape_text {shape} {
    lassign $shape kind object
    return [list $kind [$object getName] {*}[lrange $shape 2 end]]
}

# held and dropped nets
set held 0
set dropped 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || $name in $whole} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || ![in_window [$wire getBBox]]} {
        odb::dbNet_destroy $net
        incr dropped
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] eq "via"} {
            odb::dbSBox_create $special [lindex $shape 1] [lindex $shape 2] [lindex $shape 3] NONE
        } else {
            odb::dbSBox_create $special {*}[lrange $shape 1 end] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco2: $held nets held as special wiring, $dropped dropped"

# Nets routed whole lose their old wires.
foreach name $whole {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# A tapped net keeps all its wiring held. Its new loads go on a branch net
# with the net's own pin nearest them, so that the router draws the branch
# alone and leaves the net's wiring as it is.
set branches [open $build_dir/reports/6_eco_branches.txt w]
set branch_of [dict create]
set index 0
dict for {name loads} $new_loads {
    set net [$block findNet $name]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set load_x [expr {$sum_x / [llength $loads]}]
    set load_y [expr {$sum_y / [llength $loads]}]
    set anchor ""
    foreach iterm [$net getITerms] {
        if {$iterm in $loads} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
        if {$anchor eq "" || $distance < $anchor_distance} {
            set anchor $iterm
            set anchor_distance $distance
        }
    }
    if {$anchor eq ""} {
        error "eco2: $name has no pin of its own"
    }
    set branch [odb::dbNet_create $block eco2_branch_[incr index]]
    foreach iterm [concat $loads [list $anchor]] {
        $iterm disconnect
        $iterm connect $branch
    }
    dict set branch_of [$branch getName] $name
    puts $branches "[$branch getName] $name [[$anchor getInst] getName] [[$anchor getMTerm] getName] [format %.2f [expr {double($anchor_distance) / $dbu}]]"
}
close $branches

set_routing_layers -signal M1-$eco2_top_layer
global_route
# A further call of the router goes on from its wires, and closed the
# last line-end knots between tie nets and cut nets in the first layout.
# Here a tapped net and its branch are two nets, so the checker sees a
# short where the branch lands on the net's pin, and the net's via pad
# on that pin alone. Such findings are left to the check of the spliced
# layout, where both are one net again.
proc own_violations {report} {
    set total [drc_violations $report]
    set stream [open $report r]
    set text [read $stream]
    close $stream
    set counted 0
    foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        set nets {}
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> net]} {
                lappend nets [expr {[dict exists $::branch_of $net] ? [dict get $::branch_of $net] : $net}]
            }
        }
        set nets [lsort -unique $nets]
        if {[llength $nets] != 1 || ![dict exists $::new_loads [lindex $nets 0]]} {
            incr counted
        }
    }
    if {[regexp -all -line {^\s*srcs:} $text] != $total} {
        error "eco2: the checker's report has violations without sources"
    }
    return $counted
}

for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $build_dir/reports/6_eco_route_drc.rpt -droute_end_iter $route_iterations
    set violations [own_violations $build_dir/reports/6_eco_route_drc_check.rpt]
    puts "eco2: router call $call leaves $violations violations between nets of the final layout"
    if {$violations == 0} {
        break
    }
}

write_def $build_dir/6_eco_held.def
puts "eco2: $violations router violations in the window"
if {$violations != 0} {
    error "eco2: $violations router violations in the held-wire routing"
}
