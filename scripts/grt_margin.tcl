# Global routing margin of the top: overflow, crowded gcells and free tracks across the channels
# Environment: DB, SDC, LEFS, SLOW_LIBS, FAST_LIBS, LEVEL_DIR, OUT_DIR, REROUTE, FLOW_DIR, PLATFORM_DIR

# The last assignment wins, with the configurations that a file includes
# read in place
proc setting_in {config name} {
    set file [open $config]
    set found ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*include\s+(\S+)\s*$} $line -> included]} {
            set included [string map [list {$(FLOW_DIR)} $::env(FLOW_DIR)] $included]
            if {![file readable $included]} {
                error "grt_margin: $config includes $included, which cannot be read"
            }
            set value [setting_in $included $name]
            if {$value ne ""} {
                set found $value
            }
        } elseif {[regexp "^\\s*export\\s+$name\\s*\\??=\\s*(\[^#\]*)" $line -> value]} {
            set found [string trim $value]
        }
    }
    close $file
    return $found
}

proc setting {config name {default ""}} {
    set found [setting_in $config $name]
    if {$found eq ""} {
        if {$default ne ""} {
            return $default
        }
        error "grt_margin: $name is not set in $config"
    }
    set found [string map [list {$(FLOW_DIR)} $::env(FLOW_DIR) {$(PLATFORM_DIR)} $::env(PLATFORM_DIR)] $found]
    if {[string match {*$(*} $found]} {
        error "grt_margin: $name in $config names a make variable this script cannot expand: $found"
    }
    return $found
}

foreach name {DB SDC LEFS SLOW_LIBS FAST_LIBS LEVEL_DIR OUT_DIR REROUTE FLOW_DIR PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "grt_margin: $name is not set"
    }
}
foreach file [concat $::env(DB) $::env(SDC) $::env(LEFS) $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    if {![file readable $file]} {
        error "grt_margin: cannot read $file"
    }
}
set config $::env(LEVEL_DIR)/config.mk
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Design and timing, as the flow loads them for global routing
foreach lef $::env(LEFS) {
    read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source [setting $config LAYER_PARASITICS_FILE $::env(PLATFORM_DIR)/setRC.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Routing layers from the level's settings
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
    set ::env($name) [setting $config $name]
}
set layers {}
set inside 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} {
        set inside 1
    }
    if {$inside} {
        lappend layers [$layer getName]
    }
    if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
        break
    }
}
if {[lindex $layers end] ne $::env(MAX_ROUTING_LAYER)} {
    error "grt_margin: no routing layers from $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

proc grid_overflow {} {
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL"} {
        return {}
    }
    set nx [llength [$grid getGridX]]
    set ny [llength [$grid getGridY]]
    set result {}
    foreach name $::layers {
        set layer [[ord::get_db_tech] findLayer $name]
        set overflow 0
        for {set y 0} {$y < $ny} {incr y} {
            for {set x 0} {$x < $nx} {incr x} {
                set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
                if {$excess > 0} {
                    set overflow [expr {$overflow + $excess}]
                }
            }
        }
        lappend result $name [expr {int($overflow)}]
    }
    return $result
}

set saved [grid_overflow]
if {$saved eq {}} {
    puts "grt_margin: saved route: none in the database"
} else {
    puts "grt_margin: saved route overflow by layer: $saved"
}

# Route again with the flow's settings. The flow's default arguments write
# interim congestion reports every 5 rounds, which change nothing and are
# left out here.
if {$::env(REROUTE)} {
    source [setting $config FASTROUTE_TCL]
    pin_access
    set arguments [setting $config GLOBAL_ROUTE_ARGS "-congestion_iterations 30 -verbose"]
    set arguments [regsub -- {-congestion_report_iter_step\s+\d+} $arguments ""]
    global_route -congestion_report_file $out_dir/congestion.rpt {*}$arguments
    set source "routed again"
} elseif {$saved eq {}} {
    error "grt_margin: REROUTE is 0 and $::env(DB) holds no global route"
} else {
    set source "saved route"
}

# Capacity and usage of every gcell. The router keeps the layer's whole
# track count as capacity and counts blockages and the layer adjustment as
# usage, so capacity less usage is what it has left for new wires.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "grt_margin: the route left no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set nx [llength $grid_x]
set ny [llength $grid_y]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
foreach name $layers {
    set layer [$tech findLayer $name]
    set capacity($name) {}
    set usage($name) {}
    for {set y 0} {$y < $ny} {incr y} {
        for {set x 0} {$x < $nx} {incr x} {
            lappend capacity($name) [expr {int([$grid getCapacity $layer $x $y])}]
            lappend usage($name) [expr {int([$grid getUsage $layer $x $y])}]
        }
    }
    set direction($name) [$layer getDirection]
}

