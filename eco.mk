# Release 1.1: a functional ECO on the routed databases of release 1.0,
# included by the Makefile. The RTL and bench changes are patches in eco/,
# applied to copies of rtl/ and tb/ under build/eco1/src.

ECO_DIR := $(PROJECT_DIR)/build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(eval $(call content_stamp,$(ECO_DIR)/src.inputs,$(wildcard rtl/*.v) $(wildcard tb/*.sv) $(ECO_PATCHES),src))

$(ECO_SRC)/applied: $(ECO_DIR)/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .
	sha256sum $(ECO_PATCHES) > $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# Patched files, and lists of a level's RTL among them
$(ECO_SRC)/rtl/%.v $(ECO_SRC)/tb/%.sv: $(ECO_SRC)/applied
	test -f $@

eco_rtl = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(1))

ECO_SLICE := $(ECO_DIR)/csched_slice
ECO_TOP := $(ECO_DIR)/csched
ECO_SLICE_VIEWS := $(ECO_SLICE)/views
ECO_FILL := $(foreach vt,R L,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
ECO_SCRIPTS := flow/common/eco_scan_hold.tcl flow/common/eco_route.tcl
ECO_FINAL_SCRIPTS := flow/common/eco_final.tcl flow/common/eco_lyt.py flow/common/gds_pins.py flow/common/picture.tcl

# Synthesis of the patched RTL, which the ECO's sign-off compares the
# final netlist with
$(eval $(call content_stamp,$(ECO_SLICE)/synth.inputs,$(call eco_rtl,$(SLICE_RTL)) constraints/csched_slice.sdc tools/synth.tcl tools/tools.mk,$(SLOW_LIBS) $(SLICE_MACRO_LIBS) $(DONT_USE) rst_n))

$(ECO_SLICE)/synth/synth.v: $(ECO_SLICE)/synth.inputs
	$(call run_synth,csched_slice,$(ECO_SLICE)/synth,$(call eco_rtl,$(SLICE_RTL)),$(PROJECT_DIR)/constraints/csched_slice.sdc,$(SLICE_MACRO_LIBS),,rst_n,)

$(eval $(call content_stamp,$(ECO_TOP)/synth.inputs,$(call eco_rtl,$(TOP_RTL)) constraints/csched.sdc tools/synth.tcl tools/tools.mk $(ECO_SLICE_VIEWS)/csched_slice_slow.lib,$(SLOW_LIBS) $(TOP_MACRO_LIBS) $(DONT_USE) csched_slice rst_n hresetn trst_n))

$(ECO_TOP)/synth/synth.v: $(ECO_TOP)/synth.inputs
	$(call run_synth,csched,$(ECO_TOP)/synth,$(call eco_rtl,$(TOP_RTL)),$(PROJECT_DIR)/constraints/csched.sdc,$(TOP_MACRO_LIBS) $(ECO_SLICE_VIEWS)/csched_slice_slow.lib,csched_slice,rst_n hresetn trst_n,)

# The ECO of one level on its routed database of release 1.0, and its
# final files: $(1) design, $(2) ECO folder, $(3) macros, $(4) top routing
# layer, $(5) GDS of the blocks inside, $(6) LEFs for the picture, $(7)
# macro libraries at the slow corner
define eco_level
$$(eval $$(call content_stamp,$(2)/route.inputs,$(BUILD)/$(1)/final/final.def $(BUILD)/$(1)/final.inputs $(ECO_SCRIPTS) constraints/$(1).sdc tools/tools.mk $(filter $(PROJECT_DIR)/build/%,$(7)),$(1) $(3) M2 $(4) $(ECO_FILL) $(SLOW_LIBS) $(7)))

$(2)/eco_route.odb: $(2)/route.inputs
	mkdir -p $(2)/reports
	DB=$$($(1)_RESULTS)/6_final.odb PLACE_DB=$(2)/eco_place.odb ROUTE_DB=$$@ REPORT_DIR=$(2)/reports \
	REMOVED_FILL=$(2)/reports/removed_fill.txt MACROS=$(3) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(4) \
	FILL_CELLS="$(ECO_FILL)" LIBS="$(SLOW_LIBS) $(7)" SDC=$(PROJECT_DIR)/constraints/$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	$$(call run_layout_script,$(FLOW_DIR)/common/eco_route.tcl,$(2)/route.log) \
	|| { tail -5 $(2)/route.log; exit 1; }

$$(eval $$(call content_stamp,$(2)/final.inputs,$(2)/route.inputs $(ECO_FINAL_SCRIPTS) tools/tools.mk $(5),final))

$(2)/final/final.def $(2)/final/final.gds &: $(2)/final.inputs $(2)/eco_route.odb
	mkdir -p $(2)/final
	DB=$(2)/eco_route.odb DEF=$(2)/final/final.def NETLIST=$(2)/final/final.v SPEF=$(2)/final/final.spef \
	PLATFORM_DIR=$(PLATFORM_DIR) $$(call run_layout_script,$(FLOW_DIR)/common/eco_final.tcl,$(2)/final/final.log)
	python3 $(FLOW_DIR)/common/eco_lyt.py $$($(1)_WORK)/objects/asap7/$(1)/base/klayout.lyt \
		$$($(1)_RESULTS) $(2)/final/klayout.lyt
	GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final/final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(5)" \
		-rd seal_file="" -rd out_file=$(2)/final/merged.gds -rd tech_file=$(2)/final/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(2)/final/merge.log 2>&1 || { tail -5 $(2)/final/merge.log; exit 1; }
	! grep -i "error" $(2)/final/merge.log
	klayout -b -r $(FLOW_DIR)/common/gds_pins.py -rd input=$(2)/final/merged.gds \
		-rd output=$(2)/final/final.gds > $(2)/final/gds_pins.log 2>&1
	DEF=$(2)/final/final.def IMAGE=$(2)/final/final.png LEFS="$(CELL_LEFS) $(6)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_DIR)/common/picture.tcl > $(2)/final/picture.log 2>&1
endef

$(eval $(call eco_level,csched_slice,$(ECO_SLICE),4,M5,,$(SLICE_MACRO_LEFS),$(SLICE_MACRO_LIBS)))
$(eval $(call eco_level,csched,$(ECO_TOP),13,M7,$(ECO_SLICE)/final/final.gds,$(TOP_MACRO_LEFS) $(SLICE_VIEWS)/csched_slice.lef,$(TOP_MACRO_LIBS) $(ECO_SLICE_VIEWS)/csched_slice_slow.lib))

# The top's GDS takes the slice's, so the slice comes first
$(ECO_TOP)/final/final.def: | $(ECO_SLICE)/final/final.gds

# Slice views for the top, one corner a session. The ECO leaves the slice's
# pins and blockages as they were, so its LEF must equal release 1.0's.
$(eval $(call content_stamp,$(ECO_SLICE)/views.inputs,$(ECO_SLICE)/final.inputs constraints/csched_slice.sdc flow/common/views.tcl,$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)))

$(ECO_SLICE_VIEWS)/csched_slice_slow.lib $(ECO_SLICE_VIEWS)/csched_slice_typical.lib $(ECO_SLICE_VIEWS)/csched_slice_fast.lib $(ECO_SLICE_VIEWS)/csched_slice.lef &: $(ECO_SLICE)/views.inputs $(ECO_SLICE)/final/final.def $(SLICE_VIEWS)/csched_slice.lef
	mkdir -p $(ECO_SLICE_VIEWS)
	for corner in slow typical fast; do \
	case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	lef=""; [ $$corner = slow ] && lef=$(ECO_SLICE_VIEWS)/csched_slice.lef; \
	LIBS="$$libs $(SLICE_MACRO_LIBS)" DB=$(ECO_SLICE)/eco_route.odb SPEF=$(ECO_SLICE)/final/final.spef \
	SDC=$(PROJECT_DIR)/constraints/csched_slice.sdc VIEW=$(ECO_SLICE_VIEWS)/csched_slice_$$corner.lib LEF=$$lef LATENCY= \
	PLATFORM_DIR=$(PLATFORM_DIR) $(call run_layout_script,$(FLOW_DIR)/common/views.tcl,$(ECO_SLICE_VIEWS)/$$corner.log) || exit 1; \
	done
	cmp $(SLICE_VIEWS)/csched_slice.lef $(ECO_SLICE_VIEWS)/csched_slice.lef

# Slack at the enable pins before and after, each mode and corner in a
# session of its own: $(1) design, $(2) ECO folder, $(3) macro libraries at
# the slow corner, $(4) at the fast corner
define eco_pins
$(2)/pins.txt: $(2)/final/final.def flow/common/eco_timing.tcl $(if $(filter csched,$(1)),$(ECO_SLICE_VIEWS)/csched_slice_fast.lib)
	rm -rf $(2)/pins
	mkdir -p $(2)/pins
	for layout in before after; do for mode in func shift capture mbist; do for check in setup hold; do \
	if [ $$$$check = setup ]; then libs="$(SLOW_LIBS) $(3)"; corner=SS; else libs="$(FAST_LIBS) $(4)"; corner=FF; fi; \
	if [ $$$$layout = before ]; then db=$$($(1)_RESULTS)/6_final.odb; spef=$(BUILD)/$(1)/final/final.spef; \
	libs=$$$$(echo $$$$libs | sed 's|$(ECO_SLICE_VIEWS)|$(SLICE_VIEWS)|g'); \
	else db=$(2)/eco_route.odb; spef=$(2)/final/final.spef; fi; \
	LIBS="$$$$libs" DB=$$$$db SPEF=$$$$spef SDC=$(PROJECT_DIR)/constraints/$(1).sdc MODE=$$$$mode CHECK=$$$$check \
	CORNER=$$$$corner OUT=$(2)/pins/$$$${layout}_$$$${mode}_$$$$check.txt \
	$(LAYOUT_EXE) -threads 1 -no_splash -exit $(FLOW_DIR)/common/eco_timing.tcl > $(2)/pins/$$$${layout}_$$$${mode}_$$$$check.log 2>&1 & \
	done; done; done; wait
	python3 $(PROJECT_DIR)/scripts/eco_pins.py $(2)/pins > $$@
endef

$(eval $(call eco_pins,csched_slice,$(ECO_SLICE),$(SLICE_MACRO_LIBS),$(SLICE_MACRO_LIBS)))
$(eval $(call eco_pins,csched,$(ECO_TOP),$(TOP_MACRO_LIBS) $(ECO_SLICE_VIEWS)/csched_slice_slow.lib,$(TOP_MACRO_LIBS) $(ECO_SLICE_VIEWS)/csched_slice_fast.lib))

.PHONY: eco-slice eco-top eco-synth eco
eco-slice: $(ECO_SLICE)/final/final.gds $(ECO_SLICE_VIEWS)/csched_slice.lef $(ECO_SLICE)/pins.txt
eco-top: $(ECO_TOP)/final/final.gds $(ECO_TOP)/pins.txt
eco-synth: $(ECO_SLICE)/synth/synth.v $(ECO_TOP)/synth/synth.v
eco: eco-slice eco-top eco-synth
