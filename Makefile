ROOT := $(abspath .)
SIGNOFF_THREADS ?= 8
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=
PYTHON ?= /usr/bin/python3

.PHONY: all test bench mutants early ci model formal signoff clean

all: flow-place

include flow/flow.mk
include flow/backend.mk
include flow/checks.mk
include flow/views.mk
include models/model.mk
include formal/formal.mk

# own quick tests
test:
	$(PYTHON) -m pytest -q tests

# bench, design rules and coverage
# Sign-off reads the reduced platform's extraction rules even for the bench.
bench: $(PLATFORM_DIR)/.done
	signoff run signoff/vti.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage --out build/signoff/bench

mutants: $(PLATFORM_DIR)/.done
	signoff run signoff/vti.toml -j $(SIGNOFF_THREADS) --only mutants --out build/signoff/mutants

# constraints and taps on the placed database
early: $(BUILD)/global_place.odb
	signoff run signoff/vti.toml -j $(SIGNOFF_THREADS) --early $(BUILD)/global_place.odb --out build/signoff/early

ci: test bench mutants check-xprop check-xprop-fails flow-ci early check-floorplan-fails

# full sign-off
# The sign-off run goes on in the background while the own checks run. Each
# check runs even when one before it fails, and the target fails if any of
# them did.
OWN_SIGNOFF_CHECKS := check-layers check-layers-fails check-straps check-straps-fails \
	check-xprop check-xprop-fails scan-shift scan-shift-fails check-slvt check-slvt-fails \
	check-floorplan check-floorplan-fails check-pin-metal check-pin-metal-fails check-cuts check-cuts-fails formal views check-views-fails \
	handoff abstract-read abstract-read-fails

signoff: $(BUILD)/final.gds layout-final
	@failed=""; \
	signoff run signoff/vti.toml -j $(SIGNOFF_THREADS) --out build/signoff/vti $(SIGNOFF_ARGS) \
		> build/signoff_vti.log 2>&1 & run=$$!; \
	for check in $(OWN_SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory FLOORPLAN_ODB=$(BUILD)/final.odb $$check || failed="$$failed $$check"; \
	done; \
	wait $$run || failed="$$failed signoff"; \
	cat build/signoff_vti.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf build/vti build/orfs build/signoff
