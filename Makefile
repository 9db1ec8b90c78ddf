# csched implementation flow

PROJECT_DIR := $(CURDIR)
FLOW_DIR := $(PROJECT_DIR)/flow
BUILD := $(PROJECT_DIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
THREADS := 8
SHELL := /bin/bash

export PROJECT_DIR FLOW_DIR FLOW_HOME

# Libraries and cells. Release 2.0's hand-off also reads its SLVT cells and
# its constraints at 1,000 ps.
VTS := RVT LVT
ifneq ($(filter handoff%,$(MAKECMDGOALS)),)
ifeq ($(RELEASE),2.0)
VTS := RVT LVT SLVT
export CSCHED_PERIOD := 1000
endif
endif
SLOW_LIBS := $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(patsubst %VT,%,$(VTS)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# DFFHQx4 has no scan twin, and SDF and ICG cells are placed by the scan
# swap and the RTL only.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

include tools/tools.mk

# RTL files of a module and the modules below it, one module per file.
# A second word stops the descent at that module. Release 2.0's sources
# stand in RTL_ROOT.
RTL_ROOT ?= rtl
rtl_of = $(shell todo="$(1)"; seen=""; \
	while [ -n "$$todo" ]; do set -- $$todo; module=$$1; shift; todo="$$*"; \
	[[ " $$seen " == *" $$module "* ]] && continue; seen="$$seen $$module"; \
	[ "$$module" = "$(2)" ] && continue; \
	todo="$$todo $$(grep -ohE '^\s*csched_\w+\s+(#|u_)' $(RTL_ROOT)/$$module.v | awk '{print $$1}')"; done; \
	for module in $$seen; do echo $(RTL_ROOT)/$$module.v; done)

# A stamp that changes only when the content of its inputs does, so that a
# stage is redone for a change of content and never for a date alone. Each
# stage's stamp takes in the one before it, because some settings live only
# in the database and never show in a DEF.
# $(1) stamp, $(2) files, $(3) settings
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$@"; fi
endef

.PHONY: FORCE
FORCE:

# Stages of the layout flow; placement ends with its own timing repair
FLOORPLAN_STEPS := do-1_synth do-floorplan
PLACE_STEPS := do-place do-3_6_place_repair_timing

COMMON_FLOOR := flow/common/parasitics.tcl flow/common/pins.tcl flow/common/scan_swap.tcl flow/common/scan.tcl
COMMON_PLACE := flow/common/parasitics.tcl flow/common/scan.tcl flow/common/dont_use.tcl
REPORT_SCRIPTS := flow/common/report_place.tcl flow/common/picture.tcl

# One level: $(1) design, $(2) RTL, $(3) macro libs, $(4) black boxes,
# $(5) resets, $(6) floorplan scripts, $(7) extra synthesis inputs,
# $(8) LEFs for the picture, $(9) placement scripts, $(10) modules that keep
# their borders in synthesis
define level
$(1)_DIR := $(BUILD)/$(1)
$(1)_WORK := $(BUILD)/$(1)/orfs
$(1)_RESULTS := $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

$$(eval $$(call content_stamp,$(BUILD)/$(1)/synth.inputs,$(2) constraints/$(1).sdc tools/synth.tcl tools/tools.mk $(7),$(SLOW_LIBS) $(3) $(DONT_USE) $(4) $(5) $(10)))

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth.inputs
	$$(call run_synth,$(1),$(BUILD)/$(1)/synth,$(addprefix $(PROJECT_DIR)/,$(2)),$(PROJECT_DIR)/constraints/$(1).sdc,$(3),$(4),$(5),$(10))
	cp $(BUILD)/$(1)/synth/cells.txt $(BUILD)/$(1)/cells.txt

$$(eval $$(call content_stamp,$(BUILD)/$(1)/floorplan.inputs,$(BUILD)/$(1)/synth/synth.v constraints/$(1).sdc flow/$(1)/config.mk $(6) $(COMMON_FLOOR) tools/tools.mk,$(FLOORPLAN_STEPS)))

$(BUILD)/$(1)/floorplan.def: $(BUILD)/$(1)/floorplan.inputs
	mkdir -p $$($(1)_RESULTS)
	cp $(BUILD)/$(1)/synth/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp constraints/$(1).sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call run_layout,$(FLOW_DIR)/$(1)/config.mk,$$($(1)_WORK),$(FLOORPLAN_STEPS))
	DB=$$($(1)_RESULTS)/2_floorplan.odb DEF=$$@ $$(call run_layout_script,$(FLOW_DIR)/common/write_def.tcl,$(BUILD)/$(1)/floorplan_def.log)

$$(eval $$(call content_stamp,$(BUILD)/$(1)/place.inputs,$(BUILD)/$(1)/floorplan.def $(BUILD)/$(1)/floorplan.inputs constraints/$(1).sdc flow/$(1)/config.mk $(9) $(COMMON_PLACE) tools/tools.mk,$(PLACE_STEPS)))

$(BUILD)/$(1)/place.def: $(BUILD)/$(1)/place.inputs
	$$(call run_layout,$(FLOW_DIR)/$(1)/config.mk,$$($(1)_WORK),$(PLACE_STEPS))
	DB=$$($(1)_RESULTS)/3_6_place_repair_timing.odb DEF=$$@ $$(call run_layout_script,$(FLOW_DIR)/common/write_def.tcl,$(BUILD)/$(1)/place_def.log)

$$(eval $$(call content_stamp,$(BUILD)/$(1)/report.inputs,$(BUILD)/$(1)/place.def constraints/$(1).sdc $(REPORT_SCRIPTS),report))

$(BUILD)/$(1)/place_timing.rpt: $(BUILD)/$(1)/report.inputs
	LIBS="$(SLOW_LIBS) $(3)" DB=$$($(1)_RESULTS)/3_6_place_repair_timing.odb SDC=$(PROJECT_DIR)/constraints/$(1).sdc \
	REPORT=$$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	$$(call run_layout_script,$(FLOW_DIR)/common/report_place.tcl,$(BUILD)/$(1)/report_place.log)
	DEF=$(BUILD)/$(1)/place.def IMAGE=$(BUILD)/$(1)/place.png LEFS="$(CELL_LEFS) $(8)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_DIR)/common/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1
endef

SLICE_RTL = $(call rtl_of,csched_slice)
SLICE_MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
SLICE_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SLICE_FLOOR := $(addprefix flow/csched_slice/,outline.tcl columns.tcl grid.tcl pins.tcl macros.tcl pdn.tcl)

SLICE_VIEWS := $(BUILD)/csched_slice/views
TOP_RTL = $(if $(wildcard $(RTL_ROOT)/csched.v),$(call rtl_of,csched,csched_slice),$(RTL_ROOT)/csched.v)
TOP_MACRO_LIBS := $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
TOP_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
TOP_FLOOR := $(addprefix flow/csched/,outline.tcl strip.tcl pins.tcl macros.tcl regions.tcl pdn.tcl pdn_west.tcl parasitics.tcl fastroute.tcl) $(SLICE_VIEWS)/csched_slice.lef $(SLICE_VIEWS)/csched_slice_slow.lib $(SLICE_VIEWS)/csched_slice_slow_cts.lib

$(eval $(call level,csched_slice,$(SLICE_RTL),$(SLICE_MACRO_LIBS),,rst_n,$(SLICE_FLOOR),,$(SLICE_MACRO_LEFS),flow/csched_slice/scan_chains.tcl))
$(eval $(call level,csched,$(TOP_RTL),$(TOP_MACRO_LIBS) $(SLICE_VIEWS)/csched_slice_slow.lib,csched_slice,rst_n hresetn trst_n,$(TOP_FLOOR),$(SLICE_VIEWS)/csched_slice_slow.lib,$(TOP_MACRO_LEFS) $(SLICE_VIEWS)/csched_slice.lef,flow/csched/scan_chains.tcl flow/csched/parasitics.tcl,))

# Slice views for the top, from the routed slice, one corner a session
$(eval $(call content_stamp,$(BUILD)/csched_slice/views.inputs,$(BUILD)/csched_slice/final/final.def constraints/csched_slice.sdc flow/common/views.tcl,$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)))

