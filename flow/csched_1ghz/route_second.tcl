# A second repair round on release 2.0's routed top, from the wires of the
# first: its re-route can detour a net through the crowded north channel
# (run W14: 37 um between two buffers routed as 215 um, -164.6 ps), which
# the first round, timed before that route, could not see.
set second_pins [dict create]
foreach net [$block getNets] {
    dict set second_pins [$net getName] [net_pins $net]
}
set second_places [dict create]
foreach inst [$block getInsts] {
    dict set second_places [$inst getName] [$inst getLocation]
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -verbose
if {[info exists ::env(SLVT_SWAP_TCL)]} {
    source $::env(SLVT_SWAP_TCL)
}
# Faster cells can take hold below its margin again (run W17: -0.7 ps on a
# scan path), so hold is repaired once more at the ends that miss it.
unset_dont_use $::env(HOLD_CELLS)
source $::env(ROUTE_HOLD_TCL)
set_dont_use $::env(HOLD_CELLS)
detailed_placement

set second_touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $second_pins $name] || [dict get $second_pins $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$changed} break
        set inst [$iterm getInst]
        if {![dict exists $second_places [$inst getName]] || [dict get $second_places [$inst getName]] ne [$inst getLocation]} {
            set changed 1
        }
    }
    if {$changed} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr second_touched
    }
}
puts "route_second: $second_touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_second_drc.rpt -verbose 1

extract_wires 5_2_route_second
puts "route_second: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
