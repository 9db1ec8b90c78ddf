# Failing paths of a routed layout at another core period, one mode and
# corner: the worst path to each failing endpoint, with its logic depth,
# its repeaters and its cell and wire delay. scripts/grade_table.py groups
# them and adds where their ends sit.
#
# LEVEL=slice reads one slice (SLICE_NETLIST, SLICE_SPEF); LEVEL=top reads
# the top with its four slices flat (TOP_NETLIST, TOP_SPEF as well). SDC,
# MODE, CORNER, LIBS and CSCHED_PERIOD as in the flat timing check.

set mode $::env(MODE)
set corner $::env(CORNER)
set level $::env(LEVEL)
set limit [expr {[info exists ::env(PATH_LIMIT)] ? $::env(PATH_LIMIT) : 20000}]

set inputs {SLICE_NETLIST SLICE_SPEF SDC}
if {$level eq "top"} {
    lappend inputs TOP_NETLIST TOP_SPEF
} elseif {$level ne "slice"} {
    error "LEVEL is slice or top, not $level"
}
foreach name $inputs {
    if {![file readable $::env($name)]} {
        error "$name is missing: $::env($name)"
    }
}
if {![info exists ::env(CSCHED_PERIOD)]} {
    error "CSCHED_PERIOD is not set"
}

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
if {$level eq "top"} {
    read_verilog $::env(TOP_NETLIST)
    link_design csched
    read_spef $::env(TOP_SPEF)
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        read_spef -path $slice $::env(SLICE_SPEF)
    }
} else {
    link_design csched_slice
    read_spef $::env(SLICE_SPEF)
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$level eq "top"} {
    # As in the flat timing check: the slices' SRAMs get the slice's 10%.
    set slice_rams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
    set_timing_derate -early -cell_delay 0.90 $slice_rams
    set_timing_derate -late -cell_delay 1.10 $slice_rams
}
set period [get_property [get_clocks clk] period]

proc is_repeater {cell} {
    regexp {^(BUF|INV|HB)} [get_property $cell ref_name]
}

set out [open $::env(RESULT) w]
puts $out "SESSION $level $mode $corner period $period"
foreach side {max min} label {setup hold} {
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
        error "no timed $label paths"
    }
    puts $out "WORST $label [format %.1f [get_property $worst slack]]"
    set failing [sta::endpoint_violation_count $side]
    puts $out "FAILING $label $failing"
    set ends [find_timing_paths -path_delay $side -group_path_count $limit -endpoint_path_count 1 \
                  -slack_max 0 -sort_by_slack]
    if {[llength $ends] < $failing && [llength $ends] < $limit} {
        error "$label: $failing failing endpoints, only [llength $ends] paths found"
    }
    # Points are read in chunks of endpoints, each read at once after its
    # search. In one long list later paths lost their points, and in the
    # first chunks of a session some paths did: those are searched again.
    set pending [lmap end $ends {get_property $end endpoint}]
    set records {}
    for {set round 0} {$round < 4 && [llength $pending]} {incr round} {
        set missed {}
        for {set first 0} {$first < [llength $pending]} {incr first 50} {
            set chunk [lrange $pending $first [expr {$first + 49}]]
            set found [find_timing_paths -path_delay $side -to $chunk -group_path_count [llength $chunk] \
                           -endpoint_path_count 1 -sort_by_slack]
            if {[llength $found] != [llength $chunk]} {
                error "$label: [llength $chunk] endpoints, [llength $found] paths found again"
            }
            foreach end $found {
                set trail {}
                foreach point [get_property $end points] {
                    if {[catch {get_property $point pin} pin]} {
                        set trail {}
                        break
                    }
                    lappend trail [list $pin [get_property $point arrival]]
                }
                if {[llength $trail] == 0} {
                    lappend missed [get_property $end endpoint]
                    continue
                }
                set start_clock [get_property $end startpoint_clock]
                set end_clock [get_property $end endpoint_clock]
                lappend records [list [get_property $end slack] \
                                     [get_full_name [get_property $end startpoint]] \
                                     [get_full_name [get_property $end endpoint]] \
                                     [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
                                     [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
                                     [get_property $end arrival] $trail]
            }
        }
        set pending $missed
    }
    set unread_paths [llength $pending]
    if {$unread_paths} {
        error "$label: $unread_paths paths lost their points in four rounds"
    }
    foreach record $records {
        lassign $record slack start finish start_clock end_clock arrival trail
        set logic 0
        set repeaters 0
        set logic_ps 0.0
        set repeater_ps 0.0
        set wire_ps 0.0
        set previous ""
        foreach step $trail {
            lassign $step pin time
            if {$previous ne ""} {
                set delay [expr {$time - $previous}]
                if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                    if {[is_repeater [get_cells -of_objects $pin]]} {
                        incr repeaters
                        set repeater_ps [expr {$repeater_ps + $delay}]
                    } else {
                        incr logic
                        set logic_ps [expr {$logic_ps + $delay}]
                    }
                } else {
                    set wire_ps [expr {$wire_ps + $delay}]
                }
            }
            set previous $time
        }
        set depth [expr {[llength $trail] ? $logic : -1}]
        puts $out [format "PATH %s %.1f %s %s %s %s %d %d %.1f %.1f %.1f %.1f" $label $slack $start $finish \
                       $start_clock $end_clock $depth $repeaters $logic_ps $repeater_ps $wire_ps $arrival]
    }
    puts $out "UNREAD $label $unread_paths"
}
puts $out "END"
close $out
puts "DONE $level $mode $corner"
