# Every run of both testbenches in Poppy, included by the Makefile after tools.mk

SIM_DIR := $(BUILD)/sim
SIM_LEVELS := tr_reader tr_top
SIM_JOBS ?= 4
SIM_TIMEOUT_S ?= 120
SIM_VERSION = poppy --version

# Poppy takes several threads unless told, so each run gets one and SIM_JOBS runs
# take SIM_JOBS cores. The seed is pinned so that a rerun repeats.
SIM_RUN_OPTIONS ?= --threads 1 --build-threads 1 --seed 1

# $(1) levels, $(2) name of the results file, which begins with the version
sim_runs = $(SIM_VERSION) | tee $(SIM_DIR)/$(2).txt && \
  $(PYTHON) tools/sim_runs.py $(foreach level,$(1),$(SIM_DIR)/$(level)/runs.json) \
  --simulator "$(SIM_CMD)" --options "$(SIM_RUN_OPTIONS)" --jobs $(SIM_JOBS) --timeout $(SIM_TIMEOUT_S) \
  --results $(SIM_DIR)/$(2).txt

.PHONY: sim-benches $(addprefix sim-,$(SIM_LEVELS)) $(addprefix sim-list-,$(SIM_LEVELS))

$(addprefix sim-list-,$(SIM_LEVELS)): sim-list-%:
	@$(PYTHON) scripts/bench_runs.py $* --out $(SIM_DIR)/$*

$(addprefix sim-,$(SIM_LEVELS)): sim-%: sim-list-%
	@$(call sim_runs,$*,$*)

# Both levels share one pool, so that no more than SIM_JOBS runs go at once.
sim-benches: $(addprefix sim-list-,$(SIM_LEVELS))
	@$(call sim_runs,$(SIM_LEVELS),benches)
