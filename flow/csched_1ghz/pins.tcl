# Release 2.0's top pins: every signal pin exactly where release 1.2's routed
# top has it (TOP_PIN_DEF), since the part must drop into the same place.
# The slices are wider and sit further east, so the suspend ports' pins no
# longer span exactly their own slices.

set def_file $::env(TOP_PIN_DEF)
if {![file readable $def_file]} {
    error "pins.tcl: cannot read $def_file"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set handle [open $def_file]
set in_pins 0
set name ""
set placed 0
set layer ""
while {[gets $handle line] >= 0} {
    if {[regexp {^PINS } $line]} {
        set in_pins 1
        continue
    }
    if {!$in_pins} continue
    if {[regexp {^END PINS} $line]} break
    if {[regexp {^\s*- (\S+) \+ NET \S+ (.*)$} $line -> pin rest]} {
        set name [expr {[string match "*SPECIAL*" $rest] ? "" : $pin}]
        set layer ""
        continue
    }
    if {$name eq ""} continue
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        continue
    }
    if {[regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N} $line -> x y]} {
        if {$layer eq ""} {
            error "pins.tcl: pin $name has no layer in $def_file"
        }
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins.tcl: $def_file has pin $name, which the design lacks"
        }
        set centre [list [expr {($x + ($x1 + $x2) / 2.0) / $dbu}] [expr {($y + ($y1 + $y2) / 2.0) / $dbu}]]
        set size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
        place_pin -pin_name [string map {\\ {}} $name] -layer $layer -location $centre -pin_size $size
        incr placed
        set name ""
    } elseif {[regexp {\+ (?:FIXED|PLACED) } $line]} {
        error "pins.tcl: pin $name of $def_file is not placed north side up"
    }
}
close $handle

set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
if {$placed == 0 || $placed != $signal_pins} {
    error "pins.tcl: placed $placed pins of $def_file, the design has $signal_pins signal pins"
}
puts "pins: $placed pins placed as in $def_file"
