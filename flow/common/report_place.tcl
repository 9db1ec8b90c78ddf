# Placed timing at the slow corner, ideal clocks

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/common/parasitics.tcl
estimate_parasitics -placement

set report $::env(REPORT)
set digits 1

proc heading {text} {
    set out [open $::env(REPORT) a]
    puts $out "\n$text"
    close $out
}
with_output_to_variable summary {
    report_wns -digits $digits
    report_tns -digits $digits
    report_worst_slack -min -digits $digits
}
set out [open $report w]
puts $out $summary
close $out

# Worst paths by group, then named paths of the level
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits $digits >> $report

# Link loop: read data of a link SRAM back to the address of either one
set links [get_cells -quiet -filter "ref_name == fakeram7_256x32" *]
if {[llength $links] > 0} {
    heading "Link loop"
    report_checks -path_delay max -through [get_pins -of_objects $links -filter "name =~ rd_out*"] \
        -to [get_pins -of_objects $links -filter "name =~ addr_in*"] \
        -fields {fanout cap slew} -digits $digits >> $report
}

# Crossbar: suspend port 0's head registers to the easternmost slice
set slices [get_cells -quiet -filter "ref_name == csched_slice" *]
if {[llength $slices] > 0} {
    set slices [lsort [lmap slice $slices {get_name $slice}]]
    heading "Crossbar, port 0 to [lindex $slices end]"
    report_checks -path_delay max -from [get_cells u_port0.*] \
        -to [get_pins [lindex $slices end]/push_*] -fields {fanout cap slew} -digits $digits >> $report
}
