# Release 1.3, included by the Makefile: release 1.2's successor at 850 MHz.
# Its RTL is release 1.1's patched RTL with the modules in rtl_v13/ in place
# of their namesakes, and its bench is release 1.1's patched bench. Both
# levels are laid out anew: the slice through release 1.0's flow in 1.0's
# outline, the top through release 1.2's stages with 1.3's slices.

V13_DIR := $(PROJECT_DIR)/build/v13
V13_SRC := $(V13_DIR)/src
V13_RTL := $(sort $(wildcard rtl_v13/*.v))

$(eval $(call content_stamp,$(V13_DIR)/src.inputs,$(ECO_SRC)/applied $(V13_RTL) $(wildcard tb/*.sv),src))

$(V13_SRC)/applied: $(V13_DIR)/src.inputs
	rm -rf $(V13_SRC)
	mkdir -p $(V13_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(V13_SRC)/
	cp $(V13_RTL) $(V13_SRC)/rtl/
	sha256sum $(V13_SRC)/rtl/*.v $(V13_SRC)/tb/*.sv > $@

.PHONY: v13-src
v13-src: $(V13_SRC)/applied

# The bench on release 1.3's RTL, one run: make bench-v13 TEST=workload
V13_PERIOD_NS := 1.176
V13_BENCH_DIR = $(V13_DIR)/bench/$(subst :,_,$(subst =,_,$(subst +,,$(word 1,$(TEST)))))

.PHONY: bench-v13 bench-v13-all
bench-v13: THREADS := 4
bench-v13: $(V13_SRC)/applied
	rm -rf $(V13_BENCH_DIR)
	mkdir -p $(V13_BENCH_DIR)
	{ realpath -e $(V13_SRC)/rtl/*.v $(PROJECT_DIR)/models/*.v $(V13_SRC)/tb/csched_model.sv $(V13_SRC)/tb/csched_tb.sv; \
	  for word in $(TEST); do echo $$word; done; } > $(V13_BENCH_DIR)/files.f
	grep -q '^+period_ns=' $(V13_BENCH_DIR)/files.f || echo +period_ns=$(V13_PERIOD_NS) >> $(V13_BENCH_DIR)/files.f
	$(call run_sim,csched_tb,$(V13_BENCH_DIR)/files.f,$(V13_BENCH_DIR)); \
	status=$$?; grep -E '^(FIGURE|PASS|FAIL|ERROR|FATAL)|Error|error' $(V13_BENCH_DIR)/run.log | head -20; \
	echo "bench-v13 $(TEST): exit $$status"; [ $$status -eq 0 ]
	grep -q '^BENCH PASS' $(V13_BENCH_DIR)/run.log

# Every run of the bench that sign-off makes, on release 1.3's RTL
bench-v13-all: $(V13_SRC)/applied
	rm -f $(V13_DIR)/bench.status
	python3 -c "import json; [print(p) for p in json.load(open('designs/csched_v13.json'))['bench']['plusargs']]" \
	| while read args; do $(MAKE) --no-print-directory bench-v13 TEST="$$args" > /dev/null 2>&1; \
	status=$$?; echo "$$status $$args" | cut -c1-100; echo $$status >> $(V13_DIR)/bench.status; done
	! grep -qv '^0$$' $(V13_DIR)/bench.status; status=$$?; rm -f $(V13_DIR)/bench.status; exit $$status

# Layout of release 1.3. The slice keeps release 1.0's outline, whose width
# its own synthesis would round up by one step, so that it drops into 1.2's
# top; the top goes through release 1.2's stages and settings.
V13_BUILD := $(PROJECT_DIR)/build/flow_v13
V13_TOP := $(V13_BUILD)/csched_v13
V13_SLICE_CORE_WIDTH := 114.480
V13_FLOW = $(MAKE) --no-print-directory BUILD=$(V13_BUILD) RTL_ROOT=build/v13/src/rtl SLICE_CORE_WIDTH=$(V13_SLICE_CORE_WIDTH)
V13_TOP_FLOW = $(V13_FLOW) V12=$(V13_TOP) V12_CONFIG=$(FLOW_DIR)/csched_v13/config.mk \
	V12_TOP_SYNTH=$(V13_BUILD)/csched/synth/synth.v V12_SLICE_VIEWS=$(V13_BUILD)/csched_slice/views \
	V12_SLICE_CTS_LIB=$(V13_BUILD)/csched_slice/views/csched_slice_slow_cts.lib \
	V12_SLICE_GDS=$(V13_BUILD)/csched_slice/final/final.gds V12_EXTRA="$(wildcard flow/csched_v13/*)"

.PHONY: synth-slice-v13 place-slice-v13 final-slice-v13 synth-top-v13 place-top-v13 final-v13
synth-slice-v13: $(V13_SRC)/applied
	$(V13_FLOW) synth-slice
place-slice-v13: $(V13_SRC)/applied
	$(V13_FLOW) place-slice
final-slice-v13: $(V13_SRC)/applied
	$(V13_FLOW) final-slice views-slice $(V13_BUILD)/csched_slice/views/csched_slice_slow_cts.lib
synth-top-v13: final-slice-v13
	$(V13_FLOW) synth-top
place-top-v13: synth-top-v13
	$(V13_TOP_FLOW) place-v12
final-v13: synth-top-v13
	$(V13_TOP_FLOW) final-v12
