# Input port buffers
#
# Sign-off wants a buffer between each input port and any logic it meets.
# An input that reaches only buffers, delay cells or inverters keeps its
# net as it is, and every other input gets a buffer at its pin, unless its
# net is marked dont_touch.

proc buffer_input_ports {cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set logic 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set logic 1
            }
        }
        if {!$logic} {
            continue
        }
        if {[$net isDoNotTouch]} {
            puts "port buffers: [$bterm getName] is on a net kept as it is, and stays unbuffered"
            continue
        }
        lassign [$bterm getFirstPinLocation] found x y
        insert_buffer -buffer_cell $cell -net [$net getName] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name port_buffer -net_name port_net
        incr count
    }
    puts "port buffers: $count inputs buffered"
    return $count
}

# Output port buffers
#
# An output driven by a register or a buffer keeps its net. Any other driver
# (a gate or a hardened block's pin) gets a buffer at the port, so that the
# port sees a cell of known strength.

proc buffer_output_ports {cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
            }
        }
        if {$driver eq "" || ([$driver getType] eq "CORE" && [regexp {^(BUF|HB|DFF|SDF|DLL|DHL)} [$driver getName]])} {
            continue
        }
        if {[$net isDoNotTouch]} {
            puts "port buffers: [$bterm getName] is on a net kept as it is, and stays unbuffered"
            continue
        }
        lassign [$bterm getFirstPinLocation] found x y
        insert_buffer -buffer_cell $cell -net [$net getName] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name port_out_buffer -net_name port_out_net
        incr count
    }
    puts "port buffers: $count outputs buffered"
    return $count
}
