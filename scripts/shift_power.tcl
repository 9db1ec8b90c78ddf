# Power of a routed block from a simulation's activity
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)

# Variables left out of a prepared activity file must name no cell pin.
if {[info exists ::env(ACTIVITY_DROPPED)]} {
    set prefix $::env(SCOPE)/
    set listing [open $::env(ACTIVITY_DROPPED)]
    set checked 0
    while {[gets $listing line] >= 0} {
        lassign [split $line " "] name kind width
        if {![string is integer -strict $width]} {
            error "cannot read $::env(ACTIVITY_DROPPED): $line"
        }
        if {[string first $prefix $name] != 0} continue
        set local [string range $name [string length $prefix] end]
        set pins [get_pins -quiet [list $local]]
        if {$width > 1} {
            lappend pins {*}[get_pins -quiet [list "$local\[*\]"]]
        }
        if {[llength $pins] > 0} {
            error "the activity file lost $kind variable $name of pin [get_full_name [lindex $pins 0]]"
        }
        incr checked
    }
    close $listing
    puts "DROPPED $checked variables under the scope, none on a pin"
}

# The SPEF names its own divider, and the design's names hold dots.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

# The mode's own constraints give the clock and the ports' drivers and loads.
read_sdc $::env(SDC)

read_vcd -scope $::env(SCOPE) $::env(ACTIVITY)

# The reader needs a clock, but the power is summed without one, as in the
# sign-off's run, so that clock pins keep their simulated activity.
delete_clock [all_clocks]

# Activity origins, counted over the pins that the power sums
array set origins {}
set left [open $::env(OUT)/unannotated.txt w]
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set origin [lindex [get_property $pin activity] 2]
        incr origins($origin)
        if {$origin ne "vcd"} {
            puts $left "[get_full_name $pin] $origin"
        }
    }
}
close $left
foreach origin [lsort [array names origins]] {
    puts "ORIGIN $origin $origins($origin)"
}

# Scan inputs and the shift clock, for the window's length to be checked
# against the bench's trace and the clock period
foreach port [get_ports {scan_in* clk}] {
    puts "PORT [get_full_name $port] [get_property $port activity]"
}

# SRAMs, with the activity of their enables
set macros [get_cells -quiet -filter "ref_name =~ fake*" *]
foreach inst $macros {
    set name [get_full_name $inst]
    set enables [get_pins -quiet [list $name/ce_in $name/wen_in $name/ren_in]]
    if {[llength $enables] == 0} {
        error "no enable pin found on $name"
    }
    foreach enable $enables {
        puts "MACRO $name [get_property $inst ref_name] [get_property $enable name] [get_property $enable activity]"
    }
}

report_power -digits 6 > $::env(OUT)/power.rpt
report_power -instances $macros -digits 6 > $::env(OUT)/macros.rpt
puts "POWER DONE"
