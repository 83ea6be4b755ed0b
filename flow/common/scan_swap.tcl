# Scan flop swap
#
# Every DFFHQN becomes the SDFH of the same size and flavour. Both store D
# and drive only QN, so the function is unchanged while scan enable is low.
# The new flop takes the old one's name and nets, and its SE joins scan_en;
# SI stays open until the chains are stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> size tag]} {
        continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$tag]
    if {$scan_master eq "NULL" || $scan_master eq ""} {
        error "scan swap: no SDFHx${size}_ASAP7_75t_$tag for $name"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne ""} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename ${name}__swapped
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

puts "scan swap: $swapped flops swapped, $kept kept"
