# Top power grid: M1 and M2 rails with M5 straps where the top has cells,
# M6 and M7 straps landing on the slices' M5 pins, and an M8 and M9 mesh
# under the bumps

source $::env(FLOW_DIR)/csched/strip.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
# Strap widths and spacings that release 2.0's grid trials set (make
# ir-trial-1ghz); unset, they are release 1.x's
proc grid_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set die_height [expr {double([$die dy]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]

# Bumps at 50 um over the whole outline, VDD and VSS alternating.
# M8 and M9 carry only power, so they are a dense mesh: pairs of 1.6 um
# straps 5.2 um apart, 1.0 um from each other as the rule for wide metal asks,
# which covers 62% of each layer. Sign-off reads M9 at 0.4 ohm a square,
# and one 1.6 um strap under each bump dropped 21%.
set bump_pitch 50.0
set bump_size 16.0
# The package sets where the array falls on the block. We assume its first
# column a quarter pitch from the west edge, and the rows centred, which
# integration must keep. On a trial layout at full rate, first columns at
# 12.5, 17.5, 22.5 and 27.5 um dropped 2.12%, 2.19%, 2.23% and 2.31% at
# worst, and rows 5 um off centre up to 2.28%.
set first_x [expr {$bump_pitch / 4}]
set columns [expr {int(floor(($die_width - $first_x) / $bump_pitch)) + 1}]
set rows [expr {max(1, int(floor($die_height / $bump_pitch)))}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch 5.2
set mesh_offset 0.8

# Cell rows and the straps above them
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
# M6 and M7 are the only signal layers over the slices. At 10.8 um their
# straps left the slices' pins 2.3% below the bumps, so they stand 5.4 um
# apart, which the routes over the slices can spare.
set core_width [grid_setting CORE_STRAP_WIDTH 0.288]
set core_spacing [grid_setting CORE_STRAP_SPACING 0.096]
add_pdn_stripe -grid core -layer M6 -width $core_width -spacing $core_spacing -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width $core_width -spacing $core_spacing -pitch 5.4 -offset 2.16
# West region: a second set of M6 and M7 straps, as wide as the SRAM
# grid's, between the core's. At the package's worst bump phase the launch
# queue's drop was nine tenths lateral, in the M8 and M9 mesh from bumps
# 55 um away, so M6 and M7 (as resistive as M8 and M9) carry part of it.
# The M7 straps stop at the region's east edge, and the M6 straps are cut
# back to it once the grid is built (pdn_west.tcl).
set west_right [dict get [strip_places] west_right]
set west_width [grid_setting WEST_STRAP_WIDTH 0.576]
set west_spacing [grid_setting WEST_STRAP_SPACING $west_width]
set west_straps [expr {int(floor(($west_right - $core_left - 4.86 - 2 * $west_width - $west_width) / 5.4)) + 1}]
add_pdn_stripe -grid core -layer M6 -width $west_width -spacing $west_spacing -pitch 5.4 -offset 3.78
add_pdn_stripe -grid core -layer M7 -width $west_width -spacing $west_spacing -pitch 5.4 -offset 4.86 \
    -number_of_straps $west_straps
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their supply pins are M5 straps, which the M6 straps cross
define_pdn_grid -macro -cells csched_slice -name slices -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M6}

# SRAMs: M4 supply bars, crossed by M5 straps of their own
# Its halo is 0.54 um above and below, half the rows' cut, so that the
# core's M5 straps reach the last rail before the rows end. With 1.08 um that
# rail had no via up across the width of a column.
define_pdn_grid -macro -cells {fakeram7_128x64 fakeregfile_64x64} -name srams \
    -voltage_domains CORE -halo {1.08 0.54 1.08 0.54}
# Twice as dense as the core's, since at full rate the register files' own
# M4 bars and the vias onto them held a fifth of the drop.
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# The launch queue's columns dropped 54 mV with only the core grid's M6 and
# M7 above them, so they get wide straps of their own on both layers.
set sram_width [grid_setting SRAM_STRAP_WIDTH 0.576]
set sram_spacing [grid_setting SRAM_STRAP_SPACING 0.576]
add_pdn_stripe -grid srams -layer M6 -width $sram_width -spacing $sram_spacing -pitch 2.7 -offset 1.08
add_pdn_stripe -grid srams -layer M7 -width $sram_width -spacing $sram_spacing -pitch 2.7 -offset 1.08
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}

# Sign-off feed points: four points along every M9 strap of the bump's net
# that runs under the bump. The grid lays each pair ground first, so VSS
# straps are centred at the offset and VDD straps one strap and gap east.
set sources [dict create VDD {} VSS {}]
set core_right [expr {double([$core xMax]) / $dbu}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$first_x + $column * $bump_pitch}]
        set y [expr {$first_y + $row * $bump_pitch}]
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set shift [expr {$net eq "VSS" ? 0.0 : $mesh_width + $mesh_spacing}]
        for {set strap_x [expr {$core_left + $mesh_offset + $shift}]} {$strap_x < $core_right} \
            {set strap_x [expr {$strap_x + $mesh_pitch}]} {
            if {abs($strap_x - $x) > ($bump_size - $mesh_width) / 2} continue
            foreach dy {-6.0 -2.0 2.0 6.0} {
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
            }
        }
    }
}
file mkdir $::env(OBJECTS_DIR)
set out [open $::env(OBJECTS_DIR)/power_sources.toml w]
puts $out "# Bumps at 50 um, four feed points on each M9 strap of its net under each"
foreach net {VDD VSS} {
    puts $out "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $out
