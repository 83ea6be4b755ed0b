# ASAP7 kit views, shared by synthesis and layout

set platform_dir $::env(PLATFORM_DIR)

# The first flavour gives the flops, clock gates and clock buffers.
set kit_flavours {LVT RVT SLVT}
if {[info exists ::env(KIT_FLAVOURS)] && $::env(KIT_FLAVOURS) ne ""} {
    set kit_flavours $::env(KIT_FLAVOURS)
}

set kit_tags {LVT L RVT R SLVT SL}
set kit_corners {slow SS typical TT fast FF}
set kit_site asap7sc7p5t

proc kit_tag {flavour} {
    return [dict get $::kit_tags $flavour]
}

proc kit_liberty {corner} {
    set process [dict get $::kit_corners $corner]
    set files {}
    foreach flavour $::kit_flavours {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            set found [lsort [glob -nocomplain \
                $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]]
            if {![llength $found]} {
                error "kit: no $group Liberty for $flavour at $process"
            }
            lappend files [lindex $found 0]
        }
    }
    return $files
}

proc kit_lefs {} {
    set files [list $::platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach flavour $::kit_flavours {
        lappend files $::platform_dir/lef/asap7sc7p5t_28_[kit_tag $flavour]_1x_220121a.lef
    }
    return $files
}

proc kit_cell {name} {
    return ${name}_ASAP7_75t_[kit_tag [lindex $::kit_flavours 0]]
}

# Cells barred everywhere. The kit bars the small drive strengths (x1p, xp)
# for routability. DFFHQx4 and the flops with asynchronous controls have no
# scan twin, and scan flops, latches and further clock gates come in only by
# the scan steps or the RTL's own instances.
set kit_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*
    DFFLQN*_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7* SDF*_ASAP7*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# Freed again in layout: the HB delay cells for hold repair, and the scan
# flops so that repair may size them.
set kit_layout_free [list HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7* \
    SDFH*_ASAP7_75t_[kit_tag [lindex $kit_flavours 0]]]

# Flops of the later flavours, barred so that every register takes the first
proc kit_flop_bars {} {
    set bars {}
    foreach flavour [lrange $::kit_flavours 1 end] {
        lappend bars DFFHQN*_ASAP7_75t_[kit_tag $flavour] SDFH*_ASAP7_75t_[kit_tag $flavour]
    }
    return $bars
}
