# Hand-off views of both levels for GPU integration, built from the layouts
# that the sign-off judged: make handoff HANDOFF_RUN=SO11

HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
HANDOFF_MODES := func shift capture mbist
HANDOFF_THREADS := 4
HANDOFF_RUN ?=

# Inputs, release 1.3's layouts unless RELEASE=2.0, 1.2, 1.1 or 1.0. They
# are only read, and each can point at a frozen copy. The Makefile reads the
# SLVT libraries and sets the 1,000 ps period for release 2.0's hand-off.
RELEASE ?= 1.3
ifeq ($(RELEASE),1.3)
HANDOFF_SLICE_FINAL ?= $(V13_BUILD)/csched_slice/final
HANDOFF_SLICE_DB ?= $(V13_BUILD)/csched_slice/orfs/results/asap7/csched_slice/base/6_final.odb
HANDOFF_TOP_FINAL ?= $(V13_TOP)/final
HANDOFF_TOP_DB ?= $(V13_TOP)/orfs/results/asap7/csched/base/6_final.odb
HANDOFF_SLICE_VIEWS ?= $(V13_BUILD)/csched_slice/views
HANDOFF_RTL ?= $(V13_SRC)/rtl
HANDOFF_SLICE_SIGNOFF ?= csched_slice_v13
HANDOFF_TOP_SIGNOFF ?= csched_v13
else ifeq ($(RELEASE),1.0)
HANDOFF_SLICE_FINAL ?= $(BUILD)/csched_slice/final
HANDOFF_SLICE_DB ?= $(csched_slice_RESULTS)/6_final.odb
HANDOFF_TOP_FINAL ?= $(BUILD)/csched/final
HANDOFF_TOP_DB ?= $(csched_RESULTS)/6_final.odb
HANDOFF_SLICE_VIEWS ?= $(SLICE_VIEWS)
HANDOFF_RTL ?= $(PROJECT_DIR)/rtl
HANDOFF_SLICE_SIGNOFF ?= csched_slice
HANDOFF_TOP_SIGNOFF ?= csched
else ifeq ($(RELEASE),1.1)
HANDOFF_SLICE_FINAL ?= $(ECO_SLICE)/final
HANDOFF_SLICE_DB ?= $(ECO_SLICE)/eco_route.odb
HANDOFF_TOP_FINAL ?= $(ECO_TOP)/final
HANDOFF_TOP_DB ?= $(ECO_TOP)/eco_route.odb
HANDOFF_SLICE_VIEWS ?= $(ECO_SLICE_VIEWS)
HANDOFF_RTL ?= $(ECO_SRC)/rtl
HANDOFF_SLICE_SIGNOFF ?= csched_slice_eco1
HANDOFF_TOP_SIGNOFF ?= csched_eco1
else ifeq ($(RELEASE),2.0)
HANDOFF_SLICE_FINAL ?= $(V20_BUILD)/csched_slice/final
HANDOFF_SLICE_DB ?= $(V20_BUILD)/csched_slice/orfs/results/asap7/csched_slice/base/6_final.odb
HANDOFF_TOP_FINAL ?= $(V20_TOP)/final
HANDOFF_TOP_DB ?= $(V20_TOP)/orfs/results/asap7/csched/base/6_final.odb
HANDOFF_SLICE_VIEWS ?= $(V20_BUILD)/csched_slice/views
HANDOFF_RTL ?= $(V20_SRC)/rtl
HANDOFF_SLICE_SIGNOFF ?= csched_slice_1ghz
HANDOFF_TOP_SIGNOFF ?= csched_1ghz
else
# Release 1.2: a new top with release 1.1's slices and RTL
HANDOFF_SLICE_FINAL ?= $(ECO_SLICE)/final
HANDOFF_SLICE_DB ?= $(ECO_SLICE)/eco_route.odb
HANDOFF_TOP_FINAL ?= $(V12)/final
HANDOFF_TOP_DB ?= $(V12_RESULTS)/6_final.odb
HANDOFF_SLICE_VIEWS ?= $(ECO_SLICE_VIEWS)
HANDOFF_RTL ?= $(ECO_SRC)/rtl
HANDOFF_SLICE_SIGNOFF ?= csched_slice_eco1
HANDOFF_TOP_SIGNOFF ?= csched_v12
endif

