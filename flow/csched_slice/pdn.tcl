# Slice power grid: M1 and M2 rails, M5 straps as the supply pins

source $::env(FLOW_DIR)/csched_slice/grid.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::strap_width -spacing $::strap_spacing \
    -pitch $::strap_pitch -offset $::strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins are M4 bars, which the M5 straps cross
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} { lappend srams [$master getName] }
}
define_pdn_grid -macro -cells [lsort -unique $srams] -name sram -voltage_domains CORE \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
