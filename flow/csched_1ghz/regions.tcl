# Placement regions of release 2.0: release 1.0's, and each suspend port's
# skid control registers in the north channel beside the pins that feed
# them. Each port's head target feeds eight arbiter copies along the strip,
# which drew the registers up to 300 um from their pins (runs W2, W8). A
# region keeps other cells out, so each is two rows along the top edge: one
# over the whole skid buffer overflowed global routing (run W3), and so did
# one over each port's span of the channel (W9) and a block of 12 um beside
# the pins (W10).

source $::env(FLOW_DIR)/csched/regions.tcl

set region_width 40.0
set region_rows 2
foreach port {0 1 2 3} {
    set xs {}
    foreach name [list susp${port}_valid susp${port}_data\[144\] susp${port}_data\[145\]] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "regions.tcl: no pin $name"
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    set middle [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set left [expr {max($core_left, $middle - $region_width / 2)}]
    set right [expr {min($core_right, $left + $region_width)}]
    region port$port [list $left [expr {$core_top - $region_rows * 0.27}] $right $core_top] \
        "^u_port$port\\.(head_target_q|spare_target_q|room_q|enable_q|read_q|write_q|accepted_q|dropped_q)"
}
