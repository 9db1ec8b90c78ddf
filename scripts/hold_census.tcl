# Hold buffers of a routed level by the paths they serve, and its register clock latencies

set mode $::env(MODE)
set corner $::env(CORNER)
set parts $::env(PARTS)
set out_dir $::env(OUT_DIR)

foreach name {DB SPEF SDC} {
    if {![file readable $::env($name)]} {
        error "hold_census: $name is missing: $::env($name)"
    }
}
foreach lib [concat $::env(LIBS) $::env(VIEW)] {
    if {![file readable $lib]} {
        error "hold_census: library is missing: $lib"
    }
}
file mkdir $out_dir

# Design
foreach lib $::env(LIBS) {
    read_liberty $lib
}
if {$::env(VIEW) ne ""} {
    read_liberty $::env(VIEW)
}
read_db $::env(DB)
set level [[ord::get_db_block] getName]
if {$level ni {csched csched_slice}} {
    error "hold_census: unknown level $level"
}

# Constraints of the mode on the built tree, then parasitics
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_parasitic_annotation

set slices [get_cells -quiet -filter "ref_name == csched_slice" *]
if {$level eq "csched" && [llength $slices] != 4} {
    error "hold_census: expected four slices, found [llength $slices]"
}

# Clock tree path of the slice view
# The view gives the earliest and latest register of the slice's own tree
# against the slew at its clk pin. A slice pin counts as a register midway
# between the two, the same middle that the port budgets use.
proc view_tree_path {view} {
    set channel [open $view]
    set text [read $channel]
    close $channel
    if {![regexp {lu_table_template\(template_3\)\s*\{\s*variable_1\s*:\s*input_net_transition;\s*index_1\("([^"]+)"\)} $text -> index]} {
        error "hold_census: $view has no template_3 over input_net_transition"
    }
    set slews [split $index ,]
    set found {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(template_3\)\s*\{\s*values\("([^"]+)"\)}]
        if {![regexp $pattern $text -> values]} {
            error "hold_census: $view has no ${side}_clock_tree_path rise table"
        }
        set values [split $values ,]
        if {[llength $values] != [llength $slews]} {
            error "hold_census: ${side}_clock_tree_path of $view does not match its template"
        }
        dict set found $side [list $slews $values]
    }
    return $found
}

proc interpolate {table x} {
    lassign $table xs ys
    set last [expr {[llength $xs] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $xs $i+1]} {incr i} {}
    set x0 [lindex $xs $i]
    set x1 [lindex $xs $i+1]
    set y0 [lindex $ys $i]
    set y1 [lindex $ys $i+1]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

set tree_path {}
if {$level eq "csched"} {
    set tree_path [view_tree_path $::env(VIEW)]
}

# Clock arrival at a pin, early, late and midway, without the edge time
proc clock_arrival {pin edge period} {
    set edge_time [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
    set early [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
    set late [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
    list $early $late [expr {($early + $late) / 2.0}]
}

# A slice's registers, from its clk pin and the view
proc slice_arrival {pin edge period} {
    global tree_path
    lassign [clock_arrival $pin $edge $period] early late middle
    set slew [get_property $pin slew_max_rise]
    set shortest [interpolate [dict get $tree_path min] $slew]
    set longest [interpolate [dict get $tree_path max] $slew]
    list [expr {$early + $shortest}] [expr {$late + $longest}] \
        [expr {$middle + ($shortest + $longest) / 2.0}]
}

proc is_block {instance} {
    [[sta::sta_to_db_inst $instance] getMaster] isBlock
}

proc is_slice {instance} {
    expr {$instance ne "" && [get_property $instance ref_name] eq "csched_slice"}
}

proc clock_pin_of {instance} {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            return $pin
        }
    }
    error "hold_census: no clock pin on [get_full_name $instance]"
}

# Register clock latencies
# Macros, clock gates and falling-edge registers are left out, as the port
# budgets' mean leaves them out.
set means {}
set latency_rows {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set values {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set instance [get_cells -of_objects $pin]
        if {[is_block $instance] || [get_property $instance is_clock_gate]} continue
        lappend values [lindex [clock_arrival $pin rise $period] 2]
    }
    set mean [mean_clock_arrival $name]
    dict set means $name $mean
    if {[llength $values] == 0} continue
    set own [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend latency_rows [list $level $corner $mode $name registers [llength $values] \
        [format %.1f $own] [format %.1f [tcl::mathfunc::min {*}$values]] \
        [format %.1f [tcl::mathfunc::max {*}$values]] [format %.1f $mean]]
}
if {$level eq "csched"} {
    set period [get_property [get_clocks clk] period]
    set values {}
    set pins {}
    foreach slice $slices {
        set pin [get_pins [get_full_name $slice]/clk]
        lappend pins [lindex [clock_arrival $pin rise $period] 2]
        lappend values [lindex [slice_arrival $pin rise $period] 2]
    }
    set mean_pin [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
    lappend latency_rows [list $level $corner $mode clk "slice clk pins" 4 \
        [format %.1f $mean_pin] [format %.1f [tcl::mathfunc::min {*}$pins]] \
        [format %.1f [tcl::mathfunc::max {*}$pins]] ""]
    set mean_slice [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend latency_rows [list $level $corner $mode clk "slice pins with view tree path" 4 \
        [format %.1f $mean_slice] [format %.1f [tcl::mathfunc::min {*}$values]] \
        [format %.1f [tcl::mathfunc::max {*}$values]] ""]
    foreach side {min max} {
        lassign [dict get $tree_path $side] slews delays
        lappend latency_rows [list $level $corner $mode clk "view ${side}_clock_tree_path over its slews" [llength $delays] \
            "" [format %.1f [lindex $delays 0]] [format %.1f [lindex $delays end]] ""]
        set values [lmap slice $slices {
            interpolate [dict get $tree_path $side] [get_property [get_pins [get_full_name $slice]/clk] slew_max_rise]
        }]
        lappend latency_rows [list $level $corner $mode clk "view ${side}_clock_tree_path at the slice clk pins" 4 \
            [format %.1f [expr {[tcl::mathop::+ {*}$values] / 4.0}]] [format %.1f [tcl::mathfunc::min {*}$values]] \
            [format %.1f [tcl::mathfunc::max {*}$values]] ""]
    }
}
set channel [open $out_dir/latency.csv w]
puts $channel "# generated by scripts/hold_census.tcl"
puts $channel "level,corner,mode,clock,pins,count,mean_ps,min_ps,max_ps,sdc_mean_ps"
foreach row $latency_rows {
    puts $channel [join [lmap field $row {expr {[string first , $field] >= 0 ? "\"$field\"" : $field}}] ,]
}
close $channel
foreach row $latency_rows {
    puts "LATENCY [join $row { | }]"
}

if {"hold" ni $parts} {
    puts "hold_census: $level $mode $corner latency only"
    exit 0
}

# Hold buffers
# The flow's hold repair names its buffers hold<number>. Other cells start
# with hold too (the slice's hold_q register), so the name must be exactly
# that and the cell a buffer.
set buffers {}
set skipped {}
foreach instance [get_cells -quiet hold*] {
    set name [get_full_name $instance]
    if {[regexp {^hold\d+$} $name] && [get_property $instance is_buffer]} {
        lappend buffers $instance
    } else {
        lappend skipped "$name ([get_property $instance ref_name])"
    }
}
puts "hold_census: [llength $buffers] hold buffers, left out: [join $skipped {, }]"
if {[llength $buffers] == 0} {
    error "hold_census: no hold buffers in $level"
}

# What a path starts at and ends at
proc unit_of {name} {
    if {![regexp {^(u_[^./]+)[./]} $name -> unit]} {
        set unit top
    }
    regsub -all {\d+} $unit * unit
    return $unit
}

proc port_family {name} {
    regsub {\[\d+\]$} $name {} name
    regsub -all {\d+} $name * name
    return $name
}

proc start_of {pin} {
    if {[get_property $pin is_port]} {
        set name [get_full_name $pin]
        return [dict create kind port name $name family [port_family $name] cell "" unit port]
    }
    set instance [get_cells -of_objects $pin]
    set cell [get_full_name $instance]
    set lib_pin [get_property $pin lib_pin_name]
    if {[is_slice $instance]} {
        return [dict create kind slice name [get_full_name $pin] family [port_family $lib_pin] cell $cell unit slice]
    }
    set kind register
    if {[is_block $instance]} {
        set kind sram
    } elseif {[string match DLL* [get_property $instance ref_name]] || [string match DHL* [get_property $instance ref_name]]} {
        set kind latch
    }
    dict create kind $kind name [get_full_name $pin] family $lib_pin cell $cell unit [unit_of $cell]
}

proc end_of {pin} {
    if {[get_property $pin is_port]} {
        set name [get_full_name $pin]
        return [dict create kind port name $name family [port_family $name] cell "" unit port]
    }
    set instance [get_cells -of_objects $pin]
    set cell [get_full_name $instance]
    set lib_pin [get_property $pin lib_pin_name]
    if {[is_slice $instance]} {
        return [dict create kind slice name [get_full_name $pin] family [port_family $lib_pin] cell $cell unit slice]
    }
    set kind register
    if {[is_block $instance]} {
        set kind sram
    } elseif {[get_property $instance is_clock_gate]} {
        set kind gate
    } elseif {[string match DLL* [get_property $instance ref_name]] || [string match DHL* [get_property $instance ref_name]]} {
        set kind latch
    }
    dict create kind $kind name [get_full_name $pin] family $lib_pin cell $cell unit [unit_of $cell]
}

# Groups, first match wins
proc is_scan {start end} {
    expr {[dict get $end family] eq "SI"
        || [string match scan_lockup_* [dict get $start cell]]
        || [string match scan_lockup_* [dict get $end cell]]
        || ([dict get $start kind] in {port slice} && [string match scan_in* [dict get $start family]])
        || ([dict get $start kind] eq "slice" && [string match scan_out* [dict get $start family]])
        || ([dict get $end kind] in {port slice} && [string match scan_out* [dict get $end family]])
        || ([dict get $end kind] eq "slice" && [string match scan_in* [dict get $end family]])}
}

proc is_launch_port {start end} {
    expr {([dict get $start kind] eq "port" && [string match launch_* [dict get $start family]])
        || ([dict get $end kind] eq "port" && [string match launch_* [dict get $end family]])}
}

proc is_channel {start end} {
    expr {[string match u_bus*_stage* [dict get $start unit]] || [string match u_bus*_stage* [dict get $end unit]]}
}

proc kind_label {point} {
    switch [dict get $point kind] {
        port { return "port [dict get $point family]" }
        slice { return "slice [dict get $point family]" }
        sram { return "SRAM in [dict get $point unit]" }
        latch { return "latch in [dict get $point unit]" }
        gate { return "clock gate in [dict get $point unit]" }
        default {
            set family [dict get $point family]
            if {$family in {SI SE}} {
                return "$family pin in [dict get $point unit]"
            }
            return "register in [dict get $point unit]"
        }
    }
}

proc group_of {level start end launch capture} {
    if {[is_scan $start $end]} {
        return "scan paths and lockup latches"
    }
    if {$launch ne "" && $capture ne "" && $launch ne $capture} {
        return "clock crossings ($launch to $capture)"
    }
    set start_kind [dict get $start kind]
    set end_kind [dict get $end kind]
    set start_family [dict get $start family]
    if {$level eq "csched"} {
        if {$start_kind eq "port" && [string match susp* $start_family]} {
            return "suspend inputs"
        }
        if {$start_kind eq "slice"} {
            return "from slice outputs"
        }
        if {$end_kind eq "slice"} {
            return "to slice inputs"
        }
        if {[is_launch_port $start $end]} {
            return "launch ports"
        }
        if {[is_channel $start $end]} {
            return "launch buses in the channels"
        }
    } else {
        if {$start_kind eq "port" && [string match push_* $start_family]} {
            return "push inputs"
        }
        if {$start_kind eq "port" && ([string match cfg_* $start_family] || [string match mbist_* $start_family]
                                      || $start_family in {credit rst_n})} {
            return "control and BIST inputs"
        }
        if {$end_kind eq "port"} {
            return "to pop, status and BIST outputs"
        }
    }
    return "other: [kind_label $start] to [kind_label $end]"
}

# Launch and capture latencies of one path end
# A port counts from the mean arrival of its clock, as its budget does.
proc latencies {path_end} {
    global means
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set launch_clock [get_property $path_end startpoint_clock]
    set capture_clock [get_property $path_end endpoint_clock]
    set launch_period [get_property $launch_clock period]
    set capture_period [get_property $capture_clock period]
    set first [lindex [get_property $path_end points] 0]
    set launch_edge [expr {[get_property $first arrival] >= $launch_period / 2.0 ? "fall" : "rise"}]
    set required [get_property $path_end required]
    set capture_edge [expr {$required >= $capture_period / 2.0 ? "fall" : "rise"}]

    if {[get_property $start_pin is_port]} {
        set mean [dict get $means [get_name $launch_clock]]
        set launch [list $mean $mean $mean]
    } else {
        set instance [get_cells -of_objects $start_pin]
        set clock_pin [clock_pin_of $instance]
        if {[is_slice $instance]} {
            set launch [slice_arrival $clock_pin $launch_edge $launch_period]
        } else {
            set launch [clock_arrival $clock_pin $launch_edge $launch_period]
        }
    }

    set edge_time [expr {$capture_edge eq "rise" ? 0.0 : $capture_period / 2.0}]
    if {[get_property $end_pin is_port]} {
        set mean [dict get $means [get_name $capture_clock]]
        set capture [list $mean $mean $mean]
        set checked_at $mean
    } else {
        set clock_pin [get_property $path_end endpoint_clock_pin]
        set instance [get_cells -of_objects $end_pin]
        set checked_at [lindex [clock_arrival $clock_pin $capture_edge $capture_period] 1]
        if {[is_slice $instance]} {
            set capture [slice_arrival $clock_pin $capture_edge $capture_period]
        } else {
            set capture [clock_arrival $clock_pin $capture_edge $capture_period]
        }
    }
    set requirement [expr {$required - $edge_time - $checked_at}]
    list [expr {[lindex $capture 2] - [lindex $launch 2]}] \
        [expr {[lindex $capture 1] - [lindex $launch 0]}] $requirement
}

# Clock of the register at a pin, or none for a port
proc clock_of {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return ""
    }
    set clocks [get_property [clock_pin_of [get_cells -of_objects $pin]] clocks]
    if {[llength $clocks] != 1} {
        return ""
    }
    get_name [lindex $clocks 0]
}

proc first_by_name {pins} {
    lindex [lsort -dictionary -index 0 [lmap pin $pins {list [get_full_name $pin] $pin}]] 0 1
}

# One buffer at a time
# Each buffer takes the group of the worst hold path through it. A buffer
# with no hold check in this mode is placed by its structural fanout and
# fanin instead, and counted as untimed.
set records {}
set groups {}
set timed {}
set rows {}
foreach buffer $buffers {
    set name [get_full_name $buffer]
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set ends [find_timing_paths -path_delay min -through $output \
        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] > 0} {
        set worst [lindex $ends 0]
        set start [start_of [get_property $worst startpoint]]
        set end [end_of [get_property $worst endpoint]]
        set launch [get_name [get_property $worst startpoint_clock]]
        set capture [get_name [get_property $worst endpoint_clock]]
        set group [group_of $level $start $end $launch $capture]
        set slack [get_property $worst slack]
        dict lappend groups $group $name
        dict set timed $group [expr {[dict exists $timed $group] ? [dict get $timed $group] + 1 : 1}]
        foreach path_end $ends {
            set endpoint [get_full_name [get_property $path_end endpoint]]
            set path_slack [get_property $path_end slack]
            if {[dict exists $records $group $endpoint] && [lindex [dict get $records $group $endpoint] 0] <= $path_slack} continue
            dict set records $group $endpoint [concat $path_slack [latencies $path_end] \
                [list [get_full_name [get_property $path_end startpoint]]]]
        }
        lassign [dict get $records $group [dict get $end name]] end_slack skew hold_skew requirement
        lappend rows [list $name [get_property $buffer ref_name] $group timed \
            [dict get $start name] [dict get $end name] $launch $capture [llength $ends] \
            [format %.1f $slack] [format %.1f $skew] [format %.1f $hold_skew] [format %.1f $requirement]]
    } else {
        set input [get_pins -of_objects $buffer -filter "direction == input"]
        set fanin [get_fanin -to $input -startpoints_only]
        set fanout [get_fanout -from $output -endpoints_only]
        # A buffer that reaches no register or port on one side (a tied
        # input, an unread output) gets a row of its own.
        if {[llength $fanin] == 0 || [llength $fanout] == 0} {
            set group "no startpoint or no endpoint"
            dict lappend groups $group $name
            lappend rows [list $name [get_property $buffer ref_name] $group untraced \
                [expr {[llength $fanin] ? [get_full_name [first_by_name $fanin]] : ""}] \
                [expr {[llength $fanout] ? [get_full_name [first_by_name $fanout]] : ""}] "" "" [llength $fanout] "" "" "" ""]
            continue
        }
        set start [start_of [first_by_name $fanin]]
        set end [end_of [first_by_name $fanout]]
        set launch [clock_of [dict get $start name]]
        set capture [clock_of [dict get $end name]]
        set group [group_of $level $start $end $launch $capture]
        dict lappend groups $group $name
        lappend rows [list $name [get_property $buffer ref_name] $group untimed \
            [dict get $start name] [dict get $end name] $launch $capture [llength $fanout] "" "" "" ""]
    }
}

# Per buffer
set channel [open $out_dir/hold_buffers.csv w]
puts $channel "# generated by scripts/hold_census.tcl"
puts $channel "buffer,cell,group,timed,startpoint,endpoint,launch_clock,capture_clock,endpoints,slack_ps,skew_ps,late_early_skew_ps,hold_requirement_ps"
foreach row $rows {
    puts $channel [join [lmap field $row {expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}}] ,]
}
close $channel

# Per group
proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $values $middle]
    }
    expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}
}

