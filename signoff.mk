# Whole sign-off, included by the Makefile: make signoff
#
# Builds both levels to GDS, runs the sign-off command on the slice and then
# on the top, one whole run at a time, and then the project's own checks.
# Every step runs, and the target fails at the end if any step failed.
# make release then applies the release bars to the same layouts.

SIGNOFF_DIR := $(PROJECT_DIR)/build/signoff
SIGNOFF_JOBS := 4
SIGNOFF_CHECKS := check-floorplan check-latency check-reset check-scan-slice check-scan-top \
	check-flat-timing check-slvt check-shift-power check-shift-power-top

.PHONY: signoff signoff-slice signoff-top

signoff-slice: final-slice views-slice
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/csched_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/csched_slice 2>&1 \
		| tee $(SIGNOFF_DIR)/csched_slice.out; [ $${PIPESTATUS[0]} -eq 0 ]

signoff-top: final-top
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/csched.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/csched 2>&1 \
		| tee $(SIGNOFF_DIR)/csched.out; [ $${PIPESTATUS[0]} -eq 0 ]

signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/summary.txt
	@for step in signoff-slice signoff-top $(SIGNOFF_CHECKS); do \
		if $(MAKE) --no-print-directory $$step > $(SIGNOFF_DIR)/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
		echo "$$verdict $$step" | tee -a $(SIGNOFF_DIR)/summary.txt; \
	done
	@! grep -q -v '^PASS ' $(SIGNOFF_DIR)/summary.txt

# Release bars on the layouts that make signoff built, one level at a time:
# nothing may be open. Each verdict line goes to release.txt.
.PHONY: release
release:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/release.txt
	@for level in csched_slice csched; do \
		signoff run signoff/$$level.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/release_$$level \
			> $(SIGNOFF_DIR)/release_$$level.out 2>&1; \
		tail -n 1 $(SIGNOFF_DIR)/release_$$level.out | tee -a $(SIGNOFF_DIR)/release.txt; \
	done
	@! grep -q -v '^SIGNOFF PASS' $(SIGNOFF_DIR)/release.txt
