# Power of a signed-off layout with some cells swapped, for planning only.
# Reads a sign-off run's final layout, typical parasitics, port loads and
# activity, then applies each swap in WHATIF_STEPS in turn and prints the
# total. Wires and activity stay as they were, so a swap that would change
# the tree, the placement or the repair is only estimated.

set run $::env(WHATIF_RUN)
set steps $::env(WHATIF_STEPS)

# views
foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*] {
    read_liberty $lib
}
foreach lib [glob -nocomplain $run/power/macro*.lib] {
    read_liberty $lib
}
source flow/common/kit.tcl
foreach lef [concat [kit_lefs] $::env(WHATIF_LEFS)] {
    read_lef $lef
}
read_def $run/layout/final.def
read_spef $run/parasitics/TT.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# Activity of the sign-off run, in toggles a second and duty, by pin and
# port name. Only its table lines are read.
set stream [open $run/activity/activity.tcl r]
while {[gets $stream line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name toggles duty]} {
        set activity([string map {\\ {}} $name]) [list [expr {$toggles * 1e-9}] $duty]
    }
}
close $stream

set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -pins $pin -density $density -duty $duty
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists activity($name)] && [get_property $port direction] eq "input"} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density $density -duty $duty
        incr annotated
    }
}
puts "whatif: $annotated pins and ports annotated"

# total of the power report, in mW
proc total_mw {} {
    set file $::env(WHATIF_REPORT)
    report_power -digits 6 > $file
    set stream [open $file r]
    set report [read $stream]
    close $stream
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> watts]} {
        error "whatif: no total in the power report"
    }
    return [format %.3f [expr {$watts * 1e3}]]
}

# A step is PATTERN:FROM:TO. Every cell whose master matches PATTERN has
# FROM replaced by TO in its master's name, where that master exists.
puts "whatif: base [total_mw] mW"
foreach step $steps {
    lassign [split $step :] pattern from to
    set count 0
    foreach inst [get_cells -hierarchical *] {
        set master [get_property $inst ref_name]
        if {![string match $pattern $master] || [string first $from $master] < 0} {
            continue
        }
        set swapped [string map [list $from $to] $master]
        if {[get_lib_cells -quiet */$swapped] eq ""} {
            continue
        }
        replace_cell $inst $swapped
        incr count
    }
    puts "whatif: $step cells $count total [total_mw] mW"
}
