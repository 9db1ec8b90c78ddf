# Tool commands, included by the Makefile

SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr

# Synthesis of one level:
# $(call run_synth,top,out,rtl,sdc,macro libs,black boxes,resets,kept modules)
run_synth = mkdir -p $(2) && \
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(5)" SYNTH_BLACKBOXES="$(6)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) SYNTH_RESETS="$(7)" SYNTH_KEEP_MODULES="$(8)" \
	$(SYNTH_EXE) $(PROJECT_DIR)/tools/synth.tcl > $(2)/synth.log 2>&1

# Stages of the layout flow: $(call run_layout,config,work,targets)
run_layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(1) WORK_HOME=$(2) OPENROAD_EXE=$(LAYOUT_EXE) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" \
	PROJECT_DIR=$(PROJECT_DIR) FLOW_DIR=$(FLOW_DIR) $(3)

# A Tcl script in the layout tool: $(call run_layout_script,script,log)
run_layout_script = $(LAYOUT_EXE) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1
