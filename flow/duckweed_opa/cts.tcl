# duckweed_opa clock tree, ahead of the tree builder

set block [ord::get_db_block]

# Macro clock pins off the tree
# The builder would put the SRAMs and the tiles on a macro tree of their own,
# clocked well apart from the registers. Their clock pins are taken off the
# clock net here and joined again after the tree, the SRAMs at a tap of the
# register tree and the tiles on a balanced trunk of their own.
set ::cts_macro_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x64 opa_tile}} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "cts: [$inst getName] has no clock net" }
    lappend ::cts_macro_pins [list [$inst getName] $master [$net getName]]
    $iterm disconnect
}
puts "cts: [llength $::cts_macro_pins] macro clock pins taken off the tree"
