# The kit's DRC deck over the whole die of each routed level, beside sign-off and outside CI
# Included by the top Makefile.

BUILD ?= build
PYTHON ?= python3
DRC_FULL_LEVELS := tr_reader tr_top
DRC_FULL_TIMEOUT ?= 21600

# The deck runs in deep mode, where a single job uses little more than one core, so the
# rule sections are shared among single-threaded jobs instead.
DRC_FULL_JOBS ?= 6
DRC_FULL_THREADS ?= 1

# ACTIVE.LUP.1 sizes every transistor's active by 30 um and merges the result, which did
# not finish on a whole die in deep, tiled or flat mode, so it is left out here.
DRC_FULL_SKIP ?= ACTIVE.LUP.1

.PHONY: drc-full $(addprefix drc-full-,$(DRC_FULL_LEVELS))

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
	  --jobs $(DRC_FULL_JOBS) --threads $(DRC_FULL_THREADS) --timeout $(DRC_FULL_TIMEOUT) \
	  $(addprefix --skip ,$(DRC_FULL_SKIP))
