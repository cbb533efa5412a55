# Hand-off check and manifest, included by the top Makefile

HANDOFF ?= $(BUILD)/handoff
HANDOFF_CHECK_WORK := $(BUILD)/checks/handoff
HANDOFF_CHECK_JOBS ?= 3
HANDOFF_ROUTER ?= $(or $(OPENROAD_CMD),openroad)
HANDOFF_TIMER ?= sta
HANDOFF_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
HANDOFF_MANIFEST = $(PYTHON) checks/manifest.py --handoff $(HANDOFF)

.PHONY: handoff-check test-handoff-check

# Both run, and the target fails if either does.
handoff-check:
	@status=0; \
	$(PYTHON) checks/handoff_check.py --handoff $(HANDOFF) --work $(HANDOFF_CHECK_WORK) --jobs $(HANDOFF_CHECK_JOBS) \
	  --router "$(HANDOFF_ROUTER)" --timer "$(HANDOFF_TIMER)" --klayout-python "$(HANDOFF_KLAYOUT_PYTHON)" || status=1; \
	$(HANDOFF_MANIFEST) --check || status=1; \
	exit $$status

# Damaged copies of the hand-off folder, each of which must fail the check
test-handoff-check:
	@BUILD=$(BUILD) PYTHON=$(PYTHON) HANDOFF=$(HANDOFF) HANDOFF_CHECK_JOBS=$(HANDOFF_CHECK_JOBS) \
	  HANDOFF_ROUTER="$(HANDOFF_ROUTER)" HANDOFF_TIMER="$(HANDOFF_TIMER)" \
	  HANDOFF_KLAYOUT_PYTHON="$(HANDOFF_KLAYOUT_PYTHON)" sh tests/faults/handoff_damaged.sh
