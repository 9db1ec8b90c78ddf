# Eight slice chains, each one band of rows stitched from east to west

source $::env(FLOW_DIR)/common/scan.tcl

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Equal bands of flops by height, the lowest band on chain 0
set bands [split_even [lsort -real -index 2 [scan_flops]] 8]

for {set chain 0} {$chain < 8} {incr chain} {
    set band [lsort -real -decreasing -index 1 [lindex $bands $chain]]
    set flops [lmap entry $band {lindex $entry 0}]
    set first [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last [link_chain $first $flops]

    # The chain leaves for another partition, so a lockup latch ends it.
    set out [lockup_latch "scan_lockup_$chain" $last $clock_net [lindex $flops end]]
    drive_port "scan_out\[$chain\]" $out
    puts "scan chain $chain: [llength $flops] flops"
}

# The lockup latches are new instances, so their supply pins join the grid here.
global_connect
