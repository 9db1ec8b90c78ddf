# Netlist of a saved stage, and a copy without some output ports

read_db $::env(DB)
write_verilog $::env(NETLIST)

# The equivalence reference has no scan outputs, because the chains are
# stitched in the layout. The copy drops those ports and keeps their drivers.
if {[info exists ::env(PORTS_OFF)]} {
    set block [ord::get_db_block]
    foreach pattern $::env(PORTS_OFF) {
        set dropped 0
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            if {[$bterm getIoType] ne "OUTPUT"} {
                error "write_netlist.tcl: [$bterm getName] is not an output"
            }
            odb::dbBTerm_destroy $bterm
            incr dropped
        }
        if {$dropped == 0} {
            error "write_netlist.tcl: no port matches $pattern"
        }
        puts "write_netlist: $dropped ports of $pattern left off"
    }
    write_verilog $::env(NETLIST_COPY)
}
