# Edits to the top's built tree: hclk brought in phase with clk, port
# registers moved to leaves near the mean, and from release 1.2 on delay
# cells at the suspend data inputs (SUSPEND_DELAY_CELLS) and input units fed
# from an earlier net through buffers of their own (PORT_EARLY_FEEDS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
estimate_parasitics -placement

# The constraints' helper measures clock arrivals as sign-off does. The
# flow's own copy of the constraints has not read it.
source /opt/signoff/sdc.tcl

# Latency of each register of a clock at the slow corner, midway between
# early and late as sign-off measures it
proc register_latencies {clock} {
    set found [::clock_arrival::sinks $clock]
    if {![dict exists $found slow]} {
        error "cts_ports.tcl: no slow-corner latencies of $clock"
    }
    set latencies [dict create]
    dict for {pin latency} [dict get $found slow] {
        dict set latencies [get_full_name $pin] $latency
    }
    return $latencies
}

proc mean_of {latencies} {
    expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}
}

# hclk delay chain
# clk and hclk are in phase in shift, where every path between them is
# timed. The hclk tree is a few hundred picoseconds shorter than clk's, and
# hold repair paid for that gap on each such path, so a chain of buffers at
# the hclk port makes up the difference.
set clk_mean [mean_of [register_latencies clk]]
set hclk_mean [mean_of [register_latencies hclk]]
set gap [expr {$clk_mean - $hclk_mean}]
puts [format "cts_ports: clk mean %.1f ps, hclk mean %.1f ps" $clk_mean $hclk_mean]

set port_net [$block findNet hclk]
set root ""
foreach iterm [$port_net getITerms] {
    set root [$iterm getInst]
}
if {[llength [$port_net getITerms]] != 1} {
    error "cts_ports.tcl: hclk does not drive a single tree root"
}
lassign [$root getLocation] root_x root_y
set chain_location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
set chain {}
proc extend_chain {count} {
    upvar 1 chain chain chain_location chain_location
    for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net hclk -location $chain_location \
            -buffer_name hclk_delay -net_name hclk_delay]
        lappend chain $buffer
    }
}

# One buffer gives the delay of a stage, and the rest follow from it.
if {$gap > 20.0} {
    extend_chain 1
    estimate_parasitics -placement
    set stage [expr {[mean_of [register_latencies hclk]] - $hclk_mean}]
    if {$stage <= 0} {
        error "cts_ports.tcl: a buffer at hclk added no delay"
    }
    extend_chain [expr {max(0, int(round($gap / $stage)) - 1)}]
    estimate_parasitics -placement
    set hclk_mean [mean_of [register_latencies hclk]]
}
# The repairs would otherwise size or remove buffers put in by hand.
set chain_cells [get_cells -quiet hclk_delay*]
if {[llength $chain_cells] != [llength $chain]} {
    error "cts_ports.tcl: [llength $chain] buffers inserted at hclk, [llength $chain_cells] found"
}
if {[llength $chain_cells] > 0} {
    set_dont_touch $chain_cells
}
puts [format "cts_ports: %d buffers at hclk, hclk mean now %.1f ps against clk %.1f ps" \
    [llength $chain] $hclk_mean $clk_mean]
detailed_placement

# Port registers
# Port budgets count from the mean clock arrival, and sign-off holds every
# register on a port path to 5% of the period (58.8 ps) from it. Inputs
# and outputs have no minimum delay, so hold repair pays for every
# picosecond that an input register is clocked after the mean or an output
# register before it. Input registers therefore aim 30 ps before the mean
# and output registers 30 ps after it, within windows that stay 15 ps
# inside sign-off's because routing moves the arrivals a little.
estimate_parasitics -placement
# At 1,000 ps the windows are narrower and nearer the mean (PORT_WINDOWS,
# PORT_AIMS), because sign-off's limit is then 50 ps and setup binds.
set windows {input {-45.0 -15.0} output {15.0 45.0} both {-30.0 30.0}}
set early_feeds [expr {[info exists ::env(PORT_EARLY_FEEDS)] && $::env(PORT_EARLY_FEEDS)}]
set aims {input -30.0 output 30.0}
if {[info exists ::env(PORT_WINDOWS)]} {
    set windows $::env(PORT_WINDOWS)
    set aims $::env(PORT_AIMS)
}

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} { return $pin }
    }
    return ""
}

