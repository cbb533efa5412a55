# Granadilla-TR: timing recovery and tentative detector, partition tr_reader and top tr_top

PYTHON ?= python3
BUILD := build
LEVELS := tr_reader tr_top
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

include tools/tools.mk
include tools/sim.mk

.DEFAULT_GOAL := help
.PHONY: help versions srams check-withdrawn test-withdrawn model model-files bench early early-synth FORCE
.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix bench-,$(LEVELS))
.PHONY: $(addprefix early-,$(LEVELS)) $(addprefix early-synth-,$(LEVELS))

help:
	@echo "make versions           print the versions of the flow's tools"
	@echo "make srams              derive the SRAM set from the installed kit ($(BUILD)/srams)"
	@echo "make check-withdrawn    fail if a source, constraint, flow file or netlist names the withdrawn shape"
	@echo "make test-withdrawn     plant such a reference and see the check fail"
	@echo "make synth-tr_reader    synthesize the partition ($(BUILD)/tr_reader/synth.v)"
	@echo "make synth-tr_top       synthesize the top, with tr_reader as a black box ($(BUILD)/tr_top/synth.v)"
	@echo "make model              run the protocol models"
	@echo "make bench              sign-off's lock, design and bench checks at both levels"
	@echo "make sim-benches        every run of both benches in the simulator of tools/"
	@echo "make early              sign-off's early checks on each level's placed DEF"
	@echo "make early-synth        the same on each level's synthesized netlist"
	@echo "make route              both levels from synthesis to GDS ($(BUILD))"
	@echo "make checks             the own checks: scan shift, four-state, flat timing, targets"
	@echo "make spares-LEVEL       reach of each kind of spare cell in a level's routed layout"
	@echo "make handoff            every hand-off view of both levels in $(BUILD)/handoff, with a manifest, read back"
	@echo "make signoff            layout, the whole sign-off of each level, spares, own checks, hand-off"
	@echo "make power-breakdown    sum each level's sign-off power report by unit and kind ($(BUILD)/checks/power_LEVEL.txt)"
	@echo "make ir-flat            the top's static drop with the partitions flat, beside the abstract model"
	@echo "make drc-full           the kit's DRC deck over each routed level's whole die, every rule"
	@echo "make test-drc-full      the stepwise latch-up rule of drc-full against the deck's own form"
	@echo "make ci                 every CI step"
	@echo "Stages are redone when the content of their inputs changes; see $(BUILD)/LEVEL/*.inputs."

FORCE:

versions:
	@$(TOOL_VERSIONS)

# SRAM set
# derive_srams.py rewrites its files only when the kit's set changes.
SRAMS_MK := $(BUILD)/srams/srams.mk
DESIGN_SRAMS := fakeram7_128x64

srams: $(SRAMS_MK)

$(SRAMS_MK): FORCE
	@$(PYTHON) scripts/derive_srams.py --out $(BUILD)/srams $(addprefix --require ,$(DESIGN_SRAMS))

# The set is also derived while the makefiles are read, since the layout stages name
# its views in their settings. In a clean build they would otherwise run once without
# them and their stamps would not hold at the next call.
ifeq ($(wildcard $(SRAMS_MK)),)
$(shell $(PYTHON) scripts/derive_srams.py --out $(BUILD)/srams $(addprefix --require ,$(DESIGN_SRAMS)) >&2)
endif

sram_views = $(foreach name,$(DESIGN_SRAMS),$(shell sed -n 's/^SRAM_$(1)_$(name) := //p' $(SRAMS_MK) 2>/dev/null))

# Withdrawn shape
check-withdrawn:
	@$(PYTHON) scripts/check_withdrawn.py

test-withdrawn:
	@sh tests/faults/withdrawn_shape.sh

# Synthesis
# tr_reader is synthesized alone; the top keeps it as a black box with the slow view
# and abstract of the partition's routed layout, which are built first. Taken only if
# they existed when make started, a clean build synthesized the top without them and
# laid out another netlist than the next call did.
design_list = $(shell $(PYTHON) scripts/design_files.py designs/$(1).json $(2))
READER_VIEWS := $(BUILD)/tr_reader/abstract
SYNTH_BLACKBOXES_tr_reader :=
SYNTH_BLACKBOXES_tr_top := tr_reader
SYNTH_LIBS_tr_top = $(READER_VIEWS)/tr_reader_slow.lib
SYNTH_LEFS_tr_top = $(READER_VIEWS)/tr_reader.lef

