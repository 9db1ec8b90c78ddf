# Continuous integration, included by the Makefile: make ci

include tools/equivalence.mk

CI_DIR := $(PROJECT_DIR)/build/ci
CI_JOBS := 4
CI_CHECKS := lock,design,bench,mutants,coverage
CI_STEPS := signoff-slice signoff-top place-slice equivalence-slice early-slice early-top check-floorplan check-latency check-reset

# The top is judged on its placed DEF, which needs the routed slice's views.
CI_EARLY_TOP := $(BUILD)/csched/place.def

# Partial sign-off: $(call signoff_step,config,out folder,options)
signoff_step = mkdir -p $(CI_DIR) && \
	signoff run $(1) -j $(CI_JOBS) --out $(2) $(3) 2>&1 | tee $(2).out; \
	status=$${PIPESTATUS[0]}; \
	tclsh $(PROJECT_DIR)/scripts/signoff_verdict.tcl $(2).out $(2)/report.json && [ $$status -eq 0 ]

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/summary.txt
	@for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
		echo "$$verdict $$step $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/summary.txt; \
	done
	@echo
	@cat $(CI_DIR)/summary.txt
	@passed=$$(grep -c '^PASS ' $(CI_DIR)/summary.txt); \
	failed=$$(grep -c -v '^PASS ' $(CI_DIR)/summary.txt); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(CI_STEPS)) ]

# Release 1.2's configurations: 1.1's slice and 1.2's top, whose bench and
# RTL are 1.1's patched copies
ci-signoff-slice: eco-src
	$(call signoff_step,signoff/csched_slice_eco1.toml,$(CI_DIR)/signoff_slice,--only $(CI_CHECKS))

ci-signoff-top: eco-src
	$(call signoff_step,signoff/csched_v12.toml,$(CI_DIR)/signoff_top,--only $(CI_CHECKS))

# The placed slice must have every endpoint constrained, every constraint
# matching something, legal macros and every supply pin connected.
ci-place-slice: place-slice
	LIBS="$(SLOW_LIBS) $(SLICE_MACRO_LIBS)" DB=$(csched_slice_RESULTS)/3_6_place_repair_timing.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC=$(PROJECT_DIR)/constraints/csched_slice.sdc \
	$(call run_layout_script,$(FLOW_DIR)/common/check_placed.tcl,$(CI_DIR)/check_placed_slice.log); \
	status=$$?; cat $(CI_DIR)/check_placed_slice.log; [ $$status -eq 0 ]
	! grep -E 'STA-036[0-9]|not found' $(CI_DIR)/check_placed_slice.log

ci-equivalence-slice: equivalence-slice

ci-early-slice: $(BUILD)/csched_slice/place.def
	$(call signoff_step,signoff/csched_slice.toml,$(CI_DIR)/early_slice,--early $<)

ci-early-top: $(CI_EARLY_TOP)
	$(call signoff_step,signoff/csched.toml,$(CI_DIR)/early_top,--early $<)

ci-check-floorplan: check-floorplan

# Suspend-to-count latency, probed inside the slices in an RTL simulation
LATENCY_DIR := $(PROJECT_DIR)/build/latency
LATENCY_SOURCES ?= $(addprefix $(PROJECT_DIR)/,$(wildcard rtl/*.v models/*.v))

.PHONY: check-latency
check-latency:
	rm -rf $(LATENCY_DIR)
	mkdir -p $(LATENCY_DIR)
	cd $(LATENCY_DIR) && timeout 1800 $(SIM_VERILATE) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
		--top-module csched_latency_tb $(PROJECT_DIR)/tests/latency/csched_latency_tb.sv \
		$(LATENCY_SOURCES) -o latency > build.log 2>&1 || { tail -20 build.log; exit 1; }
	cd $(LATENCY_DIR) && timeout 600 ./obj_dir/latency | tee run.log; [ $${PIPESTATUS[0]} -eq 0 ]
	grep -q '^LATENCY PASS' $(LATENCY_DIR)/run.log

ci-check-latency: check-latency

ci-check-reset: check-reset
