# Equivalence of each level's last netlist with its RTL, included by the Makefile

BUILD ?= build
PYTHON ?= python3
EQUIV_LEVELS := tr_reader tr_top
EQUIV_REF_CMD ?= gatesyn ref
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 600

# Netlists
# The layout's netlist once it writes one, with the scan chains stitched; the synthesized one until then.
EQUIV_NETLIST_tr_reader ?= $(firstword $(wildcard $(BUILD)/tr_reader/final.v $(BUILD)/tr_reader/placed.v) $(BUILD)/tr_reader/synth.v)
EQUIV_NETLIST_tr_top ?= $(firstword $(wildcard $(BUILD)/tr_top/final.v $(BUILD)/tr_top/placed.v) $(BUILD)/tr_top/synth.v)

# Clocks and boxes
EQUIV_CLOCKS_tr_reader := clk_core
EQUIV_CLOCKS_tr_top := clk_core clk_cfg clk_buf
EQUIV_BOXES_tr_reader := fakeram7_128x64
EQUIV_BOXES_tr_top := fakeram7_128x64 tr_reader

# Slow-corner cells, as synthesis reads them
# The reference needs the clock gate alone, which the LVT flops' library holds.
EQUIV_KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_KIT_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(lastword $(sort $(wildcard $(EQUIV_KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))
EQUIV_ICG_LIB = $(firstword $(EQUIV_KIT_LIBS))

# $(1) level, $(2) netlist, $(3) working folder
# eqcheck refuses paths through links, and build is one, so the folder goes by its real path.
equiv_check = rm -rf $(3) && mkdir -p $(3) && \
  $(PYTHON) tools/equiv_job.py check --top $(1) --netlist $(2) --work "$$(realpath $(3))" \
    --stages $(BUILD)/$(1)/synth_stages $(addprefix --clock ,$(EQUIV_CLOCKS_$(1))) --constant scan_en=0 \
    $(addprefix --lib ,$(EQUIV_KIT_LIBS) $(call sram_views,LIB)) \
    $(addprefix --ref-lib ,$(EQUIV_ICG_LIB) $(call sram_views,LIB)) \
    $(addprefix --blackbox ,$(EQUIV_BOXES_$(1))) $(addprefix --include ,$(call design_list,$(1),inc)) \
    --scan-output scan_out --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) \
    --ref-cmd "$(EQUIV_REF_CMD)" --equiv-cmd "$(EQUIV_CMD)" $(call design_list,$(1),files)

.PHONY: $(addprefix equiv-,$(EQUIV_LEVELS)) test-equiv

define equiv_level
equiv-$(1): $(BUILD)/srams/srams.mk $(EQUIV_NETLIST_$(1))
	@test -n "$$(EQUIV_ICG_LIB)" || { echo "equiv $(1): no ASAP7 Liberty under $$(EQUIV_KIT_LIB_DIR)"; exit 1; }
	@$$(call equiv_check,$(1),$(EQUIV_NETLIST_$(1)),$(BUILD)/$(1)/equiv)
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_level,$(level))))

# Fault test
# A copy of the top's netlist with one gate changed must end as not equivalent (exit 1).
EQUIV_FAULT_NETLIST = $(BUILD)/tr_top/equiv_fault.v
EQUIV_FAULT_DIR = $(BUILD)/tr_top/equiv_fault

test-equiv: equiv-tr_top
	@$(PYTHON) tools/equiv_job.py fault --netlist $(EQUIV_NETLIST_tr_top) --out $(EQUIV_FAULT_NETLIST)
	@$(call equiv_check,tr_top,$(EQUIV_FAULT_NETLIST),$(EQUIV_FAULT_DIR)); \
	  status=$$(cat $(EQUIV_FAULT_DIR)/status 2>/dev/null); rm -f $(EQUIV_FAULT_NETLIST); \
	  if [ "$$status" = 1 ]; then echo "test-equiv: PASS, the changed gate fails the check"; \
	  else echo "test-equiv: FAIL, the changed gate ended with exit $${status:-none}"; exit 1; fi
