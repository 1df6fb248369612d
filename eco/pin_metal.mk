PINM := $(VTI_ROOT)/build/pin_metal
PINM_STAMPS := $(PINM)/stamps
PINM_CONFIG := signoff/vti_pin_metal.toml
# release 1.2's final database, named here by its path, since the rules below
# run release 1.2's hand-off rules with HIDDEN set to this stage's folder
PINM_START := $(VTI_ROOT)/build/hidden_cut/final.odb
PINM_ALLOW := $(VTI_ROOT)/tests/cases/abstract_unconnected_pins.txt

.PHONY: pin-metal pin-metal-final pin-metal-checks pin-metal-drawn pin-metal-drawn-fails pin-metal-closeup pin-metal-windows \
	pin-metal-windows-fails pin-metal-drc-rest pin-metal-handoff \
	pin-metal-abstract-read pin-metal-abstract-read-fails pin-metal-abstract-drc pin-metal-abstract-drc-fails \
	pin-metal-abstract-connect-fails pin-metal-signoff

# Release 1.3 starts from release 1.2's final database, which
# hidden-cut-final makes; run pin-metal-final, or hidden-cut-final first.

# each signal port's rectangle as a patch of its net's wire (eco/pin_metal.tcl)
$(PINM_STAMPS)/pin_metal: $(PINM_START) stamp-always
	$(call content_stamp,$(PINM_START) $(VTI_ROOT)/eco/pin_metal.tcl $(PINM_ALLOW))

$(PINM)/pin_metal.odb: $(PINM_STAMPS)/pin_metal
	PIN_METAL_IN=$(PINM_START) PIN_METAL_OUT=$@.part.odb PIN_METAL_ALLOW=$(PINM_ALLOW) \
		$(OPENROAD) $(VTI_ROOT)/eco/pin_metal.tcl > $(PINM)/pin_metal.log 2>&1 || (tail -20 $(PINM)/pin_metal.log; exit 1)
	grep "^pin_metal:" $(PINM)/pin_metal.log
	mv $@.part.odb $@

pin-metal: $(PINM)/pin_metal.odb

# release 1.3's final database, GDS, pictures and views, by release 1.0's
# rules with this stage's build folder, as for releases 1.1 and 1.2
PINM_SUB := $(MAKE) --no-print-directory BUILD=$(PINM) FINAL_INPUT=pin_metal CHECKS=$(PINM)/checks \
	SCAN_CHAINS=$(ECO)/feedback_enable_chains.txt FLOORPLAN_ODB=$(PINM)/final.odb FORMAL_BUILD=$(PINM)/formal
# release 1.2's hand-off and chip-level rules on this stage's folder
PINM_REL := $(MAKE) --no-print-directory HIDDEN=$(PINM) HIDDEN_FINAL_INPUT=pin_metal

pin-metal-final: hidden-cut-final
	$(MAKE) --no-print-directory $(PINM)/pin_metal.odb
	cp -p $(STAMPS)/platform $(PINM_STAMPS)/platform
	$(PINM_SUB) final gds layout-final
	$(MAKE) --no-print-directory pin-metal-drawn pin-metal-closeup

# close-ups of release 1.2's and release 1.3's GDS at south pins on M5: drawn
# metal filled, pin shapes outlined, the die's edge as a line
pin-metal-closeup: $(PINM)/closeup_1.2.png $(PINM)/closeup_1.3.png

$(PINM)/closeup_1.2.png: $(HIDDEN)/final.gds $(VTI_ROOT)/eco/pin_metal_closeup.py
	GDS=$< LYP=$(PLATFORM_DIR)/KLayout/asap7.lyp PNG=$@ LAYER=M5 X=216.6 Y=0.15 HALF=0.25 \
		klayout -zz -r $(VTI_ROOT)/eco/pin_metal_closeup.py

$(PINM)/closeup_1.3.png: $(PINM)/final.gds $(VTI_ROOT)/eco/pin_metal_closeup.py
	GDS=$< LYP=$(PLATFORM_DIR)/KLayout/asap7.lyp PNG=$@ LAYER=M5 X=216.6 Y=0.15 HALF=0.25 \
		klayout -zz -r $(VTI_ROOT)/eco/pin_metal_closeup.py

# every signal port's rectangle drawn in full on its layer in the GDS, but
# for the unread inputs that tests/cases/abstract_unconnected_pins.txt lists
# pin_drawn DB GDS OUT
define pin_drawn
	mkdir -p $(3)
	DB=$(1) OUT=$(3)/ports.txt $(OPENROAD) $(VTI_ROOT)/scripts/port_boxes.tcl > $(3)/ports.log 2>&1 \
		|| (tail -20 $(3)/ports.log; exit 1)
	python3 $(VTI_ROOT)/scripts/check_pin_metal.py --ports $(3)/ports.txt --gds $(2) \
		--technology $(PLATFORM_DIR)/KLayout/asap7.lyt --allow $(PINM_ALLOW) > $(3)/check.log 2>&1; status=$$?; \
		cat $(3)/check.log; [ $$status -eq 0 ] && grep -q "^check pin metal: passed" $(3)/check.log
endef

pin-metal-drawn: $(PINM)/final.gds
	$(call pin_drawn,$(PINM)/final.odb,$<,$(PINM)/pin_drawn)

