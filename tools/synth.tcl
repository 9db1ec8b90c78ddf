# Synthesis with gatesyn, one level per run: gatesyn tools/synth.tcl
# Settings come from the environment, as tools/tools.mk exports them.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

# Libraries: slow corner first, since the first library sets the units
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS] {
    read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]
set_thread_count [setting SYNTH_THREADS]

# Sources. A hardened block stays an instance, timed by its own view.
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}[setting SYNTH_RTL]

# Registers stay as written, so that the RTL checks and eqcheck can pair
# them. Units stay apart in the names only, so that the floorplan can find
# them and cells can be counted by unit. Modules named in SYNTH_KEEP_MODULES
# keep their borders, so that copies that compute the same stay apart.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
foreach module [expr {[info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : {}}] {
    set_keep_hierarchy $module
}
set_reset_inputs [setting SYNTH_RESETS]

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/synth.v
write_register_record -flat $out/registers.tsv

# Cell counts by unit, from the instance paths of the flat netlist
set counts [dict create]
set total 0
set registers 0
set macros 0
set netlist [open $out/synth.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $line -> master name]} continue
    incr total
    if {[string match {DFF*} $master] || [string match {SDF*} $master] || [string match {DLL*} $master] || [string match {DHLx*} $master]} {
        incr registers
    }
    if {[string match {fake*} $master] || $master in [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]} {
        incr macros
    }
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(glue)"}]
    dict incr counts $unit
}
close $netlist
set report [open $out/cells.txt w]
puts $report "level $top"
puts $report "cells $total"
puts $report "registers $registers"
puts $report "macros $macros"
puts $report ""
puts $report [format "%-24s %8s" unit cells]
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-24s %8d" $unit [dict get $counts $unit]]
}
close $report
