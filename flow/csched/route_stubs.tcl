# Stubs of the west region's wide M6 and M7 straps, removed on the routed top

# Pieces left between a macro's halo and the core's edge are shorter than
# they are wide, which breaks the deck's rule that M7 wire width is no even
# multiple of the minimum (M7.W.3, under the descriptor table). They carry no
# current. They go only now, because taking them out of the grid before
# placement moved every later step: global routing of that run overflowed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_width [expr {round(0.576 * $dbu)}]
set stub_length [expr {round(2.0 * $dbu)}]

set stubs 0
set stub_vias 0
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

        # Vias standing on a stub go with it
        foreach via [$swire getWires] {
            if {![$via isVia]} continue
            set x [expr {([$via xMin] + [$via xMax]) / 2}]
            set y [expr {([$via yMin] + [$via yMax]) / 2}]
            foreach span $spans {
                lassign $span xmin ymin xmax ymax
                if {$x >= $xmin && $x <= $xmax && $y >= $ymin && $y <= $ymax} {
                    lappend doomed $via
                    incr stub_vias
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
puts "route_stubs: $stubs stubs of the wide M6 and M7 straps removed, with $stub_vias vias"
