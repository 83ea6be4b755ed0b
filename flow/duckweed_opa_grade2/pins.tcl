# duckweed_opa, 1228.8 MHz grade: every pin where the 1105.92 MHz top has it

# The pin placer puts the west edge's pins against the synthesized netlist,
# which differs between the grades, so it would move them. The grade takes
# each pin's layer and place from the released top's floorplan instead.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set stream [open $reference_pins_def r]
set text [read $stream]
close $stream
if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count pins_text]} {
    error "pins: no PINS section in $reference_pins_def"
}

set pattern {\n\s*- (\S+) \+ NET [^;]*?\+ LAYER (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \S+ ;}
set placed 0
foreach {whole name layer x y} [regexp -all -inline $pattern $pins_text] {
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins: $name of $reference_pins_def is no port of this level"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr placed
}
if {$placed != $count || $placed != [llength [$block getBTerms]]} {
    error "pins: placed $placed of $count pins in $reference_pins_def, for [llength [$block getBTerms]] ports"
}
puts "pins: $placed pins placed as in $reference_pins_def"
