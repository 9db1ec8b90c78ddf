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
