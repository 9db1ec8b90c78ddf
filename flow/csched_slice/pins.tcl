# Slice pins by prefix

source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/csched_slice/columns.tcl
source $::env(FLOW_DIR)/csched_slice/grid.tcl

set data_column [list [list $data_left $data_right]]
set walker_column [list [list $walker_left $walker_right]]
set straps [strap_keepouts]
set middle [expr {($core_left + $core_right) / 2}]

# Bits low to high of a record bus, the 128 value bits or the rest
proc record_bits {bus values} {
    set bits {}
    for {set bit 0} {$bit < 144} {incr bit} {
        if {($bit < 128) == $values} { lappend bits "$bus\[$bit\]" }
    }
    return $bits
}

# North: clock and reset at the middle, record values over the data column,
# and the rest of the push port and hold over the walker column
place_edge_pins {clk rst_n} north M5 [list [list [expr {$middle - 1}] [expr {$middle + 1}]]] $straps
place_edge_pins [record_bits push_data 1] north M5 $data_column $straps
place_edge_pins [concat [ports_matching {push_valid push_id*}] [record_bits push_data 0] hold] \
    north M5 $walker_column $straps

# South: popped values over the data column, then the rest of the pop port,
# credit, control, status, BIST and test control over the walker column
place_edge_pins [record_bits pop_data 1] south M5 $data_column $straps
place_edge_pins [concat [ports_matching {pop_valid pop_first pop_last pop_id* pop_size*}] [record_bits pop_data 0] \
    [ports_matching {credit cfg_* stat_* mbist_* scan_en test_mode}]] south M5 $walker_column $straps

# Scan enters on the east edge and leaves on the west edge, in the logic
# rows above the SRAMs
set above [list [list [expr {$sram_y + $state_height + $keepout}] $core_top]]
place_edge_pins [ports_matching {scan_in*}] east M4 $above
place_edge_pins [ports_matching {scan_out*}] west M4 $above
