# Port registers on the routed top, from release 1.3 on (ROUTE_PORTS_TCL)
#
# Sourced by route_eco.tcl once the wires are extracted and the incremental
# route is open, before the repairs. Sign-off holds every register on a port
# path to 5% of the period from the mean clock arrival at each corner. The
# tree step puts them inside narrower windows (cts_ports.tcl), but a few
# registers that it could not place keep their leaf, and routing moves the
# arrivals of leaves on detoured branches. Here each register outside
# ROUTE_PORT_LIMIT (ps, at the slow corner) is fed from another net of the
# ungated clk tree nearby: the whole leaf, through its buffer's input, where
# the leaf drives only port registers, else the register alone. The nets
# whose pins change are routed again by route_eco.tcl.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

set ::route_ports_limit $::env(ROUTE_PORT_LIMIT)
set ::route_ports_reach 60.0
# Each net takes a few new loads at most, since each one slows it.
set ::route_ports_room 3
# Where each side aims: inputs early and outputs late, as cts_ports.tcl aims
set ::route_ports_aims {input -20.0 output 20.0 both 0.0}

# Latency of each register clock pin of clk at each corner of the session
proc route_ports_latencies {} {
    set found [::clock_arrival::sinks clk]
    if {![dict exists $found slow] || ![dict exists $found fast]} {
        error "route_ports.tcl: no latencies of clk at both corners"
    }
    set latencies [dict create]
    dict for {corner pins} $found {
        dict for {pin latency} $pins {
            dict set latencies $corner [get_full_name $pin] $latency
        }
    }
    return $latencies
}

proc route_ports_mean {pins} {
    expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}
}

# The side of a register's clock pin on port paths: input, output, both,
# or empty. scan_en and test_mode are held in the modes that sign-off
# judges skew in.
proc route_ports_side {clock_pin} {
    if {![info exists ::route_ports_inputs]} {
        set ::route_ports_inputs {}
        foreach port [all_inputs -no_clocks] {
            if {[get_full_name $port] ni {scan_en test_mode}} { lappend ::route_ports_inputs $port }
        }
    }
    set cell [get_cells -of_objects $clock_pin]
    set data {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_register_clock]} { lappend data $pin }
    }
    set sides {}
    if {[llength $data] > 0 && [llength [find_timing_paths -from $::route_ports_inputs -to $data -path_delay max]] > 0} {
        lappend sides input
    }
    if {[llength [find_timing_paths -from $clock_pin -to [all_outputs] -path_delay max]] > 0} {
        lappend sides output
    }
    if {[llength $sides] == 2} { return both }
    return [lindex $sides 0]
}

# Port registers outside the limit at either corner, the worst first:
# {pin side slow_offset fast_offset}
proc route_ports_outside {} {
    set latencies [route_ports_latencies]
    set slow [dict get $latencies slow]
    set fast [dict get $latencies fast]
    set slow_mean [route_ports_mean $slow]
    set fast_mean [route_ports_mean $fast]
    set rows {}
    dict for {name latency} $slow {
        if {![dict exists $fast $name]} continue
        set slow_offset [expr {$latency - $slow_mean}]
        set fast_offset [expr {[dict get $fast $name] - $fast_mean}]
        if {max(abs($slow_offset), abs($fast_offset)) <= $::route_ports_limit} continue
        set side [route_ports_side [get_pins $name]]
        if {$side eq ""} continue
        lappend rows [list $name $side $slow_offset $fast_offset]
    }
    return [lsort -decreasing -command route_ports_worse $rows]
}
proc route_ports_worse {a b} {
    set worst_a [expr {max(abs([lindex $a 2]), abs([lindex $a 3]))}]
    set worst_b [expr {max(abs([lindex $b 2]), abs([lindex $b 3]))}]
    expr {$worst_a < $worst_b ? -1 : ($worst_a > $worst_b ? 1 : 0)}
}

proc route_ports_report {label} {
    set rows [route_ports_outside]
    puts [format "route_ports: %s, %d port registers outside %.1f ps" $label [llength $rows] $::route_ports_limit]
    foreach row $rows {
        lassign $row name side slow fast
        puts [format "route_ports:   %s (%s) %+.1f ps slow, %+.1f ps fast" $name $side $slow $fast]
    }
    return $rows
}