# Registers of clk on port paths, and on which side. The flow leaves
# scan_en and test_mode free, but sign-off holds them in the modes that it
# judges skew in.
set clk_registers [dict create]
foreach cell [all_registers -clock clk -edge_triggered] {
    dict set clk_registers [get_full_name $cell] 1
}
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} { lappend inputs $port }
}
set sides [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
    dict lappend sides [get_full_name [get_cells -of_objects [get_property $path endpoint]]] input
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
    dict lappend sides [get_full_name [get_cells -of_objects [get_property $path startpoint]]] output
}

set port_registers [dict create]
set gated {}
dict for {name found} $sides {
    if {![dict exists $clk_registers $name]} continue
    set cell [get_cells $name]
    if {[[[sta::sta_to_db_inst $cell] getMaster] getType] eq "BLOCK"} continue
    set clock [clock_pin $cell]
    if {$clock eq ""} continue
    set side [expr {[llength [lsort -unique $found]] > 1 ? "both" : [lindex $found 0]}]
    set db_net [$block findNet [get_full_name [get_nets -of_objects $clock]]]
    set is_gated [expr {[tree_head $db_net] ne [list clk 0]}]
    dict set port_registers $name [list [get_full_name $clock] $side $is_gated]
}

# Clock units of clk: the leaf buffer of an ungated register, or the clock
# gate of a gated one, with the input pin through which the unit is fed
proc clock_unit {net} {
    set first ""
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            if {$first eq ""} { return "" }
            return [list $first [$first findITerm A]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return [list $driver [$driver findITerm CLK]]
        }
        if {![regexp {^(BUF|CKBUF|HB)} $master]} { return "" }
        if {$first eq ""} { set first $driver }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Each unit with its feed pin, place, its registers' mean offset from the
# mean of all, and its count of input and output registers
proc unit_table {} {
    upvar 1 block block port_registers port_registers
    set latencies [register_latencies clk]
    set mean [mean_of $latencies]
    set side_of [dict create]
    dict for {name entry} $port_registers {
        dict set side_of [lindex $entry 0] [lindex $entry 1]
    }
    set found [dict create]
    set units [dict create]
    set feeds [dict create]
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {![dict exists $latencies $name]} continue
        set net [get_nets -of_objects $pin]
        if {$net eq ""} continue
        set db_net [$block findNet [get_full_name $net]]
        if {![dict exists $units [$db_net getName]]} {
            dict set units [$db_net getName] [clock_unit $db_net]
        }
        set unit [dict get $units [$db_net getName]]
        if {$unit eq ""} continue
        set head [[lindex $unit 0] getName]
        dict set feeds $head $unit
        set side other
        if {[dict exists $side_of $name]} { set side [dict get $side_of $name] }
        dict lappend found $head [list [expr {[dict get $latencies $name] - $mean}] $side]
    }
    set table [dict create]
    dict for {head entries} $found {
        set sum 0.0
        set counts [dict create input 0 output 0 both 0 other 0]
        foreach entry $entries {
            set sum [expr {$sum + [lindex $entry 0]}]
            dict incr counts [lindex $entry 1]
        }
        lassign [dict get $feeds $head] inst feed
        lassign [$inst getLocation] x y
        dict set table $head [list $inst $feed $x $y [expr {$sum / [llength $entries]}] [llength $entries] \
            [dict get $counts input] [dict get $counts output]]
    }
    return [list $mean $table]
}

