# Whole sign-off, included by the Makefile: make signoff
#
# Release 1.2 is a new layout of release 1.1's top with 1.1's slices. make
# signoff builds release 1.0 and its ECO (make eco), lays out 1.2's top
# (make final-v12), runs the sign-off command on the ECO's slice and then on
# 1.2's top, one whole run at a time, then the project's own checks on those
# layouts and the measurements of release 1.2's targets. Every step runs,
# and the target fails at the end if any step failed. make release then
# applies the release bars to the same layouts.
#
# Releases 1.0 and 1.1 stay: make signoff-1.0 and signoff-1.1 judge their
# rebuilt layouts in the same way, and release-1.0 and release-1.1 apply
# their bars.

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

# Measurements of release 1.2's targets, on the layouts that the sign-off
# judged
V12_MEASURES := census-v12 power-classes-v12 grt-margin-base grt-margin-v12 bump-phases-v12 floorplan-picture-v12 targets-v12
SIGNOFF_PHASE_JOBS ?= 8

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-slice signoff-top signoff-slice-eco1 signoff-top-eco1 signoff-top-v12
.PHONY: $(V12_MEASURES)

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
define signoff_all
@mkdir -p $(SIGNOFF_DIR)
@rm -f $(1)
@for step in $(2); do \
	case $$step in check-*) vars="$(3)";; *) vars="";; esac; \
	if eval $(MAKE) --no-print-directory $$step $$vars > $(SIGNOFF_DIR)/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict $$step" | tee -a $(1); \
done
@! grep -q -v '^PASS ' $(1)
endef

signoff:
	$(call signoff_all,$(SIGNOFF_DIR)/summary.txt,eco final-v12 signoff-slice-eco1 signoff-top-v12 $(SIGNOFF_CHECKS) $(V12_MEASURES),$(V12_CHECK_VARS))

signoff-1.1:
	$(call signoff_all,$(SIGNOFF_DIR)/summary-1.1.txt,eco signoff-slice-eco1 signoff-top-eco1 $(SIGNOFF_CHECKS),$(ECO_CHECK_VARS))

signoff-1.0:
	$(call signoff_all,$(SIGNOFF_DIR)/summary-1.0.txt,signoff-slice signoff-top $(SIGNOFF_CHECKS),)

# Release bars on the layouts that make signoff built, one level at a time:
# nothing may be open. Each verdict line goes to release.txt.
.PHONY: release release-1.1 release-1.0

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
	$(call release_run,csched_slice_eco1 csched_v12,$(SIGNOFF_DIR)/release.txt)

release-1.1:
	$(call release_run,csched_slice_eco1 csched_eco1,$(SIGNOFF_DIR)/release-1.1.txt)

release-1.0:
	$(call release_run,csched_slice csched,$(SIGNOFF_DIR)/release-1.0.txt)
