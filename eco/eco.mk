# Release 1.2: the replay count, made as an engineering change on release 1.1's routed layouts
# Included by the top Makefile after the flow's and the checks' includes.
#
# Release 1.1's sources stay as they are, so the flow above still builds its layouts, and
# those are the change's start. The change to the RTL and the bench is a set of patches,
# applied to a copy of the tree in build/eco/src whose build folder is build/eco. The ECO
# stages run here on the start databases and save into build/eco. The copy's own make then
# finishes, extracts and streams their results with the flow's rules, and runs the own
# checks and the hand-off on them; it is told never to remake the ECO databases.

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_LEVELS := tr_reader tr_top
ECO_KEPT := $(foreach level,$(ECO_LEVELS),build/$(level)/11_eco.odb build/$(level)/scan_chains.json) \
  build/tr_top/power_sources.toml build/$(LAYOUT_PARTITION)/synth.v
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=build SIGNOFF_JOBS=$(SIGNOFF_JOBS) \
  $(addprefix -o ,$(ECO_KEPT))

.PHONY: eco eco-start eco-src eco-tr_reader eco-tr_top eco-full eco-bench eco-sim-benches eco-equiv eco-checks \
  eco-handoff eco-spares eco-signoff eco-signoff-tr_reader eco-signoff-tr_top test-eco-start test-spare-reach \
  test-targets-spare test-eco-sweep eco-pictures eco-test-handoff-sdc

# Start
# Release 1.1's layouts, built by the flow above and held to run 018's checksums.
eco-start: route-tr_reader route-tr_top
	@$(PYTHON) eco/start_check.py eco/start.sha256

test-eco-start: route-tr_reader route-tr_top
	@BUILD=$(BUILD) PYTHON=$(PYTHON) sh tests/faults/eco_start.sh

# Patched copy
# The top's cases are generated again in the copy from the patched model. The top's
# design description and its bench fault are written again with paths from the
# project's root, for sign-off, which runs from here.
eco-src:
	@$(PYTHON) eco/copy_tree.py --out $(ECO_SRC) --build .. $(addprefix --patch ,$(ECO_PATCHES)) \
	  --then "$(PYTHON) model/gen_cases.py --level top" 
	@$(PYTHON) eco/reroot.py design $(ECO_SRC)/designs/tr_top.json --prefix $(ECO_SRC) --out $(ECO_BUILD)/tr_top.json
	@$(PYTHON) eco/reroot.py patch $(ECO_SRC)/tests/faults/request_dropped.patch --prefix $(ECO_SRC) \
	  --out $(ECO_BUILD)/faults/request_dropped.patch
	@$(PYTHON) eco/reroot.py patch eco/faults/count_wraps.patch --prefix $(ECO_SRC) \
	  --out $(ECO_BUILD)/faults/count_wraps.patch

# ECO stages
# Each runs in one router session, since the incremental global route must see every edit,
# and saves 11_eco.odb, which the copy's finish stage fills and checks. A new ECO database
# takes the old finish with it. Its products are secondary files, which make would not
# remake from a new database while they exist, so they go too.
eco_env = LEVEL=$(1) RESULTS_DIR=$(ECO_BUILD)/$(1) SDC_FILE=$(SDC_$(1)) PNR_HOOK=$(PNR_HOOK) \
  PARTITION_VIEWS=$(ECO_BUILD)/$(LAYOUT_PARTITION)/abstract SRAM_LEF="$(LAYOUT_SRAM_LEF)" SRAM_LIB="$(LAYOUT_SRAM_LIB)" \
  ECO_START=$(BUILD)/$(1)/final.odb ECO_START_SPEF=$(BUILD)/$(1)/final.spef ECO_START_CHAINS=$(BUILD)/$(1)/scan_chains.json