# the same must refuse release 1.2's GDS, which draws the ports on the pin
# purpose only
pin-metal-drawn-fails: $(HIDDEN)/final.gds
	@if $(MAKE) --no-print-directory pin-drawn-run PIN_DRAWN_DB=$(HIDDEN)/final.odb PIN_DRAWN_GDS=$< \
		PIN_DRAWN_OUT=$(PINM)/pin_drawn_fails > $(PINM)/pin_drawn_fails.log 2>&1; then \
		echo "pin-metal-drawn-fails: release 1.2's GDS passed"; exit 1; \
	fi; grep "^check pin metal\|^FAIL" $(PINM)/pin_drawn_fails.log; \
	grep -q "^FAIL check pin metal: 939 port rectangles not drawn in full$$" $(PINM)/pin_drawn_fails.log \
		|| (echo "pin-metal-drawn-fails: failed, but not on the 939 ports"; exit 1)

.PHONY: pin-drawn-run
pin-drawn-run:
	$(call pin_drawn,$(PIN_DRAWN_DB),$(PIN_DRAWN_GDS),$(PIN_DRAWN_OUT))

# the windows of sign-off's DRC grid in which release 1.3's GDS differs
# from release 1.2's; a window not named holds the same shapes in both, so
# release 1.2's clean draws of it stand for release 1.3
$(PINM_STAMPS)/windows: $(PINM)/final.odb stamp-always
	$(call content_stamp,$(HIDDEN)/final.gds $(PINM)/final.gds $(VTI_ROOT)/scripts/window_changes.py)

$(PINM)/window_changes.txt: $(PINM_STAMPS)/windows
	python3 $(VTI_ROOT)/scripts/window_changes.py $(HIDDEN)/final.gds $(PINM)/final.gds $@.part > $(PINM)/window_changes.log 2>&1 \
		|| (cat $(PINM)/window_changes.log; exit 1)
	cat $(PINM)/window_changes.log
	mv $@.part $@

pin-metal-windows: $(PINM)/window_changes.txt

# the same must refuse release 1.0's and release 1.1's GDS, whose cells differ
pin-metal-windows-fails: $(ECO)/final.gds $(BUILD)/final.gds
	@if python3 $(VTI_ROOT)/scripts/window_changes.py $(BUILD)/final.gds $(ECO)/final.gds $(PINM)/window_changes_fails.txt \
		> $(PINM)/window_changes_fails.log 2>&1; then \
		echo "pin-metal-windows-fails: release 1.0's and 1.1's GDS passed as differing in wires alone"; exit 1; \
	fi; cat $(PINM)/window_changes_fails.log; \
	grep -q "^window_changes: the top cells' instances differ$$" $(PINM)/window_changes_fails.log \
		|| (echo "pin-metal-windows-fails: failed, but not on the instances"; exit 1)

# The windows that sign-off's draws on release 1.2 did not reach, which hold
# the same shapes in release 1.3 (pin-metal-windows), get the flow's KLayout
# deck on release 1.3's GDS too, as hidden-cut-drc-rest does on release 1.2's.
# The list is empty since the draws reached every window, so this target
# fails on it and is no longer among the own checks.
pin-metal-drc-rest: $(PINM)/window_changes.txt
	@if grep -v '^#' $(VTI_ROOT)/eco/hidden_cut_drc_rest.txt | grep -qxFf - $(PINM)/window_changes.txt; then \
		echo "pin-metal-drc-rest: a window of the list differs from release 1.2"; exit 1; fi
	$(call drc_rest,$(PINM)/final.gds,$(VTI_ROOT)/eco/hidden_cut_drc_rest.txt,$(PINM)/drc_rest)

# the hand-off set and the chip-level trial of release 1.3, by release 1.2's
# rules (eco/hidden_cut.mk) on this stage's folder
pin-metal-handoff: pin-metal-final
	$(PINM_REL) handoff-set

pin-metal-abstract-read pin-metal-abstract-read-fails pin-metal-abstract-drc pin-metal-abstract-drc-fails \
pin-metal-abstract-connect-fails:
	$(PINM_REL) $(patsubst pin-metal-%,hidden-cut-%,$@)

# own checks on release 1.3's database, each even when one before it fails
# The RTL and netlist are release 1.1's; only wires changed since release 1.2.
pin-metal-checks: pin-metal-final
	@failed=""; \
	for check in $(HIDDEN_OWN_CHECKS); do \
		$(PINM_SUB) $$check || failed="$$failed $$check"; \
	done; \
	for check in pin-metal-drawn pin-metal-drawn-fails pin-metal-windows pin-metal-windows-fails \
		pin-metal-handoff pin-metal-abstract-read \
		pin-metal-abstract-read-fails pin-metal-abstract-drc pin-metal-abstract-drc-fails \
		pin-metal-abstract-connect-fails; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.3 own checks failed:$$failed"; exit 1; fi

# release 1.3 alone: its stage, its sign-off run beside its own checks
pin-metal-signoff: pin-metal-final
	@failed=""; \
	signoff run $(PINM_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/vti_pin_metal $(SIGNOFF_ARGS) \
		> build/signoff_vti_pin_metal.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory pin-metal-checks || failed="$$failed pin-metal-checks"; \
	wait $$run || failed="$$failed signoff-pin-metal"; \
	cat build/signoff_vti_pin_metal.log; \
	if [ -n "$$failed" ]; then echo "make pin-metal-signoff: failed:$$failed"; exit 1; fi
