# Flat timing of duckweed_opa with its eight tiles, one corner a session

source flow/common/kit.tcl

set stage $::env(FLAT_STAGE)
set block_stage $stage
if {[info exists ::env(FLAT_BLOCK_STAGE)] && $::env(FLAT_BLOCK_STAGE) ne ""} {
    set block_stage $::env(FLAT_BLOCK_STAGE)
}
set corner $::env(FLAT_CORNER)
set inputs $::env(FLAT_INPUTS)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set top duckweed_opa
set block opa_tile
set sram fakeram_256x64
set corner_name [dict get $kit_corners $corner]

# Clocks are ideal on the placed layout and propagated from the tree on.
proc tree_built {stage} {
    if {![regexp {^(\d+)_} $stage -> number]} {
        error "flat timing: stage $stage has no number"
    }
    return [expr {$number >= 5}]
}
set ::clock_tree_built [tree_built $stage]
set stages [dict create $top $stage $block $block_stage]

# Parasitics
# The final stage extracts the routed level into spef/LEVEL_CORNER.spef,
# which the snapshot takes only with the netlist it belongs to. An earlier
# stage's DEF is estimated from its placement in a session of its own,
# because one session holds only one layout.
set parasitics {}
foreach level [list $top $block] {
    set level_stage [dict get $stages $level]
    set netlist $inputs/$level/$level_stage.v
    set spef $inputs/$level/spef/${level}_$corner.spef
    if {$level_stage eq "6_eco" && [file exists $spef]} {
        dict set parasitics $level [list $spef "extracted, $spef"]
        continue
    }
    set estimate $out_dir/$level.estimate.spef
    set ::env(FLAT_LEVEL) $level
    set ::env(FLAT_LEVEL_STAGE) $level_stage
    set ::env(FLAT_SPEF) $estimate
    set ::env(FLAT_CLOCK_TREE) [tree_built $level_stage]
    file delete $estimate
    if {[catch {exec {*}$::env(FLAT_RUN) scripts/flat_parasitics.tcl >& $out_dir/$level.estimate.log}] \
            || ![file exists $estimate]} {
        error "flat timing: no parasitics for $level, see $out_dir/$level.estimate.log"
    }
    dict set parasitics $level [list $estimate "ESTIMATED from the placement in $inputs/$level/$level_stage.def"]
}

# Netlists of both levels, linked flat
foreach lib [kit_liberty $corner] {
    read_liberty $lib
}
read_liberty $platform_dir/lib/NLDM/$sram.lib
read_verilog $inputs/$block/$block_stage.v
read_verilog $inputs/$top/$stage.v
link_design -hier $top

set tiles [lsort [lmap cell [get_cells -filter "ref_name == $block" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
    error "flat timing: found [llength $tiles] instances of $block, expected 8"
}

# The parasitics go in ahead of the constraints, so that the mean clock
# arrival that the port budgets count from sees the clock wires.
read_spef [lindex [dict get $parasitics $top] 0]
foreach tile $tiles {
    read_spef -path $tile [lindex [dict get $parasitics $block] 0]
}
report_parasitic_annotation > $out_dir/annotation_$corner.txt

# Constraints
# The shift paths are timed as well, at the functional period, by leaving
# scan_en free as layout does. This covers the scan nets between tiles,
# whose hold is the same in both modes.
set ::flow_scan_free 1
set sdc constraints/$top.func.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
    set sdc $::env(FLAT_SDC)
}
read_sdc $sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    read_sdc $::env(FLAT_EXTRA_SDC)
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# A tile with its tree inside a top without one gets the clock ideal at
# its pin and propagated from there.
if {!$::clock_tree_built && [tree_built $block_stage]} {
    set_propagated_clock [lmap tile $tiles {get_pins $tile/clk}]
}

# Neighbour groups
# Each tile pin is sorted by what lies across its net at the top: another
# tile's output pin, or the top's own cells and ports. Pins driven by tie
# cells, directly or through buffers, carry no path and are only counted.
proc pin_family {name} {
    if {[regexp {^(x|y|pb|dr|scan)_(in|out)} $name -> family]} {
        return [string map {dr drain} $family]
    }
    return control
}

proc tile_of {pin} {
    return [lindex [split [get_full_name $pin] /] 0]
}

# A tie cell, or a buffer or inverter fed from one
proc constant_driver {pin} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match TIE* $master]} {
        return 1
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
        return 0
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
    return [expr {[llength $drivers] == 1 && [constant_driver $drivers]}]
}

proc short {tile} {
    return [string range $tile [string length u_tile_] end]
}