# $(1) level, $(2) extra environment
define eco_run
	@mkdir -p $(ECO_BUILD)/$(1)/logs $(ECO_BUILD)/$(1)/stamps
	@if $(call stage_unchanged,$(ECO_BUILD)/$(1)/stamps/11_eco.inputs,$(call eco_env,$(1)) $(2) $(PNR_CMD)); then \
	  touch $@; echo "eco $(1): unchanged"; \
	else \
	  echo "eco $(1): log in $(ECO_BUILD)/$(1)/logs/11_eco.log"; \
	  rm -f $(addprefix $(ECO_BUILD)/$(1)/,final.odb final.def final.v final.spef final.gds); \
	  $(call eco_env,$(1)) $(2) $(PNR_CMD) eco/$(1).tcl > $(ECO_BUILD)/$(1)/logs/11_eco.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/$(1)/logs/11_eco.log; exit 1; }; \
	  $(call stage_stamp,$(ECO_BUILD)/$(1)/stamps/11_eco.inputs,$(call eco_env,$(1)) $(2) $(PNR_CMD)); \
	fi
endef

ECO_COMMON := eco/spares.tcl $(LAYOUT_COMMON) $(ROUTE_COMMON)

$(ECO_BUILD)/tr_reader/11_eco.odb: $(addprefix $(BUILD)/tr_reader/,final.odb final.spef scan_chains.json) \
  eco/tr_reader.tcl flow/tr_reader.route.tcl flow/tr_reader.cfg.tcl $(SDC_tr_reader) $(SDC_DEPENDS_tr_reader) $(ECO_COMMON)
	$(call eco_run,tr_reader)

$(ECO_BUILD)/tr_top/11_eco.odb: $(addprefix $(BUILD)/tr_top/,final.odb final.spef scan_chains.json synth.v) \
  $(ECO_BUILD)/tr_top/synth.v $(foreach corner,$(LAYOUT_CORNERS),$(ECO_BUILD)/$(LAYOUT_PARTITION)/abstract/$(LAYOUT_PARTITION)_$(corner).lib) \
  eco/tr_top.tcl eco/patch.tcl eco/cones.py eco/changed_registers.txt flow/tr_top.route.tcl flow/tr_top.cfg.tcl $(SDC_tr_top) $(SDC_DEPENDS_tr_top) \
  $(ECO_COMMON)
	$(call eco_run,tr_top,ECO_NETLIST=$(ECO_BUILD)/tr_top/synth.v ECO_START_NETLIST=$(BUILD)/tr_top/synth.v)

# The partition's ECO, then its views. Its netlist and synthesis records are the start's.
ECO_PARTITION_SYNTH := $(addprefix $(BUILD)/$(LAYOUT_PARTITION)/,synth.v synth_registers.tsv synth_results.txt synth_stages)

eco-tr_reader: eco-start eco-src
	@$(MAKE) --no-print-directory $(ECO_BUILD)/tr_reader/11_eco.odb
	@cp -a $(ECO_PARTITION_SYNTH) $(ECO_BUILD)/$(LAYOUT_PARTITION)/
	@$(ECO_MAKE) route-tr_reader

$(foreach corner,$(LAYOUT_CORNERS),$(ECO_BUILD)/$(LAYOUT_PARTITION)/abstract/$(LAYOUT_PARTITION)_$(corner).lib): eco-tr_reader

# The top's new RTL is synthesized on the start's partition views, exactly as release
# 1.1's was, so that the two netlists differ only where the RTL does.
ECO_START_VIEWS := ../../$(LAYOUT_PARTITION)/abstract

$(ECO_BUILD)/tr_top/synth.v: eco-start eco-src
	@$(ECO_MAKE) READER_VIEWS=$(ECO_START_VIEWS) build/tr_top/synth.v

eco-tr_top: eco-tr_reader
	@$(MAKE) --no-print-directory $(ECO_BUILD)/tr_top/11_eco.odb
	@$(ECO_MAKE) route-tr_top

eco: eco-tr_top

