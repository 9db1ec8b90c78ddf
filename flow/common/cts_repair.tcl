# SRAM clocks back on the register tree, then repair against the built tree

set block [ord::get_db_block]

# Net at the head of a chain of tree buffers and inverters, and whether the
# chain inverts. Empty where a gate or a dangling input ends the chain.
proc tree_head {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [list [$net getName] $inverted]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[regexp {^(CK)?INV} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Leaf nets of the tree: nets from a tree buffer into register clock pins,
# with the buffer and its place
set leaves [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set inst [$block findInst [get_full_name $cell]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set head [tree_head $net]
    if {$head eq "" || [lindex $head 1]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            dict set leaves [$net getName] [list [lindex $head 0] $x $y [[$iterm getInst] getName]]
        }
    }
}

# Each SRAM clock pin gets a buffer of its own beside it, fed from the net
# that feeds the nearest leaf buffer under the net that the pin left. The
# SRAM is then one more leaf of the register tree, at the registers' depth,
# and its long wire does not slow the edges of a register leaf.
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name mterm_name old_net
    set sram [$block findInst $inst_name]
    set iterm [$sram findITerm $mterm_name]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {leaf place} $leaves {
        lassign $place head x y
        if {$head ne $old_net} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts_repair.tcl: no leaf of $old_net for $inst_name/$mterm_name"
    }
    set leaf_buffer [$block findInst [lindex [dict get $leaves $best] 3]]
    set parent [[$leaf_buffer findITerm A] getNet]

    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_$index"]
    set net [odb::dbNet_create $block "clknet_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    # Just outside the keep-out on the pin side, legalized below
    set dbu [$block getDbUnitsPerMicron]
    set sram_box [$sram getBBox]
    set gap [expr {round(1.5 * $dbu)}]
    if {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2} {
        set x [expr {[$sram_box xMax] + $gap}]
    } else {
        set x [expr {[$sram_box xMin] - $gap - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts_repair: %s/%s on its own buffer, fed like leaf %s" $inst_name $mterm_name $best]
    incr index
}
detailed_placement

# The level's own edits to the built tree, ahead of the repair
if {[info exists ::env(CTS_EDITS_TCL)] && $::env(CTS_EDITS_TCL) ne ""} {
    source $::env(CTS_EDITS_TCL)
}

# Port budgets now count from the mean arrival at the registers, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
source $::env(CSCHED_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# From release 1.2 on the top repairs setup alone here (CTS_REPAIR_SETUP_ONLY):
# against the placement estimate, the clock units' latencies came out up to
# 30 ps off after routing, so hold is repaired on the routed design alone.
if {[info exists ::env(CTS_REPAIR_SETUP_ONLY)] && $::env(CTS_REPAIR_SETUP_ONLY)} {
    repair_timing_helper -setup
} else {
    repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "cts_repair: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
