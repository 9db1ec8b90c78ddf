# Pin placement by edge, shared by both levels

# Tracks of a layer across one edge, in um, that lie in the given ranges and
# keep clear of the given keep-outs ({low high} pairs along the edge).
proc edge_tracks {layer_name edge ranges keepouts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge in {north south}} {
        set positions [$grid getGridX]
    } else {
        set positions [$grid getGridY]
    }
    set tracks {}
    foreach position $positions {
        set at [expr {double($position) / $dbu}]
        set inside 0
        foreach range $ranges {
            lassign $range low high
            if {$at >= $low && $at <= $high} { set inside 1 }
        }
        foreach keepout $keepouts {
            lassign $keepout low high
            if {$at >= $low && $at <= $high} { set inside 0 }
        }
        if {$inside} { lappend tracks $at }
    }
    return $tracks
}

# Spreads the ports evenly over the free tracks, in the order given.
proc place_edge_pins {ports edge layer_name ranges {keepouts {}}} {
    set count [llength $ports]
    if {$count == 0} {
        error "place_edge_pins: no ports for the $edge edge"
    }
    set tracks [edge_tracks $layer_name $edge $ranges $keepouts]
    set free [llength $tracks]
    if {$free < $count} {
        error "place_edge_pins: $count ports but $free tracks on $layer_name at the $edge edge"
    }

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set length [expr {4 * $width}]

    set index 0
    foreach port $ports {
        if {$count == 1} {
            set slot [expr {$free / 2}]
        } else {
            set slot [expr {int(round(double($index) * ($free - 1) / ($count - 1)))}]
        }
        set at [lindex $tracks $slot]
        switch $edge {
            north { set location [list $at [expr {double([$die yMax]) / $dbu}]] }
            south { set location [list $at [expr {double([$die yMin]) / $dbu}]] }
            east { set location [list [expr {double([$die xMax]) / $dbu}] $at] }
            west { set location [list [expr {double([$die xMin]) / $dbu}] $at] }
        }
        if {$edge in {north south}} {
            set size [list $width $length]
        } else {
            set size [list $length $width]
        }
        place_pin -pin_name $port -layer $layer_name -location $location \
            -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Port names of a pattern, bits in ascending order
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_name $port]
        }
    }
    set names [lsort -unique -dictionary $names]
    if {[llength $names] == 0} {
        error "ports_matching: nothing matches $patterns"
    }
    return $names
}
