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
include eco/eco.mk
include eco/hidden_cut.mk
include eco/pin_metal.mk

# own quick tests
test:
	$(PYTHON) -m pytest -q tests

# bench and design rules
# Sign-off reads the reduced platform's extraction rules even for the bench.
bench: $(PLATFORM_DIR)/.done
	signoff run signoff/vti.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/bench

mutants: $(PLATFORM_DIR)/.done
	signoff run signoff/vti.toml -j $(SIGNOFF_THREADS) --only mutants --out build/signoff/mutants

# constraints and taps on the placed database
early: $(BUILD)/global_place.odb
	signoff run signoff/vti.toml -j $(SIGNOFF_THREADS) --early $(BUILD)/global_place.odb --out build/signoff/early

ci: test bench mutants check-xprop check-xprop-fails flow-ci early check-floorplan-fails eco-test eco-bench

# full sign-off on releases 1.0, 1.1, 1.2 and 1.3
# Release 1.0's sign-off run goes on in the background while the ECO stage
# builds release 1.1 from release 1.0's final database and release 1.0's own
# checks run. Release 1.1's run then goes on while its own checks run and
# the metal-only ECO builds release 1.2 from release 1.1's final database,
# and release 1.2's run goes on while its own checks run and the pin metal
# stage builds release 1.3 from release 1.2's final database, whose run goes
# on while its own checks run. Each check runs
# even when one before it fails, and the target fails if any of them did.
OWN_SIGNOFF_CHECKS := check-layers check-layers-fails check-straps check-straps-fails \
	check-xprop check-xprop-fails scan-shift scan-shift-fails check-slvt check-slvt-fails \
	check-floorplan check-floorplan-fails formal views check-views-fails

signoff: $(BUILD)/final.gds layout-final
	@failed=""; \
	signoff run signoff/vti.toml -j $(SIGNOFF_THREADS) --out build/signoff/vti $(SIGNOFF_ARGS) \
		> build/signoff_vti.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory eco-final || failed="$$failed eco-final"; \
	for check in $(OWN_SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory FLOORPLAN_ODB=$(BUILD)/final.odb $$check || failed="$$failed $$check"; \
	done; \
	eco_run=""; \
	hidden_run=""; \
	pin_run=""; \
	if ! echo "$$failed" | grep -q eco-final; then \
		signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/vti_feedback_enable $(SIGNOFF_ARGS) \
			> build/signoff_vti_feedback_enable.log 2>&1 & eco_run=$$!; \
		$(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
		if $(MAKE) --no-print-directory hidden-cut-final; then \
			signoff run $(HIDDEN_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/vti_hidden_cut $(SIGNOFF_ARGS) \
				> build/signoff_vti_hidden_cut.log 2>&1 & hidden_run=$$!; \
			$(MAKE) --no-print-directory hidden-cut-checks || failed="$$failed hidden-cut-checks"; \
			if $(MAKE) --no-print-directory pin-metal-final; then \
				signoff run $(PINM_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/vti_pin_metal $(SIGNOFF_ARGS) \
					> build/signoff_vti_pin_metal.log 2>&1 & pin_run=$$!; \
				$(MAKE) --no-print-directory pin-metal-checks || failed="$$failed pin-metal-checks"; \
			else \
				failed="$$failed pin-metal-final"; \
			fi; \
		else \
			failed="$$failed hidden-cut-final"; \
		fi; \
	fi; \
	wait $$run || failed="$$failed signoff"; \
	if [ -n "$$eco_run" ]; then wait $$eco_run || failed="$$failed signoff-eco"; else failed="$$failed signoff-eco"; fi; \
	if [ -n "$$hidden_run" ]; then wait $$hidden_run || failed="$$failed signoff-hidden-cut"; else failed="$$failed signoff-hidden-cut"; fi; \
	if [ -n "$$pin_run" ]; then wait $$pin_run || failed="$$failed signoff-pin-metal"; else failed="$$failed signoff-pin-metal"; fi; \
	for log in build/signoff_vti.log build/signoff_vti_feedback_enable.log build/signoff_vti_hidden_cut.log \
		build/signoff_vti_pin_metal.log; do \
		if [ -f $$log ]; then cat $$log; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf build/vti build/orfs build/signoff build/eco build/hidden_cut build/pin_metal
