# Timing view and LEF of a routed block, one corner per session
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)

# No driving cells in the view's constraints: a driver on the clock port
# would be counted into every arc.
set ::env(CSCHED_ABSTRACT) 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/parasitics.tcl
read_spef $::env(SPEF)

# Registers' mean clock latency, which the level above aims its tree at
if {[info exists ::env(LATENCY)] && $::env(LATENCY) ne ""} {
    set ::clock_tree_built 1
    set out [open $::env(LATENCY) w]
    puts $out "mean_ps [format %.2f [mean_clock_arrival clk]]"
    close $out
}

# The view carries the tree's insertion delay, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $::env(VIEW)]] $::env(VIEW)
if {$::env(LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
