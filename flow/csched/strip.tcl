# Strip geometry shared by the outline, pins, macros and grid

# The margins and the slice pitch are multiples of 0.432 um in x and 2.16 um
# in y, the common steps of the M4 and M5 tracks (0.048) with the sites
# (0.054) and rows (0.27), so the slices' pins stay on the top's tracks.
# The north channel sets no slice position, so it takes the 9.72 um that
# the rows allow. Every channel, margin included, stays under 10 um. The rows reach the
# north and south edges, because the west region needs the whole height for
# the descriptor table and a queue column.
set ::margin 0.864
set ::margin_y 0.0
set ::step 0.432
set ::south_channel 8.64
set ::north_channel 9.72
set ::slice_channel 9.72
set ::east_strip 8.64
set ::keepout 1.08
# The launch queue's logic columns are 26 um wide on average. The queue's
# SRAMs draw most of the top's own power, and with 8 um columns (a west
# region of 74 um) they dropped the supply 4.0% below bumps 50 um apart.
# At 26 um they spread over three bump columns.
set ::min_logic_width 26.0

proc slice_master {} {
    set master [[ord::get_db] findMaster csched_slice]
    if {$master eq "NULL"} {
        error "strip.tcl: no csched_slice view is loaded"
    }
    return $master
}

proc queue_column_width {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster fakeregfile_64x64]
    expr {double([$master getWidth]) / $dbu + 2 * $::keepout}
}

# Places, in um, once the die exists
proc strip_places {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set slice [slice_master]
    set slice_width [expr {double([$slice getWidth]) / $dbu}]
    set places [dict create]
    dict set places core_left [expr {double([$core xMin]) / $dbu}]
    dict set places core_right [expr {double([$core xMax]) / $dbu}]
    dict set places core_bottom [expr {double([$core yMin]) / $dbu}]
    dict set places core_top [expr {double([$core yMax]) / $dbu}]
    set first [expr {[dict get $places core_right] - $::east_strip - 4 * $slice_width - 3 * $::slice_channel}]
    dict set places west_right $first
    dict set places slice_y [expr {[dict get $places core_bottom] + $::south_channel}]
    for {set index 0} {$index < 4} {incr index} {
        dict set places slice_x$index [expr {$first + $index * ($slice_width + $::slice_channel)}]
    }
    dict set places slice_width $slice_width
    dict set places slice_height [expr {double([$slice getHeight]) / $dbu}]
    return $places
}