.PHONY: handoff handoff-slice handoff-top views-top
handoff handoff-slice handoff-top views-top: THREADS := $(HANDOFF_THREADS)

# One level at a time, so that no more than two timing sessions run at once
handoff: handoff-slice handoff-top
handoff-top: | $(if $(filter handoff,$(MAKECMDGOALS)),handoff-slice)

# Libraries of a level at a corner: $(call handoff_libs,level,corner)
handoff_libs = $(if $(filter slow,$(2)),$(SLOW_LIBS),$(if $(filter fast,$(2)),$(FAST_LIBS),$(TYPICAL_LIBS))) \
	$(if $(filter csched,$(1)),$(TOP_MACRO_LIBS) $(HANDOFF_SLICE_VIEWS)/csched_slice_$(2).lib,$(SLICE_MACRO_LIBS))

# Inputs of a level, each of which must exist: $(call handoff_inputs,level)
handoff_inputs = $(addprefix $(HANDOFF_$(1)_FINAL)/,final.gds final.def final.v final.spef) $(HANDOFF_$(1)_DB) \
	$(if $(filter csched,$(1)),$(HANDOFF_SLICE_FINAL)/final.gds $(HANDOFF_SLICE_FINAL)/final.v $(foreach corner,slow typical fast,$(HANDOFF_SLICE_VIEWS)/csched_slice_$(corner).lib))

HANDOFF_csched_slice_FINAL = $(HANDOFF_SLICE_FINAL)
HANDOFF_csched_slice_DB = $(HANDOFF_SLICE_DB)
HANDOFF_csched_FINAL = $(HANDOFF_TOP_FINAL)
HANDOFF_csched_DB = $(HANDOFF_TOP_DB)
HANDOFF_csched_slice_SIGNOFF = $(HANDOFF_SLICE_SIGNOFF)
HANDOFF_csched_SIGNOFF = $(HANDOFF_TOP_SIGNOFF)

define handoff_check_inputs
@for input in $(call handoff_inputs,$(1)); do \
	[ -f $$input ] || { echo "handoff: missing input $$input (build the level first, or point HANDOFF_* at a copy)"; exit 1; }; done
endef

# Liberty at each corner, each in a session of its own, and the LEF with the
# slow one. The top's views take the slices by their views of the same corner.
define handoff_views
@echo "handoff: $(1) Liberty and LEF, logs in $(HANDOFF_DIR)/$(1)/logs"
@mkdir -p $(HANDOFF_DIR)/$(1)/logs
@for corner in slow typical fast; do \
	case $$corner in slow) libs="$(call handoff_libs,$(1),slow)";; typical) libs="$(call handoff_libs,$(1),typical)";; \
	fast) libs="$(call handoff_libs,$(1),fast)";; esac; \
	lef=""; [ $$corner = slow ] && lef=$(HANDOFF_DIR)/$(1)/$(1).lef; \
	LIBS="$$libs" DB=$(HANDOFF_$(1)_DB) SPEF=$(HANDOFF_$(1)_FINAL)/final.spef \
	SDC=$(PROJECT_DIR)/constraints/$(1).sdc VIEW=$(HANDOFF_DIR)/$(1)/$(1)_$$corner.lib LEF=$$lef \
	PLATFORM_DIR=$(PLATFORM_DIR) $(call run_layout_script,$(FLOW_DIR)/common/views.tcl,$(HANDOFF_DIR)/$(1)/logs/liberty_$$corner.log) \
	|| { echo "handoff: $(1) $$corner view failed, see $(HANDOFF_DIR)/$(1)/logs/liberty_$$corner.log"; exit 1; }; \
	grep -q "cell *( *\"*$(1)\"* *)" $(HANDOFF_DIR)/$(1)/$(1)_$$corner.lib || { echo "handoff: no cell $(1) in the $$corner view"; exit 1; }; \
	done
