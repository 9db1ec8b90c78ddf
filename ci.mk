# Continuous integration, included by the Makefile: make ci

include tools/equivalence.mk

CI_DIR := $(PROJECT_DIR)/build/ci
CI_JOBS := 4
CI_CHECKS := lock,design,bench,mutants,coverage
CI_BENCH_CHECKS := lock,design,bench
CI_STEPS := signoff-slice signoff-top place-slice equivalence-slice early-slice early-top check-floorplan check-latency check-reset \
	bench-slice-1ghz bench-top-1ghz

# Release 1.3 in full, and release 2.0's bench, whose RTL takes 1.3's
# modules: the older releases are judged by their own make targets. The top
# is judged on its placed DEF, which needs the routed slice's views.
CI_V13 = $(V13_FLOW)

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

ci-signoff-slice: v13-src
	$(call signoff_step,signoff/csched_slice_v13.toml,$(CI_DIR)/signoff_slice,--only $(CI_CHECKS))

ci-signoff-top: v13-src
	$(call signoff_step,signoff/csched_v13.toml,$(CI_DIR)/signoff_top,--only $(CI_CHECKS))

ci-bench-slice-1ghz: v20-src
	$(call signoff_step,signoff/csched_slice_1ghz.toml,$(CI_DIR)/bench_slice_1ghz,--only $(CI_BENCH_CHECKS))

ci-bench-top-1ghz: v20-src
	$(call signoff_step,signoff/csched_1ghz.toml,$(CI_DIR)/bench_top_1ghz,--only $(CI_BENCH_CHECKS))

# The placed slice must have every endpoint constrained, every constraint
# matching something, legal macros and every supply pin connected.
ci-place-slice: place-slice-v13
	$(CI_V13) ci-place-slice-check

.PHONY: ci-place-slice-check
ci-place-slice-check:
	LIBS="$(SLOW_LIBS) $(SLICE_MACRO_LIBS)" DB=$(csched_slice_RESULTS)/3_6_place_repair_timing.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC=$(PROJECT_DIR)/constraints/csched_slice.sdc \
	$(call run_layout_script,$(FLOW_DIR)/common/check_placed.tcl,$(CI_DIR)/check_placed_slice.log); \
	status=$$?; cat $(CI_DIR)/check_placed_slice.log; [ $$status -eq 0 ]
	! grep -E 'STA-036[0-9]|not found' $(CI_DIR)/check_placed_slice.log

ci-equivalence-slice: place-slice-v13
	$(CI_V13) equivalence-slice

ci-early-slice: place-slice-v13
	$(call signoff_step,signoff/csched_slice_v13.toml,$(CI_DIR)/early_slice,--early $(V13_BUILD)/csched_slice/place.def)

ci-early-top: place-top-v13
	$(call signoff_step,signoff/csched_v13.toml,$(CI_DIR)/early_top,--early $(V13_TOP)/place.def)

ci-check-floorplan: place-top-v13
	$(CI_V13) check-floorplan FLOORPLAN_TOP=csched_v13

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

# Release 1.3's sources: 1.1's patched RTL with rtl_v13/ in place
ci-check-latency: v13-src
	$(MAKE) --no-print-directory check-latency 'LATENCY_SOURCES=$(V13_SOURCES)'

ci-check-reset: v13-src
	$(MAKE) --no-print-directory check-reset 'RESET_SOURCES=$(V13_SOURCES)'