proc centre_x {x} {
    expr {([lindex $::grid_x $x] + [lindex $::grid_x [expr {$x + 1}]]) / 2.0}
}
proc centre_y {y} {
    expr {([lindex $::grid_y $y] + [lindex $::grid_y [expr {$y + 1}]]) / 2.0}
}
proc um {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

# Gcells whose centre lies in the box, as index ranges
proc gcell_span {x1 y1 x2 y2} {
    set columns {}
    for {set x 0} {$x < $::nx} {incr x} {
        set centre [centre_x $x]
        if {$centre >= $x1 && $centre < $x2} {
            lappend columns $x
        }
    }
    set rows {}
    for {set y 0} {$y < $::ny} {incr y} {
        set centre [centre_y $y]
        if {$centre >= $y1 && $centre < $y2} {
            lappend rows $y
        }
    }
    list $columns $rows
}

# Macros and the layers they take from the top
set macro_file [open $out_dir/macros.csv w]
puts $macro_file "# Macros of [$block getName] (generated by scripts/grt_margin.tcl from $::env(DB))"
puts $macro_file "name,master,x1_um,y1_um,x2_um,y2_um,blocked_layers"
set slices {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        continue
    }
    set transform [$inst getTransform]
    set taken {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [lsearch $layers [$layer getName]] < 0} {
            continue
        }
        set rect [$box getBox]
        $transform apply $rect
        lassign [gcell_span [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] columns rows
        foreach y $rows {
            foreach x $columns {
                set blocked([$layer getName],$x,$y) 1
            }
        }
        lappend taken [$layer getName]
    }
    set box [$inst getBBox]
    puts $macro_file [join [list [$inst getName] [$master getName] [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]] [join [lsort -unique $taken] " "]] ,]
    if {[$master getName] eq "csched_slice"} {
        lappend slices [list [$box xMin] [$inst getName] $box]
    }
}
close $macro_file
set slices [lsort -integer -index 0 $slices]

# Per-gcell table
set gcell_file [open $out_dir/gcells.csv w]
puts $gcell_file "# Gcells of [$block getName], $source (generated by scripts/grt_margin.tcl from $::env(DB))"
set header {x y x1_um y1_um x2_um y2_um}
foreach name $layers {
    lappend header ${name}_capacity ${name}_usage ${name}_blocked
}
puts $gcell_file [join $header ,]
for {set y 0} {$y < $ny} {incr y} {
    for {set x 0} {$x < $nx} {incr x} {
        set index [expr {$y * $nx + $x}]
        set row [list $x $y [um [lindex $grid_x $x]] [um [lindex $grid_y $y]] \
            [um [lindex $grid_x [expr {$x + 1}]]] [um [lindex $grid_y [expr {$y + 1}]]]]
        foreach name $layers {
            lappend row [lindex $capacity($name) $index] [lindex $usage($name) $index] \
                [info exists blocked($name,$x,$y)]
        }
        puts $gcell_file [join $row ,]
    }
}
close $gcell_file