set groups {}
set tied 0
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        set name [get_property $pin name]
        if {$name eq "clk"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set family [pin_family $name]
        set tile_pins {}
        set top_drivers {}
        set top_loads [get_ports -quiet -of_objects $net]
        foreach other [get_pins -of_objects $net] {
            if {[get_property $other is_hierarchical]} {
                if {[tile_of $other] ne $tile} {
                    lappend tile_pins $other
                }
            } elseif {[get_property $other direction] eq "output"} {
                lappend top_drivers $other
            } else {
                lappend top_loads $other
            }
        }
        if {[get_property $pin direction] eq "input"} {
            set source top
            foreach other $tile_pins {
                if {[get_property $other direction] eq "output"} {
                    set source [short [tile_of $other]]
                }
            }
            if {$source eq "top" && [llength $top_drivers] == 1 && ![llength [get_ports -quiet -of_objects $net]]
                    && [constant_driver $top_drivers]} {
                incr tied
                continue
            }
            dict lappend groups [list $family $source>[short $tile]] $pin
        } elseif {[llength $top_loads]} {
            dict lappend groups [list $family [short $tile]>top] $pin
        }
    }
}

# Slack of one group
# Both sides are searched for their worst path first, and only a group that
# fails is searched again for every failing endpoint.
set paths_file $out_dir/flat_timing_${corner}_paths.txt
set paths_stream [open $paths_file w]
close $paths_stream

proc measure {label args} {
    set row {}
    foreach side {max min} {
        set worst [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {![llength $worst]} {
            lappend row untimed 0
            continue
        }
        set slack [tcl::mathfunc::min {*}[lmap path $worst {get_property $path slack}]]
        set failing {}
        if {$slack < 0} {
            foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 0] {
                if {[get_property $path slack] < 0} {
                    lappend failing [get_full_name [get_property $path endpoint]]
                }
            }
            set stream [open $::paths_file a]
            puts $stream "==== $label, [expr {$side eq "max" ? "setup" : "hold"}]"
            close $stream
            report_checks {*}$args -path_delay $side -format full_clock_expanded -digits 1 >> $::paths_file
        }
        lappend row [format %.1f $slack] [llength [lsort -unique $failing]]
    }
    return $row
}

set rows {}
set order {}
foreach key [dict keys $groups] {
    lassign $key family link
    set kind [expr {[string match top>* $link] ? 1 : [string match *>top $link] ? 2 : 0}]
    lappend order [list $kind $family $link]
}
foreach entry [lsort -index 2 [lsort -index 1 [lsort -integer -index 0 $order]]] {
    lassign $entry kind family link
    set pins [dict get $groups [list $family $link]]
    lappend rows [list $family $link {*}[measure "$family $link" -through $pins]]
}
foreach tile $tiles {
    set cells [get_cells $tile/*]
    lappend rows [list inside [short $tile] {*}[measure "inside [short $tile]" -from $cells -to $cells]]
}
lappend rows [list all design {*}[measure "whole design"]]

# Table
set clocks [expr {$::clock_tree_built ? "propagated" : [tree_built $block_stage]
    ? "ideal at the top, propagated inside the tiles" : "ideal, no clock tree yet"}]
set table $out_dir/flat_timing_$corner.txt
set stream [open $table w]
puts $stream "Flat timing of $top with [llength $tiles] $block instances, stage $stage, corner $corner_name"
puts $stream "Stages: $top $stage, $block $block_stage"
puts $stream "Clocks: $clocks"
foreach level [list $block $top] {
    puts $stream "Parasitics of $level: [lindex [dict get $parasitics $level] 1]"
}
puts $stream "Constraints: $sdc, with 5% OCV (derate 0.95 early, 1.05 late) and the SDC's uncertainty"
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    puts $stream "Extra constraints: $::env(FLAT_EXTRA_SDC)"
}
puts $stream "Tile inputs tied at the top, without paths: $tied"
puts $stream ""
puts $stream [format "%-8s %-14s %-6s %12s %12s %13s %13s" family link corner setup_wns_ps hold_wns_ps setup_failing hold_failing]
set failed 0
foreach row $rows {
    lassign $row family link setup setup_failing hold hold_failing
    puts $stream [format "%-8s %-14s %-6s %12s %12s %13d %13d" $family $link $corner_name $setup $hold $setup_failing $hold_failing]
    if {$setup_failing || $hold_failing || $setup eq "untimed" || $hold eq "untimed"} {
        incr failed
    }
}
puts $stream ""
puts $stream "[llength $rows] groups, $failed failing or untimed"
close $stream

set stream [open $table r]
puts [read $stream]
close $stream

if {$failed} {
    exit 1
}
