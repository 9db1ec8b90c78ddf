# Top outline: the west region, four slices in a row with their channels,
# and the east strip, between a north and a south channel

source $::env(FLOW_DIR)/csched/strip.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Cell area of the top's own logic, flops at their scan twins' size
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} continue
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set slice [slice_master]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set core_height [expr {$::south_channel + $slice_height + $::north_channel}]

# The west region takes the launch queue columns and, at 50% density, 60%
# of the top's cells, but its logic columns are never narrower than the
# supply needs. The rest sit in the channels and the east strip.
set logic_width [expr {0.6 * $cell_area / 0.5 / $core_height / 4}]
set logic_width [expr {max($logic_width, $::min_logic_width)}]
set west_width [expr {4 * ($logic_width + [queue_column_width])}]
set west_width [expr {ceil($west_width / $::step) * $::step}]

# Release 2.0 keeps 1.2's outline (TOP_CORE_WIDTH), and its wider slices
# take their width from the west region.
if {[info exists ::env(TOP_CORE_WIDTH)]} {
    set west_width [expr {$::env(TOP_CORE_WIDTH) - 4 * $slice_width - 3 * $::slice_channel - $::east_strip}]
    if {$west_width < 4 * [queue_column_width]} {
        error [format "outline.tcl: a core of %s um leaves the west region %.3f um, less than its queue columns" \
            $::env(TOP_CORE_WIDTH) $west_width]
    }
}
set core_width [expr {$west_width + 4 * $slice_width + 3 * $::slice_channel + $::east_strip}]
set die_width [expr {$core_width + 2 * $::margin}]
set die_height [expr {$core_height + 2 * $::margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $::margin $::margin_y \
    [expr {$::margin + $core_width}] [expr {$::margin_y + $core_height}]]
puts [format "outline: top cells %.1f um2 (scan), west region %.3f um, die %.3f x %.3f um" \
    $cell_area $west_width $die_width $die_height]
