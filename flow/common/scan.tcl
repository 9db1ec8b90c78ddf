# Scan chain stitching by location, shared by both levels

# Scan flops on one clock net's tree, as {inst x y} in um
proc scan_flops {{skip_pattern ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {$skip_pattern ne "" && [regexp $skip_pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    return $flops
}

# Splits a list into count runs whose lengths differ by one at most
proc split_even {items count} {
    set total [llength $items]
    set runs {}
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set end [expr {($index + 1) * $total / $count}]
        lappend runs [lrange $items $start [expr {$end - 1}]]
        set start $end
    }
    return $runs
}

# Links the flops in order from the net first_net. Returns the net of the
# last flop's output.
proc link_chain {first_net flops} {
    set net $first_net
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
            [$flop findITerm QN] connect $net
        }
    }
    return $net
}

# A lockup latch behind the net, transparent while the clock is low, placed
# at the given flop. Returns the latch's output net.
proc lockup_latch {name net clock_net near} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $clock_net
    set out [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $out
    lassign [$near getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $out
}

# Drives an output port from a net through the buffer that the flow put at
# the port, or through a new one, and removes a tie cell left without loads.
# Every port that switches needs a buffer of its own.
proc drive_port {port_name net} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set port_net [$port getNet]
    set buffer ""
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
    }
    if {$buffer ne ""} {
        set input [$buffer findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set old $port_net
        if {$old ne "NULL"} {
            $port disconnect
        }
        set stem [regsub -all {[][]} $port_name _]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "${stem}buffer"]
        set port_net [odb::dbNet_create $block "${stem}net"]
        $port connect $port_net
        [$buffer findITerm Y] connect $port_net
        [$buffer findITerm A] connect $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
            }
        }
    }
    if {$old eq "NULL" || [llength [$old getBTerms]] > 0} return
    set readers 0
    set ties {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr readers
        }
    }
    if {$readers == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
    }
}

# The clock port behind a flop, through clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input ""
        foreach name {CLK A} {
            set iterm [$driver findITerm $name]
            if {$iterm ne "NULL"} { set input $iterm; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}
