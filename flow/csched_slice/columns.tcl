# Slice columns, west to east: state SRAM, data column, state SRAM, walker
# column, link SRAM stack. Every SRAM has its pins on one vertical edge. The
# two state SRAMs face the data column, and the link SRAMs face the walker
# column, so the record values never cross an SRAM.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# SRAMs by master
set state_srams {}
set link_srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend state_srams $inst }
        fakeram7_256x32 { lappend link_srams $inst }
    }
}
set state_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $state_srams]
set link_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $link_srams]
if {[llength $state_srams] != 2 || [llength $link_srams] != 2} {
    error "columns.tcl: expected 2 state and 2 link SRAMs, found [llength $state_srams] and [llength $link_srams]"
}
set state_width [expr {double([[[lindex $state_srams 0] getMaster] getWidth]) / $dbu}]
set state_height [expr {double([[[lindex $state_srams 0] getMaster] getHeight]) / $dbu}]
set link_width [expr {double([[[lindex $link_srams 0] getMaster] getWidth]) / $dbu}]
set link_height [expr {double([[[lindex $link_srams 0] getMaster] getHeight]) / $dbu}]

# Keep-out around every SRAM. The rows stop this far from it, which leaves
# the M4 pins room for hold buffers right beside them.
set keepout 1.08

# The data column holds only the record values on their way in and out
# (about a tenth of the cells), and the walker column the rest: the pop
# walker, the bank steering, the free-record bitmap and the per-ID table.
set logic_width [expr {$core_right - $core_left - 2 * $state_width - $link_width - 6 * $keepout}]
set data_width [expr {0.25 * $logic_width}]
set site 0.054
set data_width [expr {round($data_width / $site) * $site}]

set west_state_x [expr {$core_left + $keepout}]
set data_left [expr {$west_state_x + $state_width + $keepout}]
set data_right [expr {$data_left + $data_width}]
set east_state_x [expr {$data_right + $keepout}]
set walker_left [expr {$east_state_x + $state_width + $keepout}]
set link_x [expr {$core_right - $keepout - $link_width}]
set walker_right [expr {$link_x - $keepout}]

# SRAMs centred in the rows, on the row grid
set row 0.27
set sram_y [expr {$core_bottom + round(($core_top - $core_bottom - $state_height) / 2 / $row) * $row}]
