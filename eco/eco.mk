# Release 1.3: the layout revision and ST_ALL, made in metal alone on release 1.2's layouts
# Included by the top Makefile after the flow's and the checks' includes.
#
# Release 1.2's layouts are the base. Release 1.2's own commit builds them with its own
# make, in a checkout at build/base/src whose build folder is build/base, and a check
# holds them to run 020's DEFs. The partition of release 1.3 is the base's, copied to
# build/eco. The top's change is one scripted stage on the base top, which saves
# build/eco/tr_top/11_eco.odb; this tree's make then finishes, extracts and streams it
# with the flow's rules, with build/eco as its build folder, and runs the own checks and
# the hand-off there. The full flow from synthesis on this tree (make route) is the
# derivative path, in build.

BASE_COMMIT := 0b3a65221ba9d2a9c3e0729d54cc78ef722222b8
BASE_DIR := $(BUILD)/base
BASE_SRC := $(BASE_DIR)/src
BASE_LAYOUTS := $(BASE_DIR)/eco
ECO_BUILD := $(BUILD)/eco
ECO_LEVELS := tr_reader tr_top

# Files of the base that the release's make takes as they are
ECO_KEPT := $(addprefix $(ECO_BUILD)/tr_reader/,11_eco.odb final.odb final.def final.v final.spef final.gds \
    scan_chains.json synth.v reports/replay_path.rpt abstract/tr_reader.lef) \
  $(foreach corner,slow typical fast,$(ECO_BUILD)/tr_reader/abstract/tr_reader_$(corner).lib \
    $(ECO_BUILD)/tr_reader/abstract/tr_reader_$(corner).latency) \
  $(addprefix $(ECO_BUILD)/tr_top/,11_eco.odb scan_chains.json synth.v)
RELEASE_MAKE_ONLY = MAKEFLAGS= $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) LAYOUT_DIR=$(ECO_BUILD) \
  SIGNOFF_JOBS=$(SIGNOFF_JOBS)
RELEASE_MAKE = $(RELEASE_MAKE_ONLY) $(addprefix -o ,$(ECO_KEPT))

.PHONY: base test-base eco eco-tr_reader eco-tr_top eco-equiv eco-checks eco-handoff eco-spares \
  test-spare-reach test-targets-spare eco-pictures eco-test-handoff-sdc test-eco-sweep test-splice

# Base
# The base's make runs with none of this make's settings.
base:
	@sh eco/base_src.sh $(BASE_COMMIT) $(BASE_SRC)
	@MAKEFLAGS= $(MAKE) --no-print-directory -C $(BASE_SRC) BUILD=build eco
	@$(PYTHON) eco/start_check.py eco/base.sha256 --root $(BASE_SRC)

test-base: base
	@BUILD=$(BUILD) PYTHON=$(PYTHON) sh tests/faults/eco_base.sh

# Partition
# The base's partition, copied whole while its DEF differs from the copy's
eco-tr_reader: base
	@if ! cmp -s $(BASE_LAYOUTS)/tr_reader/final.def $(ECO_BUILD)/tr_reader/final.def; then \
	  rm -rf $(ECO_BUILD)/tr_reader; mkdir -p $(ECO_BUILD); \
	  cp -a $(BASE_LAYOUTS)/tr_reader $(ECO_BUILD)/tr_reader; \
	  echo "eco tr_reader: copied from the base"; \
	fi
	@$(PYTHON) eco/start_check.py eco/release.sha256

# Top
# The new RTL is synthesized on the same partition views as the base top's netlist,
# release 1.1's, so that the two netlists differ only where the RTL does.
$(ECO_BUILD)/tr_top/synth.v: base FORCE
	@$(RELEASE_MAKE_ONLY) $(addprefix -o ,$(filter-out $@,$(ECO_KEPT))) READER_VIEWS=$(BASE_DIR)/tr_reader/abstract $@

eco_env = LEVEL=tr_top RESULTS_DIR=$(ECO_BUILD)/tr_top SDC_FILE=$(SDC_tr_top) PNR_HOOK=$(PNR_HOOK) \
  PARTITION_VIEWS=$(ECO_BUILD)/$(LAYOUT_PARTITION)/abstract SRAM_LEF="$(LAYOUT_SRAM_LEF)" SRAM_LIB="$(LAYOUT_SRAM_LIB)" \
  ECO_START=$(BASE_LAYOUTS)/tr_top/final.odb ECO_START_SPEF=$(BASE_LAYOUTS)/tr_top/final.spef \
  ECO_START_NETLIST=$(BASE_LAYOUTS)/tr_top/synth.v ECO_NETLIST=$(ECO_BUILD)/tr_top/synth.v
