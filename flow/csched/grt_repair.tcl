# Setup and hold repair on the global routes, without the design repair

# The top's long wires are timed here on their routed layers for the first
# time, and the worst of them, from a port head at one end of the strip to
# a slice at the other, lose up to 200 ps against the placement estimate.
# Hold waits for the routed design. The clock wires on their global routes
# read about 50 ps later at FF than both the placement estimate and the
# extracted routes (T27), and hold repair here padded thousands of paths
# that had over 100 ps in hand after routing.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt

estimate_parasitics -global_routing
puts "grt_repair: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
