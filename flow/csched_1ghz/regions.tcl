# Placement regions of release 2.0: release 1.0's, and each suspend port's
# skid buffer over its own slice in the north channel. Each port's head
# target now feeds eight arbiter copies along the strip, which drew the
# registers away from their pins (283 um in run W2); the send register
# stays free.

source $::env(FLOW_DIR)/csched/regions.tcl

foreach port {0 1 2 3} {
    set left [dict get $places slice_x$port]
    region port$port [list $left $slice_top [expr {$left + $slice_width}] $core_top] \
        "^u_port$port\\.(?!send_q)"
}
