# Equivalence of the placed slice with its RTL: make equivalence-slice

EQ_EXE ?= eqcheck
EQ_THREADS := 4
EQ_BUDGET_S := 600

# eqcheck refuses a path through a symbolic link (build/ may be one) and
# inputs in its own working folder, so it runs in the real folder and
# reads everything from in/ below it.
EQ_SLICE_WORK = $(shell realpath -m $(BUILD))/csched_slice/eqcheck
EQ_SLICE_LIBS := $(SLOW_LIBS) $(SLICE_MACRO_LIBS)
empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

.PHONY: equivalence-slice
equivalence-slice: $(BUILD)/csched_slice/place.def
	rm -rf $(EQ_SLICE_WORK)
	mkdir -p $(EQ_SLICE_WORK)/in

# Placed netlist, and the copy without scan outputs
	DB=$(csched_slice_RESULTS)/3_6_place_repair_timing.odb NETLIST=$(EQ_SLICE_WORK)/placed.v \
	PORTS_OFF="scan_out*" NETLIST_COPY=$(EQ_SLICE_WORK)/in/netlist.v \
	$(call run_layout_script,$(FLOW_DIR)/common/write_netlist.tcl,$(EQ_SLICE_WORK)/netlist.log)

# Reference from the RTL, without the scan outputs either
	$(SYNTH_EXE) ref --top csched_slice $(addprefix --lib ,$(EQ_SLICE_LIBS)) --remove-port scan_out \
		--findings $(EQ_SLICE_WORK)/in/findings.txt -o $(EQ_SLICE_WORK)/in/reference.v \
		$(addprefix $(PROJECT_DIR)/,$(SLICE_RTL)) > $(EQ_SLICE_WORK)/reference.log 2>&1
	! grep '^stop' $(EQ_SLICE_WORK)/in/findings.txt
	cp -r $(BUILD)/csched_slice/synth/stages $(EQ_SLICE_WORK)/in/stages

	sed -e "s|@TOP@|csched_slice|" -e "s|@LIBERTY@|$(call quoted_list,$(EQ_SLICE_LIBS))|" \
		-e "s|@CLOCKS@|'clk'|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
		tools/equivalence.yaml > $(EQ_SLICE_WORK)/job.yaml
	! grep -n '@[A-Z]*@' $(EQ_SLICE_WORK)/job.yaml

# Only exit 0 is a proof. 2 means no answer within the budget.
	cd $(EQ_SLICE_WORK) && timeout $$(( $(EQ_BUDGET_S) + 120 )) $(EQ_EXE) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep -h 'Verdict' $(EQ_SLICE_WORK)/eqcheck.out | cut -c1-2000; \
	echo "equivalence-slice: exit $$status"; exit $$status