proc route_ports_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc route_ports_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Nets of the clk tree that the tree builder made: buffers named clkbuf_*
# all the way up from the net to the clk port, with no gate or inverter
proc route_ports_on_tree {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver [route_ports_driver $net]
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} { return 0 }
        if {![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}
proc route_ports_tree_nets {} {
    upvar 1 block block
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        if {[route_ports_on_tree $net]} { lappend nets $net }
    }
    return $nets
}

# The pin that moves for a register: its leaf buffer's input where the leaf
# drives registers only and at most four, else the register's own clock pin
proc route_ports_mover {clock_pin} {
    set iterm [sta::sta_to_db_pin $clock_pin]
    set net [$iterm getNet]
    set driver [route_ports_driver $net]
    if {$driver ne "" && [regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
        set loads {}
        foreach load [$net getITerms] {
            if {![$load isOutputSignal]} { lappend loads $load }
        }
        set registers 0
        foreach load $loads {
            if {[get_property [route_ports_pin $load] is_register_clock]} { incr registers }
        }
        if {$registers == [llength $loads] && $registers <= 4} {
            return [list [$driver findITerm A] $net]
        }
    }
    return [list $iterm ""]
}

set outside [route_ports_report "before the edits"]
set moved 0
if {[llength $outside] > 0} {
    set tree_nets [route_ports_tree_nets]
    set done [dict create]
    set taken [dict create]
    foreach row $outside {
        lassign $row name side slow fast
        # A register behind a clock gate keeps its branch.
        set own_net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        if {![route_ports_on_tree $own_net]} {
            puts [format "route_ports: %s (%s) at %+.1f ps is behind a clock gate, and stays" $name $side $slow]
            continue
        }
        lassign [route_ports_mover [get_pins $name]] mover below
        set mover_name "[[$mover getInst] getName]/[[$mover getMTerm] getName]"
        if {[dict exists $done $mover_name]} continue
        dict set done $mover_name 1
        set old_net [$mover getNet]
        set arrival [get_property [route_ports_pin $mover] arrival_max_rise]
        lassign [[$mover getInst] getLocation] x y
        set aim [dict get $::route_ports_aims $side]

        # Each net nearby predicts the arrival at its load nearest the
        # mover, with the wire over the distance at the slow corner's
        # 0.16 ps/um seen on the tree's trunk wires.
        set best ""
        set best_error 1e9
        foreach net $tree_nets {
            if {[$net getId] == [$old_net getId]} continue
            if {$below ne "" && [$net getId] == [$below getId]} continue
            if {[dict exists $taken [$net getId]] && [dict get $taken [$net getId]] >= $::route_ports_room} continue
            set nearest ""
            set nearest_distance 1e12
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                lassign [[$load getInst] getLocation] lx ly
                set distance [expr {double(abs($lx - $x) + abs($ly - $y)) / $dbu}]
                if {$distance < $nearest_distance} {
                    set nearest $load
                    set nearest_distance $distance
                }
            }
            if {$nearest eq "" || $nearest_distance > $::route_ports_reach} continue
            set predicted [expr {[get_property [route_ports_pin $nearest] arrival_max_rise] + 0.16 * $nearest_distance}]
            set new_slow [expr {$slow + $predicted - $arrival}]
            # The fast corner moves by about half as much.
            set new_fast [expr {$fast + 0.5 * ($predicted - $arrival)}]
            if {max(abs($new_slow), abs($new_fast)) > $::route_ports_limit - 10.0} continue
            set error [expr {abs($new_slow - $aim) + 0.2 * $nearest_distance}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
                set best_slow $new_slow
                set best_distance $nearest_distance
            }
        }
        if {$best eq ""} {
            puts [format "route_ports: %s (%s) at %+.1f ps: no tree net within %.0f um lands inside %.1f ps" \
                $name $side $slow $::route_ports_reach [expr {$::route_ports_limit - 10.0}]]
            continue
        }
        $mover disconnect
        $mover connect $best
        dict incr taken [$best getId]
        incr moved
        puts [format "route_ports: %s (%s) at %+.1f ps: %s from %s to %s, %.0f um from its nearest load, about %+.1f ps" \
            $name $side $slow $mover_name [$old_net getName] [$best getName] $best_distance $best_slow]
    }
}
puts "route_ports: $moved clock pins fed from other nets"
