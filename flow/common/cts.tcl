# Clock tree, repair behind it and legalization, at the slow and fast corners

set stage_input 4_place
set load_corners {slow fast}
source flow/common/load.tcl
source flow/common/corner_report.tcl
source flow/common/port_buffers.tcl

# settings and their defaults
foreach {name value} {
    cts_root_buffer BUFx16f
    cts_buffers {BUFx12}
    cts_max_skew 25
    cts_max_slew 60
    cts_cluster_size 24
    cts_cluster_diameter 12
    cts_setup_margin 0
    cts_hold_margin 0
    cts_hold_buffer_percent 10
    port_buffer_cell BUFx2
} {
    if {![info exists $name]} {
        set $name $value
    }
}

set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# the level's own tree structure
if {[file exists $flow_dir/cts.tcl]} {
    source $flow_dir/cts.tcl
}

# Where a level asks, its spare flops leave the clock net here and join the
# finished tree at the nearest ungated leaf of their domain, so that they do
# not shape the tree.
set spare_flops {}
if {[info exists spare_flops_after_tree] && $spare_flops_after_tree} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_c*_flop_* [$inst getName]]} {
            set iterm [$inst findITerm CLK]
            lappend spare_flops [list $inst [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}

# A level that sets latencies on clock pins has them built as skew.
set cts_options {}
if {[info exists cts_latency_as_skew] && $cts_latency_as_skew} {
    lappend cts_options -latency_as_skew
}
clock_tree_synthesis {*}$cts_options \
    -root_buf [kit_cell $cts_root_buffer] \
    -buf_list [lmap buffer $cts_buffers { kit_cell $buffer }] \
    -max_skew $cts_max_skew \
    -max_slew $cts_max_slew \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter

# leaves: nets that a buffer drives, with register clock pins on them, that
# reach the domain's port through buffers alone
proc tree_leaves {root} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$driver eq "" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set up [[$driver findITerm A] getNet]
        for {set depth 0} {$depth < 32 && $up ne "NULL"} {incr depth} {
            if {[llength [$up getBTerms]]} {
                break
            }
            set source ""
            foreach iterm [$up getITerms] {
                if {[$iterm isOutputSignal]} {
                    set source [$iterm getInst]
                }
            }
            if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} {
                set up "NULL"
                break
            }
            set up [[$source findITerm A] getNet]
        }
        if {$up ne "NULL" && [[lindex [$up getBTerms] 0] getName] eq $root} {
            lappend leaves [list $net {*}[$driver getLocation]]
        }
    }
    return $leaves
}

set leaves_of [dict create]
foreach entry $spare_flops {
    lassign $entry inst root
    if {![dict exists $leaves_of $root]} {
        dict set leaves_of $root [tree_leaves $root]
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf [dict get $leaves_of $root] {
        set gap [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best [lindex $leaf 0]
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "cts: no ungated leaf of $root for [$inst getName]"
    }
    [$inst findITerm CLK] connect $best
}
if {[llength $spare_flops]} {
    puts "cts: [llength $spare_flops] spare flops on the nearest leaves of their domains"
}

if {[file exists $flow_dir/cts_post.tcl]} {
    source $flow_dir/cts_post.tcl
}

buffer_input_ports [kit_cell $port_buffer_cell]
buffer_output_ports [kit_cell $port_buffer_cell]
detailed_placement

# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $stage_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 5_cts_tree

# electrical, setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
set cells_before [cell_names]
hold_repair -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
report_added_cells [cell_names] $cells_before $build_dir/reports/5_cts_hold_cells.txt

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 5_cts

save_stage 5_cts
