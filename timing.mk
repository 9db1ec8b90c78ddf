# Flat timing of the routed top with its four routed slices: make check-flat-timing

FLAT_DIR ?= $(PROJECT_DIR)/build/checks/flat_timing
FLAT_TOP ?= $(BUILD)/csched/final
FLAT_SLICE ?= $(BUILD)/csched_slice/final
FLAT_MODES := func shift capture mbist
FLAT_CORNERS := slow fast
FLAT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(addsuffix _$(corner),$(FLAT_MODES)))
FLAT_THREADS := 4
FLAT_TIMEOUT := 1200

.PHONY: check-flat-timing
check-flat-timing: THREADS := $(FLAT_THREADS)
check-flat-timing:
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)/inputs

# Copies, so that a layout run in the meantime cannot mix two layouts
	cp $(FLAT_TOP)/final.v $(FLAT_DIR)/inputs/csched.v
	cp $(FLAT_TOP)/final.spef $(FLAT_DIR)/inputs/csched.spef
	cp $(FLAT_SLICE)/final.v $(FLAT_DIR)/inputs/csched_slice.v
	cp $(FLAT_SLICE)/final.spef $(FLAT_DIR)/inputs/csched_slice.spef

# One session for each mode and corner, so that no corner's clock latency
# leaks into another's
	cd $(FLAT_DIR) && for session in $(FLAT_SESSIONS); do \
	mode=$${session%_*}; corner=$${session#*_}; \
	case $$corner in slow) libs="$(SLOW_LIBS)";; fast) libs="$(FAST_LIBS)";; *) exit 1;; esac; \
	start=$$(date +%s); \
	MODE=$$mode CORNER=$$corner LIBS="$$libs $(SLICE_MACRO_LIBS) $(TOP_MACRO_LIBS)" \
	TOP_NETLIST=inputs/csched.v TOP_SPEF=inputs/csched.spef \
	SLICE_NETLIST=inputs/csched_slice.v SLICE_SPEF=inputs/csched_slice.spef \
	SDC=$(PROJECT_DIR)/constraints/csched.sdc RESULT=$$session.txt \
	timeout $(FLAT_TIMEOUT) $(call run_layout_script,$(PROJECT_DIR)/scripts/flat_timing.tcl,$$session.log); \
	status=$$?; \
	echo "$$session $$status $$(( $$(date +%s) - start ))" >> sessions.txt; \
	tail -1 $$session.log; \
	done

	cd $(FLAT_DIR) && { \
	echo "Flat timing of csched with u_slice0 to u_slice3, routed netlists and SPEF, slack in ps"; \
	echo; \
	printf '%-8s %-6s %8s %9s %7s %8s %9s %7s %11s  %s\n' mode corner setup TNS failing hold TNS failing unannotated result; \
	for session in $(FLAT_SESSIONS); do \
	grep -s '^ROW' $$session.txt | awk '{printf "%-8s %-6s %8s %9s %7s %8s %9s %7s %11s  %s\n", $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9, $$10, $$11}'; \
	grep -qs '^ROW' $$session.txt || echo "$$session: no result, exit $$(awk -v name=$$session '$$1 == name {print $$2}' sessions.txt), see $$session.log"; \
	done; \
	echo; \
	echo "Worst paths"; \
	for session in $(FLAT_SESSIONS); do grep -hs '^PATH' $$session.txt | cut -d' ' -f2-; done; \
	echo; \
	echo "Nets by level: loaded without parasitics/unloaded without parasitics/SPEF warnings/expected warnings"; \
	cat $(addsuffix .txt,$(FLAT_SESSIONS)) 2>/dev/null | awk '$$1 == "PARASITICS" {text = $$0; sub(/^[^ ]+ [^ ]+ [^ ]+ /, "", text); count[text]++} END {for (text in count) print count[text] " sessions: " text}'; \
	echo; \
	echo "Misses"; \
	cat $(addsuffix .txt,$(FLAT_SESSIONS)) 2>/dev/null | awk '$$1 == "MISS" {text = $$0; sub(/^[^ ]+ [^ ]+ [^ ]+ /, "", text); if (!(text in where)) order[++count] = text; where[text] = where[text] " " $$2 "_" $$3} END {for (i = 1; i <= count; i++) print order[i] " in" where[order[i]]}'; \
	echo; \
	awk '{seconds += $$3} END {print NR " sessions in " seconds " s"}' sessions.txt; \
	} > summary.txt
	cat $(FLAT_DIR)/summary.txt

	[ $$(wc -l < $(FLAT_DIR)/sessions.txt) -eq $(words $(FLAT_SESSIONS)) ]
	[ $$(awk '$$2 != 0' $(FLAT_DIR)/sessions.txt | wc -l) -eq 0 ]
# A cell that no library models becomes an empty box and leaves its paths
# out, so one is a failure (release 2.0's SLVT cells, read without their
# libraries, had passed this way)
	@cd $(FLAT_DIR) && if grep -l 'STA-0198' $(addsuffix .log,$(FLAT_SESSIONS)); then \
	grep -h 'STA-0198' $(addsuffix .log,$(FLAT_SESSIONS)) | sort -u | head -5; \
	echo "FLAT FAIL: cells without a library model in the sessions above"; exit 1; fi
