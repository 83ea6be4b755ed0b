# Registers of a routed level by their RTL names, for a functional ECO
#
# Synthesis and scan kept each register's RTL name ahead of the cell type
# that synthesis appends after a dollar sign.

set registers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    set cut [string first \$ $plain]
    if {$cut > 0} {
        dict lappend registers [string range $plain 0 [expr {$cut - 1}]] $inst
    }
}

proc register {name} {
    set found {}
    if {[dict exists $::registers $name]} {
        set found [dict get $::registers $name]
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return $net
}
