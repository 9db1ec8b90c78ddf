# Release 2.0, the 1.0 GHz speed grade, included by the Makefile.
# Its RTL is release 1.3's (1.1's patched RTL with rtl_v13/ in place) with
# the modules in rtl_1ghz/ in place of their namesakes; the bench is
# release 1.3's.

V20_DIR ?= $(PROJECT_DIR)/build/v20
V20_SRC := $(V20_DIR)/src
V20_RTL ?= $(sort $(wildcard rtl_1ghz/*.v))

$(eval $(call content_stamp,$(V20_DIR)/src.inputs,$(V13_SRC)/applied $(V20_RTL),src))

$(V20_SRC)/applied: $(V20_DIR)/src.inputs
	rm -rf $(V20_SRC)
	mkdir -p $(V20_SRC)
	cp -r $(V13_SRC)/rtl $(V13_SRC)/tb $(V20_SRC)/
	$(if $(V20_RTL),cp $(V20_RTL) $(V20_SRC)/rtl/)
	sha256sum $(V20_SRC)/rtl/*.v $(V20_SRC)/tb/*.sv > $@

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
	  for word in $(TEST); do echo $$word; done; } > $(V20_BENCH_DIR)/files.f
	grep -q '^+period_ns=' $(V20_BENCH_DIR)/files.f || echo +period_ns=$(V20_PERIOD_NS) >> $(V20_BENCH_DIR)/files.f
	$(call run_sim,csched_tb,$(V20_BENCH_DIR)/files.f,$(V20_BENCH_DIR)); \
	status=$$?; grep -E '^(FIGURE|PASS|FAIL|ERROR|FATAL)|Error|error' $(V20_BENCH_DIR)/run.log | head -20; \
	echo "bench-1ghz $(TEST): exit $$status"; [ $$status -eq 0 ]
	grep -q '^BENCH PASS' $(V20_BENCH_DIR)/run.log

# Synthesis of release 2.0's RTL at 1,000 ps, for judging RTL changes:
# make v20-synth-slice, make v20-synth-top. The top's runs read the slice as
# a black box. The module lists come from release 2.0's sources.
V20_SLICE_SYNTH := $(V20_DIR)/csched_slice/synth
V20_TOP_SYNTH := $(V20_DIR)/csched/synth

.PHONY: v20-synth-slice v20-synth-top v20-synth-slice-run v20-synth-top-run
v20-synth-slice v20-synth-top: $(V20_SRC)/applied
	$(MAKE) --no-print-directory RTL_ROOT=$(patsubst $(PROJECT_DIR)/%,%,$(V20_SRC))/rtl CSCHED_PERIOD=1000 $@-run

v20-synth-slice-run: THREADS := 4
v20-synth-slice-run:
	rm -rf $(V20_SLICE_SYNTH)
	$(call run_synth,csched_slice,$(V20_SLICE_SYNTH),$(addprefix $(PROJECT_DIR)/,$(SLICE_RTL)),$(PROJECT_DIR)/constraints/csched_slice.sdc,$(SLICE_MACRO_LIBS),,rst_n,)
	grep -m1 -i "slack" $(V20_SLICE_SYNTH)/paths.txt || true

v20-synth-top-run: THREADS := 4
v20-synth-top-run:
	rm -rf $(V20_TOP_SYNTH)
	$(call run_synth,csched,$(V20_TOP_SYNTH),$(addprefix $(PROJECT_DIR)/,$(TOP_RTL) $(SLICE_RTL)),$(PROJECT_DIR)/constraints/csched.sdc,$(TOP_MACRO_LIBS),csched_slice,rst_n hresetn trst_n,)
	grep -m1 -i "slack" $(V20_TOP_SYNTH)/paths.txt || true

# Layout of release 2.0. The slice goes through the levels' flow of
# release 1.0 at 1,000 ps from its own synthesis; the top through release
# 1.2's stages with its own synthesis and release 2.0's slices.
V20_BUILD := $(PROJECT_DIR)/build/flow_1ghz
V20_TOP := $(V20_BUILD)/csched_1ghz
# SLVT cells are read at every step but taken only by the swap on the routed
# top (flow/csched_1ghz/slvt_swap.tcl), never by synthesis or repair.
V20_VTS := RVT LVT SLVT
V20_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL
V20_FLOW = $(MAKE) --no-print-directory BUILD=$(V20_BUILD) RTL_ROOT=build/v20/src/rtl CSCHED_PERIOD=1000 \
	VTS="$(V20_VTS)" DONT_USE="$(V20_DONT_USE)"
V20_TOP_FLOW = $(V20_FLOW) V12=$(V20_TOP) V12_CONFIG=$(FLOW_DIR)/csched_1ghz/config.mk \
	V12_TOP_SYNTH=$(V20_BUILD)/csched/synth/synth.v V12_SLICE_VIEWS=$(V20_BUILD)/csched_slice/views \
	V12_SLICE_CTS_LIB=$(V20_BUILD)/csched_slice/views/csched_slice_slow_cts.lib \
	V12_SLICE_GDS=$(V20_BUILD)/csched_slice/final/final.gds V12_EXTRA="$(wildcard flow/csched_1ghz/*)"

.PHONY: place-slice-1ghz final-slice-1ghz synth-top-1ghz place-top-1ghz final-1ghz
place-slice-1ghz: $(V20_SRC)/applied
	$(V20_FLOW) place-slice
final-slice-1ghz: $(V20_SRC)/applied
	$(V20_FLOW) final-slice views-slice $(V20_BUILD)/csched_slice/views/csched_slice_slow_cts.lib
synth-top-1ghz: final-slice-1ghz
	$(V20_FLOW) synth-top
place-top-1ghz: synth-top-1ghz
	$(V20_TOP_FLOW) place-v12
final-1ghz: synth-top-1ghz
	$(V20_TOP_FLOW) final-v12

# Every run of the bench that sign-off makes, on release 2.0's RTL
.PHONY: bench-1ghz-all
bench-1ghz-all: $(V20_SRC)/applied
	python3 -c "import json; [print(p) for p in json.load(open('designs/csched_1ghz.json'))['bench']['plusargs']]" \
	| while read args; do $(MAKE) --no-print-directory bench-1ghz TEST="$$args" > /dev/null 2>&1; \
	status=$$?; echo "$$status $$args" | cut -c1-100; echo $$status >> $(V20_DIR)/bench.status; done
	! grep -qv '^0$$' $(V20_DIR)/bench.status; status=$$?; rm -f $(V20_DIR)/bench.status; exit $$status

# Release 2.0's routed layouts in the sessions of make grade-measure
.PHONY: grade-1ghz
grade-1ghz:
	$(MAKE) --no-print-directory grade-measure VTS="$(V20_VTS)" GRADE_TOP=$(V20_TOP)/final \
		GRADE_SLICE=$(V20_BUILD)/csched_slice/final GRADE_DIR=$(PROJECT_DIR)/build/grade/1ghz

# The start of release 2.0's [frozen] check: release 1.2's routed top, whose
# ports, pins, pin order and outline 2.0 keeps. Its four slices there have
# push_taken, which 2.0's slices lack, and sign-off reads the start with
# 2.0's slice LEF, so those four pin connections are taken out of their
# nets. Nothing else changes.
V20_FROZEN_START := $(V20_BUILD)/frozen_start.def

$(V20_FROZEN_START): $(V12)/final/final.def
	mkdir -p $(@D)
	[ $$(grep -c '( u_slice[0-3] push_taken )' $<) -eq 4 ]
	sed -E 's/ \( u_slice[0-3] push_taken \)//' $< > $@.new
	[ $$(grep -c 'push_taken' $@.new) -eq 0 ]
	[ $$(diff $< $@.new | grep -c '^<') -eq 4 ]
	mv $@.new $@

# The frozen check of the top's sign-off reads it. (signoff.mk is read
# before this file, so the rule is here.)
signoff-top-1ghz: $(V20_FROZEN_START)

# 1.2's pins as release 2.0's layout reads them (flow/csched_1ghz/pins_1.2.txt,
# committed so that 2.0 builds without 1.2): make pins-1.2 writes the file
# again from 1.2's routed top, and check-pins-1.2 fails if it differs.
.PHONY: pins-1.2 check-pins-1.2
pins-1.2: $(V12)/final/final.def
	python3 scripts/top_pins.py $< flow/csched_1ghz/pins_1.2.txt

check-pins-1.2: $(V12)/final/final.def
	mkdir -p $(V20_DIR)
	python3 scripts/top_pins.py $< $(V20_DIR)/pins_1.2.txt
	cmp $(V20_DIR)/pins_1.2.txt flow/csched_1ghz/pins_1.2.txt

