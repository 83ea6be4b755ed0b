# Port buffers
#
# Sign-off wants a buffer between each switching port and the logic behind
# it. An input that reaches only buffers, delay cells or inverters keeps its
# net, and so does an output driven by a register or a buffer. Every other
# port gets a buffer at its pin (a gate or a hardened block's pin then sees a
# cell of known strength), unless its net is marked dont_touch.

# One buffer at the port's pin, on the port's whole net
proc buffer_port {bterm cell buffer_name net_name} {
    set net [$bterm getNet]
    if {[$net isDoNotTouch]} {
        puts "port buffers: [$bterm getName] is on a net kept as it is, and stays unbuffered"
        return 0
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell $cell -net [$net getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer_name -net_name $net_name
    return 1
}

# The signal ports of one direction
proc signal_ports {direction} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq $direction && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend found $bterm
        }
    }
    return $found
}

proc buffer_input_ports {cell} {
    set count 0
    foreach bterm [signal_ports INPUT] {
        set logic 0
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set logic 1
            }
        }
        if {$logic} {
            incr count [buffer_port $bterm $cell port_buffer port_net]
        }
    }
    puts "port buffers: $count inputs buffered"
    return $count
}

proc buffer_output_ports {cell} {
    set count 0
    foreach bterm [signal_ports OUTPUT] {
        set driver ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
            }
        }
        if {$driver eq "" || ([$driver getType] eq "CORE" && [regexp {^(BUF|HB|DFF|SDF|DLL|DHL)} [$driver getName]])} {
            continue
        }
        incr count [buffer_port $bterm $cell port_out_buffer port_out_net]
    }
    puts "port buffers: $count outputs buffered"
    return $count
}
