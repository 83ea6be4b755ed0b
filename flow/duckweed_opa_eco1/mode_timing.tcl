# Timing of one sign-off mode at one corner, on the ECO's start or result
#
# The layout flow times the functional constraints with scan_en and
# test_mode left free, which misses paths that exist only in shift mode
# (the reset through the synchronizers' test bypass). Here each mode is
# loaded as sign-off loads it, one corner a session and with the extracted
# parasitics read ahead of the constraints. On the ECO's result the stage
# stops where the change made an endpoint worse within a small margin, and
# prints its path.

source flow/common/kit.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set mode $::env(ECO_MODE)
set layout $::env(ECO_LAYOUT)
set_thread_count $::env(THREADS)

foreach lib [concat [kit_liberty $corner] $::env(MACRO_LIBS_[string toupper $corner])] {
    read_liberty $lib
}
read_db $build_dir/$layout.odb

# The parasitics that the ECO stage extracted from this layout come before
# the constraints, whose port budgets count from the mean clock arrival.
read_spef $build_dir/spef/$design.[expr {$layout eq "0_start" ? "start" : "eco"}].spef
set ::flow_scan_free 0
set ::clock_tree_built 1
# A speed grade's ECO level times its own functional constraints.
set mode_sdc constraints/duckweed_opa.$mode.sdc
if {$mode eq "func" && [info exists ::env(ECO_FUNC_SDC)]} {
    set mode_sdc $::env(ECO_FUNC_SDC)
}
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Endpoints within the margin, from the timer's endpoint table. This timing
# reads hold up to 3.5 ps more optimistic than sign-off's on the ECO's
# paths (rst_n to irq_q in shift mode at FF: +1.5 ps here, -2.0 ps in
# sign-off), so endpoints are compared from 5 ps of slack down.
set margin 5.0
proc near_endpoints {path_delay} {
    with_output_to_variable text [list report_checks -path_delay $path_delay -slack_max $::margin \
        -group_path_count 100000 -endpoint_path_count 1 -format end -digits 2]
    set found [dict create]
    foreach line [split $text \n] {
        if {[regexp {^\s*$|^No paths found\.$|^-+$|^\s*Required\s+Actual\s*$|^Endpoint\s+Delay\s+Delay\s+Slack$|^(min|max)_delay/\S+ group \S+$} $line]} {
            continue
        }
        if {![regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin required actual slack]} {
            error "eco: unread line in the endpoint table: $line"
        }
        dict set found $pin $slack
    }
    return $found
}

set figures [dict create setup [worst_slack -max] hold [worst_slack -min]]
set near [dict create setup [near_endpoints max] hold [near_endpoints min]]
set stream [open $build_dir/reports/6_eco_timing_${mode}_${corner}_$layout.txt w]
dict for {check value} $figures {
    puts $stream [format "worst %s %s %s %.2f" $mode $corner $check $value]
}
dict for {check endpoints} $near {
    dict for {pin slack} $endpoints {
        puts $stream "near $mode $corner $check $slack $pin"
    }
}
close $stream
puts [format "timing of %s in %s mode at %s: setup %.1f ps, hold %.1f ps, %d and %d endpoints within %.1f ps" \
    $layout $mode $corner [dict get $figures setup] [dict get $figures hold] \
    [dict size [dict get $near setup]] [dict size [dict get $near hold]] $margin]

if {$layout ne "0_start"} {
    # endpoints within the margin at the start
    set start [dict create setup {} hold {}]
    set stream [open $build_dir/reports/6_eco_timing_${mode}_${corner}_0_start.txt r]
    foreach line [split [string trim [read $stream]] \n] {
        if {[regexp "^worst $mode $corner (setup|hold) -?\[0-9.\]+\$" $line]} {
            continue
        }
        if {![regexp "^near $mode $corner (setup|hold) (-?\[0-9.\]+) (\\S+)\$" $line -> check slack pin]} {
            error "eco: unread line in the start's timing: $line"
        }
        dict set start $check $pin $slack
    }
    close $stream

    # An endpoint within the margin that is new, or worse than at the start,
    # is a miss that the change made.
    set misses {}
    dict for {check endpoints} $near {
        dict for {pin slack} $endpoints {
            set before above
            if {[dict exists $start $check $pin]} {
                set before [dict get $start $check $pin]
                if {$slack >= $before} {
                    continue
                }
            }
            puts "eco: $check slack at $pin in $mode mode at $corner is $slack ps, $before before the change"
            report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -to $pin \
                -format full_clock_expanded -fields {slew cap input_pins} -digits 1
            lappend misses "$pin $check $slack ps"
        }
    }
    if {[llength $misses]} {
        error "eco: the change left [llength $misses] endpoints within $margin ps in $mode mode at $corner:\
            [join $misses {, }]"
    }
}