ECO_LAYERS := M2-M4
ECO_SCRIPTS := eco/metal.tcl eco/patch_gates.tcl eco/route_held.tcl eco/splice_def.py eco/metal_load.tcl \
  eco/cones.py eco/changed_registers.txt eco/spares.tcl eco/patch.tcl

# The change, one stage of four steps: the patch on the spares, writing the patched
# DEF; the route of the changed nets alone, every other wire held; the splice of their
# wiring into the patched DEF; and the database with its routed timing. A new database
# takes the old finish with it.
# The base's files are not prerequisites, since this make's rules would take them for
# its own; the base check holds them to the checksums, which the stamp reads.
$(ECO_BUILD)/tr_top/11_eco.odb: $(ECO_BUILD)/tr_top/synth.v eco/base.sha256 \
  $(ECO_SCRIPTS) flow/tr_top.route.tcl flow/tr_top.cfg.tcl $(SDC_tr_top) $(SDC_DEPENDS_tr_top) $(LAYOUT_COMMON) $(ROUTE_COMMON) \
  | eco-tr_reader
	@mkdir -p $(ECO_BUILD)/tr_top/logs $(ECO_BUILD)/tr_top/stamps $(ECO_BUILD)/tr_top/reports
	@if $(call stage_unchanged,$(ECO_BUILD)/tr_top/stamps/11_eco.inputs,$(eco_env) $(ECO_LAYERS) $(PNR_CMD)); then \
	  touch $@; echo "eco tr_top: unchanged"; \
	else \
	  echo "eco tr_top: logs in $(ECO_BUILD)/tr_top/logs/m*.log"; \
	  rm -f $(addprefix $(ECO_BUILD)/tr_top/,final.odb final.def final.v final.spef final.gds); \
	  started=$$(date +%s); \
	  $(eco_env) ROUTE_LAYERS=$(ECO_LAYERS) $(PNR_CMD) eco/metal.tcl > $(ECO_BUILD)/tr_top/logs/m1_patch.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/tr_top/logs/m1_patch.log; exit 1; }; \
	  $(eco_env) ROUTE_DEF=$(ECO_BUILD)/tr_top/m1_patched.def ROUTE_NETS=$(ECO_BUILD)/tr_top/m1_nets.txt \
	    ROUTE_LAYERS=$(ECO_LAYERS) $(PNR_CMD) eco/route_held.tcl > $(ECO_BUILD)/tr_top/logs/m2_route.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/tr_top/logs/m2_route.log; exit 1; }; \
	  $(PYTHON) eco/splice_def.py --patched $(ECO_BUILD)/tr_top/m1_patched.def --routed $(ECO_BUILD)/tr_top/m2_routed.def \
	    --nets $(ECO_BUILD)/tr_top/m1_nets.txt --out $(ECO_BUILD)/tr_top/m3_spliced.def || exit 1; \
	  $(eco_env) ECO_DEF=$(ECO_BUILD)/tr_top/m3_spliced.def $(PNR_CMD) eco/metal_load.tcl \
	    > $(ECO_BUILD)/tr_top/logs/m4_load.log 2>&1 || { tail -20 $(ECO_BUILD)/tr_top/logs/m4_load.log; exit 1; }; \
	  echo "stage: $$(( $$(date +%s) - started )) s" >> $(ECO_BUILD)/tr_top/reports/m4_routed.txt; \
	  cat $(ECO_BUILD)/tr_top/reports/m1_spares.txt $(ECO_BUILD)/tr_top/reports/m4_routed.txt; \
	  $(call stage_stamp,$(ECO_BUILD)/tr_top/stamps/11_eco.inputs,$(eco_env) $(ECO_LAYERS) $(PNR_CMD)); \
	fi

