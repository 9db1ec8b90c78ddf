# csched layout settings

export PLATFORM = asap7
export DESIGN_NAME = csched
export DESIGN_NICKNAME = csched
export SDC_FILE = $(PROJECT_DIR)/constraints/csched.sdc
export CSCHED_SDC = $(SDC_FILE)

# Libraries: slow corner, RVT for flops and clock buffers, LVT for speed.
# The slices come as views of the routed slice.
SLICE_VIEWS = $(PROJECT_DIR)/build/flow/csched_slice/views
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(SLICE_VIEWS)/csched_slice.lef
# The slow view's copy with its longest clock path at the registers' mean
# latency, so that the tree builder aims the top's registers at the slices'
# registers
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(SLICE_VIEWS)/csched_slice_slow_cts.lib
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/csched/parasitics.tcl

# Floorplan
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

# Corners: the slow one for setup, the fast one for hold, each with the
# slice's own view. The SRAM views are typical only and stand in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/csched_slice_slow_cts.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/csched_slice_fast.lib
export SETUP_SLACK_MARGIN = 10
# Hold repair keeps 10 ps in hand. Input port registers are clocked before
# the mean arrival and output port registers after it, so their 0 ps
# minimum budgets no longer need a wider margin, and the repair on the
# routed design mends what routing takes.
export HOLD_SLACK_MARGIN = 10

# Clock tree. The tree builder aims the top's leaves at the slices'
# registers, at their mean latency. The SRAM clock pins leave the
# net while the tree is built and then get a leaf buffer each, and timing is
# repaired in the hook against the built tree. Port registers that the tree
# clocks far from the mean then move to a nearer leaf.
export SRAM_MASTERS = fakeram7_128x64 fakeregfile_64x64
export PRE_CTS_TCL = $(FLOW_DIR)/common/cts_detach.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_repair.tcl
export CTS_EDITS_TCL = $(FLOW_DIR)/csched/cts_ports.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -repair_clock_nets -max_skew 25

# Global routing. The flow's repair after it buffered every long wire over
# the slices against coupling, which no limit asks for (25,085 buffers in
# 20,996 nets), and overflowed the channels. Timing is repaired on the
# global routes by the hook, with hold.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/csched/grt_repair.tcl

# Hold repair on the routed design, from extracted parasitics
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/csched/route_eco.tcl

# Final netlist and parasitics with one name for each net
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/common/port_names.tcl

# Stream: the slices' own GDS goes in, and the fakerams have no layout.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/csched_slice/final/final.gds
export GDS_ALLOW_EMPTY = fake.*