# Named parts of the floorplan, for the place of a gcell and the channel cuts
set parts {}
if {[llength $slices] > 0} {
    set first [lindex $slices 0 2]
    set last [lindex $slices end 2]
    set slice_bottom [$first yMin]
    set slice_top [$first yMax]
    lappend parts [list "south channel" horizontal [$first xMin] [$die yMin] [$last xMax] $slice_bottom]
    lappend parts [list "north channel" horizontal [$first xMin] $slice_top [$last xMax] [$die yMax]]
    for {set index 0} {$index < [llength $slices] - 1} {incr index} {
        set west [lindex $slices $index 2]
        set east [lindex $slices [expr {$index + 1}] 2]
        lappend parts [list "channel [lindex $slices $index 1]-[lindex $slices [expr {$index + 1}] 1]" vertical \
            [$west xMax] $slice_bottom [$east xMin] $slice_top]
    }
    lappend parts [list "east strip" vertical [$last xMax] $slice_bottom [$die xMax] $slice_top]
    foreach slice $slices {
        set box [lindex $slice 2]
        lappend parts [list "over [lindex $slice 1]" over [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend parts [list "west region" none [$die xMin] [$die yMin] [$first xMin] [$die yMax]]
}

proc place_of {x y} {
    set px [centre_x $x]
    set py [centre_y $y]
    foreach part $::parts {
        lassign $part name kind x1 y1 x2 y2
        if {$px >= $x1 && $px < $x2 && $py >= $y1 && $py < $y2} {
            return $name
        }
    }
    return "elsewhere"
}

# Layers: overflow as the router's congestion report gives it, and the
# crowded share of the gcells that the top may use on each layer
set report [open $out_dir/report.txt w]
set layer_file [open $out_dir/layers.csv w]
puts $layer_file "# Layers of [$block getName], $source (generated by scripts/grt_margin.tcl from $::env(DB))"
puts $layer_file "layer,direction,overflow,open_gcells,over_90_percent,over_100_percent,worst_x,worst_y,worst_usage,worst_capacity"
puts $report "Global routing margin of [$block getName], $source"
puts $report "Database $::env(DB)"
puts $report "Generated by scripts/grt_margin.tcl"
puts $report ""
if {$saved ne {}} {
    set total 0
    foreach {name value} $saved {
        incr total $value
    }
    puts $report "Overflow of the route saved in the database: $total ([join $saved { }])"
    puts $report ""
}
puts $report "Open gcells are those that no macro blocks on the layer. Usage counts blockages"
puts $report "and the layer adjustment as the router does."
puts $report ""
puts $report [format "%-6s %-10s %9s %12s %9s %9s  %s" layer direction overflow "open gcells" ">90%" ">100%" "worst gcell (usage/capacity, place)"]
set total_overflow 0
set worst {}
foreach name $layers {
    set overflow 0
    set open 0
    set over_90 0
    set over_100 0
    set layer_worst {}
    for {set y 0} {$y < $ny} {incr y} {
        for {set x 0} {$x < $nx} {incr x} {
            set index [expr {$y * $nx + $x}]
            set cap [lindex $capacity($name) $index]
            set use [lindex $usage($name) $index]
            if {$use > $cap} {
                incr overflow [expr {$use - $cap}]
            }
            if {$cap == 0 || [info exists blocked($name,$x,$y)]} {
                continue
            }
            incr open
            if {$use > 0.9 * $cap} {
                incr over_90
            }
            if {$use > $cap} {
                incr over_100
            }
            # Worst by excess tracks, then by ratio
            set key [list [expr {$use - $cap}] [expr {double($use) / $cap}]]
            if {$layer_worst eq {} || [lindex $key 0] > [lindex $layer_worst 0 0] ||
                ([lindex $key 0] == [lindex $layer_worst 0 0] && [lindex $key 1] > [lindex $layer_worst 0 1])} {
                set layer_worst [list $key $name $x $y $use $cap]
            }
        }
    }
    if {$open == 0} {
        error "grt_margin: $name has no open gcell"
    }
    incr total_overflow $overflow
    lassign $layer_worst key - x y use cap
    set place "$use/$cap at ([um [lindex $grid_x $x]], [um [lindex $grid_y $y]]) um, [place_of $x $y]"
    puts $report [format "%-6s %-10s %9d %12d %8.2f%% %8.3f%%  %s" $name [string tolower $direction($name)] $overflow $open \
        [expr {100.0 * $over_90 / $open}] [expr {100.0 * $over_100 / $open}] $place]
    puts $layer_file [join [list $name [string tolower $direction($name)] $overflow $open $over_90 $over_100 $x $y $use $cap] ,]
    if {$worst eq {} || [lindex $key 0] > [lindex $worst 0 0] ||
        ([lindex $key 0] == [lindex $worst 0 0] && [lindex $key 1] > [lindex $worst 0 1])} {
        set worst [list $key $name $x $y $use $cap]
    }
}
close $layer_file
lassign $worst key name x y use cap
puts $report [format "%-6s %-10s %9d" total "" $total_overflow]
puts $report ""
puts $report "Worst gcell: $name, gcell ($x, $y) from ([um [lindex $grid_x $x]], [um [lindex $grid_y $y]]) to\
    ([um [lindex $grid_x [expr {$x + 1}]]], [um [lindex $grid_y [expr {$y + 1}]]]) um in the [place_of $x $y],\
    usage $use of capacity $cap"
puts $report ""

# Free tracks across the tightest cut of each channel. A cut crosses the
# channel at right angles to its wires, and a new net through the channel
# takes one free track somewhere along it. Overfull gcells give none.
proc free_tracks {name x y} {
    set index [expr {$y * $::nx + $x}]
    set free [expr {[lindex $::capacity($name) $index] - [lindex $::usage($name) $index]}]
    expr {$free > 0 ? $free : 0}
}

proc tightest_cut {channel x1 y1 x2 y2 wires names} {
    lassign [gcell_span $x1 $y1 $x2 $y2] columns rows
    if {$columns eq {} || $rows eq {}} {
        error "grt_margin: no gcell centre lies in ($x1 $y1) ($x2 $y2)"
    }
    # Wires east-west are cut by a column of gcells, north-south by a row
    if {$wires eq "east-west"} {
        set positions $columns
        set across $rows
    } else {
        set positions $rows
        set across $columns
    }
    set best {}
    set sums {}
    foreach position $positions {
        set counts {}
        set sum 0
        foreach name $names {
            set count 0
            foreach other $across {
                if {$wires eq "east-west"} {
                    incr count [free_tracks $name $position $other]
                } else {
                    incr count [free_tracks $name $other $position]
                }
            }
            lappend counts $count
            incr sum $count
        }
        lappend sums $sum
        if {$wires eq "east-west"} {
            set where [um [centre_x $position]]
        } else {
            set where [um [centre_y $position]]
        }
        puts $::cut_file [join [list $channel $wires $where $sum [join $counts " "]] ,]
        if {$best eq {} || $sum < [lindex $best 0]} {
            set best [list $sum $where $counts]
        }
    }
    lassign $best sum where counts
    set sums [lsort -integer $sums]
    set median [lindex $sums [expr {[llength $sums] / 2}]]
    list $sum $where $counts [llength $across] $median
}

proc layers_along {kind} {
    set names {}
    foreach name $::layers {
        if {[string tolower $::direction($name)] eq $kind} {
            lappend names $name
        }
    }
    return $names
}

set cuts {}
foreach part $parts {
    lassign $part name kind x1 y1 x2 y2
    switch $kind {
        horizontal {
            lappend cuts [list $name east-west [layers_along horizontal] $x1 $y1 $x2 $y2]
        }
        vertical {
            lappend cuts [list $name north-south [layers_along vertical] $x1 $y1 $x2 $y2]
        }
        over {
            # Over a slice the top keeps only the layers that the slice leaves open
            set open_h {}
            set open_v {}
            lassign [gcell_span $x1 $y1 $x2 $y2] columns rows
            set x [lindex $columns [expr {[llength $columns] / 2}]]
            set y [lindex $rows [expr {[llength $rows] / 2}]]
            foreach layer $::layers {
                if {![info exists blocked($layer,$x,$y)]} {
                    if {[string tolower $direction($layer)] eq "horizontal"} {
                        lappend open_h $layer
                    } else {
                        lappend open_v $layer
                    }
                }
            }
            lappend cuts [list $name east-west $open_h $x1 $y1 $x2 $y2]
            lappend cuts [list $name north-south $open_v $x1 $y1 $x2 $y2]
        }
    }
}
if {$cuts eq {}} {
    error "grt_margin: no slices, so no channels to measure"
}

set cut_file [open $out_dir/cuts.csv w]
puts $cut_file "# Free tracks across every cut of each channel of [$block getName], $source (generated by scripts/grt_margin.tcl from $::env(DB))"
puts $cut_file "channel,wires,position_um,free_tracks,free_by_layer"
set channel_file [open $out_dir/channels.csv w]
puts $channel_file "# Channels of [$block getName], $source (generated by scripts/grt_margin.tcl from $::env(DB))"
puts $channel_file "channel,wires,x1_um,y1_um,x2_um,y2_um,layers,free_tracks,cut,free_by_layer,gcells_across,median_free_tracks"
puts $report "Free tracks across the tightest cut of each channel, that is, how many more"
puts $report "nets the router can take through it. The median is over all cuts of the channel."
puts $report ""
puts $report [format "%-26s %-12s %-10s %6s  %-16s %-26s %6s" channel wires layers free "tightest cut" "by layer" median]
foreach cut $cuts {
    lassign $cut name wires names x1 y1 x2 y2
    if {$names eq {}} {
        error "grt_margin: no open layer for $wires wires in the $name"
    }
    lassign [tightest_cut $name $x1 $y1 $x2 $y2 $wires $names] sum where counts across median
    set by_layer {}
    foreach layer $names count $counts {
        lappend by_layer "$layer $count"
    }
    set axis [expr {$wires eq "east-west" ? "x" : "y"}]
    puts $report [format "%-26s %-12s %-10s %6d  %-16s %-26s %6d" $name $wires [join $names /] $sum "$axis $where um" \
        [join $by_layer ", "] $median]
    puts $channel_file [join [list $name $wires [um $x1] [um $y1] [um $x2] [um $y2] [join $names " "] $sum \
        $where [join $by_layer " "] $across $median] ,]
}
close $cut_file
close $channel_file
close $report

set file [open $out_dir/report.txt]
puts [read $file]
close $file
puts "grt_margin: total overflow $total_overflow"
