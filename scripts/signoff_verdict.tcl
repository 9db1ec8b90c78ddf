# Verdict of a partial sign-off run in CI

package require json

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh signoff_verdict.tcl CONSOLE_LOG REPORT_JSON"
    exit 2
}
lassign $argv console report

# Last line of the run
set handle [open $console]
set lines [split [string trimright [read $handle]] \n]
close $handle
set last [lindex $lines end]
set failed 0
if {![string match {SIGNOFF PARTIAL *} $last]} {
    puts "FAIL last line: $last"
    incr failed
}

# Checks and items of the report
set handle [open $report]
set data [json::json2dict [read $handle]]
close $handle
if {[dict get $data verdict] ne "PARTIAL"} {
    puts "FAIL report verdict: [dict get $data verdict]"
    incr failed
}

set passed 0
dict for {name check} [dict get $data checks] {
    set status [dict get $check status]
    switch -- $status {
        pass {
            incr passed
        }
        n/a {
        }
        open {
            puts "OPEN $name: every miss is on the pending list"
        }
        fail -
        error {
            incr failed
            puts "FAIL $name: $status"
        }
        default {
            error "signoff_verdict.tcl: check $name has an unknown status $status"
        }
    }
    foreach item [dict get $check items] {
        if {[dict get $item status] in {pass n/a}} {
            continue
        }
        if {[dict exists $item pending]} {
            puts "OPEN $name [dict get $item name]: [dict get $item text]"
        } else {
            incr failed
            puts "FAIL $name [dict get $item name]: [dict get $item text]"
        }
    }
}

if {$passed == 0} {
    puts "FAIL no check passed in $report"
    exit 1
}
if {$failed > 0} {
    exit 1
}
puts "PASS $passed checks"
