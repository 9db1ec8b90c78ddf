# Setup and hold repair on the routed top, from extracted parasitics, before fill

# The suspend inputs' registers sit 30 to 60 ps after the mean clock arrival
# that their 0 ps budget counts from (release 1.0), and routing moved their
# hold by up to 30 ps against the global routes. The repair here sees the
# routed wires.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/csched/parasitics.tcl

proc extract_wires {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}

extract_wires 5_2_route_eco_before
puts "route_eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Pins of each net and places of the cells, to find what the repair touches
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# From release 1.3 on, port registers that routing left outside sign-off's
# window are fed from other nets of the tree (ROUTE_PORTS_TCL).
if {[info exists ::env(ROUTE_PORTS_TCL)]} {
    source $::env(ROUTE_PORTS_TCL)
}

# A load that sees too slow an edge gets a buffer halfway along its wire.
# The flow's design repair would do it too, but on the routed top it also
# buffered some 2,500 nets against coupling.
with_output_to_variable slews { report_check_types -max_slew -violators }
set index 0
foreach line [split $slews \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set load [get_pins $pin_name]
    if {[get_property $load direction] ne "input"} {
        puts "route_eco: $pin_name drives its net, and its loads are buffered instead"
        continue
    }
    set net [get_nets -of_objects $load]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set load_box [[sta::sta_to_db_pin $load] getBBox]
    set driver_box [[sta::sta_to_db_pin $driver] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$load_box xMin] + [$driver_box xMin]) / 2.0 / $dbu}]
    set y [expr {([$load_box yMin] + [$driver_box yMin]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $load -location [list $x $y] \
        -buffer_name "slew_$index" -net_name "slew_$index"
    puts "route_eco: buffer for $pin_name at $x $y"
    incr index
}
puts "route_eco: $index slew buffers"

# Every input port must drive a buffer and nothing else. From release 1.2 on
# a suspend data bit's buffer may be a delay cell (PORT_DELAY_CELLS). The
# repair after
# placement can take a port's buffer out (ahb_hwdata[14] on T24), so such a
# port gets one back here, beside its pin.
set port_buffer_pattern {^BUF}
if {[info exists ::env(PORT_DELAY_CELLS)] && $::env(PORT_DELAY_CELLS)} {
    set port_buffer_pattern {^(BUF|HB)}
}
set index 0
foreach port [all_inputs -no_clocks] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set bare {}
    foreach load $loads {
        if {![regexp $port_buffer_pattern [get_property [get_cells -of_objects $load] ref_name]]} { lappend bare $load }
    }
    if {[llength $bare] == 0} continue
    set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -location [list $x $y] \
        -buffer_name "port_buffer_$index" -net_name "port_buffer_$index"
    puts "route_eco: buffer for port [get_full_name $port] at $x $y"
    incr index
}
puts "route_eco: $index port buffers"

if {[info exists ::env(ROUTE_HOLD_TCL)]} {
    # From release 1.2 on, setup keeps the floor's 30 ps and a little more in
    # hand, since sign-off read the top's worst path 3 ps off this repair's
    # figure (V7). Hold is repaired here alone, with the kit's delay cells,
    # and only at the ends that miss the margin (ROUTE_HOLD_TCL). Sign-off
    # read the suspend inputs' hold 4 to 7 ps below this repair at the fast
    # corner (V7, V8), so the margin is 20 ps for a floor of 10. The setup
    # repair then runs again for what the hold cells took.
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -verbose
    if {[info exists ::env(SLVT_SWAP_TCL)]} {
        source $::env(SLVT_SWAP_TCL)
    }
    unset_dont_use $::env(HOLD_CELLS)
    source $::env(ROUTE_HOLD_TCL)
    set_dont_use $::env(HOLD_CELLS)
    # Release 2.0 swaps again at the ends that the hold cells took below the
    # margin, before the setup repair adds buffers (run W14).
    if {[info exists ::env(SLVT_SWAP_TCL)]} {
        source $::env(SLVT_SWAP_TCL)
    }
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -verbose
} else {
    # Release 1.0: sign-off read the suspend inputs' paths of T22 10.5 ps
    # worse than this repair did (a 0.4 ps miss at SS behind 15 hold
    # buffers), so setup keeps 20 ps in hand here.
    repair_timing -setup_margin 20 -hold_margin 5 -verbose
}
detailed_placement

# Every net whose pins changed or moved loses its wires and is routed again.
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set place [expr {[dict exists $places_before [$inst getName]] ? [dict get $places_before [$inst getName]] : ""}]
            if {$place ne [$inst getLocation]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "route_eco: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1

extract_wires 5_2_route_eco_after
puts "route_eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[info exists ::env(ROUTE_PORTS_TCL)]} {
    route_ports_report "after repair"
}

# Release 2.0 repairs once more from the routed wires (ROUTE_SECOND_TCL).
if {[info exists ::env(ROUTE_SECOND_TCL)]} {
    source $::env(ROUTE_SECOND_TCL)
}

source $::env(FLOW_DIR)/csched/route_stubs.tcl
