# Router settings and checks shared by the routing and ECO stages

foreach {name value} {
    route_layer_adjustments {M2 0.5 M3 0.4 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
    route_iterations 64
    fill_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
} {
    if {![info exists $name]} {
        set $name $value
    }
}

proc routing_setup {} {
    set_routing_layers -signal $::routing_layers -clock $::clock_routing_layers
    set top_layer [lindex [split $::routing_layers -] 1]
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]
    foreach {layer adjustment} $::route_layer_adjustments {
        set found [$tech findLayer $layer]
        if {$found ne "NULL" && [$found getRoutingLevel] <= $top_level} {
            set_global_routing_layer_adjustment $layer $adjustment
        }
    }
}

# Each flavour's gaps take its own fill.
proc fill_masters {} {
    set masters {}
    foreach flavour $::kit_flavours {
        foreach cell $::fill_cells {
            lappend masters ${cell}_ASAP7_75t_[kit_tag $flavour]
        }
    }
    return $masters
}

proc drc_violations {report} {
    drt::check_drc -output_file $report
    set stream [open $report r]
    set text [read $stream]
    close $stream
    set violations [regexp -all -line {^\s*violation type} $text]
    if {$violations == 0 && [string trim $text] ne ""} {
        error "route: the checker's report holds no violation that this script can count"
    }
    return $violations
}

# nets with pins but no wire
proc unrouted_nets {} {
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    return $unrouted
}