test -s $(HANDOFF_DIR)/$(1)/$(1).lef
endef

# One SDC a mode, written in the plain timer with the slow and fast
# corners. The plain timer then times the netlist under the project SDC and
# under the written one, two sessions at a time, and every endpoint's slack
# must agree.
define handoff_sdcs
@echo "handoff: $(1) SDC of each mode and their check, in $(HANDOFF_DIR)/$(1)/sdc_check"
@mkdir -p $(HANDOFF_DIR)/$(1)/sdc_check
@for mode in $(HANDOFF_MODES); do \
	echo "handoff: $(1) $$mode"; \
	DESIGN=$(1) MODE=$$mode SLOW_LIBS="$(call handoff_libs,$(1),slow)" FAST_LIBS="$(call handoff_libs,$(1),fast)" \
	NETLIST=$(HANDOFF_$(1)_FINAL)/final.v SPEF=$(HANDOFF_$(1)_FINAL)/final.spef SDC=$(PROJECT_DIR)/constraints/$(1).sdc \
	OUT=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc timeout 3600 $(HANDOFF_STA) -no_init -no_splash -exit \
	$(PROJECT_DIR)/scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/logs/sdc_$$mode.log 2>&1 \
	|| { grep "HANDOFF SDC FAIL" $(HANDOFF_DIR)/$(1)/logs/sdc_$$mode.log; \
	echo "handoff: $(1) $$mode SDC failed, see $(HANDOFF_DIR)/$(1)/logs/sdc_$$mode.log"; exit 1; }; \
	pids=""; for source in project handoff; do \
	if [ $$source = project ]; then sdc=$(PROJECT_DIR)/constraints/$(1).sdc; project=1; \
	else sdc=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc; project=0; fi; \
	( cd $(HANDOFF_DIR)/$(1)/sdc_check && DESIGN=$(1) MODE=$$mode PROJECT=$$project SDC=$$sdc \
	SLOW_LIBS="$(call handoff_libs,$(1),slow)" FAST_LIBS="$(call handoff_libs,$(1),fast)" \
	NETLIST=$(HANDOFF_$(1)_FINAL)/final.v SPEF=$(HANDOFF_$(1)_FINAL)/final.spef OUT=$${mode}_$$source \
	timeout 3600 $(HANDOFF_STA) -no_init -no_splash -exit $(PROJECT_DIR)/scripts/handoff_sdc_check.tcl \
	> $${mode}_$$source.log 2>&1 ) & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	[ $$failed -eq 0 ] || { echo "handoff: $(1) $$mode timing session failed, see $(HANDOFF_DIR)/$(1)/sdc_check"; exit 1; }; \
	done
cd $(HANDOFF_DIR)/$(1)/sdc_check && DESIGN=$(1) MODES="$(HANDOFF_MODES)" OUT=$(HANDOFF_DIR)/$(1)/sdc_check.rst \
	tclsh $(PROJECT_DIR)/scripts/handoff_sdc_compare.tcl
endef

# The plain timer, or the layout's timer where it is not installed
HANDOFF_STA := $(or $(shell command -v sta),openroad)

# Copies of the judged layout's own files, and for the top a check that the
# slice's layout is merged into its stream: four placements of a slice cell
# that holds as much as the slice's own stream.
define handoff_copies
cp $(HANDOFF_$(1)_FINAL)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
cp $(HANDOFF_$(1)_FINAL)/final.def $(HANDOFF_DIR)/$(1)/$(1).def
cp $(HANDOFF_$(1)_FINAL)/final.v $(HANDOFF_DIR)/$(1)/$(1).v
cp $(HANDOFF_$(1)_FINAL)/final.spef $(HANDOFF_DIR)/$(1)/$(1).spef
$(PYTHON_EXE) -c "$$HANDOFF_GDS_CHECK" $(1) $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_SLICE_FINAL)/final.gds \
	| tee $(HANDOFF_DIR)/$(1)/logs/gds_check.log; [ $${PIPESTATUS[0]} -eq 0 ]
