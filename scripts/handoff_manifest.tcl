# Manifest of one level's hand-off folder

set level $::env(LEVEL)
set out $::env(OUT)
set final $::env(FINAL)

proc slurp {name} {
    set input [open $name]
    fconfigure $input -translation binary
    set text [read $input]
    close $input
    return $text
}

proc wrap {text} {
    set lines {}
    set line ""
    foreach word [split [string map {\n " "} $text] " "] {
        if {$word eq ""} continue
        if {$line ne "" && [string length "$line $word"] > 80} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend lines $line
    return "[join $lines \n]\n"
}

proc heading {text mark} {
    return "$text\n[string repeat $mark [string length $text]]\n"
}

# Files, what each holds and what built it
set layout "the routed layout in [file tail $final]/ of the flow"
if {$level eq "csched"} {
    set gds "stream of the routed top, with the four slices' layout merged in (checked in logs/gds_check.log)"
    set netlist "final netlist; u_slice0 to u_slice3 are instances of the hard block csched_slice"
} else {
    set gds "stream of the routed slice"
    set netlist "final netlist"
}
set files [list \
    $level.gds $gds "copy of final.gds" \
    $level.def "routed DEF, with the pins' shapes and locations" "copy of final.def" \
    $level.v $netlist "copy of final.v" \
    $level.spef "parasitics of every corner (see below)" "copy of final.spef, extracted in the flow's final stage" \
    $level.lef "abstract: outline, pins and obstructions" "flow/common/views.tcl in the layout tool, with the slow view" \
    ${level}_slow.lib "timing model at SS" "flow/common/views.tcl in the layout tool, a session of its own" \
    ${level}_typical.lib "timing model at TT" "flow/common/views.tcl in the layout tool, a session of its own" \
    ${level}_fast.lib "timing model at FF" "flow/common/views.tcl in the layout tool, a session of its own" \
    ${level}_func.sdc "constraints of mission mode" "scripts/handoff_sdc.tcl in the plain timer" \
    ${level}_shift.sdc "constraints of scan shift" "scripts/handoff_sdc.tcl in the plain timer" \
    ${level}_capture.sdc "constraints of scan capture" "scripts/handoff_sdc.tcl in the plain timer" \
    ${level}_mbist.sdc "constraints of memory BIST" "scripts/handoff_sdc.tcl in the plain timer" \
    sdc_check.rst "timing under the project SDC and the hand-off SDC of each mode" \
        "scripts/handoff_sdc_check.tcl in the plain timer, then scripts/handoff_sdc_compare.tcl" \
    test_pins.rst "test pins, scan chains, TAP instructions and SRAM numbers" "scripts/test_pin_map.py" \
    SHA256SUMS "checksums of the files above" "sha256sum"]
foreach {name contents builder} $files {
    if {![file exists $out/$name] || [file size $out/$name] == 0} {
        puts "MANIFEST FAIL $out/$name is missing or empty"
        exit 1
    }
}

# Source of the files
set dirty [string trim $::env(DIRTY)]
if {$dirty eq ""} {
    set tree "The work tree was clean."
} else {
    set tree "The work tree had uncommitted or untracked changes to [join $dirty {, }], so the scripts that ran may differ from the commit."
}

# The sign-off extracts each corner with the one rule set as well, so its
# parasitics of the three corners are compared where a run left them.
set root [file normalize [file join [file dirname [info script]] ..]]
set signoff_name [expr {[info exists ::env(SIGNOFF_NAME)] && $::env(SIGNOFF_NAME) ne "" ? $::env(SIGNOFF_NAME) : $level}]
set signoff_parasitics [file join $root build signoff $signoff_name parasitics]
set corners {}
foreach corner {SS TT FF} {
    if {[file exists $signoff_parasitics/$corner.spef]} {
        lappend corners $corner
    }
}
if {[llength $corners] == 3} {
    set sums [lmap corner $corners {lindex [exec sha256sum $signoff_parasitics/$corner.spef] 0}]
    if {[llength [lsort -unique $sums]] == 1} {
        set seen "The sign-off's own SS, TT and FF parasitics of this level were equal, byte for\nbyte, when this manifest was written (build/signoff/$signoff_name/parasitics)."
    } else {
        set seen "The sign-off's own SS, TT and FF parasitics of this level differed when this\nmanifest was written (build/signoff/$signoff_name/parasitics), so check them before\nthe single SPEF is used at every corner."
    }
} else {
    set seen "The sign-off's own parasitics of this level were not found, so the three\ncorners were not compared here."
}

# Total capacitance of a SPEF, in pF, from its net headers
proc total_capacitance {spef} {
    if {[exec grep -m1 {^\*C_UNIT} $spef] ne "*C_UNIT 1 PF"} {
        error "$spef is not in pF"
    }
    set total 0.0
    foreach line [split [exec grep {^\*D_NET } $spef] \n] {
        set total [expr {$total + [lindex $line 2]}]
    }
    return $total
}
set handed [total_capacitance $out/$level.spef]
if {[file exists $signoff_parasitics/SS.spef]} {
    set judged [total_capacitance $signoff_parasitics/SS.spef]
    append seen " The two extractions differ, though. The flow's gives a total of\
        [format %.2f $handed] pF and the sign-off's [format %.2f $judged] pF\
        ([format %+.1f [expr {100 * ($handed / $judged - 1)}]]%). The hand-off SPEF is the flow's, because the\
        Liberty views, the slice views that the top was signed off with and sdc_check.rst were all made with it."
}

# The sign-off report beside the layout handed off
set report [file join [file dirname $signoff_parasitics] report.json]
if {[file exists $report]} {
    package require json
    set judged_run [json::json2dict [slurp $report]]
    set matches {}
    set differs {}
    foreach {name copy} [list final.def $level.def final.gds $level.gds] {
        set key [string map [list $root/ {}] $::env(FINAL)]/$name
        if {![dict exists $judged_run inputs $key]} {
            lappend differs $name
            continue
        }
        set sum [lindex [exec sha256sum $out/$copy] 0]
        if {$sum eq [dict get $judged_run inputs $key]} {
            lappend matches $name
        } else {
            lappend differs $name
        }
    }
    if {![llength $differs]} {
        set verdict "The sign-off report build/signoff/$signoff_name/report.json judged this same\
            final.def and final.gds (equal SHA-256) with the verdict [dict get $judged_run verdict]."
    } else {
        set verdict "The sign-off report build/signoff/$signoff_name/report.json judged another\
            [join $differs { and }] than this one, so it is not the report of this hand-off."
    }
} else {
    set verdict "No sign-off report was found in build/signoff/$signoff_name, so the layout was not\
        compared with the one that run $::env(RUN) judged."
}

# The slice's views beside those the top was timed with
if {$level eq "csched_slice"} {
    set same {}
    set different {}
    foreach corner {slow typical fast} {
        set judged $::env(SLICE_VIEWS)/csched_slice_$corner.lib
        if {[file exists $judged] && [slurp $judged] eq [slurp $out/csched_slice_$corner.lib]} {
            lappend same $corner
        } else {
            lappend different $corner
        }
    }
    if {![llength $different]} {
        set views "The three Liberty files equal, byte for byte, the slice views that the top's\nlayout and sign-off used ($::env(SLICE_VIEWS))."
    } else {
        set views "The [join $different {, }] Liberty files differ from the slice views that the\ntop's layout and sign-off used ($::env(SLICE_VIEWS)). The top was timed\nwith those."
    }
} else {
    set views "The slices stand in the top's views by their own views of the same corner,\
        from $::env(SLICE_VIEWS). The timing model leaves out path exceptions with -to or -through\
        points, which in the top are the bounds of the clock-domain crossings, so the writer warns that\
        an arc through such a crossing may come out tighter than in the block's own timing."
}

set text ""
append text [heading "$level hand-off" =] \n
append text "These are the files that GPU integration receives for ``$level``, built by\n"
append text "``make handoff`` (handoff.mk) from the layout of sign-off run $::env(RUN).\n"
append text "This manifest was written by scripts/handoff_manifest.tcl.\n\n"
append text [heading Source -] \n
append text [wrap "The scripts ran at commit $::env(COMMIT). $tree"] \n
append text [wrap "The layout was read from $::env(DB) and $final/."] \n
append text [wrap $verdict] \n
append text [heading Files -] \n
append text ".. list-table::\n   :header-rows: 1\n\n   * - File\n     - Contents\n     - Built by\n"
foreach {name contents builder} $files {
    append text "   * - ``$name``\n     - $contents\n     - $builder\n"
}
append text \n
append text [heading Parasitics -] \n
append text "ASAP7 has one extraction rule set, the platform's rcx_patterns.rules, with no\n"
append text "separate minimum or maximum corner. The flow's final stage extracted this SPEF\n"
append text "with that file, and the sign-off extracts again with the same file for SS, TT\n"
append text [wrap "and FF. One SPEF therefore serves every corner. $seen"] \n
append text [heading "Timing views" -] \n
append text "Each Liberty file was written in a session with only its own corner's libraries\n"
append text "loaded, because with several corners loaded the fast view takes the slow\n"
append text "clock-to-output times. The constraints for the views are the project SDC\n"
append text "without driving cells, since a driver on the clock port would be counted into\n"
append text "every arc, and in the flow's mode (mission periods, scan_en and test_mode free),\n"
append text "so that the scan arcs are in the model. Clock latency is the routed tree's\n"
append text "insertion delay.\n\n"
append text "The SRAM arcs rest on the kit's fakeram Liberty files, which have one corner\n"
append text "only (typical). The slow and fast views therefore scale the logic around the\n"
append text "SRAMs but carry the SRAMs' own typical delays, and every SRAM figure in them is\n"
append text "an estimate. The SRAM cells in the stream are empty abstracts, as the kit\n"
append text "gives them.\n\n"
append text [wrap $views] \n
append text [heading Constraints -] \n
append text "Each mode's SDC was written after the project SDC had been read in the plain\n"
append text "timer, with the routed netlist, the slow and fast corners and the SPEF loaded, as\n"
append text "the sign-off's timing reads it. The port budgets,\n"
append text "which the project SDC refers to the mean clock arrival of the built tree, are\n"
append text "written as plain delays with the register clock pin nearest that mean as the\n"
append text "reference pin, so that the files need nothing of the sign-off's installation.\n"
append text "The driving cells are written without their library name, so that each file\n"
append text "also reads in a session of one corner. sdc_check.rst shows that each file\n"
append text "gives the same required time, arrival and slack at every endpoint as the\n"
append text "project SDC, within 0.002 ps, at the slow and fast corners. Read the SPEF before\n"
append text "the SDC, as the sign-off does.\n\n"
append text "The slacks in sdc_check.rst come from sessions that hold both corners and the\n"
append text "flow's SPEF, so they can differ by a few ps from the sign-off's, which times one\n"
append text "corner a session with its own extraction and picks the reference pin for that\n"
append text "corner alone.\n"

set output [open $out/manifest.rst w]
puts -nonewline $output $text
close $output
puts "MANIFEST $out/manifest.rst"
