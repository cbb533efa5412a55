# Layout of both levels from the synthesized netlists through detailed placement.
# Included by the top Makefile; PNR_CMD comes from tools/tools.mk.

LAYOUT_DIR ?= build
LAYOUT_PARTITION := tr_reader
LAYOUT_LEVELS := tr_reader tr_top
LAYOUT_CORNERS := slow typical fast
OPENROAD_CMD ?= openroad
PYTHON ?= python3

NETLIST_tr_reader ?= $(LAYOUT_DIR)/tr_reader/synth.v
NETLIST_tr_top ?= $(LAYOUT_DIR)/tr_top/synth.v
SDC_tr_reader ?= constraints/tr_reader_func.sdc
SDC_tr_top ?= constraints/tr_top_func.sdc
SDC_DEPENDS_tr_reader ?= $(wildcard constraints/tr_reader_common.sdc)
SDC_DEPENDS_tr_top ?= $(wildcard constraints/tr_top_common.sdc)

# The SRAM views come from the derived set where the Makefile has made it.
LAYOUT_SRAM_LEF = $(if $(value sram_views),$(call sram_views,LEF))
LAYOUT_SRAM_LIB = $(if $(value sram_views),$(call sram_views,LIB))

LAYOUT_COMMON = flow/flow.mk flow/setup.tcl flow/platform.tcl $(LAYOUT_SRAM_LEF) $(LAYOUT_SRAM_LIB)
PARTITION_VIEWS := $(LAYOUT_DIR)/$(LAYOUT_PARTITION)/views

# Views of the partition that the top's stages read: the placed ones by default. A later
# include may point this at the routed partition's views and add them as prerequisites.
LAYOUT_TOP_VIEWS = $(PARTITION_VIEWS)

# Stages: database, script, previous database
LAYOUT_STAGES := \
  1_floorplan:floorplan: \
  2_pdn:pdn:1_floorplan \
  3_pins:pins:2_pdn \
  4_scan_swap:scan_swap:3_pins \
  5_global_place:global_place:4_scan_swap \
  6_scan_stitch:scan_stitch:5_global_place \
  7_detail_place:detail_place:6_scan_stitch

layout_env = LEVEL=$(1) RESULTS_DIR=$(LAYOUT_DIR)/$(1) NETLIST=$(NETLIST_$(1)) \
  SDC_FILE=$(SDC_$(1)) PARTITION_VIEWS=$(if $(filter $(LAYOUT_PARTITION),$(1)),$(PARTITION_VIEWS),$(LAYOUT_TOP_VIEWS)) \
  SRAM_LEF="$(LAYOUT_SRAM_LEF)" SRAM_LIB="$(LAYOUT_SRAM_LIB)"

# Content of a stage's inputs
# A stage whose output exists, and whose inputs and settings are as they were when it
# last ran, is only marked up to date. A fresh checkout over a kept build then redoes
# nothing, although every file in it is newer than the build.
# The make files are left out, since the settings they pass are part of the stamp.
# $(1) stamp file, $(2) settings
stage_unchanged = $(PYTHON) scripts/stamp.py $(1) $(filter-out %.mk,$^) --text '$(2)' --unchanged $@
stage_stamp = $(PYTHON) scripts/stamp.py $(1) $(filter-out %.mk,$^) --text '$(2)' > /dev/null

# $(1) level, $(2) log name, $(3) script, $(4) extra environment, $(5) command if not the router
define layout_run
	@mkdir -p $(LAYOUT_DIR)/$(1)/logs $(LAYOUT_DIR)/$(1)/stamps
	@if $(call stage_unchanged,$(LAYOUT_DIR)/$(1)/stamps/$(2).inputs,$(call layout_env,$(1)) $(4) $(or $(5),$(PNR_CMD)) $(3)); then \
	  touch $@; echo "layout $(1): $(2) unchanged"; \
	else \
	  echo "layout $(1): $(2)"; \
	  $(call layout_env,$(1)) $(4) $(or $(5),$(PNR_CMD)) flow/$(3).tcl > $(LAYOUT_DIR)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/$(1)/logs/$(2).log; exit 1; }; \
	  $(call stage_stamp,$(LAYOUT_DIR)/$(1)/stamps/$(2).inputs,$(call layout_env,$(1)) $(4) $(or $(5),$(PNR_CMD)) $(3)); \
	fi
endef

# $(1) level, $(2) stage:script:previous
define layout_stage
$(LAYOUT_DIR)/$(1)/$(word 1,$(subst :, ,$(2))).odb: \
  $(if $(word 3,$(subst :, ,$(2))),$(LAYOUT_DIR)/$(1)/$(word 3,$(subst :, ,$(2))).odb,$(NETLIST_$(1))) \
  flow/$(word 2,$(subst :, ,$(2))).tcl flow/$(1).cfg.tcl flow/$(1).pin_order.csv $(SDC_$(1)) $(SDC_DEPENDS_$(1)) \
  $(LAYOUT_COMMON)
	$$(call layout_run,$(1),$(word 1,$(subst :, ,$(2))),$(word 2,$(subst :, ,$(2))))
endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(level),$(stage)))))

