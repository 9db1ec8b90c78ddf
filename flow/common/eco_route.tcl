# Release 1.1 ECO on a routed database of release 1.0: the new cells, then
# incremental global and detailed routing of the nets that they touch

read_db $::env(DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

global_route -start_incremental
source $::env(FLOW_DIR)/common/eco_scan_hold.tcl
global_connect
check_placement -verbose
write_db $::env(PLACE_DB)

# Every net whose pins changed loses its wires and is routed again
set eco_nets [lsort -unique $eco_nets]
set out [open $report_dir/eco_nets.txt w]
foreach net $eco_nets {
    puts $out [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
close $out
puts "eco_route: [llength $eco_nets] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

proc route_details {} {
    detailed_route -output_drc $::report_dir/eco_route_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
}
route_details

# Slew after the route
# The detailed router clears its conflicts by moving neighbours, and a few
# of those that cross a macro go round its other end (the slice's state
# SRAMs leave only a short channel at each end). A net whose loads then see
# too slow an edge gets a buffer beside its driver, and the buffered nets are
# routed again, for at most three rounds.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

proc slew_nets {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
    set nets {}
    foreach line [split $report \n] {
        if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set net [get_nets -of_objects [get_pins $pin_name]]
        if {[get_full_name $net] ni $nets} {
            lappend nets [get_full_name $net]
        }
    }
    return $nets
}

set dbu [$block getDbUnitsPerMicron]
set slew_buffers 0
for {set round 1} {$round <= 3} {incr round} {
    set nets [slew_nets]
    puts "eco_route: round $round, [llength $nets] nets with slew or load over their limits: $nets"
    if {![llength $nets]} break
    global_route -start_incremental
    set touched {}
    foreach name $nets {
        set net [$block findNet $name]
        set driver [driver_of $net]
        set box [$driver getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set buffer_name "eco1_slew_$slew_buffers"
        insert_buffer -net [get_nets $name] -buffer_cell BUFx4_ASAP7_75t_R \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $buffer_name -net_name $buffer_name

        # The command appends a number to the names that it is given
        set buffer [lindex [get_cells ${buffer_name}*] 0]
        set buffer [$block findInst [get_full_name $buffer]]
        place_near $buffer $x $y
        foreach iterm [$buffer getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend touched [$iterm getNet]
            }
        }
        incr slew_buffers
    }
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_connect
    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_$round.rpt
    route_details
}
if {[llength [slew_nets]]} {
    error "eco_route: slew or load limits still broken after three rounds"
}
puts "eco_route: $slew_buffers slew buffers"
puts "eco_route: [llength $removed_fill] fill cells removed in all"
set out [open $::env(REMOVED_FILL) w]
puts $out [join [lsort $removed_fill] \n]
close $out

# Fill the sites that the new cells left over
filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "eco_route: $unrouted signal nets without wires"
if {$unrouted > 0} {
    error "eco_route: $unrouted signal nets are not routed"
}
write_db $::env(ROUTE_DB)
