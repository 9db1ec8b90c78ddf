# csched release 2.0 layout settings: release 1.2's settings, with release
# 2.0's slices as macros

include $(FLOW_DIR)/csched_v12/config.mk

ECO_SLICE_DIR = $(PROJECT_DIR)/build/flow_1ghz/csched_slice
SLICE_AIM = $(SLICE_VIEWS)

# Each port's skid buffer in the north channel over its own slice
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/csched_1ghz/regions.tcl

# Port registers within 20 ps of the mean clock arrival, inputs early and
# outputs late, inside sign-off's 50 ps at 1,000 ps
export PORT_WINDOWS = input {-20.0 0.0} output {0.0 20.0} both {-20.0 20.0}
export PORT_AIMS = input -10.0 output 10.0

# Delay cells only at suspend data bits with 250 ps of setup to spare
export SUSPEND_DELAY_SPARE = 250.0

# SLVT cells for the swap at the ends that still miss setup on the routed
# top (the make call bars them everywhere else)
SLVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SLVT_SLOW_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_SLVT_SS_nldm_*.lib.gz)) \
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
SLVT_FAST_LIBS = $(subst _SS_,_FF_,$(SLVT_SLOW_LIBS))
export ADDITIONAL_LEFS += $(SLVT_LEF)
export ADDITIONAL_LIBS += $(SLVT_SLOW_LIBS)
export SLOW_LIB_FILES += $(SLVT_SLOW_LIBS)
export FAST_LIB_FILES += $(SLVT_FAST_LIBS)
export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export SLVT_SWAP_TCL = $(FLOW_DIR)/csched_1ghz/slvt_swap.tcl
export SLVT_SETUP_MARGIN = $(ROUTE_SETUP_MARGIN)
export FILL_CELLS = $(foreach vt,R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                    DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# 1.2's outline and pins: the core width that 1.2's west region gave, and
# every signal pin where 1.2's routed top has it
export TOP_CORE_WIDTH = 646.488
export FOOTPRINT_TCL = $(FLOW_DIR)/csched_1ghz/pins.tcl
export TOP_PINS = $(FLOW_DIR)/csched_1ghz/pins_1.2.txt

# A second repair round from the routed wires
export ROUTE_SECOND_TCL = $(FLOW_DIR)/csched_1ghz/route_second.tcl
