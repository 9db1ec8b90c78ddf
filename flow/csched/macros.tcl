# Slices and SRAMs of the top

source $::env(FLOW_DIR)/csched/strip.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set places [strip_places]

# Macros by master
set slices {}
set queues [dict create]
set tables {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        csched_slice { lappend slices $inst }
        fakeram7_128x64 { lappend tables $inst }
        fakeregfile_64x64 {
            if {![regexp {_g(\d+)_(\d+)} [$inst getName] -> group entry]} {
                error "macros.tcl: no lane group in [$inst getName]"
            }
            dict set queues $group $entry $inst
        }
    }
}
if {[llength $slices] != 4 || [llength $tables] != 1 || [dict size $queues] != 4} {
    error "macros.tcl: expected 4 slices, 1 descriptor table and 4 queue groups"
}

# Slices west to east, all unmirrored so that every slice keeps its pin edges
set index 0
foreach slice [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices] {
    place_macro -macro_name [$slice getName] \
        -location [list [dict get $places slice_x$index] [dict get $places slice_y]] -orientation R0
    incr index
}

# Launch queue: one column per lane group, each with a logic column to its
# west that faces the SRAM pins. Group 0 is westmost, next to the launch
# pins. Its logic column is wider and holds the descriptor table, because
# at the package's worst bump phase the westmost stack is fed from the east
# alone, and it dropped the supply most (2.61% in T29, against 1.66% for the
# stacks east of it). Every stack is centred on the height, between the bump
# rows.
set core_left [dict get $places core_left]
set core_bottom [dict get $places core_bottom]
set core_top [dict get $places core_top]
set queue_width [expr {[queue_column_width] - 2 * $::keepout}]
set column_pitch [expr {([dict get $places west_right] - $core_left) / 4}]
set logic_width [expr {$column_pitch - $queue_width - 2 * $::keepout}]
set group0_extra 12.0
set logic_widths [list [expr {$logic_width + $group0_extra}]]
for {set group 1} {$group < 4} {incr group} {
    lappend logic_widths [expr {$logic_width - $group0_extra / 3}]
}
set table [lindex $tables 0]
set table_width [expr {double([[$table getMaster] getWidth]) / $dbu}]
set queue_height [expr {double([[[dict get $queues 0 0] getMaster] getHeight]) / $dbu}]
set site 0.054

set column_left $core_left
for {set group 0} {$group < 4} {incr group} {
    set group_logic [lindex $logic_widths $group]
    set x [expr {$column_left + $group_logic + $::keepout}]
    set x [expr {round($x / $site) * $site}]
    if {$group == 0} {
        # In the middle of the logic column's south end, clear of the
        # launch pins on the west edge
        set table_x [expr {$column_left + ($group_logic - $table_width) / 2}]
        set table_x [expr {round($table_x / $site) * $site}]
        place_macro -macro_name [$table getName] -location [list $table_x [expr {$core_bottom + $::keepout}]] \
            -orientation R0
    }
    # Stacked on the M4 track pitch, which place_macro keeps, four tracks
    # apart, because the SRAMs' own M4 shapes reach their top and bottom
    # edges and broke the spacing rule where they abutted.
    set stack_height [expr {3 * $queue_height + 8 * 0.048}]
    set y [expr {max($core_bottom + $::keepout, ($core_bottom + $core_top - $stack_height) / 2)}]
    set y [expr {ceil($y / 0.048) * 0.048}]
    foreach entry [lsort -integer [dict keys [dict get $queues $group]]] {
        place_macro -macro_name [[dict get $queues $group $entry] getName] -location [list $x $y] -orientation R0
        set y [expr {ceil(($y + $queue_height) / 0.048) * 0.048 + 4 * 0.048}]
    }
    set column_left [expr {$column_left + $group_logic + $queue_width + 2 * $::keepout}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        $inst setPlacementStatus FIRM
    }
}