synth_inputs = $(call design_list,$(1),files) $(call design_list,$(1),headers) \
	constraints/$(1)_func.sdc constraints/$(1)_common.sdc $(SYNTH_SCRIPT) $(SRAMS_MK) /opt/signoff/sdc.tcl \
	$(SYNTH_LIBS_$(1)) $(SYNTH_LEFS_$(1))

.PRECIOUS: $(BUILD)/%/synth.inputs

# Static pattern rules, since the top's chain passes through the partition's synthesis
# and make takes an implicit rule only once in a chain.
$(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.inputs): $(BUILD)/%/synth.inputs: $(SRAMS_MK) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(call synth_inputs,$*) --text "$(SYNTH_CMD) top=$* boxes=$(SYNTH_BLACKBOXES_$*) resets=$(call design_list,$*,resets)"

$(BUILD)/tr_top/synth.inputs: $(SYNTH_LIBS_tr_top) $(SYNTH_LEFS_tr_top)

$(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v): $(BUILD)/%/synth.v: $(BUILD)/%/synth.inputs | check-withdrawn
	@rm -f $@
	@echo "synthesis of $*: log in $(BUILD)/$*/synth.log"
	@rm -rf $(BUILD)/$*/synth_stages
	@SYNTH_TOP=$* SYNTH_OUT=$(BUILD)/$* SYNTH_STAGES=$(BUILD)/$*/synth_stages SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_FILES="$(call design_list,$*,files)" SYNTH_INCLUDES="$(call design_list,$*,inc)" \
	  SYNTH_RESETS="$(call design_list,$*,resets)" SYNTH_SDC=constraints/$*_func.sdc SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" \
	  SYNTH_MACRO_LIBS="$(call sram_views,LIB) $(SYNTH_LIBS_$*)" \
	  SYNTH_MACRO_LEFS="$(call sram_views,LEF) $(SYNTH_LEFS_$*)" \
	  $(SYNTH_CMD) > $(BUILD)/$*/synth.log 2>&1 || { tail -n 20 $(BUILD)/$*/synth.log; exit 1; }
	@$(SYNTH_EXCERPT) $(BUILD)/$*/synth.log > $(BUILD)/$*/synth_excerpt.txt || true

# The excerpt in tools/logs is kept with the sources as the record of the last synthesis.
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v
	@{ echo "# Generated by make synth-$*: excerpt of $(BUILD)/$*/synth.log and its results"; \
	  head -n 1 $(BUILD)/$*/synth.log; cat $(BUILD)/$*/synth_excerpt.txt; \
	  grep -v -e '^#' -e '^cpu' -e '^peak' $(BUILD)/$*/synth_results.txt; } > tools/logs/synth_$*.txt
	@cat $(BUILD)/$*/synth_excerpt.txt
	@$(PYTHON) scripts/check_withdrawn.py

# Protocol models
# model/murphi/model.mk adds its runs as prerequisites of model.
-include model/murphi/model.mk

model: model-files

model-files:
	@test -f model/murphi/model.mk || { echo "model: model/murphi/model.mk is missing, so no protocol model ran"; exit 1; }

# Sign-off of the sources and the bench
bench: $(addprefix bench-,$(LEVELS))

# Mutants join a level's checks once its bench passes.
BENCH_CHECKS_tr_reader := lock,design,bench,coverage,mutants
BENCH_CHECKS_tr_top := lock,design,bench,coverage,mutants

$(addprefix bench-,$(LEVELS)): bench-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only $(BENCH_CHECKS_$*) --out $(BUILD)/signoff-$*-bench

# Early sign-off of constraints and taps
# The layout's make include defines how each placed DEF is built.
-include flow/flow.mk
PLACED_DEF_tr_reader ?= $(BUILD)/tr_reader/placed.def
PLACED_DEF_tr_top ?= $(BUILD)/tr_top/placed.def

early: $(addprefix early-,$(LEVELS))

early-synth: $(addprefix early-synth-,$(LEVELS))

