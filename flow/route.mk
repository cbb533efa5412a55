# Layout of both levels from detailed placement to GDS, and the partition's hand-off views.
# Included by the top Makefile after flow/flow.mk, whose settings and run macro it uses.

ROUTE_PLATFORM := $(FLOW_HOME)/platforms/asap7
ROUTE_TECHNOLOGY := $(ROUTE_PLATFORM)/KLayout/asap7.lyt
ROUTE_TECH_LEF := $(ROUTE_PLATFORM)/lef/asap7_tech_1x_201209.lef
ROUTE_CELL_LEFS := $(foreach vt,L R SL,$(ROUTE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ROUTE_CELL_GDS := $(foreach vt,L R SL,$(ROUTE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ROUTE_SRAM_LEF = $(or $(strip $(LAYOUT_SRAM_LEF)),$(ROUTE_PLATFORM)/lef/fakeram7_128x64.lef)

# The partition's views of its routed layout, which the top's later stages and sign-off read
ROUTED_VIEWS := $(LAYOUT_DIR)/$(LAYOUT_PARTITION)/abstract
ROUTED_VIEW_FILES := $(ROUTED_VIEWS)/$(LAYOUT_PARTITION).lef \
  $(foreach corner,$(LAYOUT_CORNERS),$(ROUTED_VIEWS)/$(LAYOUT_PARTITION)_$(corner).lib)

# The top is placed and routed on the routed partition's views, whose clock tree latency
# its own tree is balanced to.
LAYOUT_TOP_VIEWS = $(ROUTED_VIEWS)
$(LAYOUT_DIR)/tr_top/1_floorplan.odb: $(ROUTED_VIEW_FILES)

# Router settings of the installed tool's own, if the tools folder has them
PNR_HOOK ?= $(wildcard tools/pnr_hook.tcl)

route_env = PNR_HOOK=$(PNR_HOOK)
ROUTE_COMMON = flow/route.mk $(PNR_HOOK)

# Stages: database, script, previous database
ROUTE_STAGES := \
  8_cts:cts:7_detail_place \
  9_global_route:global_route:8_cts \
  10_detail_route:detail_route:9_global_route \
  11_eco:eco:10_detail_route

# $(1) level, $(2) stage:script:previous
define route_stage
$(LAYOUT_DIR)/$(1)/$(word 1,$(subst :, ,$(2))).odb: $(LAYOUT_DIR)/$(1)/$(word 3,$(subst :, ,$(2))).odb \
  flow/$(word 2,$(subst :, ,$(2))).tcl flow/$(1).route.tcl flow/$(1).cfg.tcl \
  $(SDC_$(1)) $(SDC_DEPENDS_$(1)) $(LAYOUT_COMMON) $(ROUTE_COMMON)
	$$(call layout_run,$(1),$(word 1,$(subst :, ,$(2))),$(word 2,$(subst :, ,$(2))),$$(route_env))
endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(ROUTE_STAGES),$(eval $(call route_stage,$(level),$(stage)))))

# Fill, checks and the databases for sign-off
$(LAYOUT_DIR)/%/final.odb: $(LAYOUT_DIR)/%/11_eco.odb flow/finish.tcl flow/%.route.tcl flow/%.cfg.tcl \
  $(LAYOUT_COMMON) $(ROUTE_COMMON)
	$(call layout_run,$*,12_finish,finish,$(route_env))

$(LAYOUT_DIR)/%/final.def $(LAYOUT_DIR)/%/final.v: $(LAYOUT_DIR)/%/final.odb ;

# Parasitics, extracted from the DEF by the open tools as sign-off extracts them
$(LAYOUT_DIR)/%/final.spef: $(LAYOUT_DIR)/%/final.def flow/extract.tcl $(LAYOUT_COMMON) $$(call route_gds_lefs,$$*)
	$(call layout_run,$*,12_extract,extract,,$(OPENROAD_CMD) -exit -no_splash -no_init)

.SECONDARY: $(foreach level,$(LAYOUT_LEVELS),$(addprefix $(LAYOUT_DIR)/$(level)/,final.odb final.def final.v final.spef))

# GDS
# The top takes the partition's own GDS in place of its abstract.
route_gds_blocks = $(if $(filter $(LAYOUT_PARTITION),$(1)),,$(LAYOUT_DIR)/$(LAYOUT_PARTITION)/final.gds)
route_gds_lefs = $(ROUTE_TECH_LEF) $(ROUTE_CELL_LEFS) $(ROUTE_SRAM_LEF) \
  $(if $(filter $(LAYOUT_PARTITION),$(1)),,$(ROUTED_VIEWS)/$(LAYOUT_PARTITION).lef)

.SECONDEXPANSION:
$(LAYOUT_DIR)/%/final.gds: $(LAYOUT_DIR)/%/final.def flow/gds.py $$(call route_gds_blocks,$$*) $$(call route_gds_lefs,$$*)
	@mkdir -p $(LAYOUT_DIR)/$*/stamps
	@if $(call stage_unchanged,$(LAYOUT_DIR)/$*/stamps/13_gds.inputs,gds $(ROUTE_CELL_GDS)); then \
	  touch $@; echo "layout $*: GDS unchanged"; \
	else \
	  echo "layout $*: GDS"; \
	  $(PYTHON) flow/gds.py --def $< --top $* --technology $(ROUTE_TECHNOLOGY) \
	    $(addprefix --lef ,$(call route_gds_lefs,$*)) $(addprefix --gds ,$(ROUTE_CELL_GDS)) \
	    $(addprefix --block $(LAYOUT_PARTITION)=,$(call route_gds_blocks,$*)) \
	    --allow-empty 'fakeram.*' --out $@ > $(LAYOUT_DIR)/$*/logs/13_gds.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/$*/logs/13_gds.log; rm -f $@; exit 1; }; \
	  $(call stage_stamp,$(LAYOUT_DIR)/$*/stamps/13_gds.inputs,gds $(ROUTE_CELL_GDS)); \
	fi

# Partition views
# Each timing view has a session and a corner of its own, from the copy of the
# constraints without set_driving_cell that flow.mk makes.
$(ROUTED_VIEWS)/$(LAYOUT_PARTITION).lef: $(LAYOUT_DIR)/$(LAYOUT_PARTITION)/final.odb flow/abstract.tcl $(LAYOUT_COMMON)
	$(call layout_run,$(LAYOUT_PARTITION),14_abstract,abstract,ABSTRACT_DIR=$(ROUTED_VIEWS))

$(ROUTED_VIEWS)/$(LAYOUT_PARTITION)_%.lib: $(LAYOUT_DIR)/$(LAYOUT_PARTITION)/final.odb \
  $(LAYOUT_DIR)/$(LAYOUT_PARTITION)/final.spef flow/abstract.tcl \
  $(LAYOUT_COMMON) $(addprefix $(PARTITION_VIEWS)/sdc/,$(notdir $(LAYOUT_VIEW_SDCS)))
	$(call layout_run,$(LAYOUT_PARTITION),14_timing_view_$*,abstract,ABSTRACT_DIR=$(ROUTED_VIEWS) \
	  ABSTRACT_CORNER=$* ABSTRACT_SDC=$(PARTITION_VIEWS)/sdc/$(notdir $(SDC_$(LAYOUT_PARTITION))))

# The port register latency is written with each timing view.
$(ROUTED_VIEWS)/%.latency: $(ROUTED_VIEWS)/%.lib ;

# Top views, for the SoC
# The same script as the partition's, one corner a session, from copies of the top's
# constraints without set_driving_cell.
TOP_VIEWS := $(LAYOUT_DIR)/tr_top/abstract
TOP_VIEW_SDCS := $(addprefix $(PARTITION_VIEWS)/sdc/,tr_top_func.sdc tr_top_common.sdc)
TOP_VIEW_FILES := $(TOP_VIEWS)/tr_top.lef $(foreach corner,$(LAYOUT_CORNERS),$(TOP_VIEWS)/tr_top_$(corner).lib)

$(TOP_VIEWS)/tr_top.lef: $(LAYOUT_DIR)/tr_top/final.odb flow/abstract.tcl $(LAYOUT_COMMON)
	$(call layout_run,tr_top,14_abstract,abstract,ABSTRACT_DIR=$(TOP_VIEWS))

$(TOP_VIEWS)/tr_top_%.lib: $(LAYOUT_DIR)/tr_top/final.odb $(LAYOUT_DIR)/tr_top/final.spef flow/abstract.tcl \
  $(LAYOUT_COMMON) $(TOP_VIEW_SDCS)
	$(call layout_run,tr_top,14_timing_view_$*,abstract,ABSTRACT_DIR=$(TOP_VIEWS) \
	  ABSTRACT_CORNER=$* ABSTRACT_SDC=$(PARTITION_VIEWS)/sdc/tr_top_func.sdc)

$(TOP_VIEWS)/%.latency: $(TOP_VIEWS)/%.lib ;

# Pictures
# $(1) level, $(2) DEF, $(3) view
define route_picture
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(2) PICTURE_FILE=$@ PICTURE_VIEW=$(3) \
	  $(if $(filter $(LAYOUT_PARTITION),$(1)),,PARTITION_LEF=$(ROUTED_VIEWS)/$(LAYOUT_PARTITION).lef) \
	  $(OPENROAD_CMD) -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/$(1)/logs/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$(1)/logs/$(notdir $(basename $@)).log; exit 1; }
