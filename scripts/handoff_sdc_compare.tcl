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

# Endpoint lines of a report: {endpoint#occurrence {required arrival slack}}.
# Any other line that is not a header, a rule or blank is an unparsed line.
proc endpoint_slacks {report} {
    set found [dict create]
    set seen [dict create]
    foreach line [report_lines $report] {
        if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> \
                endpoint required arrival slack]} {
            dict incr seen $endpoint
            dict set found "$endpoint#[dict get $seen $endpoint]" [list $required $arrival $slack]
        } elseif {[string trim $line] ne "" && ![regexp {^(max_delay|min_delay|Endpoint|-+$|\s+Required)} $line]} {
            puts "SDC CHECK FAIL unparsed line in $report: [string range $line 0 100]"
            exit 1
        }
    }
    return $found
}

# Two sessions' figures agree when each differs by no more than the
# reports' last digit, twice: the two SDCs give the same numbers in another
# order, and the timer's sums then round apart in the last place.
set tolerance 0.002
proc differences {reference written} {
    set worst 0.0
    set missing 0
    dict for {key figures} $reference {
        if {![dict exists $written $key]} {
            incr missing
            continue
        }
        foreach a $figures b [dict get $written $key] {
            set worst [expr {max($worst, abs($a - $b))}]
        }
    }
    incr missing [llength [lmap key [dict keys $written] { if {[dict exists $reference $key]} continue; set key }]]
    list $missing $worst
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
            set reference_slacks [endpoint_slacks $reference]
            set count($side) [dict size $reference_slacks]
            lassign [differences $reference_slacks [endpoint_slacks $written]] missing worst
            set largest($side) $worst
            if {$count($side) == 0} {
                set same 0
                lappend failures "$mode $corner $side: no endpoint in $reference"
            }
            if {$missing > 0 || $worst > $tolerance} {
                set same 0
                lappend failures [format "%s %s %s: %d endpoints in one report only, figures up to %.3f ps apart (%s, %s)" \
                    $mode $corner $side $missing $worst $reference $written]
            }
        }
        foreach project_figure $slack(project,$corner) handoff_figure $slack(handoff,$corner) {
            if {abs($project_figure - $handoff_figure) > $tolerance} {
                set same 0
                lappend failures "$mode $corner: worst slack $slack(project,$corner) against $slack(handoff,$corner)"
                break
            }
        }
        lassign $slack(project,$corner) project_setup project_hold
        lassign $slack(handoff,$corner) handoff_setup handoff_hold
        lappend rows [list $mode $corner $project_setup $handoff_setup $project_hold $handoff_hold \
            "$count(max) / $count(min)" [format %.3f [expr {max($largest(max), $largest(min))}]] \
            [expr {$same ? "same" : "differs"}]]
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
puts $output "\"Same\" means the same endpoints in both, and worst slacks and every endpoint's"
puts $output "required time, arrival and slack within $tolerance ps, twice the reports' last digit,"
puts $output "setup and hold. Times are in ps."
puts $output ""
set header {Mode Corner {Setup, project} {Setup, hand-off} {Hold, project} {Hold, hand-off} {Endpoints (setup / hold)} {Largest difference} Result}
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
