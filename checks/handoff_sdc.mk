# Stand-alone constraints for chip integration and their read-back in a fresh timer session
# Included by the top Makefile after flow/route.mk, whose settings and run macro it uses.

HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CORNERS := $(LAYOUT_CORNERS)
HANDOFF_SDC_STA ?= sta -no_init -no_splash -threads 1 -exit
HANDOFF_SDC_JOBS ?= 4
# Folder where sign-off ran; its report names the timing inputs from there.
HANDOFF_SDC_INPUTS_ROOT ?= $(CURDIR)

handoff_sdc_file = $(LAYOUT_DIR)/$(1)/handoff_sdc/$(1)_$(2)_$(3).sdc
HANDOFF_SDC_FILES := $(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(call handoff_sdc_file,$(level),$(mode),$(corner)))))

# The top's partitions are timed by their Liberty views, as in sign-off.
handoff_sdc_views_tr_top = $(ROUTED_VIEWS)/$(LAYOUT_PARTITION)_$(1).lib

# One file for each mode and corner, each written in a session with that corner alone,
# because each corner's reference pins are its own.
# $(1) level, $(2) mode, $(3) corner
define handoff_sdc_rule
$(call handoff_sdc_file,$(1),$(2),$(3)): $(LAYOUT_DIR)/$(1)/final.odb $(LAYOUT_DIR)/$(1)/final.spef flow/handoff_sdc.tcl \
  constraints/$(1)_$(2).sdc $(SDC_DEPENDS_$(1)) $(LAYOUT_COMMON) $(call handoff_sdc_views_$(1),$(3))
	$$(call layout_run,$(1),15_handoff_sdc_$(2)_$(3),handoff_sdc,HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_OUT=$$@)
endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

.PHONY: handoff-sdc check-handoff-sdc test-handoff-sdc test-handoff-sdc-spare

handoff-sdc: $(HANDOFF_SDC_FILES)

# Read-back of the files as they stand, against the figures of each level's last sign-off
# run; a missing file or figure fails it.
check-handoff-sdc:
	@SRAM_LIB="$(LAYOUT_SRAM_LIB)" $(PYTHON) checks/timing_readback.py --build $(LAYOUT_DIR) \
	  --work $(LAYOUT_DIR)/checks/timing_readback --levels $(LAYOUT_LEVELS) --modes $(HANDOFF_SDC_MODES) \
	  --corners $(HANDOFF_SDC_CORNERS) --sta "$(HANDOFF_SDC_STA)" --jobs $(HANDOFF_SDC_JOBS) \
	  --inputs-root $(HANDOFF_SDC_INPUTS_ROOT)

# The read-back on damaged copies, and the hand-off script on constraints that it must refuse
test-handoff-sdc:
	@BUILD=$(LAYOUT_DIR) PYTHON=$(PYTHON) HANDOFF_SDC_STA="$(HANDOFF_SDC_STA)" SRAM_LIB="$(LAYOUT_SRAM_LIB)" \
	  sh tests/faults/handoff_sdc_reference.sh
	@BUILD=$(LAYOUT_DIR) PYTHON=$(PYTHON) HANDOFF_SDC_STA="$(HANDOFF_SDC_STA)" SRAM_LIB="$(LAYOUT_SRAM_LIB)" \
	  HANDOFF_SDC_SESSION='$(call layout_env,$(LAYOUT_PARTITION)) $(PNR_CMD)' sh tests/faults/handoff_sdc_shift.sh

# The read-back with a spare flop clocked from data; for a build with spare cells
test-handoff-sdc-spare:
	@BUILD=$(LAYOUT_DIR) PYTHON=$(PYTHON) HANDOFF_SDC_STA="$(HANDOFF_SDC_STA)" SRAM_LIB="$(LAYOUT_SRAM_LIB)" \
	  INPUTS_ROOT=$(HANDOFF_SDC_INPUTS_ROOT) sh tests/faults/handoff_sdc_spare.sh
