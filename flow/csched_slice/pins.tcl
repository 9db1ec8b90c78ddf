# Slice pins by prefix

source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/csched_slice/columns.tcl
source $::env(FLOW_DIR)/csched_slice/grid.tcl

set columns [list [list $walker_left $walker_right] [list $second_left $second_right]]
set straps [strap_keepouts]
set middle [expr {($core_left + $core_right) / 2}]

# North: clock and reset at the middle, records from the tap and hold over
# both columns
place_edge_pins {clk rst_n} north M5 [list [list [expr {$middle - 1}] [expr {$middle + 1}]]] $straps
place_edge_pins [ports_matching {push_* hold}] north M5 $columns $straps

# South: pops and credit, then control, status, BIST and test control
place_edge_pins [ports_matching {pop_* credit cfg_* stat_* mbist_* scan_en test_mode}] south M5 $columns $straps

# Scan enters on the east edge and leaves on the west edge, in the logic
# rows above the SRAMs
set above [list [list [expr {$sram_y + $state_height + $keepout}] $core_top]]
place_edge_pins [ports_matching {scan_in*}] east M4 $above
place_edge_pins [ports_matching {scan_out*}] west M4 $above