# Pins come from each level's pin order file, which the stages before and after the pins
# read as well. pin-order-LEVEL writes that file again from the placed pins, which is
# needed only if the pins were moved by other means.
.PHONY: $(addprefix pin-order-,$(LAYOUT_LEVELS))
$(addprefix pin-order-,$(LAYOUT_LEVELS)): pin-order-%:
	$(call layout_run,$*,pin_order,write_pin_order,PIN_ORDER_STAGE=3_pins.odb PIN_ORDER_FILE=flow/$*.pin_order.csv)

# The placement stages share the top's strip and channel procedures.
$(foreach level,$(LAYOUT_LEVELS),$(eval \
  $(LAYOUT_DIR)/$(level)/5_global_place.odb $(LAYOUT_DIR)/$(level)/7_detail_place.odb: flow/strips.tcl))

# The floorplan places the replay macros, and the top's reads the partition's views.
$(LAYOUT_DIR)/tr_reader/1_floorplan.odb: flow/macros.tcl
$(LAYOUT_DIR)/tr_top/1_floorplan.odb: flow/macros.tcl \
  $(PARTITION_VIEWS)/$(LAYOUT_PARTITION).lef \
  $(foreach corner,$(LAYOUT_CORNERS),$(PARTITION_VIEWS)/$(LAYOUT_PARTITION)_$(corner).lib)

# The scan stitch writes the chains' file beside its database.
$(LAYOUT_DIR)/%/scan_chains.json: $(LAYOUT_DIR)/%/6_scan_stitch.odb ;

# Placed views
$(LAYOUT_DIR)/%/placed.def: $(LAYOUT_DIR)/%/7_detail_place.odb flow/write_views.tcl
	$(call layout_run,$*,8_write_views,write_views)

$(LAYOUT_DIR)/%/placed.v: $(LAYOUT_DIR)/%/placed.def ;

$(PARTITION_VIEWS)/$(LAYOUT_PARTITION).lef: $(LAYOUT_DIR)/$(LAYOUT_PARTITION)/placed.def

# Timing views, one corner a session, from constraints without the driving cells
# The main SDC sources its neighbours from its own folder, so the copies stand side by side.
LAYOUT_VIEW_SDCS := $(SDC_$(LAYOUT_PARTITION)) $(SDC_DEPENDS_$(LAYOUT_PARTITION))

$(PARTITION_VIEWS)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@echo "# Generated by flow/flow.mk from $< without set_driving_cell" > $@
	@awk '/^[[:space:]]*set_driving_cell/ { skip = 1 } skip { if (!/\\$$/) skip = 0; next } { print }' $< >> $@

$(PARTITION_VIEWS)/$(LAYOUT_PARTITION)_%.lib: $(LAYOUT_DIR)/$(LAYOUT_PARTITION)/7_detail_place.odb \
  $(addprefix $(PARTITION_VIEWS)/sdc/,$(notdir $(LAYOUT_VIEW_SDCS))) flow/write_views.tcl
	$(call layout_run,$(LAYOUT_PARTITION),8_timing_view_$*,write_views,VIEW_CORNER=$* \
	  VIEW_SDC=$(PARTITION_VIEWS)/sdc/$(notdir $(SDC_$(LAYOUT_PARTITION))))

# Drop estimates, the partition's first since the top takes its power
$(LAYOUT_DIR)/%/reports/ir_drop.rpt: $(LAYOUT_DIR)/%/7_detail_place.odb flow/ir_drop.tcl
	$(call layout_run,$*,9_ir_drop,ir_drop,PARTITION_POWER=$(LAYOUT_DIR)/$(LAYOUT_PARTITION)/reports/power_total.txt)

$(LAYOUT_DIR)/tr_top/reports/ir_drop.rpt: $(LAYOUT_DIR)/$(LAYOUT_PARTITION)/reports/ir_drop.rpt

# Pictures
$(LAYOUT_DIR)/%/placed.png: $(LAYOUT_DIR)/%/placed.def flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ \
	  $(if $(filter tr_top,$*),PARTITION_LEF=$(LAYOUT_TOP_VIEWS)/$(LAYOUT_PARTITION).lef) \
	  $(OPENROAD_CMD) -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/$*/logs/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$*/logs/picture.log; exit 1; }

# Entry points
.PHONY: layout layout-check layout-ir $(addprefix layout-,$(LAYOUT_LEVELS)) $(addprefix layout-clean-,$(LAYOUT_LEVELS))

layout: $(addprefix layout-,$(LAYOUT_LEVELS))

layout-tr_reader: $(LAYOUT_DIR)/tr_reader/placed.def $(LAYOUT_DIR)/tr_reader/placed.png \
  $(foreach corner,$(LAYOUT_CORNERS),$(PARTITION_VIEWS)/$(LAYOUT_PARTITION)_$(corner).lib)

layout-tr_top: $(LAYOUT_DIR)/tr_top/placed.def $(LAYOUT_DIR)/tr_top/placed.png

layout-ir: $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_DIR)/$(level)/reports/ir_drop.rpt)
	@cat $^

layout-check: $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_DIR)/$(level)/placed.def)
	$(PYTHON) flow/check_floorplan.py --build $(LAYOUT_DIR) \
	  --netlist tr_reader=$(NETLIST_tr_reader) --netlist tr_top=$(NETLIST_tr_top)

$(addprefix layout-clean-,$(LAYOUT_LEVELS)): layout-clean-%:
	rm -rf $(addprefix $(LAYOUT_DIR)/$*/,*.odb placed.def placed.v placed.png scan_chains.json power_sources.toml reports logs views)
