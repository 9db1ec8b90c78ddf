# csched release 2.0 layout settings: release 1.2's settings, with release
# 2.0's slices as macros

include $(FLOW_DIR)/csched_v12/config.mk

ECO_SLICE_DIR = $(PROJECT_DIR)/build/flow_1ghz/csched_slice
SLICE_AIM = $(SLICE_VIEWS)
