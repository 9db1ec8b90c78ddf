# csched_slice layout settings

export PLATFORM = asap7
export DESIGN_NAME = csched_slice
export DESIGN_NICKNAME = csched_slice
export SDC_FILE = $(PROJECT_DIR)/constraints/csched_slice.sdc
export CSCHED_SDC = $(SDC_FILE)

# Libraries: slow corner, RVT for flops and clock buffers, LVT for speed
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/parasitics.tcl

# Floorplan: cells, taps and SRAMs fill this share of the core
export SLICE_UTILIZATION = 0.53
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/csched_slice/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/csched_slice/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/csched_slice/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/csched_slice/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/csched_slice/scan_chains.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/common/dont_use.tcl

# Corners: the slow one for setup, the fast one for hold. The SRAM views
# are typical only and stand in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Clock tree. The SRAM clock pins leave the net while the tree is built and
# then get a leaf buffer each, fed like the nearest register leaf. Timing is
# repaired in the hook, after the constraints are read again against the
# built tree.
export SRAM_MASTERS = fakeram_256x128 fakeram7_256x32
export PRE_CTS_TCL = $(FLOW_DIR)/common/cts_detach.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -repair_clock_nets -max_skew 25
