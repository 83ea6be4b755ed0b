# duckweed_opa clock tree, ahead of the tree builder

set block [ord::get_db_block]

# Macro clock pins off the tree
# The SRAMs and the tiles are joined again after the tree, the SRAMs at a
# tap of the register tree and the tiles on a balanced trunk of their own,
# so their clock pins are taken off the clock net here. The SRAMs named in
# sram_on_tree stay on it instead, with a latency of -sram_clock_lead that
# the builder turns into skew (cts_latency_as_skew): near the far corner
# from the clk port every tree net is too late to tap for the lead.
set ::cts_macro_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x64 opa_tile}} continue
    if {[$inst getName] in $sram_on_tree} {
        set_clock_latency -$sram_clock_lead [get_pins [$inst getName]/clk]
        continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "cts: [$inst getName] has no clock net" }
    lappend ::cts_macro_pins [list [$inst getName] $master [$net getName]]
    $iterm disconnect
}
puts "cts: [llength $::cts_macro_pins] macro clock pins taken off the tree, [llength $sram_on_tree] SRAMs left on it"
