# Static drop of the top over the phases of the package's bump array:
# make bump-phases
#
# Each phase is the sign-off's IR check alone, on a copy of PHASE_CONFIG whose
# feed points stand for the array moved east and north of the judged phase.
# East moves cover one period of the pattern in 12.5 um steps. North moves
# run from -25 to +12.5 um, since +25 um is -25 um with the rails swapped.

PHASE_CONFIG ?= signoff/csched_eco1.toml
PHASE_DIR ?= $(PROJECT_DIR)/build/bump_phases
# Each run peaks near 2.5 GB, so four at a time can pass 10 GB.
PHASE_JOBS ?= 3
PHASE_CORES ?= 1
PHASE_LIMIT ?= 2.0
PHASE_ALLOW_MISS ?=
PHASE_TIMEOUT ?= 3600
PHASE_EAST := 0 12.5 25 37.5 50 62.5 75 87.5
PHASE_NORTH := -25 -12.5 0 12.5
PHASES ?= $(foreach east,$(PHASE_EAST),$(foreach north,$(PHASE_NORTH),x$(east)_y$(north)))
PHASE_NAME = $(basename $(notdir $(PHASE_CONFIG)))

.PHONY: bump-phases

bump-phases:
	rm -rf $(PHASE_DIR)
	mkdir -p $(PHASE_DIR)/configs $(PHASE_DIR)/runs

# Configurations
	cd $(PROJECT_DIR) && for phase in $(PHASES); do \
		east=$${phase%_y*}; north=$${phase#*_y}; \
		python3 scripts/bump_phase.py --config $(PHASE_CONFIG) --shift-x $${east#x} --shift-y $$north \
			--out $(PHASE_DIR)/configs/$(PHASE_NAME)_$$phase.toml || exit 1; \
	done > $(PHASE_DIR)/configs.log

# IR runs, PHASE_JOBS at a time. Each run's exit status goes beside its
# folder, because sign-off empties the folder when it starts.
	cd $(PROJECT_DIR) && printf '%s\n' $(PHASES) | xargs -P $(PHASE_JOBS) -I {} sh -c \
		'timeout $(PHASE_TIMEOUT) signoff run $(PHASE_DIR)/configs/$(PHASE_NAME)_{}.toml --only ir \
		-j $(PHASE_CORES) --out $(PHASE_DIR)/runs/phase_{} > $(PHASE_DIR)/runs/phase_{}.log 2>&1; \
		echo $$? > $(PHASE_DIR)/runs/phase_{}.exit'

# Table and verdict
	python3 $(PROJECT_DIR)/scripts/phase_table.py '$(PHASE_DIR)/runs/phase_*' --expect $(words $(PHASES)) \
		--limit $(PHASE_LIMIT) $(if $(filter 1,$(PHASE_ALLOW_MISS)),--allow-miss) \
		--out $(PHASE_DIR)/phases.rst | tee $(PHASE_DIR)/verdict.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ]

# Grid trial on release 2.0's routed top: make ir-trial-1ghz IR_TRIAL=NAME
# IR_TRIAL_GRID="SRAM_STRAP_WIDTH=0.864 ...". The grid scripts build the
# grid again under the settings, with the signal wires left as they are, and
# the sign-off's IR check alone judges the result at the judged bump phase.
# It ranks grids before a layout; it is not a layout.
IR_TRIAL ?= base
IR_TRIAL_GRID ?=
IR_TRIAL_DIR = $(PROJECT_DIR)/build/ir_trials/$(IR_TRIAL)
IR_TRIAL_ODB ?= $(PROJECT_DIR)/build/flow_1ghz/csched_1ghz/orfs/results/asap7/csched/base/6_final.odb

.PHONY: ir-trial-1ghz
ir-trial-1ghz:
	[ -f $(IR_TRIAL_ODB) ] || { echo "ir-trial: no $(IR_TRIAL_ODB)"; exit 1; }
	rm -rf $(IR_TRIAL_DIR)
	mkdir -p $(IR_TRIAL_DIR)
	cd $(IR_TRIAL_DIR) && env $(IR_TRIAL_GRID) ODB=$(IR_TRIAL_ODB) OUT=trial.def OBJECTS_DIR=. \
		$(call run_layout_script,$(FLOW_DIR)/csched/ir_regrid.tcl,regrid.log)
	sed 's#^def = .*#def = "$(patsubst $(PROJECT_DIR)/%,%,$(IR_TRIAL_DIR))/trial.def"#' signoff/csched_1ghz.toml \
		> $(IR_TRIAL_DIR)/csched_1ghz_$(IR_TRIAL).toml
	[ $$(diff signoff/csched_1ghz.toml $(IR_TRIAL_DIR)/csched_1ghz_$(IR_TRIAL).toml | grep -c '^>') -eq 1 ]
	signoff run $(IR_TRIAL_DIR)/csched_1ghz_$(IR_TRIAL).toml --only ir -v -j 1 --out $(IR_TRIAL_DIR)/run \
		> $(IR_TRIAL_DIR)/run.log 2>&1; \
	grep -E '^(PASS|FAIL) +ir ' $(IR_TRIAL_DIR)/run.log > /dev/null || { tail -5 $(IR_TRIAL_DIR)/run.log; exit 1; }
	{ echo "grid trial $(IR_TRIAL): $(or $(IR_TRIAL_GRID),release 1.x's straps)"; \
	grep -E '^(PASS|FAIL|ERROR) +ir |drop/' $(IR_TRIAL_DIR)/run.log; } | tee $(IR_TRIAL_DIR)/result.txt
# Both nets judged, passed or failed; an error (a net in pieces) fails the trial
	[ $$(grep -cE '^ +(pass|fail) drop/V(DD|SS):' $(IR_TRIAL_DIR)/result.txt) -eq 2 ]
