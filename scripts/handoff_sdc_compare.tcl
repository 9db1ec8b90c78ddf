# Compares the timing under the project SDC and the hand-off SDC of each mode

proc slurp {name} {
    if {![file exists $name]} {
        puts "SDC CHECK FAIL missing $name"
        exit 1
    }
    set input [open $name]
    set text [read $input]
    close $input
    return $text
}

# Lines of the read between the markers, for warnings and errors
proc read_problems {log} {
    set inside 0
    set ended 0
    set problems {}
    foreach line [split [slurp $log] \n] {
        if {[string match "sdc begin *" $line]} {
            set inside 1
        } elseif {$line eq "sdc end"} {
            set inside 0
            set ended 1
        } elseif {$inside && [regexp {^(Warning|Error)} $line]} {
            lappend problems $line
        }
    }
    if {!$ended} {
        lappend problems "the SDC was not read to its end"
    }
    return $problems
}

# A report without the timer's warnings, which land in whichever report
# first updates the timing
proc report_lines {report} {
    lmap line [split [slurp $report] \n] {
        if {[regexp {^(Warning|Error)} $line]} continue
        set line
    }
}

proc endpoints {report} {
    set count 0
    foreach line [split [slurp $report] \n] {
        if {[regexp {\((MET|VIOLATED)\)$} $line]} {
            incr count
        }
    }
    return $count
}

set design $::env(DESIGN)
set rows {}
set failures {}
foreach mode $::env(MODES) {
    foreach problem [read_problems ${mode}_handoff.log] {
        lappend failures "$mode: $problem"
    }
    foreach source {project handoff} {
        foreach line [split [string trim [slurp ${mode}_$source.tsv]] \n] {
            lassign [split $line \t] corner setup hold
            set slack($source,$corner) [list $setup $hold]
        }
    }
    foreach corner {slow fast} {
        set same 1
        foreach side {max min} {
            set reference ${mode}_project.$corner.$side.rpt
            set written ${mode}_handoff.$corner.$side.rpt
            set count($side) [endpoints $reference]
            if {[report_lines $reference] ne [report_lines $written]} {
                set same 0
                lappend failures "$mode $corner $side: endpoint slacks differ ($reference, $written)"
            }
        }
        if {$slack(project,$corner) ne $slack(handoff,$corner)} {
            set same 0
            lappend failures "$mode $corner: worst slack $slack(project,$corner) against $slack(handoff,$corner)"
        }
        lassign $slack(project,$corner) project_setup project_hold
        lassign $slack(handoff,$corner) handoff_setup handoff_hold
        lappend rows [list $mode $corner $project_setup $handoff_setup $project_hold $handoff_hold \
            "$count(max) / $count(min)" [expr {$same ? "same" : "differs"}]]
    }
}

set output [open $::env(OUT) w]
puts $output "Hand-off SDC check of $design"
puts $output [string repeat = [string length "Hand-off SDC check of $design"]]
puts $output ""
puts $output "Written by scripts/handoff_sdc_compare.tcl from the timer sessions in sdc_check/."
puts $output ""
puts $output "Each mode's routed netlist and SPEF were timed twice in the plain timer, with"
puts $output "the slow and fast corners loaded together. The first session read the project"
puts $output "SDC, which sources the sign-off's procedures for the mean clock arrival, and"
puts $output "the second the hand-off SDC alone."
puts $output "\"Same\" means equal worst slacks and an equal slack at every endpoint, setup"
puts $output "and hold. Slacks are in ps."
puts $output ""
set header {Mode Corner {Setup, project} {Setup, hand-off} {Hold, project} {Hold, hand-off} {Endpoints (setup / hold)} Result}
set widths {}
foreach column $header {
    lappend widths [string length $column]
}
foreach row $rows {
    set index 0
    foreach cell $row {
        lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
        incr index
    }
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc format_row {widths row} {
    set cells {}
    foreach width $widths cell $row {
        lappend cells [format "%-${width}s" $cell]
    }
    return [string trimright [join $cells "  "]]
}
puts $output $rule
puts $output [format_row $widths $header]
puts $output $rule
foreach row $rows {
    puts $output [format_row $widths $row]
}
puts $output $rule
puts $output ""
if {[llength $failures]} {
    puts $output "The check failed:"
    puts $output ""
    foreach failure $failures {
        puts $output "* $failure"
    }
}
close $output

foreach failure $failures {
    puts "SDC CHECK FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "SDC CHECK PASS $design, [llength $rows] mode and corner pairs"
