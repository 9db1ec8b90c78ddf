# Release 2.0's top pins: every signal pin exactly where release 1.2's routed
# top has it (TOP_PINS, written from that top by scripts/top_pins.py), since
# the part must drop into the same place. The slices are wider and sit
# further east, so the suspend ports' pins no longer span exactly their own
# slices.

set pins_file $::env(TOP_PINS)
if {![file readable $pins_file]} {
    error "pins.tcl: cannot read $pins_file"
}
set block [ord::get_db_block]

set handle [open $pins_file]
set placed 0
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 6} {
        error "pins.tcl: unparsed line of $pins_file: $line"
    }
    lassign $line name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins.tcl: $pins_file has pin $name, which the design lacks"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
}
close $handle

set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
if {$placed != $signal_pins} {
    error "pins.tcl: placed $placed pins of $pins_file, the design has $signal_pins signal pins"
}
puts "pins: $placed pins placed as in $pins_file"
