# SRAM placement in the slice

source $::env(FLOW_DIR)/csched_slice/columns.tcl

# The west state SRAM is mirrored, so that both face the data column.
lassign $state_srams west_state east_state
place_macro -macro_name [$west_state getName] -location [list $west_state_x $sram_y] -orientation MY
place_macro -macro_name [$east_state getName] -location [list $east_state_x $sram_y] -orientation R0

# Link SRAMs stacked at the east edge, pins west towards the walker column.
# Twenty M4 tracks between them let the router reach the pins next to the
# seam, which abutting SRAMs hem in.
lassign $link_srams upper_link lower_link
set seam 0.96
place_macro -macro_name [$lower_link getName] -location [list $link_x $sram_y] -orientation R0
place_macro -macro_name [$upper_link getName] -location [list $link_x [expr {$sram_y + $link_height + $seam}]] -orientation R0

foreach inst [concat $state_srams $link_srams] {
    $inst setPlacementStatus FIRM
}
