# The port that clocks a net, through buffers and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master_name [[$driver getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master_name]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}
