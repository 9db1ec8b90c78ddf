# Placement regions of release 2.0: release 1.0's, and each suspend port's
# skid control registers over its own slice in the north channel. Each
# port's head target feeds eight arbiter copies along the strip, which drew
# the registers up to 300 um from their pins (runs W2, W8). The record
# entries stay free, since a region over the whole skid buffer overflowed
# global routing (run W3).

source $::env(FLOW_DIR)/csched/regions.tcl

foreach port {0 1 2 3} {
    set left [dict get $places slice_x$port]
    region port$port [list $left $slice_top [expr {$left + $slice_width}] $core_top] \
        "^u_port$port\\.(head_target_q|spare_target_q|room_q|enable_q|read_q|write_q|accepted_q|dropped_q)"
}
