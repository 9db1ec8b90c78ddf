# SRAM clock pins off the clock net before the tree is built

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers, and hold repair would pay for the gap. The
# pins are hung on a leaf of the register tree after it is built.
set ::sram_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(SRAM_MASTERS)} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue

        # Only pins on a clock port's own net move. A gated SRAM clock keeps
        # its gate, and the tree builder balances it with the rest.
        if {[llength [$net getBTerms]] == 0} continue
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
if {[llength $::sram_clock_pins] == 0} {
    error "cts_detach.tcl: no SRAM clock pin of $::env(SRAM_MASTERS) on a clock port's net"
}
puts "cts_detach: [llength $::sram_clock_pins] SRAM clock pins off the clock net"
