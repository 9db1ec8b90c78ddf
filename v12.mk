# Release 1.2: a new layout of release 1.1's top, included by the Makefile.
# The top's netlist is the synthesis of 1.1's RTL (make eco-synth), the
# slices are 1.1's routed slices with their views, and every setting of
# the layout is in flow/csched_v12. Each stage starts from the database
# that the stage before it saved.

V12 ?= $(BUILD)/csched_v12
V12_WORK := $(V12)/orfs
V12_RESULTS := $(V12_WORK)/results/asap7/csched/base
V12_CONFIG ?= $(FLOW_DIR)/csched_v12/config.mk
V12_SLICE := $(V12)/slice

# Inputs from the level below. Release 2.0's top is built by these stages
# too, with its own synthesized netlist and its own slice.
V12_TOP_SYNTH ?= $(ECO_TOP)/synth/synth.v
V12_SLICE_VIEWS ?= $(ECO_SLICE_VIEWS)
V12_SLICE_CTS_LIB ?= $(V12_SLICE)/csched_slice_slow_cts.lib
V12_SLICE_GDS ?= $(ECO_SLICE)/final/final.gds
V12_EXTRA ?=

# The ECO slice's slow view again, with its registers' mean clock latency,
# and the copy that the tree builder reads. The view must come out as 1.1's.
$(eval $(call content_stamp,$(V12_SLICE)/aim.inputs,$(ECO_SLICE)/views.inputs $(ECO_SLICE_VIEWS)/csched_slice_slow.lib flow/common/views.tcl flow/common/aim_lib.py,$(SLOW_LIBS)))

$(V12_SLICE)/csched_slice_slow_cts.lib: $(V12_SLICE)/aim.inputs
	mkdir -p $(V12_SLICE)
	LIBS="$(SLOW_LIBS) $(SLICE_MACRO_LIBS)" DB=$(ECO_SLICE)/eco_route.odb SPEF=$(ECO_SLICE)/final/final.spef \
	SDC=$(PROJECT_DIR)/constraints/csched_slice.sdc VIEW=$(V12_SLICE)/csched_slice_slow.lib LEF= \
	LATENCY=$(V12_SLICE)/csched_slice_slow.latency PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call run_layout_script,$(FLOW_DIR)/common/views.tcl,$(V12_SLICE)/slow.log)
	cmp $(V12_SLICE)/csched_slice_slow.lib $(ECO_SLICE_VIEWS)/csched_slice_slow.lib
	python3 flow/common/aim_lib.py $(V12_SLICE)/csched_slice_slow.lib $(V12_SLICE)/csched_slice_slow.latency $@

V12_SLICE_INPUTS := $(V12_SLICE_VIEWS)/csched_slice.lef $(V12_SLICE_VIEWS)/csched_slice_fast.lib $(V12_SLICE_CTS_LIB)
V12_FLOOR := $(addprefix flow/csched/,outline.tcl strip.tcl pins.tcl macros.tcl regions.tcl pdn.tcl pdn_west.tcl fastroute.tcl) \
	flow/csched/parasitics.tcl $(COMMON_FLOOR)
V12_PLACE := flow/csched/scan_chains.tcl flow/common/dont_use.tcl $(COMMON_PLACE)
V12_CTS := flow/common/cts_detach.tcl flow/common/cts_repair.tcl flow/csched/cts_ports.tcl
V12_GRT := flow/csched/grt_repair.tcl
V12_ROUTE := flow/csched/route_eco.tcl tools/hooks/route_hold.tcl flow/csched/route_stubs.tcl flow/csched/parasitics.tcl flow/csched/route_ports.tcl
V12_FINAL := $(FINAL_SCRIPTS) $(V12_SLICE_GDS)

# One stage: $(1) name, $(2) stage before it, $(3) its own inputs, $(4)
# the flow's steps, $(5) the database it saves, $(6) a command ahead of the
# flow's steps
define v12_stage
$$(eval $$(call content_stamp,$(V12)/$(1).inputs,$(2) constraints/csched.sdc $(V12_CONFIG) $(V12_EXTRA) $(3) tools/tools.mk,$(4)))

$(V12)/$(1).def: $(V12)/$(1).inputs
	mkdir -p $(V12_RESULTS)
	$(6)
	$$(call run_layout,$(V12_CONFIG),$(V12_WORK),$(4))
	DB=$(V12_RESULTS)/$(5).odb DEF=$$@ $$(call run_layout_script,$(FLOW_DIR)/common/write_def.tcl,$(V12)/$(1)_def.log)
endef

# The floorplan starts from 1.1's synthesized top. The flow's tree step
# reads 3_place.odb, which predates the repair after placement.
V12_SYNTH_COPY := cp $(V12_TOP_SYNTH) $(V12_RESULTS)/1_2_yosys.v && cp constraints/csched.sdc $(V12_RESULTS)/1_2_yosys.sdc
V12_PLACE_COPY := cp $(V12_RESULTS)/3_6_place_repair_timing.odb $(V12_RESULTS)/3_place.odb

$(eval $(call v12_stage,floorplan,$(V12_TOP_SYNTH),$(V12_FLOOR) $(V12_SLICE_INPUTS),$(FLOORPLAN_STEPS),2_floorplan,$(V12_SYNTH_COPY)))
$(eval $(call v12_stage,place,$(V12)/floorplan.def $(V12)/floorplan.inputs,$(V12_PLACE),$(PLACE_STEPS),3_6_place_repair_timing,))
$(eval $(call v12_stage,cts,$(V12)/place.def $(V12)/place.inputs,$(V12_CTS),do-cts,4_cts,$(V12_PLACE_COPY)))
$(eval $(call v12_stage,grt,$(V12)/cts.def $(V12)/cts.inputs,$(V12_GRT),do-5_1_grt,5_1_grt,))
$(eval $(call v12_stage,route,$(V12)/grt.def $(V12)/grt.inputs,$(V12_ROUTE),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route,))

$(eval $(call content_stamp,$(V12)/final.inputs,$(V12)/route.def $(V12)/route.inputs constraints/csched.sdc $(V12_CONFIG) $(V12_EXTRA) $(V12_FINAL) tools/tools.mk,do-finish do-gds))

$(V12)/final/final.def $(V12)/final/final.gds &: $(V12)/final.inputs
	mkdir -p $(V12)/final
	$(call run_layout,$(V12_CONFIG),$(V12_WORK),do-finish do-gds)
	cp $(V12_RESULTS)/6_final.def $(V12)/final/final.def
	cp $(V12_RESULTS)/6_final.v $(V12)/final/final.v
	cp $(V12_RESULTS)/6_final.spef $(V12)/final/final.spef
	cp $(V12_RESULTS)/6_final.sdc $(V12)/final/final.sdc
	klayout -b -r $(FLOW_DIR)/common/gds_pins.py -rd input=$(V12_RESULTS)/6_final.gds \
		-rd output=$(V12)/final/final.gds > $(V12)/final/gds_pins.log 2>&1
	DEF=$(V12)/final/final.def IMAGE=$(V12)/final/final.png LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS) $(V12_SLICE_VIEWS)/csched_slice.lef" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_DIR)/common/picture.tcl > $(V12)/final/picture.log 2>&1

.PHONY: floorplan-v12 place-v12 cts-v12 grt-v12 route-v12 final-v12
floorplan-v12: $(V12)/floorplan.def
place-v12: $(V12)/place.def
cts-v12: $(V12)/cts.def
grt-v12: $(V12)/grt.def
route-v12: $(V12)/route.def
final-v12: $(V12)/final/final.gds
