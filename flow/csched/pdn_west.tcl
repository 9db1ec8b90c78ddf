# West region straps of M6 cut back to the region, with their vias beyond it

source $::env(FLOW_DIR)/csched/strip.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_right [expr {round([dict get [strip_places] west_right] * $dbu)}]
set west_width 0.576
if {[info exists ::env(WEST_STRAP_WIDTH)] && $::env(WEST_STRAP_WIDTH) ne ""} { set west_width $::env(WEST_STRAP_WIDTH) }
set west_width [expr {round($west_width * $dbu)}]

set trimmed 0
set removed_vias 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set cut_spans {}
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne "M6"} continue
            if {[$box yMax] - [$box yMin] != $west_width || [$box xMax] <= $west_right} continue
            # The straps are split where macros stop them, so a piece may
            # lie wholly east of the region.
            lappend cut_spans [list [$box yMin] [$box yMax]]
            set shape [$box getWireShapeType]
            set xmin [$box xMin]
            set ymin [$box yMin]
            set ymax [$box yMax]
            odb::dbSBox_destroy $box
            if {$xmin < $west_right} {
                odb::dbSBox_create $swire [[$block getTech] findLayer M6] $xmin $ymin $west_right $ymax $shape
            }
            incr trimmed
        }
        if {[llength $cut_spans] == 0} continue

        # Vias on the cut part of a strap
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x <= $west_right} continue
            set layers {}
            if {[$box getTechVia] ne "NULL"} {
                set via [$box getTechVia]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set via [$box getBlockVia]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            }
            if {"M6" ni $layers} continue
            foreach span $cut_spans {
                lassign $span low high
                if {$y > $low && $y < $high} {
                    odb::dbSBox_destroy $box
                    incr removed_vias
                    break
                }
            }
        }
    }
}
if {$trimmed == 0} {
    error "pdn_west.tcl: no west M6 strap found to cut back"
}
puts "pdn_west: $trimmed M6 straps cut back to x [expr {double($west_right) / $dbu}], $removed_vias vias removed"
