# Release 2.0, the 1.0 GHz speed grade, included by the Makefile.
# Its RTL is release 1.1's patched RTL with the modules in rtl_1ghz/ in
# place of their namesakes; the bench is release 1.1's, unchanged.

V20_DIR ?= $(PROJECT_DIR)/build/v20
V20_SRC := $(V20_DIR)/src
V20_RTL ?= $(sort $(wildcard rtl_1ghz/*.v))

$(eval $(call content_stamp,$(V20_DIR)/src.inputs,$(ECO_SRC)/applied $(V20_RTL),src))

$(V20_SRC)/applied: $(V20_DIR)/src.inputs
	rm -rf $(V20_SRC)
	mkdir -p $(V20_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(V20_SRC)/
	$(if $(V20_RTL),cp $(V20_RTL) $(V20_SRC)/rtl/)
	sha256sum $(V20_SRC)/rtl/*.v > $@

.PHONY: v20-src
v20-src: $(V20_SRC)/applied

# The locked bench on release 2.0's RTL, one run: make bench-1ghz TEST=workload
# It runs at a period 0.3% under 1.0 ns that divides neither hclk's nor
# tck's, so that the crossings' phases walk as they do at 1,176 ps.
V20_PERIOD_NS := 0.997
V20_BENCH_DIR = $(V20_DIR)/bench/$(subst :,_,$(subst =,_,$(subst +,,$(word 1,$(TEST)))))
TEST ?= +test=workload

.PHONY: bench-1ghz
bench-1ghz: THREADS := 4
bench-1ghz: $(V20_SRC)/applied
	rm -rf $(V20_BENCH_DIR)
	mkdir -p $(V20_BENCH_DIR)
	{ realpath -e $(V20_SRC)/rtl/*.v $(PROJECT_DIR)/models/*.v $(V20_SRC)/tb/csched_model.sv $(V20_SRC)/tb/csched_tb.sv; \
	  echo +period_ns=$(V20_PERIOD_NS); for word in $(TEST); do echo $$word; done; } > $(V20_BENCH_DIR)/files.f
	$(call run_sim,csched_tb,$(V20_BENCH_DIR)/files.f,$(V20_BENCH_DIR)); \
	status=$$?; grep -E '^(FIGURE|PASS|FAIL|ERROR|FATAL)|Error|error' $(V20_BENCH_DIR)/run.log | head -20; \
	echo "bench-1ghz $(TEST): exit $$status"; [ $$status -eq 0 ]

# Synthesis of release 2.0's RTL at 1,000 ps, for judging RTL changes:
# make v20-synth-slice, make v20-synth-top. The top's first runs read the
# slice as a black box, until the slice has views of its own.
v20_rtl = $(patsubst rtl/%,$(V20_SRC)/rtl/%,$(1))
V20_SLICE_SYNTH := $(V20_DIR)/csched_slice/synth
V20_TOP_SYNTH := $(V20_DIR)/csched/synth
V20_TOP_ONLY = $(wildcard rtl/*.v)

.PHONY: v20-synth-slice v20-synth-top
v20-synth-slice v20-synth-top: export CSCHED_PERIOD := 1000
v20-synth-slice v20-synth-top: THREADS := 4

v20-synth-slice: $(V20_SRC)/applied
	rm -rf $(V20_SLICE_SYNTH)
	$(call run_synth,csched_slice,$(V20_SLICE_SYNTH),$(call v20_rtl,$(SLICE_RTL)),$(PROJECT_DIR)/constraints/csched_slice.sdc,$(SLICE_MACRO_LIBS),,rst_n,)
	grep -m1 -i "slack" $(V20_SLICE_SYNTH)/paths.txt || true

v20-synth-top: $(V20_SRC)/applied
	rm -rf $(V20_TOP_SYNTH)
	$(call run_synth,csched,$(V20_TOP_SYNTH),$(call v20_rtl,$(V20_TOP_ONLY)),$(PROJECT_DIR)/constraints/csched.sdc,$(TOP_MACRO_LIBS),csched_slice,rst_n hresetn trst_n,)
	grep -m1 -i "slack" $(V20_TOP_SYNTH)/paths.txt || true
