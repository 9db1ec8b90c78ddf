# Floorplan targets of one level, on its placed database and flow settings.
# Environment: LEVEL (csched_slice or csched), DB, CONFIG. Exits 1 on a miss,
# 2 when it cannot run.

set failures 0

proc result {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# A setting of a layout configuration, the last assignment winning, with
# the configurations that it includes read in place
proc setting_in {config name} {
    set file [open $config]
    set found ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*include\s+(\S+)\s*$} $line -> included]} {
            set included [string map [list {$(FLOW_DIR)} $::env(FLOW_DIR)] $included]
            if {![file readable $included]} {
                error "$config includes $included, which cannot be read"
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

proc setting {config name} {
    set found [setting_in $config $name]
    if {$found eq ""} {
        error "$name is not set in $config"
    }
    return $found
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Edge of the die that a port's first pin lies on
proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] >= [$die yMax]} { return north }
            if {[$box yMin] <= [$die yMin]} { return south }
            if {[$box xMax] >= [$die xMax]} { return east }
            if {[$box xMin] <= [$die xMin]} { return west }
            return inside
        }
    }
    return unplaced
}

proc pin_layer {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [[$box getTechLayer] getName]
        }
    }
    return none
}

# Ports matching each pattern must all sit on the given edge.
proc check_sides {rules} {
    set block [ord::get_db_block]
    foreach {edge patterns} $rules {
        set count 0
        set wrong {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set name [$bterm getName]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    incr count
                    if {[pin_edge $bterm] ne $edge} { lappend wrong $name }
                    break
                }
            }
        }
        result [expr {$count > 0 && [llength $wrong] == 0}] "pins $edge" \
            "$count ports of $patterns, [llength $wrong] elsewhere [lrange $wrong 0 3]"
    }
}

# No standard cell inside an SRAM or slice or its keep-out
proc check_keepouts {keepout} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($keepout * $dbu) - 1}]
    set macros {}
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend macros $inst
        } elseif {[[$inst getMaster] getType] eq "CORE"} {
            lappend cells $inst
        }
    }
    set intruders 0
    foreach macro $macros {
        set box [$macro getBBox]
        set x1 [expr {[$box xMin] - $margin}]
        set y1 [expr {[$box yMin] - $margin}]
        set x2 [expr {[$box xMax] + $margin}]
        set y2 [expr {[$box yMax] + $margin}]
        foreach cell $cells {
            set other [$cell getBBox]
            if {[$other xMax] > $x1 && [$other xMin] < $x2 && [$other yMax] > $y1 && [$other yMin] < $y2} {
                incr intruders
            }
        }
    }
    result [expr {$intruders == 0}] "keep-outs" \
        "[llength $macros] macros, $intruders cells within $keepout um"
}

proc check_layers {config top_layer} {
    set configured [setting $config MAX_ROUTING_LAYER]
    result [expr {$configured eq $top_layer}] "routing layers" "MAX_ROUTING_LAYER $configured, wanted $top_layer"
    set tech [ord::get_db_tech]
    set limit [[$tech findLayer $top_layer] getRoutingLevel]
    set above {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set layer [pin_layer $bterm]
        if {$layer eq "none"} continue
        if {[[$tech findLayer $layer] getRoutingLevel] > $limit} { lappend above [$bterm getName] }
    }
    result [expr {[llength $above] == 0}] "pin layers" "[llength $above] pins above $top_layer"
}

proc edge_of {inst side} {
    [$inst getBBox] $side
}

proc masters {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} { lappend found $inst }
    }
    return $found
}

proc by_x {insts} {
    lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $insts
}

proc check_slice {config} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE BLOCK CORE_WELLTAP}} {
            set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set target [setting $config SLICE_UTILIZATION]
    result [expr {abs($target - 0.53) < 0.005}] "utilization setting" "SLICE_UTILIZATION $target, wanted 0.53"
    set measured [expr {100.0 * $used / $core_area}]
    result [expr {abs($measured - 53.0) <= 2.0}] "utilization" [format "%.1f%% placed, wanted 53 +- 2" $measured]

    # State SRAMs on either side, the link SRAMs stacked between them
    set states [by_x [masters fakeram_256x128]]
    set links [masters fakeram7_256x32]
    result [expr {[llength $states] == 2 && [llength $links] == 2}] "SRAMs" "[llength $states] state, [llength $links] link"
    if {[llength $states] == 2 && [llength $links] == 2} {
        set orients [list [[lindex $states 0] getOrient] [[lindex $states 1] getOrient]]
        result [expr {$orients eq {MY R0}}] "state SRAM orientation" "west and east $orients, wanted MY R0"
        set link_orients [lsort -unique [lmap link $links {$link getOrient}]]
        set link_x [lsort -unique [lmap link $links {lindex [$link getLocation] 0}]]
        result [expr {$link_orients eq {R0} && [llength $link_x] == 1}] "link SRAM stack" \
            "orientation $link_orients, [llength $link_x] column"
        set west_pins [edge_of [lindex $states 0] xMax]
        set link_left [lindex $link_x 0]
        result [expr {$link_left > $west_pins}] "walker column" \
            [format "%.1f um between the west state SRAM's pins and the link SRAMs' pins" [um [expr {$link_left - $west_pins}]]]
    }

    check_keepouts 1.08
    check_sides {
        north {clk rst_n push_* hold}
        south {pop_* credit cfg_* stat_* mbist_* scan_en test_mode}
        east {scan_in*}
        west {scan_out*}
    }
    check_layers $config M5
    set supply {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} { lappend supply [pin_layer $bterm] }
    }
    result [expr {[lsort -unique $supply] eq {M5}}] "supply pins" "layers [lsort -unique $supply], wanted M5"
}

