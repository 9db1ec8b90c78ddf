# Release 1.1 ECO on a routed database of release 1.0: the new cells, then
# incremental global and detailed routing of the nets that they touch

read_db $::env(DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

# Nets and places of release 1.0, to count what the ECO changes
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set routed_before 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed_before }
}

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

detailed_route -output_drc $report_dir/eco_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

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
