# Grid trial: a routed top with its supply grid built again by the top's
# grid scripts, under the strap settings in the environment
# (CORE_STRAP_WIDTH and the like, see pdn.tcl). The signal wires stay, so
# the result serves the static drop alone and is not a layout.
read_db $::env(ODB)
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ir_regrid.tcl: no net $name" }
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
source $::env(FLOW_DIR)/csched/pdn.tcl
pdngen
source $::env(FLOW_DIR)/csched/pdn_west.tcl
write_def $::env(OUT)