proc check_top {config} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [um [$die dx]]
    set height [um [$die dy]]
    set ratio [expr {$width / $height}]
    result [expr {$ratio >= 4.5 && $ratio <= 7.5}] "strip" [format "%.1f x %.1f um, %.1f to 1" $width $height $ratio]

    set slices [by_x [masters csched_slice]]
    set names [lmap slice $slices {$slice getName}]
    result [expr {$names eq {u_slice0 u_slice1 u_slice2 u_slice3}}] "slice order" "west to east: $names"
    set orients [lsort -unique [lmap slice $slices {$slice getOrient}]]
    result [expr {$orients eq {R0}}] "slice orientation" "$orients"

    # Channels: between slices, and from the slices to the north, south and east edges
    set gaps {}
    for {set index 1} {$index < [llength $slices]} {incr index} {
        lappend gaps [um [expr {[edge_of [lindex $slices $index] xMin] - [edge_of [lindex $slices $index-1] xMax]}]]
    }
    foreach slice $slices {
        lappend gaps [um [expr {[$die yMax] - [edge_of $slice yMax]}]]
        lappend gaps [um [expr {[edge_of $slice yMin] - [$die yMin]}]]
    }
    lappend gaps [um [expr {[$die xMax] - [edge_of [lindex $slices end] xMax]}]]
    set widest [tcl::mathfunc::max {*}$gaps]
    result [expr {$widest <= 10.0}] "channels" [format "widest %.2f um of %d, at most 10" $widest [llength $gaps]]

    # SRAMs in the west region, pins facing west
    set srams [concat [masters fakeregfile_64x64] [masters fakeram7_128x64]]
    set west_edge [edge_of [lindex $slices 0] xMin]
    set outside [llength [lmap sram $srams {if {[edge_of $sram xMax] < $west_edge} continue; set sram}]]
    result [expr {[llength $srams] == 13 && $outside == 0}] "west region" "[llength $srams] SRAMs, $outside east of u_slice0"
    set sram_orients [lsort -unique [lmap sram $srams {$sram getOrient}]]
    result [expr {$sram_orients eq {R0}}] "SRAM orientation" "$sram_orients, pins west"

    check_keepouts 1.08
    check_sides {
        north {clk rst_n susp*}
        west {launch_*}
        east {hclk hresetn ahb_* tck trst_n tap_* scan_* test_mode}
    }

    # Suspend ports in SIMD order, clk and rst_n at the middle
    set centres {}
    for {set port 0} {$port < 4} {incr port} {
        set sum 0.0
        set count 0
        foreach bterm [$block getBTerms] {
            if {![string match "susp${port}_*" [$bterm getName]]} continue
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set sum [expr {$sum + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
            incr count
        }
        lappend centres [expr {$count ? $sum / $count : -1}]
    }
    result [expr {$centres eq [lsort -real $centres] && [lindex $centres 0] >= 0}] "suspend order" \
        "port centres [lmap centre $centres {format %.0f $centre}] um"
    foreach port {clk rst_n} {
        set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
        set offset [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $width / 2)}]
        result [expr {$offset <= 5.0}] "$port pin" [format "%.1f um from the middle of the north edge" $offset]
    }
    check_layers $config M7
}

if {[catch {
    foreach name {LEVEL DB CONFIG} {
        if {![info exists ::env($name)]} { error "$name is not set" }
    }
    foreach file [list $::env(DB) $::env(CONFIG)] {
        if {![file readable $file]} { error "cannot read $file" }
    }
    read_db $::env(DB)
    set top [[ord::get_db_block] getName]
    if {$top ne $::env(LEVEL)} { error "$::env(DB) holds $top, not $::env(LEVEL)" }
    switch $::env(LEVEL) {
        csched_slice { check_slice $::env(CONFIG) }
        csched { check_top $::env(CONFIG) }
        default { error "unknown level $::env(LEVEL)" }
    }
} message]} {
    puts "ERROR check_floorplan: $message"
    exit 2
}
puts "$::env(LEVEL): $failures misses"
exit [expr {$failures ? 1 : 0}]