# The whole flow from synthesis on the patched sources, for derivative work. It builds in
# a folder of its own, build/eco/full, and is not part of the release.
eco-full: eco-src
	@$(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=build/full LAYOUT_DIR=build/full route

# Benches and equivalence of the patched sources
eco-bench: eco-src
	$(SIGNOFF) run signoff/eco/tr_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(ECO_BUILD)/signoff-tr_top-bench

eco-sim-benches: eco-src
	@$(ECO_MAKE) sim-benches

eco-equiv: eco-tr_top
	@$(ECO_MAKE) equiv-tr_reader equiv-tr_top

# Sign-off of both levels of the change, the partition first, since the top's levels check
# reads the partition's run
eco-signoff-tr_reader: eco-tr_reader
	$(SIGNOFF) run signoff/eco/tr_reader.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff/tr_reader

eco-signoff-tr_top: eco-tr_top eco-signoff-tr_reader
	$(SIGNOFF) run signoff/eco/tr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff/tr_top

# Own checks and hand-off of the change's layouts, with the spares' reach
# No row in the partition's north 20 um has room for a scan flop next to the grid's M2,
# so its spare flops stand further south and reach farther.
ECO_SPARE_REACH_tr_reader := --max-um 30 --max-um SDFHx1=45
ECO_SPARE_REACH_tr_top := --max-um 30
ECO_SPARE_LEFS_tr_reader := $(ROUTE_CELL_LEFS) $(ROUTE_SRAM_LEF)
ECO_SPARE_LEFS_tr_top := $(ROUTE_CELL_LEFS) $(ROUTE_SRAM_LEF) $(ECO_BUILD)/$(LAYOUT_PARTITION)/abstract/$(LAYOUT_PARTITION).lef

eco-spares: eco-tr_top
	@mkdir -p $(ECO_BUILD)/checks
	@status=0; $(foreach level,$(ECO_LEVELS),\
	  $(PYTHON) eco/spare_reach.py $(ECO_BUILD)/$(level)/final.def $(addprefix --lef ,$(ECO_SPARE_LEFS_$(level))) \
	    $(ECO_SPARE_REACH_$(level)) > $(ECO_BUILD)/checks/spares_$(level).txt || status=1; \
	  cat $(ECO_BUILD)/checks/spares_$(level).txt;) exit $$status

eco-checks: eco-tr_top
	@$(ECO_MAKE) checks

eco-handoff: eco-tr_top
	@$(ECO_MAKE) handoff

test-spare-reach:
	@PYTHON=$(PYTHON) sh tests/faults/spare_reach.sh

# Pictures of the change's routed layouts for the documents: each level whole, and the
# cells that the change added
ECO_PICTURES := tr_top/routed.png:tr_top_routed.png tr_reader/routed_grid.png:tr_reader_routed.png \
  tr_top/changes.png:tr_top_changes.png tr_reader/changes.png:tr_reader_changes.png

eco-pictures: eco-tr_top
	@$(ECO_MAKE) $(foreach picture,$(ECO_PICTURES),build/$(word 1,$(subst :, ,$(picture))))
	@$(foreach picture,$(ECO_PICTURES),cp $(ECO_BUILD)/$(word 1,$(subst :, ,$(picture))) doc/images/$(word 2,$(subst :, ,$(picture)));)
	@ls -l doc/images

# The constraints' read-back on the change's top with a spare flop clocked from data;
# it needs the top's sign-off report, so it runs after make signoff
eco-test-handoff-sdc: eco-handoff
	@$(ECO_MAKE) test-handoff-sdc-spare HANDOFF_SDC_INPUTS_ROOT=$(CURDIR)

# The sweep's rules on a small case, clean and damaged
test-eco-sweep:
	@PNR="$(PNR_CMD)" sh tests/faults/eco_sweep.sh

# The targets' row on spare flops, on a copy of the change's chains with a spare in one
test-targets-spare: eco-tr_top
	@BUILD=$(ECO_BUILD) PYTHON=$(PYTHON) sh tests/faults/targets_spare.sh

eco-signoff: eco-signoff-tr_top
	@$(ECO_MAKE) power-breakdown
	@$(MAKE) --no-print-directory eco-spares
	@$(MAKE) --no-print-directory eco-checks
	@$(MAKE) --no-print-directory eco-handoff
	@$(ECO_MAKE) check-handoff-sdc HANDOFF_SDC_INPUTS_ROOT=$(CURDIR)
	@$(ECO_MAKE) test-handoff-sdc-spare HANDOFF_SDC_INPUTS_ROOT=$(CURDIR)
