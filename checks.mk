# Checks of our own, beside the sign-off command: make check-reset,
# check-scan-slice, check-scan-top, check-slvt, check-shift-power and
# check-shift-power-top

include tools/simulation.mk

CHECKS_DIR := $(PROJECT_DIR)/build/checks
CHECK_THREADS := 4

.PHONY: check-reset check-scan-slice check-scan-top check-slvt check-shift-power check-shift-power-top
check-reset check-scan-slice check-scan-top check-slvt check-shift-power check-shift-power-top: THREADS := $(CHECK_THREADS)

# Reset, four-state RTL simulation of the top
RESET_DIR := $(CHECKS_DIR)/reset
RESET_SOURCES ?= $(wildcard $(PROJECT_DIR)/rtl/*.v) $(wildcard $(PROJECT_DIR)/models/*.v)

check-reset:
	rm -rf $(RESET_DIR)
	mkdir -p $(RESET_DIR)
	test -n "$(filter %/csched.v,$(RESET_SOURCES))"
	realpath -e $(RESET_SOURCES) $(PROJECT_DIR)/tests/reset/csched_reset_tb.sv > $(RESET_DIR)/files.f
	$(call run_sim,csched_reset_tb,$(RESET_DIR)/files.f,$(RESET_DIR)); \
	status=$$?; grep -E '^(RESET|ERROR|FATAL)' $(RESET_DIR)/run.log | head -20; \
	echo "check-reset: exit $$status"; [ $$status -eq 0 ]
	grep -q '^RESET PASS' $(RESET_DIR)/run.log

# Scan shift through the routed slice
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_FINAL := $(BUILD)/csched_slice/final/final.v
SCAN_NETLIST ?= $(SCAN_FINAL)
SCAN_CYCLES := 2048
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_MODELS := $(PROJECT_DIR)/models/fakeram_256x128.v $(PROJECT_DIR)/models/fakeram7_256x32.v
SCAN_OPTIONS := --binary --timing --x-initial unique --x-assign unique -j $(CHECK_THREADS) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP

# Cell models for a netlist run: $(call scan_cells,folder)
# The kit's models are RVT only, so the LVT and SLVT names are copies. Flops
# and latches get 20 ps from clock to output, because with zero-delay clock
# buffers a flop deeper in the tree takes its neighbour's new value.
define scan_cells
for group in AO INVBUF OA SIMPLE SEQ; do \
	source=$$(ls $(CELL_MODELS)/asap7sc7p5t_$${group}_RVT_TT_*.v) || exit 1; \
	for vt in R L SL; do \
	sed -E -e "s/^(module [A-Za-z0-9]+_ASAP7_75t)_R\b/\1_$$vt/" \
		-e 's/^\tbuf \((QN?), (int_fwire_IQN?)\);/\tassign #0.02 \1 = \2;/' \
		$$source > $(1)/$${group}_$${vt}VT.v || exit 1; \
	done; done
[ $$(grep -c 'assign #0.02' $(1)/SEQ_RVT.v) -gt 20 ]
endef

check-scan-slice:
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)/cells

# The routed slice's netlist, or one written from its final database
	if [ -f $(SCAN_NETLIST) ]; then cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v; \
	elif [ "$(SCAN_NETLIST)" = "$(SCAN_FINAL)" ]; then \
	DB=$(csched_slice_RESULTS)/6_final.odb NETLIST=$(SCAN_DIR)/netlist.v \
	$(call run_layout_script,$(FLOW_DIR)/common/write_netlist.tcl,$(SCAN_DIR)/netlist.log); \
	else echo "check-scan-slice: no netlist $(SCAN_NETLIST)"; exit 1; fi

	$(call scan_cells,$(SCAN_DIR)/cells)

	cd $(SCAN_DIR) && timeout 1800 $(SIM_VERILATE) $(SCAN_OPTIONS) \
		--top-module csched_slice_scan_tb $(PROJECT_DIR)/tests/scan/csched_slice_scan_tb.sv \
		netlist.v $(SCAN_MODELS) cells/*.v -o scan_sim > build.log 2>&1 || { tail -20 build.log; exit 1; }
	cd $(SCAN_DIR) && timeout 600 ./obj_dir/scan_sim $(SIM_RANDOM_START) \
		+cycles=$(SCAN_CYCLES) +trace=scan_trace.txt +macro_watch > run.log 2>&1
	grep -q '^SCAN TRACE $(SCAN_CYCLES) cycles' $(SCAN_DIR)/run.log
	python3 $(PROJECT_DIR)/scripts/check_scan.py --netlist $(SCAN_DIR)/netlist.v \
		--trace $(SCAN_DIR)/scan_trace.txt \
		--macros $(SCAN_DIR)/run.log $(if $(SCAN_MACROS_IDLE),--macros-idle 4) \
		| tee $(SCAN_DIR)/check.log; \
	[ $${PIPESTATUS[0]} -eq 0 ]

# Scan shift through the routed top and its four routed slices
SCAN_TOP_DIR := $(CHECKS_DIR)/scan_top
SCAN_TOP_NETLIST ?= $(BUILD)/csched/final/final.v
SCAN_TOP_SLICE_NETLIST ?= $(BUILD)/csched_slice/final/final.v
SCAN_TOP_CYCLES := 4096
SCAN_TOP_MODELS := $(SCAN_MODELS) $(PROJECT_DIR)/models/fakeram7_128x64.v $(PROJECT_DIR)/models/fakeregfile_64x64.v

check-scan-top:
	rm -rf $(SCAN_TOP_DIR)
	mkdir -p $(SCAN_TOP_DIR)/cells
	for netlist in $(SCAN_TOP_NETLIST) $(SCAN_TOP_SLICE_NETLIST); do \
	[ -f $$netlist ] || { echo "check-scan-top: no netlist $$netlist"; exit 1; }; done
	cp $(SCAN_TOP_NETLIST) $(SCAN_TOP_DIR)/top.v
	cp $(SCAN_TOP_SLICE_NETLIST) $(SCAN_TOP_DIR)/slice.v

	$(call scan_cells,$(SCAN_TOP_DIR)/cells)

	cd $(SCAN_TOP_DIR) && timeout 1800 $(SIM_VERILATE) $(SCAN_OPTIONS) \
		--top-module csched_scan_tb $(PROJECT_DIR)/tests/scan/csched_scan_tb.sv \
		top.v slice.v $(SCAN_TOP_MODELS) cells/*.v -o scan_sim > build.log 2>&1 || { tail -20 build.log; exit 1; }
	cd $(SCAN_TOP_DIR) && timeout 600 ./obj_dir/scan_sim $(SIM_RANDOM_START) \
		+cycles=$(SCAN_TOP_CYCLES) +trace=scan_trace.txt +macro_watch > run.log 2>&1
	grep -q '^SCAN TRACE $(SCAN_TOP_CYCLES) cycles' $(SCAN_TOP_DIR)/run.log

# Every chain must end on a flop beside its pin, and lockup latches must
# stand wherever a chain leaves a slice or changes clock.
	python3 $(PROJECT_DIR)/scripts/check_scan.py --top csched --netlist $(SCAN_TOP_DIR)/top.v \
		--netlist $(SCAN_TOP_DIR)/slice.v --last-flop --trace $(SCAN_TOP_DIR)/scan_trace.txt \
		--macros $(SCAN_TOP_DIR)/run.log $(if $(SCAN_MACROS_IDLE),--macros-idle 29) \
		| tee $(SCAN_TOP_DIR)/check.log; \
	[ $${PIPESTATUS[0]} -eq 0 ]

# SLVT share of four slices and the top. The top is read from its final
# netlist, or from its placed database until it has one.
SLVT_DIR := $(CHECKS_DIR)/slvt
SLVT_SLICE_NETLIST ?= $(BUILD)/csched_slice/final/final.v
SLVT_TOP_FINAL := $(BUILD)/csched/final/final.v

check-slvt:
	rm -rf $(SLVT_DIR)
	mkdir -p $(SLVT_DIR)
	if [ -f $(SLVT_TOP_FINAL) ]; then top=$(SLVT_TOP_FINAL); echo "top: final netlist"; \
	else DB=$(csched_RESULTS)/3_6_place_repair_timing.odb NETLIST=$(SLVT_DIR)/csched_place.v \
	$(call run_layout_script,$(FLOW_DIR)/common/write_netlist.tcl,$(SLVT_DIR)/netlist.log) || exit 1; \
	top=$(SLVT_DIR)/csched_place.v; echo "top: placed netlist, as it has no final one"; fi; \
	python3 $(PROJECT_DIR)/scripts/check_slvt.py --level csched_slice:4:$(SLVT_SLICE_NETLIST) \
		--level csched:1:$$top | tee $(SLVT_DIR)/check.log; \
	[ $${PIPESTATUS[0]} -eq 0 ]

# Scan-shift power of the routed slice against the functional power of its
# sign-off, at the sign-off's corner and with its parasitics
SHIFT_DIR := $(PROJECT_DIR)/build/shift_power
SHIFT_SIGNOFF := $(PROJECT_DIR)/build/signoff/csched_slice
SHIFT_DEF := $(BUILD)/csched_slice/final/final.def
SHIFT_SPEF := $(firstword $(wildcard $(SHIFT_SIGNOFF)/parasitics/TT.spef) $(csched_slice_RESULTS)/6_final.spef)
SHIFT_FROM := 320
SHIFT_CYCLES := 1344
SHIFT_FUNCTIONAL_MW ?=
SHIFT_SCOPE := csched_slice_scan_tb/dut
SHIFT_VCD := $(SHIFT_DIR)/sim/power.vcd

# Liberty of a power run: $(call shift_libs,libraries,folder)
# Clocked output arcs of the SRAMs and slices become combinational in our
# copy, as in the sign-off's power run. As clocked arcs they would make the
# reader drop the activity of every net that such a macro drives.
define shift_libs
for lib in $(1); do \
	sed -E 's/timing_type : (rising|falling)_edge;/timing_type : combinational;/' $$lib > $(2)/$$(basename $$lib) || exit 1; \
	grep -q 'timing_type : combinational;' $(2)/$$(basename $$lib) || exit 1; \
	done
endef

# One power run in shift, logged to power.log in its folder:
# $(call shift_power_run,block,LEFs,libraries,DEF,SPEF,VCD scope,VCD,folder)
define shift_power_run
cd $(strip $(8)) && SIGNOFF_MODE=shift SDC=$(PROJECT_DIR)/constraints/$(strip $(1)).sdc \
	LEFS="$(strip $(2))" LIBS="$(strip $(3))" DEF=$(strip $(4)) SPEF=$(strip $(5)) \
	SCOPE=$(strip $(6)) ACTIVITY=$(strip $(7)) OUT=$(strip $(8)) \
	timeout 1800 openroad -threads $(CHECK_THREADS) -no_splash -exit $(PROJECT_DIR)/scripts/shift_power.tcl > power.log 2>&1
endef

check-shift-power:
	rm -rf $(SHIFT_DIR)
	mkdir -p $(SHIFT_DIR)/sim $(SHIFT_DIR)/power
	test -f $(SHIFT_DEF)
	test -f $(SHIFT_SPEF)

# The scan check first proves that the chains shift, in a folder of our own,
# and leaves the netlist and cell models for the traced build.
	$(MAKE) --no-print-directory check-scan-slice SCAN_DIR=$(SHIFT_DIR)/scan

# Activity over a window of steady shift. SHIFT_FROM must exceed the chain
# length (307 flops), so that every chain has filled with the bench's streams.
	cd $(SHIFT_DIR)/sim && timeout 1800 $(SIM_VERILATE) $(SCAN_OPTIONS) --trace --trace-underscore \
		--top-module csched_slice_scan_tb $(PROJECT_DIR)/tests/scan/csched_slice_scan_tb.sv \
		../scan/netlist.v $(SCAN_MODELS) ../scan/cells/*.v -o shift_sim > build.log 2>&1 || { tail -20 build.log; exit 1; }
	cd $(SHIFT_DIR)/sim && timeout 600 ./obj_dir/shift_sim $(SIM_RANDOM_START) \
		+cycles=$(SHIFT_CYCLES) +trace=scan_trace.txt +activity=shift.vcd +activity_from=$(SHIFT_FROM) > run.log 2>&1
	grep -q '^SCAN ACTIVITY' $(SHIFT_DIR)/sim/run.log
	grep -q '^SCAN TRACE $(SHIFT_CYCLES) cycles' $(SHIFT_DIR)/sim/run.log
	python3 $(PROJECT_DIR)/scripts/prepare_vcd.py --scope $(SHIFT_SCOPE) --dropped $(SHIFT_DIR)/sim/dropped.txt \
		$(SHIFT_DIR)/sim/shift.vcd $(SHIFT_VCD) | tee $(SHIFT_DIR)/sim/prepare.log; \
	[ $${PIPESTATUS[0]} -eq 0 ]

	$(call shift_libs,$(SLICE_MACRO_LIBS),$(SHIFT_DIR)/power)
	$(call shift_power_run,csched_slice,$(CELL_LEFS) $(SLICE_MACRO_LEFS),\
		$(TYPICAL_LIBS) $(addprefix $(SHIFT_DIR)/power/,$(notdir $(SLICE_MACRO_LIBS))),\
		$(SHIFT_DEF),$(SHIFT_SPEF),$(SHIFT_SCOPE),$(SHIFT_VCD),$(SHIFT_DIR)/power)

	python3 $(PROJECT_DIR)/scripts/check_shift_power.py --report $(SHIFT_SIGNOFF)/report.json \
		--corner TT --layout $(SHIFT_DEF) --run $(SHIFT_DIR)/power \
		--limits $(PROJECT_DIR)/signoff/csched_slice.limits.toml \
		--trace $(SHIFT_DIR)/sim/scan_trace.txt --from-cycle $(SHIFT_FROM) --period-ns 10 \
		$(if $(SHIFT_FUNCTIONAL_MW),--functional-mw $(SHIFT_FUNCTIONAL_MW)) | tee $(SHIFT_DIR)/check.log; \
	[ $${PIPESTATUS[0]} -eq 0 ]

# Scan-shift power of the routed top with its four routed slices, against the
# functional power of the top's sign-off. The top's own cells and SRAMs come
# from the top's layout, and each slice from the slice's layout with the
# activity of its own instance.
SHIFT_TOP_DIR := $(PROJECT_DIR)/build/shift_power_top
SHIFT_TOP_SIGNOFF := $(PROJECT_DIR)/build/signoff/csched
SHIFT_TOP_DEF := $(BUILD)/csched/final/final.def
SHIFT_TOP_SPEF := $(SHIFT_TOP_SIGNOFF)/parasitics/TT.spef
SHIFT_TOP_SLICE_SPEF := $(SHIFT_SIGNOFF)/parasitics/TT.spef
SHIFT_TOP_SLICE_VIEW := $(SLICE_VIEWS)/csched_slice_typical.lib
SHIFT_TOP_SLICES := u_slice0 u_slice1 u_slice2 u_slice3
SHIFT_TOP_LIMITS := $(PROJECT_DIR)/signoff/csched.limits.toml $(PROJECT_DIR)/signoff/csched_slice.limits.toml
SHIFT_TOP_FROM := 1728
SHIFT_TOP_CYCLES := 2752
SHIFT_TOP_SCOPE := csched_scan_tb/dut
SHIFT_TOP_VCD := $(SHIFT_TOP_DIR)/sim/power.vcd

# The power runs read a copy of the bench's VCD with only the wire and reg
# variables under the design. The reader has no parse for the macro models'
# real variables: it takes the identifier after a real value for the next
# change, or for a time stamp when the identifier begins with #.
check-shift-power-top: export ACTIVITY_DROPPED = $(SHIFT_TOP_DIR)/sim/dropped.txt
check-shift-power: export ACTIVITY_DROPPED = $(SHIFT_DIR)/sim/dropped.txt

check-shift-power-top:
	rm -rf $(SHIFT_TOP_DIR)
	mkdir -p $(SHIFT_TOP_DIR)/sim $(SHIFT_TOP_DIR)/libs $(addprefix $(SHIFT_TOP_DIR)/,csched $(SHIFT_TOP_SLICES))
	for input in $(SHIFT_TOP_DEF) $(SHIFT_TOP_SPEF) $(SHIFT_DEF) $(SHIFT_TOP_SLICE_SPEF) \
		$(SHIFT_TOP_SLICE_VIEW) $(SLICE_VIEWS)/csched_slice.lef $(SHIFT_TOP_SIGNOFF)/report.json $(SHIFT_TOP_LIMITS); do \
	[ -f $$input ] || { echo "check-shift-power-top: no $$input"; exit 1; }; done

	$(MAKE) --no-print-directory check-scan-top SCAN_TOP_DIR=$(SHIFT_TOP_DIR)/scan

# SHIFT_TOP_FROM must exceed the longest chain (1,674 flops).
	cd $(SHIFT_TOP_DIR)/sim && timeout 1800 $(SIM_VERILATE) $(SCAN_OPTIONS) --trace --trace-underscore \
		--top-module csched_scan_tb $(PROJECT_DIR)/tests/scan/csched_scan_tb.sv \
		../scan/top.v ../scan/slice.v $(SCAN_TOP_MODELS) ../scan/cells/*.v -o shift_sim > build.log 2>&1 || { tail -20 build.log; exit 1; }
	cd $(SHIFT_TOP_DIR)/sim && timeout 900 ./obj_dir/shift_sim $(SIM_RANDOM_START) \
		+cycles=$(SHIFT_TOP_CYCLES) +trace=scan_trace.txt +activity=shift.vcd +activity_from=$(SHIFT_TOP_FROM) > run.log 2>&1
	grep -q '^SCAN ACTIVITY' $(SHIFT_TOP_DIR)/sim/run.log
	grep -q '^SCAN TRACE $(SHIFT_TOP_CYCLES) cycles' $(SHIFT_TOP_DIR)/sim/run.log
	python3 $(PROJECT_DIR)/scripts/prepare_vcd.py --scope $(SHIFT_TOP_SCOPE) --dropped $(ACTIVITY_DROPPED) \
		$(SHIFT_TOP_DIR)/sim/shift.vcd $(SHIFT_TOP_VCD) | tee $(SHIFT_TOP_DIR)/sim/prepare.log; \
	[ $${PIPESTATUS[0]} -eq 0 ]

	$(call shift_libs,$(TOP_MACRO_LIBS) $(SHIFT_TOP_SLICE_VIEW) $(SLICE_MACRO_LIBS),$(SHIFT_TOP_DIR)/libs)

# The top's own cells and SRAMs
	$(call shift_power_run,csched,$(CELL_LEFS) $(TOP_MACRO_LEFS) $(SLICE_VIEWS)/csched_slice.lef,\
		$(TYPICAL_LIBS) $(addprefix $(SHIFT_TOP_DIR)/libs/,$(notdir $(TOP_MACRO_LIBS) $(SHIFT_TOP_SLICE_VIEW))),\
		$(SHIFT_TOP_DEF),$(SHIFT_TOP_SPEF),$(SHIFT_TOP_SCOPE),$(SHIFT_TOP_VCD),$(SHIFT_TOP_DIR)/csched)

# Each slice
	for slice in $(SHIFT_TOP_SLICES); do \
	$(call shift_power_run,csched_slice,$(CELL_LEFS) $(SLICE_MACRO_LEFS),\
		$(TYPICAL_LIBS) $(addprefix $(SHIFT_TOP_DIR)/libs/,$(notdir $(SLICE_MACRO_LIBS))),\
		$(SHIFT_DEF),$(SHIFT_TOP_SLICE_SPEF),$(SHIFT_TOP_SCOPE)/$$slice,$(SHIFT_TOP_VCD),\
		$(SHIFT_TOP_DIR)/$$slice) || exit 1; done

	python3 $(PROJECT_DIR)/scripts/check_shift_power.py --report $(SHIFT_TOP_SIGNOFF)/report.json \
		--corner TT --layout $(SHIFT_TOP_DEF) --run $(SHIFT_TOP_DIR)/csched $(foreach slice,$(SHIFT_TOP_SLICES),--instance $(slice) $(SHIFT_TOP_DIR)/$(slice)) \
		$(addprefix --limits ,$(SHIFT_TOP_LIMITS)) \
		--trace $(SHIFT_TOP_DIR)/sim/scan_trace.txt --from-cycle $(SHIFT_TOP_FROM) --period-ns 10 \
		$(if $(SHIFT_FUNCTIONAL_MW),--functional-mw $(SHIFT_FUNCTIONAL_MW)) | tee $(SHIFT_TOP_DIR)/check.log; \
	[ $${PIPESTATUS[0]} -eq 0 ]