endef

$(LAYOUT_DIR)/%/routed.png: $(LAYOUT_DIR)/%/final.def flow/picture.tcl $$(call route_gds_lefs,$$*)
	$(call route_picture,$*,$<,cells)

$(LAYOUT_DIR)/%/routed_grid.png: $(LAYOUT_DIR)/%/final.def flow/picture.tcl $$(call route_gds_lefs,$$*)
	$(call route_picture,$*,$<,grid)

$(LAYOUT_DIR)/%/changes.png: $(LAYOUT_DIR)/%/final.def flow/picture.tcl $$(call route_gds_lefs,$$*)
	$(call route_picture,$*,$<,changes)

$(LAYOUT_DIR)/%/metal.png: $(LAYOUT_DIR)/%/final.def flow/picture.tcl $$(call route_gds_lefs,$$*)
	$(call route_picture,$*,$<,metal)

$(LAYOUT_DIR)/%/placed_density.png: $(LAYOUT_DIR)/%/placed.def flow/picture.tcl $$(call route_gds_lefs,$$*)
	$(call route_picture,$*,$<,density)

# The pictures that the documents show
DOC_PICTURES := tr_reader/placed_density.png:tr_reader_density.png tr_top/placed_density.png:tr_top_density.png \
  tr_top/routed.png:tr_top_routed.png tr_reader/routed_grid.png:tr_reader_routed.png