.SECONDEXPANSION:
$(addprefix early-,$(LEVELS)): early-%: $$(PLACED_DEF_$$*)
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $< --out $(BUILD)/signoff-$*-placed

$(addprefix early-synth-,$(LEVELS)): early-synth-%: $(BUILD)/%/synth.v
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $< --out $(BUILD)/signoff-$*-synth

# Equivalence, own checks, routing
include tools/equiv.mk
-include checks/checks.mk
-include flow/route.mk
include checks/handoff_sdc.mk
include checks/handoff.mk
-include flow/ir_flat.mk
-include flow/drc_full.mk

# Whole sign-off of both levels from what make builds, the partition first, since the
# top's levels check reads the partition's run; then the power breakdown, the spares'
# reach, the own checks, and the hand-off with its constraints read back against
# sign-off's slack. This is the release run: SIGNOFF_FLAGS=--record renews
# runs/signoff.csv from it. A spare-reach step that fails goes on only if the pending
# lists name its key.
SIGNOFF_FLAGS ?=
.PHONY: signoff $(addprefix signoff-,$(LEVELS))

signoff: signoff-tr_top
	@$(MAKE) --no-print-directory power-breakdown
	@$(foreach level,$(LEVELS),$(MAKE) --no-print-directory spares-$(level) \
	  || $(PYTHON) scripts/ci.py --listed spares-$(level) || exit 1;)
	@$(MAKE) --no-print-directory checks
	@$(MAKE) --no-print-directory handoff
	@$(MAKE) --no-print-directory check-handoff-sdc
	@$(MAKE) --no-print-directory test-handoff-sdc-spare

signoff-tr_reader: route-tr_reader
	$(SIGNOFF) run signoff/tr_reader.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-tr_top: route-tr_top signoff-tr_reader
	$(SIGNOFF) run signoff/tr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Power of each level by unit and kind of cell, from its whole sign-off run
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(BUILD)/checks
	@status=0; for level in $(LEVELS); do \
	  $(PYTHON) scripts/power_breakdown.py $(BUILD)/signoff/$$level --config signoff/$$level.toml \
	    > $(BUILD)/checks/power_$$level.txt || status=1; \
	  sed -n '1,/^total (report)/p' $(BUILD)/checks/power_$$level.txt; \
	done; exit $$status

# CI: every step, failing on any failure that the pending lists do not name
.PHONY: ci
ci:
	$(PYTHON) scripts/ci.py

# Hand-off views of both levels, one folder a level, with a manifest of sizes and
# checksums; each view is then read back in a fresh session.
# Each entry is a built file and its name in the hand-off folder.
HANDOFF_CORNERS := slow typical fast
handoff_entries = $(BUILD)/$(1)/final.gds:$(1).gds $(BUILD)/$(1)/abstract/$(1).lef:$(1).lef \
  $(BUILD)/$(1)/final.v:$(1).v $(BUILD)/$(1)/final.spef:$(1).spef $(BUILD)/$(1)/final.def:$(1).def \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(corner).lib:$(1)_$(corner).lib \
    $(BUILD)/$(1)/abstract/$(1)_$(corner).latency:$(1)_$(corner).latency) \
  $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(call handoff_sdc_file,$(1),$(mode),$(corner)):$(1)_$(mode)_$(corner).sdc)) \
  flow/$(1).pin_order.csv:$(1).pin_order.csv $(BUILD)/$(1)/scan_chains.json:$(1)_scan_chains.json
HANDOFF_ENTRIES_tr_reader = $(call handoff_entries,tr_reader)
HANDOFF_ENTRIES_tr_top = $(call handoff_entries,tr_top) doc/bank_map.rst:bank_map.rst
handoff_sources = $(foreach entry,$(1),$(word 1,$(subst :, ,$(entry))))

.PHONY: handoff
handoff: $(call handoff_sources,$(HANDOFF_ENTRIES_tr_reader) $(HANDOFF_ENTRIES_tr_top))
	@rm -rf $(HANDOFF)
	@$(foreach level,$(LEVELS),mkdir -p $(HANDOFF)/$(level); \
	  $(foreach entry,$(HANDOFF_ENTRIES_$(level)),cp $(subst :, $(HANDOFF)/$(level)/,$(entry));))
	@$(HANDOFF_MANIFEST)
	@$(MAKE) --no-print-directory handoff-check
