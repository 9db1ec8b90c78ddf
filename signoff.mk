# Whole sign-off, included by the Makefile: make signoff
#
# Release 1.1 is a functional ECO on the routed layouts of release 1.0. make
# signoff builds 1.0, applies the ECO at both levels (make eco), runs the
# sign-off command on the ECO's slice and then on its top, one whole run at a
# time, and then the project's own checks on the ECO's layouts. Every step
# runs, and the target fails at the end if any step failed. make release
# then applies the release bars to the same layouts.
#
# Release 1.0's configurations stay: make signoff-1.0 and make release-1.0
# judge its rebuilt layouts in the same way.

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

.PHONY: signoff signoff-1.0 signoff-slice signoff-top signoff-slice-eco1 signoff-top-eco1 checks-eco1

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
	$(call signoff_all,$(SIGNOFF_DIR)/summary.txt,eco signoff-slice-eco1 signoff-top-eco1 $(SIGNOFF_CHECKS),$(ECO_CHECK_VARS))

signoff-1.0:
	$(call signoff_all,$(SIGNOFF_DIR)/summary-1.0.txt,signoff-slice signoff-top $(SIGNOFF_CHECKS),)

# Release bars on the layouts that make signoff built, one level at a time:
# nothing may be open. Each verdict line goes to release.txt.
.PHONY: release release-1.0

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
	$(call release_run,csched_slice_eco1 csched_eco1,$(SIGNOFF_DIR)/release.txt)

release-1.0:
	$(call release_run,csched_slice csched,$(SIGNOFF_DIR)/release-1.0.txt)
