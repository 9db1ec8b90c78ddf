# Slice outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Cell and SRAM area, with every flop counted at its scan twin's size
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# 336 rows (90.72 um) hold the 84 um SRAMs with a keep-out and two rows of
# logic above and below them. Taps add about 1% of the core.
set row_height 0.27
set site_width 0.054
set rows 336
set margin 0.54
set utilization $::env(SLICE_UTILIZATION)
set core_height [expr {$rows * $row_height}]
set core_width [expr {($cell_area + $sram_area) / (($utilization - 0.01) * $core_height)}]
set core_width [expr {ceil($core_width / (40 * $site_width)) * 40 * $site_width}]

# A release that must drop into an earlier top keeps that top's slice width.
if {[info exists ::env(SLICE_CORE_WIDTH)]} {
    set core_width $::env(SLICE_CORE_WIDTH)
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "outline: cells %.1f um2 (scan), SRAMs %.1f um2, core %.3f x %.3f um" \
    $cell_area $sram_area $core_width $core_height]
