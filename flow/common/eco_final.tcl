# Release 1.1 ECO: the routed database's DEF, netlist and parasitics

read_db $::env(DB)
write_def $::env(DEF)

# Taps, decaps and fill have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog $::env(NETLIST) -remove_cells $physical

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