endef

PYTHON_EXE ?= python3

define HANDOFF_GDS_CHECK
import sys
import klayout.db as db

level, path, slice_path = sys.argv[1:4]

def load(name):
    layout = db.Layout()
    layout.read(name)
    return layout

def content(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return cell.child_instances(), shapes

layout = load(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    sys.exit("GDS FAIL top cells %s, expected %s" % (tops, level))
top = layout.top_cells()[0]
print("GDS %s: top cell %s, %.3f x %.3f um" % (path, level, top.dbbox().width(), top.dbbox().height()))
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
print("GDS cells without layout (the SRAM abstracts): %s" % (", ".join(empty) or "none"))
if level == "csched":
    inner = layout.cell("csched_slice")
    if inner is None:
        sys.exit("GDS FAIL no csched_slice cell in %s" % path)
    placed = [instance for instance in top.each_inst() if instance.cell.name == "csched_slice"]
    own_layout = load(slice_path)
    own = content(own_layout, own_layout.top_cells()[0])
    merged = content(layout, inner)
    print("GDS csched_slice placed %d times; %d instances and %d shapes, against %d and %d in %s" % (
        len(placed), merged[0], merged[1], own[0], own[1], slice_path))
    if len(placed) != 4 or merged != own or merged[0] == 0:
        sys.exit("GDS FAIL the slice is not merged whole into the top's stream")
print("GDS PASS")
endef
export HANDOFF_GDS_CHECK

# Test pins, chains, TAP codes and SRAM numbers, from the DEF and netlists
define handoff_test_pins
python3 $(PROJECT_DIR)/scripts/test_pin_map.py --top $(1) --def $(HANDOFF_DIR)/$(1)/$(1).def \
	--netlist $(HANDOFF_DIR)/$(1)/$(1).v $(if $(filter csched,$(1)),--netlist $(HANDOFF_SLICE_FINAL)/final.v) \
	--rtl $(HANDOFF_RTL) $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc) \
	--out $(HANDOFF_DIR)/$(1)/test_pins.rst
endef

# Manifest of a level, after everything else
define handoff_manifest
cd $(HANDOFF_DIR)/$(1) && sha256sum $(1).gds $(1).def $(1).v $(1).spef $(1).lef $(1)_slow.lib $(1)_typical.lib \
	$(1)_fast.lib $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) test_pins.rst sdc_check.rst > SHA256SUMS
LEVEL=$(1) RUN=$(HANDOFF_RUN) COMMIT=$$(git -C $(PROJECT_DIR) rev-parse HEAD) \
	DIRTY="$$(git -C $(PROJECT_DIR) status --porcelain | awk '{print $$2}' | tr '\n' ' ')" \
	DB=$(HANDOFF_$(1)_DB) FINAL=$(HANDOFF_$(1)_FINAL) SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) \
	SIGNOFF_NAME=$(HANDOFF_$(1)_SIGNOFF) \
	OUT=$(HANDOFF_DIR)/$(1) tclsh $(PROJECT_DIR)/scripts/handoff_manifest.tcl
endef

# One level: $(1) design
define handoff_level
@$(if $(HANDOFF_RUN),true,$(error HANDOFF_RUN is unset: name the sign-off run of these layouts, e.g. HANDOFF_RUN=SO11))
$(call handoff_check_inputs,$(1))
rm -rf $(HANDOFF_DIR)/$(1)
mkdir -p $(HANDOFF_DIR)/$(1)/logs
$(call handoff_copies,$(1))
$(call handoff_views,$(1))
$(call handoff_sdcs,$(1))
$(call handoff_test_pins,$(1))
$(call handoff_manifest,$(1))
endef

handoff-slice:
	$(call handoff_level,csched_slice)

handoff-top:
	$(call handoff_level,csched)

# The top's Liberty and LEF alone
views-top:
	$(call handoff_check_inputs,csched)
	$(call handoff_views,csched)
