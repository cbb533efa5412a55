# Own checks beside sign-off: scan shift, four-state simulation, flat timing, targets, spares
# Included by the top Makefile after tools/tools.mk.

CHECKS_DIR := $(BUILD)/checks
CHECK_MODES := func shift
CHECK_CORNERS := slow fast
FOUR_STATE_LIST ?= checks/four_state.f

# The latest layout of a level: routed where it exists, else placed
check_def = $(firstword $(wildcard $(BUILD)/$(1)/final.def) $(BUILD)/$(1)/placed.def)

.PHONY: checks check-scan check-scan-tr_reader check-scan-tr_top check-four-state check-four-state-gates \
  check-flat-timing check-targets test-checks $(addprefix spares-,$(LEVELS))

# Every check runs, and the target fails if one of them does.
checks:
	@status=0; for check in check-scan check-four-state check-four-state-gates check-flat-timing check-targets; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

# Scan shift
# The top's run takes the partition's netlist into each of its copies, so every
# chain is shifted from the top's pins.
check-scan: check-scan-tr_reader check-scan-tr_top

check-scan-tr_reader:
	@$(PYTHON) checks/scan_shift.py --def $(call check_def,tr_reader) --chains $(BUILD)/tr_reader/scan_chains.json \
	  --simulator "$(SIM_CMD)" --work $(CHECKS_DIR)/scan_tr_reader

check-scan-tr_top:
	@$(PYTHON) checks/scan_shift.py --def $(call check_def,tr_top) --chains $(BUILD)/tr_top/scan_chains.json \
	  --block $(call check_def,tr_reader),$(BUILD)/tr_reader/scan_chains.json \
	  --simulator "$(SIM_CMD)" --work $(CHECKS_DIR)/scan_tr_top

# Four-state simulation of the RTL
check-four-state:
	@mkdir -p $(CHECKS_DIR)
	@$(SIM_CMD) -f $(FOUR_STATE_LIST) > $(CHECKS_DIR)/four_state.log 2>&1 \
	  || { tail -n 25 $(CHECKS_DIR)/four_state.log; echo "four_state: FAIL"; exit 1; }
	@grep '^four_state:' $(CHECKS_DIR)/four_state.log

# Four-state simulation of the routed netlists, the partition's in each copy at the top
check-four-state-gates:
	@$(PYTHON) checks/four_state_gates.py --top-netlist $(BUILD)/tr_top/final.v \
	  --partition-netlist $(BUILD)/tr_reader/final.v --list $(FOUR_STATE_LIST) \
	  --simulator "$(SIM_CMD)" --work $(CHECKS_DIR)/four_state_gates

# Flat timing, one session for each mode and corner
check-flat-timing:
	@mkdir -p $(CHECKS_DIR)
	@status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  run=$(CHECKS_DIR)/flat_timing_$${mode}_$$corner; rm -f $$run.rpt; \
	  FLAT_CORNER=$$corner FLAT_SDC=constraints/tr_top_$$mode.sdc FLAT_REPORT=$$run.rpt \
	  FLAT_TOP_NETLIST=$(BUILD)/tr_top/final.v FLAT_TOP_SPEF=$(BUILD)/tr_top/final.spef \
	  FLAT_PARTITION_NETLIST=$(BUILD)/tr_reader/final.v FLAT_PARTITION_SPEF=$(BUILD)/tr_reader/final.spef \
	  $(PNR_CMD) checks/flat_timing.tcl > $$run.log 2>&1 || status=1; \
	  grep '^flat_timing' $$run.log || tail -n 5 $$run.log; \
	done; done; exit $$status

# Targets
check-targets:
	@$(PYTHON) checks/targets.py --build $(BUILD) --reports $(CHECKS_DIR) --limits signoff/tr_top.limits.toml

# Spares' reach
# Each level is a step of its own, so that a pending row can name one level alone.
# The partition's scan flops are held to 45 um (specification, section Spare cells).
SPARE_REACH_tr_reader := --max-um 30 --max-um SDFHx1=45
SPARE_REACH_tr_top := --max-um 30
SPARE_LEFS_tr_reader = $(ROUTE_CELL_LEFS) $(ROUTE_SRAM_LEF)
SPARE_LEFS_tr_top = $(ROUTE_CELL_LEFS) $(ROUTE_SRAM_LEF) $(BUILD)/tr_reader/abstract/tr_reader.lef

$(addprefix spares-,$(LEVELS)): spares-%:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) checks/spare_reach.py $(BUILD)/$*/final.def $(addprefix --lef ,$(SPARE_LEFS_$*)) \
	  $(SPARE_REACH_$*) > $(CHECKS_DIR)/spares_$*.txt; status=$$?; cat $(CHECKS_DIR)/spares_$*.txt; exit $$status

# Each check on a bad input
test-checks:
	@status=0; for test in scan_chain scan_sram_edges four_state_output four_state_gates flat_timing_inputs targets_channel \
	  targets_replay spare_reach targets_spare; do \
	  BUILD=$(BUILD) PYTHON=$(PYTHON) SIM_CMD="$(SIM_CMD)" PNR_CMD="$(PNR_CMD)" FOUR_STATE_LIST=$(FOUR_STATE_LIST) \
	  sh tests/faults/$$test.sh || status=1; \
	done; exit $$status
