# Static drop of the top with the partitions flat, beside the abstract model (outside CI)
# Included by the top Makefile after tools/tools.mk. It reads the routed layouts and
# sign-off's power runs as they stand and never rebuilds them.

IR_FLAT_DIR ?= $(BUILD)/ir_flat
IR_FLAT_SIGNOFF_DIR ?= $(BUILD)/signoff
IR_FLAT_MODELS ?= abstract flat
IR_FLAT_INPUTS = $(BUILD)/tr_top/final.def $(BUILD)/tr_reader/final.def \
  $(BUILD)/tr_reader/abstract/tr_reader.lef \
  $(IR_FLAT_SIGNOFF_DIR)/tr_top/power/instances.tsv $(IR_FLAT_SIGNOFF_DIR)/tr_reader/power/instances.tsv \
  $(IR_FLAT_SIGNOFF_DIR)/tr_reader/report.json signoff/tr_top.power.toml

.PHONY: ir-flat

# The router's own drop analysis cannot hold the partition's layout beside the top in one
# session, so both models run in OpenROAD, whose analysis sign-off uses too.

ir-flat:
	@for file in $(IR_FLAT_INPUTS); do \
	  test -f $$file || { echo "ir-flat: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(IR_FLAT_DIR)/logs
	@for model in $(IR_FLAT_MODELS); do \
	  echo "ir-flat: $$model"; \
	  LEVEL=tr_top RESULTS_DIR=$(IR_FLAT_DIR) LAYOUT_DIR=$(BUILD) SIGNOFF_DIR=$(IR_FLAT_SIGNOFF_DIR) \
	  IR_MODEL=$$model $(OPENROAD_CMD) -no_splash -no_init -exit flow/ir_flat.tcl \
	    > $(IR_FLAT_DIR)/logs/ir_$$model.log 2>&1 \
	    || { tail -n 20 $(IR_FLAT_DIR)/logs/ir_$$model.log; exit 1; }; \
	  cat $(IR_FLAT_DIR)/reports/ir_$$model.rpt; \
	done
