# Hand-off SDC of one mode, written from the project SDC in the plain timer

# The timer resolves the port budgets' reference pins as the sign-off's own
# timing does. The layout tool's session picked another pin 0.06 ps away.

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

# Calls counted while the project SDC is read
set counted {create_clock set_case_analysis set_false_path set_max_delay set_min_delay
    set_multicycle_path set_clock_groups set_disable_timing set_timing_derate set_clock_uncertainty
    set_input_delay set_output_delay set_load}
proc count_call {command args} {
    incr ::calls($command)
}
foreach command $counted {
    set calls($command) 0
    trace add execution $command enter [list count_call $command]
}

# Port budgets count from the mean clock arrival of the built tree at both
# corners at once, so the reference pins suit the slow and the fast corner.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

foreach command $counted {
    trace remove execution $command enter [list count_call $command]
}

set raw $::env(OUT).raw
write_sdc -digits 6 $raw

# The writer's own header names the tool and the library files, which the
# integration does not need, so it gives way to ours.
set input [open $raw]
set lines [split [string trimright [read $input] \n] \n]
close $input
set kept {}
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    # The driver is named without its library, which is the slow one here,
    # so that the file also reads in a session of another corner alone.
    if {[regexp {^set_driving_cell } $line]} {
        regsub -- {-library \S+ } $line {} line
    }
    lappend kept $line
}

# Checks of the written constraints
set problems {}
foreach line $kept {
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {\m(source|at_mean_arrival|mean_clock_arrival|clock_arrival|expr)\M|/opt/} $line]} {
        lappend problems "not a plain command: [string range $line 0 120]"
    }
}
foreach command $counted {
    set written($command) 0
}
set references {}
foreach line $kept {
    set command [lindex [split $line] 0]
    if {[info exists written($command)]} {
        incr written($command)
    }
    if {[regexp {^set_(input|output)_delay } $line]} {
        if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
            lappend problems "port delay without a reference pin: [string range $line 0 120]"
        } else {
            dict set references $pin 1
        }
    }
}
foreach pin [dict keys $references] {
    if {[llength [get_pins -quiet $pin]] != 1} {
        lappend problems "reference pin $pin is not in the design"
    }
}

# Clocks and case analysis are written one line a call, and every other
# kind that the project SDC used must appear at least once.
foreach command $counted {
    puts [format "%-22s %5d calls %6d lines" $command $calls($command) $written($command)]
    if {$command in {create_clock set_case_analysis}} {
        if {$calls($command) != $written($command)} {
            lappend problems "$command: $calls($command) calls, $written($command) lines written"
        }
    } elseif {$calls($command) > 0 && $written($command) == 0} {
        lappend problems "$command: $calls($command) calls, none written"
    }
}
if {[llength [all_clocks]] != $written(create_clock)} {
    lappend problems "[llength [all_clocks]] clocks, $written(create_clock) written"
}
puts "reference pins: [join [dict keys $references] {, }]"

if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        puts "HANDOFF SDC FAIL $problem"
    }
    if {[llength $problems] > 20} {
        puts "HANDOFF SDC FAIL and [expr {[llength $problems] - 20}] more"
    }
    exit 1
}

set output [open $::env(OUT) w]
puts $output "# $::env(DESIGN) constraints, mode $::env(MODE), in ps and fF"
puts $output "# Written by scripts/handoff_sdc.tcl from constraints/[file tail $::env(SDC)] on the routed\
    layout, with the port delays\n# referred to the register clock pin nearest the mean clock arrival at the slow\
    and fast corners."
puts $output [join $kept \n]
close $output
file delete $raw
puts "HANDOFF SDC PASS $::env(OUT)"
