# Release 1.1 ECO, first stage: gates that hold every SRAM idle while
# scan_en is high, added to the routed database of release 1.0
#
# Each enable pin of a macro (ce_in and we_in of an SRAM, wen_in and ren_in
# of a register file) and each enable of a register file's port clock gate
# gets an AND2 with the inverse of scan_en. The port clock gates' test
# enables go to a tie-low cell, since no flop sits behind them. Each new cell
# takes the free sites nearest its pin, in place of fill, and no cell of
# release 1.0 moves. Sourced by eco_route.tcl, which routes the nets in
# eco_nets again.

set block [ord::get_db_block]
set eco_nets {}
set dbu [$block getDbUnitsPerMicron]

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco_scan_hold: no cell $name"
    }
    return $master
}
set and_master [find_master AND2x2_ASAP7_75t_R]
set inverter_master [find_master INVx2_ASAP7_75t_R]
set tie_master [find_master TIELOx1_ASAP7_75t_R]

proc iterm_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_scan_hold: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco_scan_hold: [$net getName] has no driving cell"
}

# scan_en tree
# Nets reached from the port through buffers only, so each has the port's
# polarity, with the place of every load.
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
    error "eco_scan_hold: no port scan_en"
}
set scan_nets [list [$port getNet]]
set scan_loads {}
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
    set net [lindex $scan_nets $index]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] ok x y
        lappend scan_loads [list $net $x $y]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend scan_nets [$output getNet]
                }
            }
        }
    }
}
puts "eco_scan_hold: scan_en tree of [llength $scan_nets] nets and [llength $scan_loads] loads"

proc nearest_scan_net {x y} {
    set best ""
    set best_distance ""
    foreach load $::scan_loads {
        lassign $load net load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Free sites
# Fill cells by row, in order of x. A new cell goes on the run of adjoining
# fill nearest its target, and the fill that it covers is removed.
set fill_rows [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [expr {$x + [$master getWidth]}] $inst]
}
foreach y [dict keys $fill_rows] {
    dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
}
set row_orient [dict create]
set site_width 0
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set row_orient $y [$row getOrient]
    set site_width [[$row getSite] getWidth]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fill {}

proc place_near {inst target_x target_y} {
    global fill_rows row_orient site_width row_height block removed_fill
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach y [dict keys $fill_rows] {
        if {abs($y - $target_y) > 20 * $row_height} continue
        set cells [dict get $fill_rows $y]
        set start 0
        while {$start < [llength $cells]} {
            # one run of adjoining fill
            set end $start
            while {$end + 1 < [llength $cells] &&
                   [lindex $cells [expr {$end + 1}] 0] == [lindex $cells $end 1]} {
                incr end
            }
            set run_left [lindex $cells $start 0]
            set run_right [lindex $cells $end 1]
            if {$run_right - $run_left >= $width} {
                set x [expr {$target_x - $width / 2}]
                set x [expr {$run_left + (($x - $run_left) / $site_width) * $site_width}]
                if {$x < $run_left} { set x $run_left }
                if {$x + $width > $run_right} {
                    set x [expr {$run_left + (($run_right - $width - $run_left) / $site_width) * $site_width}]
                }
                set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y]
                }
            }
            set start [expr {$end + 1}]
        }
    }
    if {$best eq ""} {
        error "eco_scan_hold: no free sites near [$inst getName]"
    }
    lassign $best cost x y

    # Fill under the new cell goes, and the rest of the row stays
    set kept {}
    foreach cell [dict get $fill_rows $y] {
        lassign $cell left right fill
        if {$right <= $x || $left >= $x + $width} {
            lappend kept $cell
            continue
        }
        if {$fill ne ""} {
            lappend removed_fill [$fill getName]
            odb::dbInst_destroy $fill
        }
        if {$left < $x} { lappend kept [list $left $x ""] }
        if {$right > $x + $width} { lappend kept [list [expr {$x + $width}] $right ""] }
    }
    dict set fill_rows $y [lsort -integer -index 0 $kept]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A gate between a pin and the net that drove it
proc hold_pin {iterm scan_net_n name} {
    global block and_master
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco_scan_hold: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    set gate [odb::dbInst_create $block $and_master $name]
    set gated [odb::dbNet_create $block "${name}_y"]
    lappend ::eco_nets $net $gated
    $iterm disconnect
    [iterm_of $gate A] connect $net
    [iterm_of $gate B] connect $scan_net_n
    [iterm_of $gate Y] connect $gated
    $iterm connect $gated
    lassign [$iterm getAvgXY] ok x y
    place_near $gate $x $y
    return $gate
}

# Port clock gate of a register file's clock pin
# through the buffers of its tree
proc clock_gate_of {macro pin} {
    set gate [driver_of [[iterm_of $macro $pin] getNet]]
    while {[string match BUF* [[$gate getMaster] getName]]} {
        set gate [driver_of [[iterm_of $gate A] getNet]]
    }
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "eco_scan_hold: [$macro getName]/$pin is driven by [$gate getName], not a clock gate"
    }
    return $gate
}

# Macros
set macros {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match fakeram* $name] || [string match fakeregfile* $name]} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != $::env(MACROS)} {
    error "eco_scan_hold: [llength $macros] macros, $::env(MACROS) expected"
}

set gates 0
set ties 0
foreach macro $macros {
    set name [$macro getName]
    set prefix "[file rootname $name].eco1"
    set master [[$macro getMaster] getName]
    if {[string match fakeregfile* $master]} {
        set pins {wen_in ren_in}
        set clock_gates [list [clock_gate_of $macro wclk] [clock_gate_of $macro rclk]]
    } else {
        set pins {ce_in we_in}
        set clock_gates {}
    }

    # Inverse of scan_en, beside the macro's enable pins
    lassign [[iterm_of $macro [lindex $pins 0]] getAvgXY] ok pin_x pin_y
    set inverter [odb::dbInst_create $block $inverter_master "${prefix}_scan_en_inverter"]
    set scan_net_n [odb::dbNet_create $block "${prefix}_scan_en_n"]
    set scan_net [nearest_scan_net $pin_x $pin_y]
    lappend eco_nets $scan_net $scan_net_n
    [iterm_of $inverter A] connect $scan_net
    [iterm_of $inverter Y] connect $scan_net_n
    place_near $inverter $pin_x $pin_y

    foreach pin $pins {
        hold_pin [iterm_of $macro $pin] $scan_net_n "${prefix}_hold_$pin"
        incr gates
    }
    foreach clock_gate $clock_gates {
        set port [expr {[string match *read* [$clock_gate getName]] ? "read" : "write"}]
        hold_pin [iterm_of $clock_gate ENA] $scan_net_n "${prefix}_hold_${port}_clock"
        incr gates

        # The test enable is tied low
        set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_${port}_clock"]
        set tie_net [odb::dbNet_create $block "${prefix}_${port}_clock_test_enable"]
        [iterm_of $tie L] connect $tie_net
        set enable [iterm_of $clock_gate SE]
        lappend eco_nets [$enable getNet] $tie_net
        $enable disconnect
        $enable connect $tie_net
        lassign [$enable getAvgXY] ok x y
        place_near $tie $x $y
        incr ties
    }
}
puts "eco_scan_hold: [llength $macros] macros, $gates gates, $ties ties, [llength $macros] inverters"
puts "eco_scan_hold: [llength $removed_fill] fill cells removed"