proc pin_arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# Units of port registers
# Where four in five of a unit's registers are on one side, the whole unit
# moves: an input unit is fed from a net higher up the tree, and an output
# unit through extra buffers ahead of it. A clock gate moves with its
# registers.
lassign [unit_table] mean units
set shifted 0
set delay_buffers 0
set delayed [dict create]
set early_units {}
dict for {head entry} $units {
    lassign $entry inst feed x y offset count inputs outputs
    if {$inputs >= 0.8 * $count} {
        set side input
    } elseif {$outputs >= 0.8 * $count} {
        set side output
    } else {
        continue
    }
    lassign [dict get $windows $side] low high
    if {$offset >= $low && $offset <= $high} continue
    set aim [dict get $aims $side]

    if {$side eq "input" && $offset > $high} {
        # Nets up the tree, each with the arrival that the unit would lose
        set start [pin_arrival $feed]
        set best ""
        set best_error [expr {abs($offset - $aim)}]
        set early ""
        set net [$feed getNet]
        for {set depth 0} {$depth < 6} {incr depth} {
            set upper ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set upper [$iterm getInst] }
            }
            if {$upper eq "" || ![regexp {^(BUF|CKBUF)} [[$upper getMaster] getName]]} break
            set upper_input [$upper findITerm A]
            set net [$upper_input getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0} break
            set predicted [expr {$offset - ($start - [pin_arrival $upper_input])}]
            if {$predicted < $low - 5.0} {
                if {$early_feeds} {
                    set early $net
                    set early_offset $predicted
                }
                break
            }
            if {abs($predicted - $aim) < $best_error} {
                set best $net
                set best_error [expr {abs($predicted - $aim)}]
                set best_offset $predicted
            }
        }
        if {$best ne "" && ($early eq "" || $best_error <= $aim - $low)} {
            $feed disconnect
            $feed connect $best
            puts [format "cts_ports: input unit %s (%d registers) from %+.1f ps to about %+.1f ps, fed from %s" \
                $head $count $offset $best_offset [$best getName]]
            incr shifted
            continue
        }

        # Where the tree's stages are too long to land in the window, the
        # unit is fed from the first net before it, through buffers of its
        # own. The first buffer measures a stage, and the unit then takes
        # as many as bring it nearest the aim.
        if {$early eq ""} {
            puts [format "cts_ports: input unit %s at %+.1f ps has no net above it nearer %+.0f ps" $head $offset $aim]
            continue
        }
        $feed disconnect
        $feed connect $early
        set place [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set feed_pin [get_pins "$head/[[$feed getMTerm] getName]"]
        lappend early_units [list $head $feed_pin $place $early_offset]
        incr shifted
    } elseif {$side eq "output" && $offset < $low} {
        # About 15 ps a buffer at the slow corner
        set count_buffers [expr {max(1, int(round(($aim - $offset) / 15.0)))}]
        set place [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set feed_pin [get_pins "$head/[[$feed getMTerm] getName]"]
        for {set index 0} {$index < $count_buffers} {incr index} {
            set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $feed_pin -location $place \
                -buffer_name port_delay -net_name port_delay]
            [$feed getNet] setSigType CLOCK
            if {[catch {get_full_name $buffer} buffer_name]} { set buffer_name [$buffer getName] }
            dict lappend delayed $head $buffer_name
            incr delay_buffers
        }
        puts [format "cts_ports: output unit %s (%d registers) at %+.1f ps behind %d buffers" \
            $head $count $offset $count_buffers]
        incr shifted
    }
}
# Input units fed from an earlier net get their buffers
proc unit_offset {head} {
    upvar 1 block block port_registers port_registers
    lassign [unit_table] mean units
    lindex [dict get $units $head] 4
}
proc add_port_delay {feed_pin place} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $feed_pin -location $place \
        -buffer_name port_delay -net_name port_delay]
    [[sta::sta_to_db_pin $feed_pin] getNet] setSigType CLOCK
    if {[catch {get_full_name $buffer} buffer_name]} { set buffer_name [$buffer getName] }
    return $buffer_name
}
set input_aim [dict get $aims input]
lassign [dict get $windows input] input_low input_high
foreach entry $early_units {
    lassign $entry head feed_pin place
    estimate_parasitics -placement
    set before [unit_offset $head]
    set buffers [list [add_port_delay $feed_pin $place]]
    estimate_parasitics -placement
    set offset [unit_offset $head]
    set stage [expr {$offset - $before}]
    if {$stage <= 0} {
        error "cts_ports.tcl: a buffer ahead of $head added no delay"
    }
    set wanted [expr {max(1, int(round(($input_aim - $before) / $stage)))}]
    while {[llength $buffers] < $wanted} {
        lappend buffers [add_port_delay $feed_pin $place]
    }
    estimate_parasitics -placement
    set offset [unit_offset $head]
    while {$offset > $input_high && [llength $buffers] > 1} {
        remove_buffers [get_cells [lindex $buffers end]]
        set buffers [lrange $buffers 0 end-1]
        estimate_parasitics -placement
        set offset [unit_offset $head]
    }
    incr delay_buffers [llength $buffers]
    puts [format "cts_ports: input unit %s from %+.1f ps behind %d buffers of %.1f ps, now %+.1f ps" \
        $head $before [llength $buffers] $stage $offset]
}