.PHONY: pictures
pictures: $(foreach picture,$(DOC_PICTURES),$(LAYOUT_DIR)/$(word 1,$(subst :, ,$(picture))))
	@$(foreach picture,$(DOC_PICTURES),cp $(LAYOUT_DIR)/$(word 1,$(subst :, ,$(picture))) doc/images/$(word 2,$(subst :, ,$(picture)));)
	@ls -l doc/images

# Replay read path of the routed partition
$(LAYOUT_DIR)/$(LAYOUT_PARTITION)/reports/replay_path.rpt: $(LAYOUT_DIR)/$(LAYOUT_PARTITION)/final.odb \
  $(LAYOUT_DIR)/$(LAYOUT_PARTITION)/final.spef \
  flow/replay_path.tcl $(LAYOUT_COMMON)
	$(call layout_run,$(LAYOUT_PARTITION),15_replay_path,replay_path)

# Entry points
.PHONY: route $(addprefix route-,$(LAYOUT_LEVELS)) $(addprefix route-clean-,$(LAYOUT_LEVELS))

route: $(addprefix route-,$(LAYOUT_LEVELS))

route-tr_reader: $(addprefix $(LAYOUT_DIR)/tr_reader/,final.def final.spef final.gds routed.png reports/replay_path.rpt) \
  $(ROUTED_VIEW_FILES)

route-tr_top: $(addprefix $(LAYOUT_DIR)/tr_top/,final.def final.spef final.gds routed.png) $(TOP_VIEW_FILES)

route-clean-%:
	rm -rf $(addprefix $(LAYOUT_DIR)/$*/,8_cts.odb 9_global_route.odb 10_detail_route.odb 11_eco.odb \
	  *.spef final.* routed.png abstract)
