# Whole sign-off, included by the Makefile: make signoff
#
# Release 1.3 is the 850 MHz part that is delivered. make signoff builds
# release 1.2's top, whose outline and pins 1.3 keeps, and 1.1's slice,
# whose outline and pins 1.3's slice keeps, lays out 1.3's slice and top
# (make final-v13), runs the sign-off command on 1.3's slice and then on its
# top, one whole run at a time, then the project's own checks on those
# layouts and the measurements of census, power, routing margin and bump
# phases. Every step runs, and the target fails at the end if any step
# failed. make release then applies the release bars to the same layouts.
#
# Release 2.0, the 1.0 GHz grade, is judged by make signoff-2.0 in the same
# way. Releases 1.0 to 1.2 stay: make signoff-1.0, signoff-1.1 and
# signoff-1.2 judge their rebuilt layouts, and release-1.0 to release-2.0
# apply their bars.

SIGNOFF_DIR := $(PROJECT_DIR)/build/signoff
SIGNOFF_JOBS := 4
SIGNOFF_CHECKS := check-floorplan check-latency check-reset check-scan-slice check-scan-top \
	check-flat-timing check-slvt check-shift-power check-shift-power-top

# The project's checks on the ECO's layouts and patched RTL. The floorplan
# check reads 1.0's placed databases, whose floorplan the ECO keeps.
ECO_SOURCES = $(addprefix $(ECO_SRC)/,$(wildcard rtl/*.v)) $(wildcard $(PROJECT_DIR)/models/*.v)
ECO_CHECK_VARS = 'LATENCY_SOURCES=$(ECO_SOURCES)' 'RESET_SOURCES=$(ECO_SOURCES)' \
	SCAN_NETLIST=$(ECO_SLICE)/final/final.v SCAN_MACROS_IDLE=1 \
	SCAN_TOP_NETLIST=$(ECO_TOP)/final/final.v SCAN_TOP_SLICE_NETLIST=$(ECO_SLICE)/final/final.v \
	FLAT_TOP=$(ECO_TOP)/final FLAT_SLICE=$(ECO_SLICE)/final \
	SLVT_SLICE_NETLIST=$(ECO_SLICE)/final/final.v SLVT_TOP_FINAL=$(ECO_TOP)/final/final.v \
	SHIFT_SIGNOFF=$(SIGNOFF_DIR)/csched_slice_eco1 SHIFT_DEF=$(ECO_SLICE)/final/final.def \
	SHIFT_SPEF=$(SIGNOFF_DIR)/csched_slice_eco1/parasitics/TT.spef \
	SHIFT_TOP_SIGNOFF=$(SIGNOFF_DIR)/csched_eco1 SHIFT_TOP_DEF=$(ECO_TOP)/final/final.def \
	SHIFT_TOP_SPEF=$(SIGNOFF_DIR)/csched_eco1/parasitics/TT.spef \
	SHIFT_TOP_SLICE_SPEF=$(SIGNOFF_DIR)/csched_slice_eco1/parasitics/TT.spef \
	SHIFT_TOP_SLICE_VIEW=$(ECO_SLICE_VIEWS)/csched_slice_typical.lib

# The same checks on release 1.2's top, whose floorplan check reads its own
# placed database
V12_CHECK_VARS = 'LATENCY_SOURCES=$(ECO_SOURCES)' 'RESET_SOURCES=$(ECO_SOURCES)' \
	SCAN_NETLIST=$(ECO_SLICE)/final/final.v SCAN_MACROS_IDLE=1 \
	SCAN_TOP_NETLIST=$(V12)/final/final.v SCAN_TOP_SLICE_NETLIST=$(ECO_SLICE)/final/final.v \
	FLAT_TOP=$(V12)/final FLAT_SLICE=$(ECO_SLICE)/final FLOORPLAN_TOP=csched_v12 \
	SLVT_SLICE_NETLIST=$(ECO_SLICE)/final/final.v SLVT_TOP_FINAL=$(V12)/final/final.v \
	SHIFT_SIGNOFF=$(SIGNOFF_DIR)/csched_slice_eco1 SHIFT_DEF=$(ECO_SLICE)/final/final.def \
	SHIFT_SPEF=$(SIGNOFF_DIR)/csched_slice_eco1/parasitics/TT.spef \
	SHIFT_TOP_SIGNOFF=$(SIGNOFF_DIR)/csched_v12 SHIFT_TOP_DEF=$(V12)/final/final.def \
	SHIFT_TOP_SPEF=$(SIGNOFF_DIR)/csched_v12/parasitics/TT.spef \
	SHIFT_TOP_SLICE_SPEF=$(SIGNOFF_DIR)/csched_slice_eco1/parasitics/TT.spef \
	SHIFT_TOP_SLICE_VIEW=$(ECO_SLICE_VIEWS)/csched_slice_typical.lib

# The same checks on release 1.3's layouts, RTL and sign-off runs. The
# checks that read layouts by level run in 1.3's build folder.
V13_SOURCES = $(addprefix $(V13_SRC)/,$(wildcard rtl/*.v)) $(wildcard $(PROJECT_DIR)/models/*.v)
V13_CHECK_VARS = BUILD=$(V13_BUILD) RTL_ROOT=$(patsubst $(PROJECT_DIR)/%,%,$(V13_SRC))/rtl SLICE_CORE_WIDTH=$(V13_SLICE_CORE_WIDTH) \
	FLOORPLAN_TOP=csched_v13 'LATENCY_SOURCES=$(V13_SOURCES)' 'RESET_SOURCES=$(V13_SOURCES)' \
	SCAN_NETLIST=$(V13_BUILD)/csched_slice/final/final.v SCAN_MACROS_IDLE=1 \
	SCAN_TOP_NETLIST=$(V13_TOP)/final/final.v SCAN_TOP_SLICE_NETLIST=$(V13_BUILD)/csched_slice/final/final.v \
	FLAT_TOP=$(V13_TOP)/final FLAT_SLICE=$(V13_BUILD)/csched_slice/final \
	SLVT_SLICE_NETLIST=$(V13_BUILD)/csched_slice/final/final.v SLVT_TOP_FINAL=$(V13_TOP)/final/final.v \
	SHIFT_SIGNOFF=$(SIGNOFF_DIR)/csched_slice_v13 SHIFT_DEF=$(V13_BUILD)/csched_slice/final/final.def \
	SHIFT_SPEF=$(SIGNOFF_DIR)/csched_slice_v13/parasitics/TT.spef \
	SHIFT_TOP_SIGNOFF=$(SIGNOFF_DIR)/csched_v13 SHIFT_TOP_DEF=$(V13_TOP)/final/final.def \
	SHIFT_TOP_SPEF=$(SIGNOFF_DIR)/csched_v13/parasitics/TT.spef \
	SHIFT_TOP_SLICE_SPEF=$(SIGNOFF_DIR)/csched_slice_v13/parasitics/TT.spef \
	SHIFT_TOP_SLICE_VIEW=$(V13_BUILD)/csched_slice/views/csched_slice_typical.lib
V13_MEASURES := census-v13 power-classes-v13 grt-margin-v13 bump-phases-v13 floorplan-picture-v13

# The same checks on release 2.0's layouts, RTL and sign-off runs. The
# checks that read layouts by level run in 2.0's build folder.
V20_SOURCES = $(addprefix $(V20_SRC)/,$(sort $(wildcard rtl/*.v) $(patsubst rtl_1ghz/%,rtl/%,$(wildcard rtl_1ghz/*.v)))) \
	$(wildcard $(PROJECT_DIR)/models/*.v)
V20_CHECK_VARS = 'VTS=$(V20_VTS)' 'DONT_USE=$(V20_DONT_USE)' BUILD=$(V20_BUILD) RTL_ROOT=$(patsubst $(PROJECT_DIR)/%,%,$(V20_SRC))/rtl CSCHED_PERIOD=1000 FLOORPLAN_TOP=csched_1ghz \
	'LATENCY_SOURCES=$(V20_SOURCES)' 'RESET_SOURCES=$(V20_SOURCES)' \
	SCAN_NETLIST=$(V20_BUILD)/csched_slice/final/final.v SCAN_MACROS_IDLE=1 \
	SCAN_TOP_NETLIST=$(V20_TOP)/final/final.v SCAN_TOP_SLICE_NETLIST=$(V20_BUILD)/csched_slice/final/final.v \
	FLAT_TOP=$(V20_TOP)/final FLAT_SLICE=$(V20_BUILD)/csched_slice/final \
	SLVT_SLICE_NETLIST=$(V20_BUILD)/csched_slice/final/final.v SLVT_TOP_FINAL=$(V20_TOP)/final/final.v \
	SHIFT_SIGNOFF=$(SIGNOFF_DIR)/csched_slice_1ghz SHIFT_DEF=$(V20_BUILD)/csched_slice/final/final.def \
	SHIFT_SPEF=$(SIGNOFF_DIR)/csched_slice_1ghz/parasitics/TT.spef \
	SHIFT_TOP_SIGNOFF=$(SIGNOFF_DIR)/csched_1ghz SHIFT_TOP_DEF=$(V20_TOP)/final/final.def \
	SHIFT_TOP_SPEF=$(SIGNOFF_DIR)/csched_1ghz/parasitics/TT.spef \
	SHIFT_TOP_SLICE_SPEF=$(SIGNOFF_DIR)/csched_slice_1ghz/parasitics/TT.spef \
	SHIFT_TOP_SLICE_VIEW=$(V20_BUILD)/csched_slice/views/csched_slice_typical.lib
V20_MEASURES := census-1ghz power-classes-1ghz grt-margin-1ghz bump-phases-1ghz floorplan-picture-1ghz

# Measurements of release 1.2's targets, on the layouts that the sign-off
# judged
V12_MEASURES := census-v12 power-classes-v12 grt-margin-base grt-margin-v12 bump-phases-v12 floorplan-picture-v12 targets-v12
SIGNOFF_PHASE_JOBS ?= 8

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-slice signoff-top signoff-slice-eco1 signoff-top-eco1 signoff-top-v12
.PHONY: signoff-slice-1ghz signoff-top-1ghz checks-1ghz $(V12_MEASURES) $(V20_MEASURES)
.PHONY: signoff-2.0 signoff-slice-v13 signoff-top-v13 checks-v13 $(V13_MEASURES)

# One whole run of a configuration: $(call signoff_run,name)
signoff_run = mkdir -p $(SIGNOFF_DIR) && \
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(1) 2>&1 \
	| tee $(SIGNOFF_DIR)/$(1).out; [ $${PIPESTATUS[0]} -eq 0 ]

signoff-slice: final-slice views-slice
	$(call signoff_run,csched_slice)

signoff-top: final-top
	$(call signoff_run,csched)

signoff-slice-eco1: eco-slice eco-synth
	$(call signoff_run,csched_slice_eco1)

signoff-top-eco1: eco-top eco-synth
	$(call signoff_run,csched_eco1)

signoff-top-v12: final-v12 eco-synth
	$(call signoff_run,csched_v12)

signoff-slice-v13: final-slice-v13 final-v12
	$(call signoff_run,csched_slice_v13)

signoff-top-v13: final-v13 final-v12
	$(call signoff_run,csched_v13)

signoff-slice-1ghz: final-slice-1ghz
	$(call signoff_run,csched_slice_1ghz)

signoff-top-1ghz: final-1ghz final-v12
	$(call signoff_run,csched_1ghz)

census-1ghz:
	$(MAKE) --no-print-directory VTS="$(V20_VTS)" census CENSUS_NAME=1ghz CENSUS_TOP=$(V20_TOP)/final \
		CENSUS_TOP_DB=$(V20_TOP)/orfs/results/asap7/csched/base/6_final.odb CENSUS_TOP_SYNTH=$(V20_BUILD)/csched/synth/synth.v \
		CENSUS_SLICE=$(V20_BUILD)/csched_slice/final \
		CENSUS_SLICE_DB=$(V20_BUILD)/csched_slice/orfs/results/asap7/csched_slice/base/6_final.odb \
		CENSUS_SLICE_SYNTH=$(V20_BUILD)/csched_slice/synth/synth.v CENSUS_VIEWS=$(V20_BUILD)/csched_slice/views

power-classes-1ghz:
	$(MAKE) --no-print-directory VTS="$(V20_VTS)" power-classes POWER_SIGNOFF=$(SIGNOFF_DIR)/csched_1ghz POWER_NAME=1ghz \
		POWER_SYNTH=$(V20_BUILD)/csched/synth/synth.v POWER_SLICE_LEF=$(V20_BUILD)/csched_slice/views/csched_slice.lef \
		POWER_LIMITS=$(PROJECT_DIR)/signoff/csched_1ghz.limits.toml

grt-margin-1ghz:
	$(MAKE) --no-print-directory VTS="$(V20_VTS)" grt-margin MARGIN_NAME=1ghz MARGIN_DB=$(V20_TOP)/orfs/results/asap7/csched/base/4_cts.odb \
		MARGIN_LEVEL_DIR=flow/csched_1ghz MARGIN_VIEWS=$(V20_BUILD)/csched_slice/views

# At every phase the top's drop stays within 2.4% at workload power, the
# requirement's 3% at 1.25 times; the slice's own drop, which adds where a
# slice's cells see both, is not in the table
bump-phases-1ghz:
	$(MAKE) --no-print-directory VTS="$(V20_VTS)" bump-phases PHASE_CONFIG=signoff/csched_1ghz.toml \
		PHASE_JOBS=$(SIGNOFF_PHASE_JOBS) PHASE_LIMIT=2.4

floorplan-picture-1ghz:
	$(MAKE) --no-print-directory VTS="$(V20_VTS)" floorplan-picture PICTURE_DEF=$(V20_TOP)/final/final.def \
		PICTURE_VIEWS=$(V20_BUILD)/csched_slice/views PICTURE_OUT=$(PROJECT_DIR)/build/margin/floorplan_1ghz.png

census-v13:
	$(MAKE) --no-print-directory census CENSUS_NAME=v13 CENSUS_TOP=$(V13_TOP)/final \
		CENSUS_TOP_DB=$(V13_TOP)/orfs/results/asap7/csched/base/6_final.odb CENSUS_TOP_SYNTH=$(V13_BUILD)/csched/synth/synth.v \
		CENSUS_SLICE=$(V13_BUILD)/csched_slice/final \
		CENSUS_SLICE_DB=$(V13_BUILD)/csched_slice/orfs/results/asap7/csched_slice/base/6_final.odb \
		CENSUS_SLICE_SYNTH=$(V13_BUILD)/csched_slice/synth/synth.v CENSUS_VIEWS=$(V13_BUILD)/csched_slice/views

power-classes-v13:
	$(MAKE) --no-print-directory power-classes POWER_SIGNOFF=$(SIGNOFF_DIR)/csched_v13 POWER_NAME=v13 \
		POWER_SYNTH=$(V13_BUILD)/csched/synth/synth.v POWER_SLICE_LEF=$(V13_BUILD)/csched_slice/views/csched_slice.lef

grt-margin-v13:
	$(MAKE) --no-print-directory grt-margin MARGIN_NAME=v13 MARGIN_DB=$(V13_TOP)/orfs/results/asap7/csched/base/4_cts.odb \
		MARGIN_LEVEL_DIR=flow/csched_v13 MARGIN_VIEWS=$(V13_BUILD)/csched_slice/views \
		MARGIN_SLOW_CTS=$(V13_BUILD)/csched_slice/views/csched_slice_slow_cts.lib

bump-phases-v13:
	$(MAKE) --no-print-directory bump-phases PHASE_CONFIG=signoff/csched_v13.toml PHASE_ALLOW_MISS=1 \
		PHASE_JOBS=$(SIGNOFF_PHASE_JOBS)

floorplan-picture-v13:
	$(MAKE) --no-print-directory floorplan-picture PICTURE_DEF=$(V13_TOP)/final/final.def \
		PICTURE_VIEWS=$(V13_BUILD)/csched_slice/views PICTURE_OUT=$(PROJECT_DIR)/build/margin/floorplan_v13.png

census-v12:
	$(MAKE) --no-print-directory census CENSUS_NAME=v12 CENSUS_TOP=$(V12)/final \
		CENSUS_TOP_DB=$(V12_RESULTS)/6_final.odb CENSUS_TOP_SYNTH=$(ECO_TOP)/synth/synth.v \
		CENSUS_SLICE=$(ECO_SLICE)/final CENSUS_SLICE_DB=$(ECO_SLICE)/eco_route.odb \
		CENSUS_SLICE_SYNTH=$(BUILD)/csched_slice/synth/synth.v CENSUS_VIEWS=$(ECO_SLICE_VIEWS)

power-classes-v12:
	$(MAKE) --no-print-directory power-classes POWER_SIGNOFF=$(SIGNOFF_DIR)/csched_v12 POWER_NAME=v12 \
		POWER_SYNTH=$(ECO_TOP)/synth/synth.v POWER_SLICE_LEF=$(ECO_SLICE_VIEWS)/csched_slice.lef

# The flow's first global route, routed again from the database it started
# from, which gives the router's own report
grt-margin-v12:
	$(MAKE) --no-print-directory grt-margin MARGIN_NAME=v12 MARGIN_DB=$(V12_RESULTS)/4_cts.odb \
		MARGIN_LEVEL_DIR=flow/csched_v12 MARGIN_VIEWS=$(ECO_SLICE_VIEWS) \
		MARGIN_SLOW_CTS=$(V12_SLICE)/csched_slice_slow_cts.lib

# Release 1.1's top keeps the global route of 1.0's, rebuilt by make eco
grt-margin-base:
	$(MAKE) --no-print-directory grt-margin MARGIN_NAME=base MARGIN_DB=$(csched_RESULTS)/4_cts.odb

bump-phases-v12:
	$(MAKE) --no-print-directory bump-phases PHASE_CONFIG=signoff/csched_v12.toml PHASE_ALLOW_MISS=1 \
		PHASE_JOBS=$(SIGNOFF_PHASE_JOBS)

floorplan-picture-v12:
	$(MAKE) --no-print-directory floorplan-picture PICTURE_DEF=$(V12)/final/final.def \
		PICTURE_VIEWS=$(ECO_SLICE_VIEWS) PICTURE_OUT=$(PROJECT_DIR)/build/margin/floorplan_v12.png

targets-v12:
	python3 scripts/release_targets.py --pending signoff/pending --signoff $(SIGNOFF_DIR)/csched_v12/report.json \
		--census build/census/v12 --power build/census/v12_power/power_classes.csv \
		--margin build/margin/v12 --baseline-margin build/margin/base --phases $(PHASE_DIR)/verdict.txt \
		--flat build/checks/flat_timing --out $(SIGNOFF_DIR)/targets-v12.txt

# $(call signoff_all,summary file,steps,variables of the checks)
# check-pins-1.2 reads release 1.2's routed top in 1.2's own build, so it
# takes none of the checks' variables, which would point 1.2's synthesis at
# release 2.0's RTL.
define signoff_all
@mkdir -p $(SIGNOFF_DIR)
@rm -f $(1)
@for step in $(2); do \
	case $$step in check-pins-*) vars="";; check-*) vars="$(3)";; *) vars="";; esac; \
	if eval $(MAKE) --no-print-directory $$step $$vars > $(SIGNOFF_DIR)/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict $$step" | tee -a $(1); \
done
@! grep -q -v '^PASS ' $(1)
endef

signoff:
	$(call signoff_all,$(SIGNOFF_DIR)/summary.txt,eco final-v12 final-v13 signoff-slice-v13 signoff-top-v13 $(SIGNOFF_CHECKS) $(V13_MEASURES),$(V13_CHECK_VARS))

# The project's checks alone on release 1.3's layouts
checks-v13:
	$(call signoff_all,$(SIGNOFF_DIR)/checks-v13.txt,v13-src $(SIGNOFF_CHECKS),$(V13_CHECK_VARS))

signoff-2.0:
	$(call signoff_all,$(SIGNOFF_DIR)/summary-2.0.txt,eco final-v12 check-pins-1.2 final-1ghz signoff-slice-1ghz signoff-top-1ghz $(SIGNOFF_CHECKS) $(V20_MEASURES),$(V20_CHECK_VARS))

# The project's checks alone on release 2.0's layouts
checks-1ghz:
	$(call signoff_all,$(SIGNOFF_DIR)/checks-1ghz.txt,v20-src $(SIGNOFF_CHECKS),$(V20_CHECK_VARS))

signoff-1.2:
	$(call signoff_all,$(SIGNOFF_DIR)/summary-1.2.txt,eco final-v12 signoff-slice-eco1 signoff-top-v12 $(SIGNOFF_CHECKS) $(V12_MEASURES),$(V12_CHECK_VARS))

signoff-1.1:
	$(call signoff_all,$(SIGNOFF_DIR)/summary-1.1.txt,eco signoff-slice-eco1 signoff-top-eco1 $(SIGNOFF_CHECKS),$(ECO_CHECK_VARS))

signoff-1.0:
	$(call signoff_all,$(SIGNOFF_DIR)/summary-1.0.txt,signoff-slice signoff-top $(SIGNOFF_CHECKS),)

# Release bars on the layouts that make signoff built, one level at a time:
# nothing may be open. Each verdict line goes to release.txt.
.PHONY: release release-2.0 release-1.2 release-1.1 release-1.0

# $(call release_run,configurations,verdict file)
define release_run
@mkdir -p $(SIGNOFF_DIR)
@rm -f $(2)
@for config in $(1); do \
	signoff run signoff/$$config.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/release_$$config \
		> $(SIGNOFF_DIR)/release_$$config.out 2>&1; \
	tail -n 1 $(SIGNOFF_DIR)/release_$$config.out | tee -a $(2); \
done
@! grep -q -v '^SIGNOFF PASS' $(2)
endef

release:
	$(call release_run,csched_slice_v13 csched_v13,$(SIGNOFF_DIR)/release.txt)

release-2.0:
	$(call release_run,csched_slice_1ghz csched_1ghz,$(SIGNOFF_DIR)/release-2.0.txt)

release-1.2:
	$(call release_run,csched_slice_eco1 csched_v12,$(SIGNOFF_DIR)/release-1.2.txt)

release-1.1:
	$(call release_run,csched_slice_eco1 csched_eco1,$(SIGNOFF_DIR)/release-1.1.txt)

release-1.0:
	$(call release_run,csched_slice csched,$(SIGNOFF_DIR)/release-1.0.txt)
