# csched release 1.3 layout settings: release 1.2's settings, with release
# 1.3's slices as macros

include $(FLOW_DIR)/csched_v12/config.mk

ECO_SLICE_DIR = $(PROJECT_DIR)/build/flow_v13/csched_slice
SLICE_AIM = $(SLICE_VIEWS)