# A unit that came out past its window gives back a buffer.
estimate_parasitics -placement
lassign [unit_table] mean units
dict for {head buffers} $delayed {
    set offset [lindex [dict get $units $head] 4]
    set high [lindex [dict get $windows output] 1]
    if {$offset <= $high || [llength $buffers] < 2} continue
    remove_buffers [get_cells [lindex $buffers end]]
    incr delay_buffers -1
    puts [format "cts_ports: output unit %s at %+.1f ps gives back one buffer" $head $offset]
}

set port_delay_cells [get_cells -quiet port_delay*]
if {[llength $port_delay_cells] != $delay_buffers} {
    error "cts_ports.tcl: $delay_buffers buffers inserted ahead of output units, [llength $port_delay_cells] found"
}
if {$delay_buffers > 0} {
    set_dont_touch $port_delay_cells
}
puts "cts_ports: $shifted units moved, $delay_buffers buffers ahead of output units"
detailed_placement
estimate_parasitics -placement

# Single port registers still outside their window move to the nearest leaf
# inside it. Each register moved onto a leaf slows it, so a leaf takes only
# a few.
lassign [unit_table] mean units
set leaves [dict create]
dict for {head entry} $units {
    lassign $entry inst feed x y offset
    if {[regexp {^ICG} [[$inst getMaster] getName]]} continue
    set leaf_net [[$inst findITerm Y] getNet]
    dict set leaves [$leaf_net getName] [list $inst $x $y $offset]
}
set latencies [register_latencies clk]
set reach_near 30.0
set reach_far 80.0
set leaf_room 3
set moved 0
set taken [dict create]
set counts [dict create input 0 output 0 both 0]
dict for {name entry} $port_registers {
    lassign $entry clock side is_gated
    dict incr counts $side
    if {![dict exists $latencies $clock]} continue
    lassign [dict get $windows $side] low high
    set offset [expr {[dict get $latencies $clock] - $mean}]
    if {$offset >= $low && $offset <= $high} continue
    if {$is_gated} {
        lappend gated [format "%s (%s) at %+.1f ps" $name $side $offset]
        continue
    }
    set centre [expr {($low + $high) / 2}]
    set inst [sta::sta_to_db_inst [get_cells $name]]
    lassign [$inst getLocation] x y
    set old [get_full_name [get_nets -of_objects [get_pins $clock]]]

    # The nearest leaves first. Where every leaf nearby is outside the
    # window, a leaf further away takes the register, which moves beside
    # the leaf's buffer.
    set best ""
    foreach reach [list $reach_near $reach_far] {
        set best_error 1e9
        dict for {leaf place} $leaves {
            lassign $place leaf_driver leaf_x leaf_y leaf_offset
            if {$leaf eq $old} continue
            if {[dict exists $taken $leaf] && [dict get $taken $leaf] >= $leaf_room} continue
            if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach * $dbu} continue
            if {$leaf_offset < $low || $leaf_offset > $high} continue
            set error [expr {abs($leaf_offset - $centre)}]
            if {$error < $best_error} {
                set best $leaf
                set best_error $error
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        puts [format "cts_ports: %s (%s) at %+.1f ps from the mean, no leaf in %+.0f to %+.0f ps within %.0f um" \
            $name $side $offset $low $high $reach_far]
        continue
    }
    set iterm [$inst findITerm [get_property [get_pins $clock] lib_pin_name]]
    $iterm disconnect
    $iterm connect [$block findNet $best]
    dict incr taken $best
    lassign [dict get $leaves $best] leaf_driver leaf_x leaf_y leaf_offset
    if {$reach == $reach_far} {
        $inst setLocation $leaf_x $leaf_y
    }
    puts [format "cts_ports: %s (%s) moved from %s (%+.1f ps) to %s (%+.1f ps), %.0f um away" $name $side $old \
        $offset $best $leaf_offset [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu}]]
    incr moved
}
foreach entry $gated {
    puts "cts_ports: $entry is behind a clock gate that did not move, and stays where it is"
}
puts "cts_ports: [dict size $port_registers] port registers ([dict get $counts input] input,\
    [dict get $counts output] output, [dict get $counts both] both), $moved moved, [llength $gated] behind gates"