proc spread {values} {
    if {[llength $values] == 0} {
        return [list "" "" ""]
    }
    list [format %.1f [median $values]] [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]]
}

set group_rows {}
foreach group [lsort -dictionary [dict keys $groups]] {
    set count [llength [dict get $groups $group]]
    set timed_count [expr {[dict exists $timed $group] ? [dict get $timed $group] : 0}]
    set skews {}
    set hold_skews {}
    set requirements {}
    set slacks {}
    set worst_path [list "" ""]
    if {[dict exists $records $group]} {
        dict for {endpoint record} [dict get $records $group] {
            lassign $record slack skew hold_skew requirement startpoint
            if {[llength $slacks] == 0 || $slack < [tcl::mathfunc::min {*}$slacks]} {
                set worst_path [list $startpoint $endpoint]
            }
            lappend slacks $slack
            lappend skews $skew
            lappend hold_skews $hold_skew
            lappend requirements $requirement
        }
    }
    set worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : ""}]
    lappend group_rows [concat [list $level $mode $corner $group $count [expr {$count - $timed_count}] [llength $skews]] \
        [spread $skews] [lindex [spread $hold_skews] 0] [spread $requirements] [list $worst] $worst_path]
}
set total [llength $buffers]
set counted [tcl::mathop::+ {*}[lmap row $group_rows {lindex $row 4}]]
if {$counted != $total} {
    error "hold_census: groups hold $counted buffers of $total"
}