$(SLICE_VIEWS)/csched_slice_slow.lib $(SLICE_VIEWS)/csched_slice_typical.lib $(SLICE_VIEWS)/csched_slice_fast.lib $(SLICE_VIEWS)/csched_slice.lef $(SLICE_VIEWS)/csched_slice_slow.latency &: $(BUILD)/csched_slice/views.inputs
	mkdir -p $(SLICE_VIEWS)
	for corner in slow typical fast; do \
	case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	lef=""; latency=""; [ $$corner = slow ] && lef=$(SLICE_VIEWS)/csched_slice.lef && latency=$(SLICE_VIEWS)/csched_slice_slow.latency; \
	LIBS="$$libs $(SLICE_MACRO_LIBS)" DB=$(csched_slice_RESULTS)/6_final.odb SPEF=$(csched_slice_RESULTS)/6_final.spef \
	SDC=$(PROJECT_DIR)/constraints/csched_slice.sdc VIEW=$(SLICE_VIEWS)/csched_slice_$$corner.lib LEF=$$lef LATENCY=$$latency \
	PLATFORM_DIR=$(PLATFORM_DIR) $(call run_layout_script,$(FLOW_DIR)/common/views.tcl,$(SLICE_VIEWS)/$$corner.log) || exit 1; \
	done

