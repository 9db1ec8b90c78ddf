# M5 supply straps of the slice, which are also its supply pins

set ::strap_width 0.12
set ::strap_spacing 0.072
set ::strap_pitch 2.16
set ::strap_offset 1.08

# Spans along the north and south edges that signal pins on M5 must leave
# to the straps, with one track of clearance either side. The offset places
# the centre of the VDD strap, and VSS follows at one width and spacing.
proc strap_keepouts {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set left [expr {double([$core xMin]) / $dbu}]
    set right [expr {double([$core xMax]) / $dbu}]
    set track 0.048
    set half [expr {$::strap_width / 2}]
    set spans {}
    for {set at [expr {$left + $::strap_offset}]} {$at < $right} {set at [expr {$at + $::strap_pitch}]} {
        set low [expr {$at - $half - $track}]
        set high [expr {$at + $half + $::strap_spacing + $::strap_width + $track}]
        lappend spans [list $low $high]
    }
    return $spans
}
