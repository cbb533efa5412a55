# The kit's DRC deck over the whole die of each routed level, beside sign-off and outside CI
# Included by the top Makefile.

BUILD ?= build
PYTHON ?= python3
DRC_FULL_LEVELS := tr_reader tr_top
DRC_FULL_TIMEOUT ?= 21600

# In deep mode a single job uses little more than one core, so the rule sections are
# dealt to single-threaded jobs. The longest sections get a job of their own (LISD of
# the partition, GATE, GCUT and V0 of the top). V1's enclosure rules did not finish in
# deep mode on the top in 2.5 h, so the top runs them tiled with threads of their own.
# ACTIVE.LUP.1 runs flat in a job of its own, its 30 um growth in merged steps, which
# gives the deck's region (tests/drc/lup_steps.py): as the deck writes it, it did not
# finish on a whole die in any mode.
DRC_FULL_ARGS_tr_reader ?= --jobs 4 --threads 1 --alone LISD --lup-stepwise
DRC_FULL_ARGS_tr_top ?= --jobs 5 --threads 1 --alone GATE --alone GCUT --alone V0 \
  --tiled V1 --tiled-threads 4 --tile 40 --lup-stepwise

.PHONY: drc-full $(addprefix drc-full-,$(DRC_FULL_LEVELS)) test-drc-full

# One level after the other, so that two runs never share the machine's cores.
drc-full:
	@status=0; for level in $(DRC_FULL_LEVELS); do \
	  $(MAKE) --no-print-directory drc-full-$$level || status=1; \
	done; exit $$status

# The GDS is checked as it stands and is not a prerequisite, because route.mk's rule
# for it would rebuild the whole layout once any flow script is newer. The script
# fails when the file is missing.
$(addprefix drc-full-,$(DRC_FULL_LEVELS)): drc-full-%:
	@$(PYTHON) flow/drc_full.py --gds $(BUILD)/$*/final.gds --top $* --out $(BUILD)/$*/drc_full \
	  --timeout $(DRC_FULL_TIMEOUT) $(DRC_FULL_ARGS_$*)

# The stepwise ACTIVE.LUP.1 against the deck's own form, on a clip of the routed
# partition and on drawn layouts that pass and fail.
test-drc-full: $(BUILD)/tr_reader/final.gds
	@$(PYTHON) tests/drc/lup_steps.py --gds $< --clip 5 40 25 --out $(BUILD)/checks/drc_lup_steps
