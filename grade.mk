# Release 1.2's routed layouts timed at another core period: make grade-measure
# Every mode at the slow and fast corner, the slice alone and the top flat
# with its four slices, at GRADE_PERIOD ps with the project's constraints and
# 1.2's port budgets. scripts/grade_table.py groups the failing paths.

GRADE_PERIOD ?= 1000
GRADE_DIR ?= $(PROJECT_DIR)/build/grade/v12_$(GRADE_PERIOD)
GRADE_TOP ?= $(V12)/final
GRADE_SLICE ?= $(ECO_DIR)/csched_slice/final
GRADE_LEVELS := slice top
GRADE_MODES := func shift capture mbist
GRADE_CORNERS := slow fast
GRADE_THREADS := 4
GRADE_TIMEOUT := 900

.PHONY: grade-measure
grade-measure: THREADS := $(GRADE_THREADS)
grade-measure:
	@for file in $(GRADE_TOP)/final.v $(GRADE_TOP)/final.spef $(GRADE_TOP)/final.def \
		$(GRADE_SLICE)/final.v $(GRADE_SLICE)/final.spef $(GRADE_SLICE)/final.def; do \
	[ -r $$file ] || { echo "grade-measure: missing $$file"; exit 1; }; \
	done
	rm -rf $(GRADE_DIR)
	mkdir -p $(GRADE_DIR)/inputs
# Copies, so that a layout run in the meantime cannot mix two layouts
	cp $(GRADE_TOP)/final.v $(GRADE_DIR)/inputs/csched.v
	cp $(GRADE_TOP)/final.spef $(GRADE_DIR)/inputs/csched.spef
	cp $(GRADE_TOP)/final.def $(GRADE_DIR)/inputs/csched.def
	cp $(GRADE_SLICE)/final.v $(GRADE_DIR)/inputs/csched_slice.v
	cp $(GRADE_SLICE)/final.spef $(GRADE_DIR)/inputs/csched_slice.spef
	cp $(GRADE_SLICE)/final.def $(GRADE_DIR)/inputs/csched_slice.def
	cd $(GRADE_DIR) && for level in $(GRADE_LEVELS); do for mode in $(GRADE_MODES); do for corner in $(GRADE_CORNERS); do \
	session=$${level}_$${mode}_$${corner}; \
	case $$corner in slow) libs="$(SLOW_LIBS)";; fast) libs="$(FAST_LIBS)";; *) exit 1;; esac; \
	case $$level in slice) sdc=$(PROJECT_DIR)/constraints/csched_slice.sdc;; *) sdc=$(PROJECT_DIR)/constraints/csched.sdc;; esac; \
	MODE=$$mode CORNER=$$corner LEVEL=$$level CSCHED_PERIOD=$(GRADE_PERIOD) \
	LIBS="$$libs $(SLICE_MACRO_LIBS) $(TOP_MACRO_LIBS)" \
	TOP_NETLIST=inputs/csched.v TOP_SPEF=inputs/csched.spef \
	SLICE_NETLIST=inputs/csched_slice.v SLICE_SPEF=inputs/csched_slice.spef \
	SDC=$$sdc RESULT=$$session.txt \
	timeout $(GRADE_TIMEOUT) $(call run_layout_script,$(PROJECT_DIR)/scripts/grade_paths.tcl,$$session.log) \
	|| { echo "grade-measure: session $$session failed, see $(GRADE_DIR)/$$session.log"; exit 1; }; \
	done; done; done
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/grade_table.py $(GRADE_DIR) $(GRADE_DIR)/inputs/csched.def \
		$(GRADE_DIR)/inputs/csched_slice.def $(GRADE_DIR)/table.txt