if {$moved > 0} {
    detailed_placement
}

# Where the port registers ended up
estimate_parasitics -placement
set latencies [register_latencies clk]
set mean [mean_of $latencies]
foreach side {input output both} {
    set offsets {}
    dict for {name entry} $port_registers {
        lassign $entry clock entry_side
        if {$entry_side eq $side && [dict exists $latencies $clock]} {
            lappend offsets [expr {[dict get $latencies $clock] - $mean}]
        }
    }
    if {[llength $offsets] == 0} continue
    set offsets [lsort -real $offsets]
    puts [format "cts_ports: %s registers %+.1f to %+.1f ps from the mean, median %+.1f" $side \
        [lindex $offsets 0] [lindex $offsets end] [lindex $offsets [expr {[llength $offsets] / 2}]]]
}

# Suspend data inputs, from release 1.2 on
# The suspend ports have no minimum delay and their skid buffers sit at the
# pins, so every data bit needs about 30 ps more at the fast corner than its
# port buffer gives. A delay cell in place of the buffer gives it once for
# both registers that the bit feeds, where hold repair put three or four
# buffers on each. Only bits with setup to spare take one.
if {[info exists ::env(SUSPEND_DELAY_CELLS)] && $::env(SUSPEND_DELAY_CELLS)} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set delay_cell [get_lib_cells */HB4xp67_ASAP7_75t_R]
    set delay_spare [expr {[info exists ::env(SUSPEND_DELAY_SPARE)] ? $::env(SUSPEND_DELAY_SPARE) : 200.0}]
    set swapped 0
    set kept 0
    foreach port [get_ports -quiet susp*_data*] {
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
        if {[llength $loads] != 1} {
            error "cts_ports.tcl: [get_full_name $port] drives [llength $loads] pins, not one port buffer"
        }
        set buffer [get_cells -of_objects $loads]
        if {![regexp {^BUF} [get_property $buffer ref_name]]} {
            error "cts_ports.tcl: [get_full_name $port] drives [get_property $buffer ref_name], not a buffer"
        }
        set output [get_pins -of_objects $buffer -filter "direction == output"]
        if {[get_property $output slack_max] < $delay_spare || [get_property $output slack_min] > 40.0} {
            incr kept
            continue
        }
        replace_cell $buffer $delay_cell
        set_dont_touch $buffer
        incr swapped
    }
    puts "cts_ports: $swapped suspend data port buffers now delay cells, $kept kept"
}
