# SLVT at the ends that still miss setup on the routed top, after the setup
# repair and ahead of hold repair, so that hold repair sees the faster cells.
# Only cells on a failing path change, to their SLVT twin of the same
# footprint, and a round ends when no failing path has a cell left to swap.

set slvt_margin $::env(SLVT_SETUP_MARGIN)
set slvt_rounds 6
set swapped_total 0

proc slvt_twin {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_[RL]$} $master_name -> base]} {
        return ""
    }
    set twin [[ord::get_db] findMaster "${base}_ASAP7_75t_SL"]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}

for {set round 1} {$round <= $slvt_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $slvt_margin]
    set names {}
    foreach end $ends {
        foreach point [get_property $end points] {
            if {[catch {get_property $point pin} pin]} continue
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_sequential] || [get_property $cell is_macro]} continue
            dict set names [get_full_name $cell] 1
        }
    }
    set swapped 0
    foreach name [dict keys $names] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set twin [slvt_twin [$master getName]]
        if {$twin eq ""} continue
        $inst swapMaster $twin
        incr swapped
    }
    incr swapped_total $swapped
    puts "slvt_swap: round $round, [llength $ends] ends under $slvt_margin ps, $swapped cells to SLVT"
    if {$swapped == 0} {
        break
    }
}
puts "slvt_swap: $swapped_total cells to SLVT"
report_worst_slack -max -digits 1
