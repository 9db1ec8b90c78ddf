# csched release 1.2 layout settings: a new layout of release 1.1's top,
# with release 1.1's slices as macros

export PLATFORM = asap7
export DESIGN_NAME = csched
export DESIGN_NICKNAME = csched
export SDC_FILE = $(PROJECT_DIR)/constraints/csched.sdc
export CSCHED_SDC = $(SDC_FILE)

# Libraries: slow corner, RVT for flops and clock buffers, LVT for speed.
# The slices are release 1.1's routed slices. The tree builder reads a copy
# of their slow view with the longest clock path at the registers' mean
# latency.
ECO_SLICE_DIR = $(PROJECT_DIR)/build/eco1/csched_slice
SLICE_VIEWS = $(ECO_SLICE_DIR)/views
SLICE_AIM = $(PROJECT_DIR)/build/flow/csched_v12/slice
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(SLICE_VIEWS)/csched_slice.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(SLICE_AIM)/csched_slice_slow_cts.lib
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/csched/parasitics.tcl

# Floorplan: release 1.1's outline, pins and grid
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/csched/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/csched/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/csched/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/csched/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/csched/pdn_west.tcl

# Routing layers; M8 and M9 carry only power
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/csched/fastroute.tcl

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/csched/regions.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/common/dont_use.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/csched/scan_chains.tcl

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_AIM)/csched_slice_slow_cts.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/csched_slice_fast.lib
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Hold repair may take the kit's delay cells, which the flow's list bars
# everywhere else
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R \
                    HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Clock tree
export SRAM_MASTERS = fakeram7_128x64 fakeregfile_64x64
export PRE_CTS_TCL = $(FLOW_DIR)/common/cts_detach.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_repair.tcl
export CTS_REPAIR_SETUP_ONLY = 1
export CTS_EDITS_TCL = $(FLOW_DIR)/csched/cts_ports.tcl
export PORT_EARLY_FEEDS = 1
export SUSPEND_DELAY_CELLS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -repair_clock_nets -max_skew 25

# Global routing
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/csched/grt_repair.tcl

# Hold repair on the routed design alone, and setup again, with margins
# over the floors that the top keeps at sign-off (30 and 10 ps)
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/csched/route_eco.tcl
export PORT_DELAY_CELLS = 1
export ROUTE_SETUP_MARGIN = 35
export ROUTE_HOLD_MARGIN = 20
export ROUTE_HOLD_TCL = $(PROJECT_DIR)/tools/hooks/route_hold.tcl

# Final netlist and parasitics with one name for each net
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/common/port_names.tcl

# Stream: release 1.1's slice GDS goes in
export ADDITIONAL_GDS = $(ECO_SLICE_DIR)/final/final.gds
export GDS_ALLOW_EMPTY = fake.*
