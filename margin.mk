# Routing margin of the top and the floorplan picture:
#   make grt-margin MARGIN_NAME=name MARGIN_DB=.../5_1_grt.odb
#   make floorplan-picture PICTURE_DEF=.../final.def

PYTHON_EXE ?= python3

# Global routing margin
MARGIN_NAME ?=
MARGIN_DB ?= $(csched_RESULTS)/5_1_grt.odb
MARGIN_SDC ?= $(MARGIN_DB:.odb=.sdc)
MARGIN_LEVEL_DIR ?= flow/csched
MARGIN_VIEWS ?= $(SLICE_VIEWS)
MARGIN_SLOW_CTS ?= $(MARGIN_VIEWS)/csched_slice_slow_cts.lib
MARGIN_REROUTE ?= 1
MARGIN_DIR = $(PROJECT_DIR)/build/margin/$(MARGIN_NAME)
MARGIN_THREADS := 4
MARGIN_TIMEOUT := 900

# Libraries and views as the top's settings give them for global routing
MARGIN_LEFS = $(CELL_LEFS) $(TOP_MACRO_LEFS) $(MARGIN_VIEWS)/csched_slice.lef
MARGIN_SLOW_LIBS = $(SLOW_LIBS) $(TOP_MACRO_LIBS) $(MARGIN_SLOW_CTS)
MARGIN_FAST_LIBS = $(FAST_LIBS) $(TOP_MACRO_LIBS) $(MARGIN_VIEWS)/csched_slice_fast.lib

.PHONY: grt-margin
grt-margin: THREADS := $(MARGIN_THREADS)
grt-margin:
	@[ -n "$(MARGIN_NAME)" ] || { echo "grt-margin: MARGIN_NAME must name the run"; exit 1; }
	@case "$(MARGIN_NAME)" in */*|.*) echo "grt-margin: MARGIN_NAME must be a plain folder name"; exit 1;; esac
	@case "$(notdir $(abspath $(MARGIN_LEVEL_DIR)))" in csched|csched_v*|csched_1ghz) ;; *) echo "grt-margin: only the top (flow/csched*) has channels to measure"; exit 1;; esac
	@for file in $(MARGIN_DB) $(MARGIN_SDC) $(MARGIN_LEVEL_DIR)/config.mk $(MARGIN_LEFS) $(MARGIN_SLOW_LIBS) $(MARGIN_FAST_LIBS); do \
	[ -r $$file ] || { echo "grt-margin: missing $$file"; exit 1; }; \
	done
	rm -rf $(MARGIN_DIR)
	mkdir -p $(MARGIN_DIR)
	DB=$(abspath $(MARGIN_DB)) SDC=$(abspath $(MARGIN_SDC)) LEFS="$(MARGIN_LEFS)" \
	SLOW_LIBS="$(MARGIN_SLOW_LIBS)" FAST_LIBS="$(MARGIN_FAST_LIBS)" \
	LEVEL_DIR=$(abspath $(MARGIN_LEVEL_DIR)) OUT_DIR=$(MARGIN_DIR) REROUTE=$(MARGIN_REROUTE) PLATFORM_DIR=$(PLATFORM_DIR) \
	timeout $(MARGIN_TIMEOUT) $(call run_layout_script,$(PROJECT_DIR)/scripts/grt_margin.tcl,$(MARGIN_DIR)/route.log) \
	|| { echo "grt-margin: the route failed, see $(MARGIN_DIR)/route.log"; tail -3 $(MARGIN_DIR)/route.log; exit 1; }

# The map's tables must give the overflow of the router's own report
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/congestion_map.py --dir $(MARGIN_DIR) \
		$(if $(filter 1,$(MARGIN_REROUTE)),--router-log $(MARGIN_DIR)/route.log) \
		--title "Global route of csched, $(MARGIN_NAME), $(if $(filter 1,$(MARGIN_REROUTE)),routed again,saved route): usage over capacity by gcell" \
		--output $(MARGIN_DIR)/congestion.png
	cat $(MARGIN_DIR)/report.txt

# Floorplan picture
PICTURE_DEF ?= $(BUILD)/csched/final/final.def
PICTURE_OUT ?= $(PROJECT_DIR)/build/margin/floorplan.png
PICTURE_VIEWS ?= $(SLICE_VIEWS)
PICTURE_LEFS = $(CELL_LEFS) $(TOP_MACRO_LEFS) $(PICTURE_VIEWS)/csched_slice.lef
PICTURE_MAX_BYTES := 150000

.PHONY: floorplan-picture
floorplan-picture:
	@for file in $(PICTURE_DEF) $(PICTURE_LEFS); do \
	[ -r $$file ] || { echo "floorplan-picture: missing $$file"; exit 1; }; \
	done
	mkdir -p $(dir $(PICTURE_OUT))
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/floorplan_picture.py --def $(PICTURE_DEF) --lef $(PICTURE_LEFS) \
		--output $(PICTURE_OUT) --max-bytes $(PICTURE_MAX_BYTES)