# The slow view as the top's layout flow reads it, its longest clock path
# moved to the registers' mean latency for the tree builder
$(SLICE_VIEWS)/csched_slice_slow_cts.lib: $(SLICE_VIEWS)/csched_slice_slow.lib flow/common/aim_lib.py
	python3 flow/common/aim_lib.py $(SLICE_VIEWS)/csched_slice_slow.lib $(SLICE_VIEWS)/csched_slice_slow.latency $@

# Back end of one level, each stage from the saved database of the one
# before: $(1) design, $(2) LEFs for the picture, $(3) extra inputs of the
# final stage
CTS_SCRIPTS := flow/common/cts_detach.tcl flow/common/cts_repair.tcl flow/common/parasitics.tcl
FINAL_SCRIPTS := flow/common/gds_pins.py flow/common/picture.tcl flow/common/port_names.tcl

define backend
$$(eval $$(call content_stamp,$(BUILD)/$(1)/cts.inputs,$(BUILD)/$(1)/place.def $(BUILD)/$(1)/place.inputs constraints/$(1).sdc flow/$(1)/config.mk $(CTS_SCRIPTS) $(wildcard flow/$(1)/cts_*.tcl) tools/tools.mk,do-cts))

# The flow's tree step reads 3_place.odb, which predates the repair after
# placement, so the repaired database takes its place.
$(BUILD)/$(1)/cts.def: $(BUILD)/$(1)/cts.inputs
	cp $$($(1)_RESULTS)/3_6_place_repair_timing.odb $$($(1)_RESULTS)/3_place.odb
	$$(call run_layout,$(FLOW_DIR)/$(1)/config.mk,$$($(1)_WORK),do-cts)
	DB=$$($(1)_RESULTS)/4_cts.odb DEF=$$@ $$(call run_layout_script,$(FLOW_DIR)/common/write_def.tcl,$(BUILD)/$(1)/cts_def.log)

$$(eval $$(call content_stamp,$(BUILD)/$(1)/grt.inputs,$(BUILD)/$(1)/cts.def $(BUILD)/$(1)/cts.inputs flow/$(1)/config.mk $(wildcard flow/$(1)/grt_*.tcl) tools/tools.mk,do-5_1_grt))

$(BUILD)/$(1)/grt.def: $(BUILD)/$(1)/grt.inputs
	$$(call run_layout,$(FLOW_DIR)/$(1)/config.mk,$$($(1)_WORK),do-5_1_grt)
	DB=$$($(1)_RESULTS)/5_1_grt.odb DEF=$$@ $$(call run_layout_script,$(FLOW_DIR)/common/write_def.tcl,$(BUILD)/$(1)/grt_def.log)

$$(eval $$(call content_stamp,$(BUILD)/$(1)/route.inputs,$(BUILD)/$(1)/grt.def $(BUILD)/$(1)/grt.inputs flow/$(1)/config.mk $(wildcard flow/$(1)/route_*.tcl) tools/tools.mk,do-5_2_route do-5_3_fillcell))