set channel [open $out_dir/hold_groups.csv w]
puts $channel "# generated by scripts/hold_census.tcl"
puts $channel "level,mode,corner,group,buffers,untimed,endpoints,skew_median_ps,skew_min_ps,skew_max_ps,late_early_skew_median_ps,hold_requirement_median_ps,hold_requirement_min_ps,hold_requirement_max_ps,worst_slack_ps,worst_startpoint,worst_endpoint"
foreach row $group_rows {
    puts $channel [join [lmap field $row {expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}}] ,]
}
close $channel

# Table
set channel [open $out_dir/hold_groups.txt w]
puts $channel "$level, $mode mode, $corner corner: $total hold buffers (generated by scripts/hold_census.tcl)"
puts $channel [format "%-58s %7s %8s %9s %24s %9s %22s %8s  %s" group buffers untimed endpoints "skew median (range)" "late-early" "hold req median (range)" "worst" "worst path"]
foreach row $group_rows {
    lassign $row - - - group count untimed endpoints skew low high hold_skew requirement req_low req_high worst start end
    set skew_text [expr {$skew eq "" ? "-" : "$skew ($low .. $high)"}]
    set req_text [expr {$requirement eq "" ? "-" : "$requirement ($req_low .. $req_high)"}]
    set path_text [expr {$start eq "" ? "-" : "$start -> $end"}]
    puts $channel [format "%-58s %7d %8d %9d %24s %9s %22s %8s  %s" $group $count $untimed $endpoints $skew_text \
        [expr {$hold_skew eq "" ? "-" : $hold_skew}] $req_text [expr {$worst eq "" ? "-" : $worst}] $path_text]
}
puts $channel [format "%-58s %7d" total $total]
close $channel
puts "hold_census: $level $mode $corner done"
