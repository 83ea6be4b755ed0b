# Timing and cell report after a stage

proc report_stage {stage} {
    set reports $::build_dir/reports
    estimate_parasitics -placement

    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
    report_design_area > $reports/${stage}_area.txt

    # cells by flavour, taps and fill left out
    set counts [dict create L 0 R 0 SL 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag]} {
            dict incr counts $tag
            incr total
        }
    }

    set summary [open $reports/${stage}_summary.txt w]
    puts $summary "corner $::corner"
    puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
    puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
    puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
    puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
    puts $summary "cells $total"
    dict for {tag count} $counts {
        puts $summary [format "share_%s %.4f" $tag [expr {$total ? double($count) / $total : 0}]]
    }
    close $summary

    set stream [open $reports/${stage}_summary.txt r]
    puts "after $stage:\n[read $stream]"
    close $stream
}