$(BUILD)/$(1)/route.def: $(BUILD)/$(1)/route.inputs
	$$(call run_layout,$(FLOW_DIR)/$(1)/config.mk,$$($(1)_WORK),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	DB=$$($(1)_RESULTS)/5_route.odb DEF=$$@ $$(call run_layout_script,$(FLOW_DIR)/common/write_def.tcl,$(BUILD)/$(1)/route_def.log)

$$(eval $$(call content_stamp,$(BUILD)/$(1)/final.inputs,$(BUILD)/$(1)/route.def $(BUILD)/$(1)/route.inputs flow/$(1)/config.mk $(FINAL_SCRIPTS) tools/tools.mk $(3),do-finish do-gds))

# The stream keeps pin shapes on the pin purpose only, so they are copied to
# the drawn metal that the level above connects to.
$(BUILD)/$(1)/final/final.def $(BUILD)/$(1)/final/final.gds &: $(BUILD)/$(1)/final.inputs
	mkdir -p $(BUILD)/$(1)/final
	$$(call run_layout,$(FLOW_DIR)/$(1)/config.mk,$$($(1)_WORK),do-finish do-gds)
	cp $$($(1)_RESULTS)/6_final.def $(BUILD)/$(1)/final/final.def
	cp $$($(1)_RESULTS)/6_final.v $(BUILD)/$(1)/final/final.v
	cp $$($(1)_RESULTS)/6_final.spef $(BUILD)/$(1)/final/final.spef
	cp $$($(1)_RESULTS)/6_final.sdc $(BUILD)/$(1)/final/final.sdc
	klayout -b -r $(FLOW_DIR)/common/gds_pins.py -rd input=$$($(1)_RESULTS)/6_final.gds \
		-rd output=$(BUILD)/$(1)/final/final.gds > $(BUILD)/$(1)/final/gds_pins.log 2>&1
	DEF=$(BUILD)/$(1)/final/final.def IMAGE=$(BUILD)/$(1)/final/final.png LEFS="$(CELL_LEFS) $(2)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_DIR)/common/picture.tcl > $(BUILD)/$(1)/final/picture.log 2>&1
endef

$(eval $(call backend,csched_slice,$(SLICE_MACRO_LEFS),))
$(eval $(call backend,csched,$(TOP_MACRO_LEFS) $(SLICE_VIEWS)/csched_slice.lef,$(BUILD)/csched_slice/final/final.gds $(SLICE_VIEWS)/csched_slice_fast.lib))

.PHONY: synth-slice floorplan-slice place-slice synth-top floorplan-top place-top check-floorplan
.PHONY: cts-slice grt-slice route-slice final-slice views-slice cts-top grt-top route-top final-top
synth-slice: $(BUILD)/csched_slice/synth/synth.v
floorplan-slice: $(BUILD)/csched_slice/floorplan.def
floorplan-top: $(BUILD)/csched/floorplan.def
place-slice: $(BUILD)/csched_slice/place.def $(BUILD)/csched_slice/place_timing.rpt
synth-top: $(BUILD)/csched/synth/synth.v
place-top: $(BUILD)/csched/place.def $(BUILD)/csched/place_timing.rpt
cts-slice: $(BUILD)/csched_slice/cts.def
grt-slice: $(BUILD)/csched_slice/grt.def
route-slice: $(BUILD)/csched_slice/route.def
final-slice: $(BUILD)/csched_slice/final/final.gds
views-slice: $(SLICE_VIEWS)/csched_slice.lef

cts-top: $(BUILD)/csched/cts.def
grt-top: $(BUILD)/csched/grt.def
route-top: $(BUILD)/csched/route.def
final-top: $(BUILD)/csched/final/final.gds

# The top's placed database and settings; release 1.2 names its own
FLOORPLAN_TOP ?= csched
FLOORPLAN_TOP_DB ?= $(BUILD)/$(FLOORPLAN_TOP)/orfs/results/asap7/csched/base/3_6_place_repair_timing.odb

check-floorplan: $(BUILD)/csched_slice/place.def $(BUILD)/$(FLOORPLAN_TOP)/place.def
	for level in csched_slice csched; do \
	db=$(BUILD)/$$level/orfs/results/asap7/$$level/base/3_6_place_repair_timing.odb; \
	config=$(FLOW_DIR)/$$level/config.mk; log=$(BUILD)/$$level/check_floorplan.log; \
	if [ $$level = csched ]; then db=$(FLOORPLAN_TOP_DB); config=$(FLOW_DIR)/$(FLOORPLAN_TOP)/config.mk; \
	log=$(BUILD)/$(FLOORPLAN_TOP)/check_floorplan.log; fi; \
	LEVEL=$$level DB=$$db CONFIG=$$config $(call run_layout_script,$(PROJECT_DIR)/scripts/check_floorplan.tcl,$$log); \
	status=$$?; grep -E "^(PASS|FAIL|ERROR)|misses" $$log; \
	[ $$status -eq 0 ] || exit $$status; done

include ci.mk
include checks.mk
include timing.mk
include signoff.mk
include census.mk
include handoff.mk
include eco.mk
include margin.mk
include phases.mk
include v12.mk
include grade.mk
include v13.mk
include v20.mk

