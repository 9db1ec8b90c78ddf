# Placement regions for the units that the floorplan puts in the channels

source $::env(FLOW_DIR)/csched/strip.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set places [strip_places]
set core_left [dict get $places core_left]
set core_right [dict get $places core_right]
set core_top [dict get $places core_top]
set slice_top [expr {[dict get $places slice_y] + [dict get $places slice_height]}]
set slice_width [dict get $places slice_width]
set middle [expr {($slice_top + $::keepout + $core_top) / 2}]

proc region {name box pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set members 0
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "regions.tcl: nothing matches $pattern"
    }
    puts "region $name: $members cells"
}

# Taps in the lower half of the north channel, each above its own slice
for {set index 0} {$index < 4} {incr index} {
    set x [dict get $places slice_x$index]
    region tap$index [list $x [expr {$slice_top + $::keepout}] [expr {$x + $slice_width}] $middle] \
        "^u_tap$index\\."
}

# Suspend ports in the upper half, each under its own quarter of the pins
set quarter [expr {($core_right - $core_left) / 4}]
for {set index 0} {$index < 4} {incr index} {
    set x [expr {$core_left + $index * $quarter}]
    region port$index [list $x $middle [expr {$x + $quarter}] $core_top] "^u_port$index\\."
}

# Bus slave and TAP in the east strip, next to their pins
set east_left [expr {[dict get $places slice_x3] + $slice_width + $::keepout}]
region east [list $east_left [dict get $places core_bottom] $core_right $core_top] \
    {^u_control\.u_(ahb|tap)\.}

# Register file in the south channel at the middle of the strip, between
# the bus slave in the east, the descriptor table in the west and the
# control pins on the slices' south edges
set south_left [expr {[dict get $places slice_x1] + $slice_width / 2}]
set south_right [expr {[dict get $places slice_x2] + $slice_width / 2}]
region registers [list $south_left [dict get $places core_bottom] $south_right \
    [expr {[dict get $places slice_y] - $::keepout}]] {^u_control\.u_regs\.}