# The top's chains are the base's, since the change adds no flop. The layers of the DEF
# and of the GDS are compared again whenever either file is newer than the reports.
ECO_LAYER_REPORTS := $(ECO_BUILD)/tr_top/reports/m5_layers.txt $(ECO_BUILD)/tr_top/reports/m6_masks.txt
eco-tr_top: $(ECO_BUILD)/tr_top/11_eco.odb
	@cp -p $(BASE_LAYOUTS)/tr_top/scan_chains.json $(ECO_BUILD)/tr_top/scan_chains.json
	@$(RELEASE_MAKE) route-tr_top
	@if [ -z "$$(find $(ECO_LAYER_REPORTS) -newer $(ECO_BUILD)/tr_top/final.gds 2>/dev/null | wc -l | grep -x 2)" ] \
	    || [ $(ECO_BUILD)/tr_top/final.def -nt $(ECO_BUILD)/tr_top/reports/m5_layers.txt ]; then \
	  $(PYTHON) eco/changed_layers.py --start $(BASE_LAYOUTS)/tr_top/final.def --final $(ECO_BUILD)/tr_top/final.def \
	    --lef $(ROUTE_TECH_LEF) --allow $(ECO_ALLOWED_LAYERS) > $(ECO_BUILD)/tr_top/reports/m5_layers.txt.new \
	    || { cat $(ECO_BUILD)/tr_top/reports/m5_layers.txt.new; exit 1; }; \
	  $(PYTHON) flow/gds_layers.py --base $(BASE_LAYOUTS)/tr_top/final.gds --change $(ECO_BUILD)/tr_top/final.gds \
	    --lyp $(ROUTE_PLATFORM)/KLayout/asap7.lyp --allow $(ECO_MASKS) > $(ECO_BUILD)/tr_top/reports/m6_masks.txt.new \
	    || { cat $(ECO_BUILD)/tr_top/reports/m6_masks.txt.new; exit 1; }; \
	  mv $(ECO_BUILD)/tr_top/reports/m5_layers.txt.new $(ECO_BUILD)/tr_top/reports/m5_layers.txt; \
	  mv $(ECO_BUILD)/tr_top/reports/m6_masks.txt.new $(ECO_BUILD)/tr_top/reports/m6_masks.txt; \
	fi
	@cat $(ECO_LAYER_REPORTS)

# Layers that the change may touch. In the DEF the router's pin access adds and removes
# V1 cuts with their M1 landings; in the GDS those landings lie inside the cells' M1
# pins, so the M1 mask stays as it was.
ECO_ALLOWED_LAYERS := M1 V1 M2 V2 M3 V3 M4
ECO_MASKS := V1 M2 V2 M3 V3 M4

eco: eco-tr_top

# The splice and the layer comparisons of DEF and GDS on damaged inputs
test-splice:
	@PYTHON=$(PYTHON) sh tests/faults/eco_splice.sh
	@$(PYTHON) tests/eco/gds_cases.py

# Equivalence of the release's netlists
eco-equiv: eco-tr_top
	@$(RELEASE_MAKE) equiv-tr_top

# Sign-off of both levels, the partition first, since the top's levels check reads the
# partition's run
.PHONY: eco-signoff-tr_reader eco-signoff-tr_top
eco-signoff-tr_reader: eco-tr_reader
	$(SIGNOFF) run signoff/tr_reader.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff/tr_reader

eco-signoff-tr_top: eco-tr_top eco-signoff-tr_reader
	$(SIGNOFF) run signoff/tr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff/tr_top

# Own checks and hand-off of the release's layouts, with the spares' reach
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
	@$(RELEASE_MAKE) checks

eco-handoff: eco-tr_top
	@$(RELEASE_MAKE) handoff

test-spare-reach:
	@PYTHON=$(PYTHON) sh tests/faults/spare_reach.sh

# Pictures of the release's routed layouts for the documents: each level whole, and the
# nets that the change made with the cells they join
ECO_PICTURES := tr_top/routed.png:tr_top_routed.png tr_reader/routed_grid.png:tr_reader_routed.png \
  tr_top/metal.png:tr_top_metal.png

eco-pictures: eco-tr_top
	@$(RELEASE_MAKE) $(foreach picture,$(ECO_PICTURES),$(ECO_BUILD)/$(word 1,$(subst :, ,$(picture))))
	@$(foreach picture,$(ECO_PICTURES),cp $(ECO_BUILD)/$(word 1,$(subst :, ,$(picture))) doc/images/$(word 2,$(subst :, ,$(picture)));)
	@ls -l doc/images

# The constraints' read-back on the release's top with a spare flop clocked from data;
# it needs the top's sign-off report, so it runs after make signoff
eco-test-handoff-sdc: eco-handoff
	@$(RELEASE_MAKE) test-handoff-sdc-spare

# The release 1.2 sweep's rules on a small case, clean and damaged
test-eco-sweep:
	@PNR="$(PNR_CMD)" sh tests/faults/eco_sweep.sh

# The targets' row on spare flops, on a copy of the release's chains with a spare in one
test-targets-spare: eco-tr_top
	@BUILD=$(ECO_BUILD) PYTHON=$(PYTHON) sh tests/faults/targets_spare.sh

# A step that fails goes on to the next only if the pending lists name it.
eco-signoff: eco-signoff-tr_top
	@$(RELEASE_MAKE) power-breakdown
	@$(MAKE) --no-print-directory eco-spares || $(PYTHON) scripts/ci.py --listed eco-spares
	@$(MAKE) --no-print-directory eco-checks
	@$(MAKE) --no-print-directory eco-handoff
	@$(RELEASE_MAKE) check-handoff-sdc
	@$(RELEASE_MAKE) test-handoff-sdc-spare
