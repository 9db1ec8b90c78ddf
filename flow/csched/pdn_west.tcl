# West region straps of M6 cut back to the region, with their vias beyond it

source $::env(FLOW_DIR)/csched/strip.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_right [expr {round([dict get [strip_places] west_right] * $dbu)}]
set west_width [expr {round(0.576 * $dbu)}]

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

# Stubs left between a macro's halo and the core's edge. A piece of the
# wide straps shorter than it is wide breaks the deck's rule that M7 wire
# width is no even multiple of the minimum (M7.W.3, under the descriptor
# table), and carries no current.
set stub_length [expr {round(2.0 * $dbu)}]
set stubs 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set doomed {}
        set spans {}
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M7"} {
                set width [expr {[$box xMax] - [$box xMin]}]
                set length [expr {[$box yMax] - [$box yMin]}]
            } elseif {$layer eq "M6"} {
                set width [expr {[$box yMax] - [$box yMin]}]
                set length [expr {[$box xMax] - [$box xMin]}]
            } else {
                continue
            }
            if {$width != $west_width || $length >= $stub_length} continue
            lappend doomed $box
            lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {[llength $doomed] == 0} continue
        foreach via [$swire getWires] {
            if {![$via isVia]} continue
            set x [expr {([$via xMin] + [$via xMax]) / 2}]
            set y [expr {([$via yMin] + [$via yMax]) / 2}]
            foreach span $spans {
                lassign $span xmin ymin xmax ymax
                if {$x >= $xmin && $x <= $xmax && $y >= $ymin && $y <= $ymax} {
                    lappend doomed $via
                    break
                }
            }
        }
        foreach box $doomed {
            if {![$box isVia]} { incr stubs }
            odb::dbSBox_destroy $box
        }
    }
}
puts "pdn_west: $stubs stubs of the wide M6 and M7 straps removed"
puts "pdn_west: $trimmed M6 straps cut back to x [expr {double($west_right) / $dbu}], $removed_vias vias removed"
