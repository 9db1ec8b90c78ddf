# Timing of the routed netlist under one SDC, in a plain timer session with
# the slow and fast corners: worst slacks, and every endpoint's slack

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# The project SDC needs the built tree and its mode. The hand-off SDC is
# read as it stands.
puts "sdc begin $::env(SDC)"
if {$::env(PROJECT)} {
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $::env(MODE)
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(SDC)
}
puts "sdc end"

set figures [open $::env(OUT).tsv w]
foreach corner {slow fast} {
    set setup [worst_slack -max -scene $corner]
    set hold [worst_slack -min -scene $corner]
    puts $figures [format "%s\t%.3f\t%.3f" $corner $setup $hold]
    puts [format "%s setup %.3f hold %.3f" $corner $setup $hold]
    foreach side {max min} {
        report_checks -path_delay $side -scenes $corner -format end -group_path_count 10000000 \
            -digits 3 > $::env(OUT).$corner.$side.rpt
    }
}
close $figures
