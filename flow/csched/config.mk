# csched layout settings

export PLATFORM = asap7
export DESIGN_NAME = csched
export DESIGN_NICKNAME = csched
export SDC_FILE = $(PROJECT_DIR)/constraints/csched.sdc
export CSCHED_SDC = $(SDC_FILE)

# Libraries: slow corner, RVT for flops and clock buffers, LVT for speed.
# The slices come as views of the placed slice.
SLICE_VIEWS = $(PROJECT_DIR)/build/flow/csched_slice/abstract
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(SLICE_VIEWS)/csched_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(SLICE_VIEWS)/csched_slice_slow.lib
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/parasitics.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/csched/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/csched/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/csched/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/csched/pdn.tcl

# Routing layers; M8 and M9 carry only power
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/csched/regions.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/common/dont_use.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/csched/scan_chains.tcl
