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
