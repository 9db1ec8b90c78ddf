# csched release 1.3 layout settings: release 1.2's settings, with release
# 1.3's slices as macros

include $(FLOW_DIR)/csched_v12/config.mk

ECO_SLICE_DIR = $(PROJECT_DIR)/build/flow_v13/csched_slice
SLICE_AIM = $(SLICE_VIEWS)


# Global routing: with 1.3's slices, whose push pins take their data about
# 30 ps later than 1.1's, the repeaters of the push buses leave 47 gcell
# edges of the north channel over slices 2 and 3 short by one to six tracks
# after the router's congestion iterations. The route goes on to detailed
# routing, which must close them with no violation.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Port registers that routing leaves outside 50 ps of the mean clock
# arrival, against sign-off's 58.8 (5% of the period), are fed from other
# nets of the tree on the routed top, before its repairs. Run SO34 found
# two, on one leaf over the north channel, at +68.7 ps.
export ROUTE_PORTS_TCL = $(FLOW_DIR)/csched/route_ports.tcl
export ROUTE_PORT_LIMIT = 50
