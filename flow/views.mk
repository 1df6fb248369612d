# hand-off views from the final database, built under build/ and never committed
# Each Liberty model and SPEF comes from an OpenROAD session with one corner
# loaded, and each SDC from one session for its mode.
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEWS_THREADS ?= 3
VIEWS_ENV := PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) VIEWS=$(VIEWS) THREADS=$(VIEWS_THREADS)
VIEW_FILES := $(VIEWS)/vti.gds $(VIEWS)/vti.odb $(VIEWS)/vti.lef $(VIEWS)/vti.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/vti_$(corner).lib $(VIEWS)/vti_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/vti_$(mode).sdc)

.PHONY: views check-views check-views-fails

views: check-views

# one OpenROAD session at a time, each on VIEWS_THREADS threads
.NOTPARALLEL: check-views check-views-fails

# Each step follows the content stamp of its script and of the final
# database, as the flow's stages do.
$(STAMPS)/views_abstract: $(BUILD)/final.odb stamp-always
	$(call content_stamp,$< $(VTI_ROOT)/flow/views_abstract.tcl)

$(STAMPS)/views_model: $(BUILD)/final.odb stamp-always
	$(call content_stamp,$< $(VTI_ROOT)/flow/views_model.tcl $(VTI_ROOT)/flow/vti.sdc)

$(STAMPS)/views_sdc: $(BUILD)/final.odb stamp-always
	$(call content_stamp,$< $(VTI_ROOT)/flow/views_sdc.tcl $(VTI_ROOT)/flow/vti.sdc)

$(VIEWS):
	mkdir -p $@

# layout and database, linked so that the views hold no second copy
$(VIEWS)/vti.gds: $(BUILD)/final.gds | $(VIEWS)
	ln -f $< $@

$(VIEWS)/vti.odb: $(BUILD)/final.odb | $(VIEWS)
	ln -f $< $@

# abstract and netlist
$(VIEWS)/vti.lef $(VIEWS)/vti.v &: $(STAMPS)/views_abstract | $(VIEWS)
	$(VIEWS_ENV) $(OPENROAD) $(VTI_ROOT)/flow/views_abstract.tcl > $(BUILD)/views_abstract.log 2>&1 \
		|| (tail -40 $(BUILD)/views_abstract.log; exit 1)
	grep "^abstract:" $(BUILD)/views_abstract.log

# timing model and parasitics, one corner a session
$(VIEWS)/vti_%.lib $(VIEWS)/vti_%.spef: $(STAMPS)/views_model | $(VIEWS)
	$(VIEWS_ENV) CORNER=$* $(OPENROAD) $(VTI_ROOT)/flow/views_model.tcl > $(BUILD)/views_model_$*.log 2>&1 \
		|| (tail -40 $(BUILD)/views_model_$*.log; exit 1)

# constraints of each mode, resolved after the tree
$(VIEWS)/vti_%.sdc: $(STAMPS)/views_sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/vti_$(corner).spef)
	$(VIEWS_ENV) MODE=$* $(OPENROAD) $(VTI_ROOT)/flow/views_sdc.tcl > $(BUILD)/views_sdc_$*.log 2>&1 \
		|| (tail -40 $(BUILD)/views_sdc_$*.log; exit 1)

check-views: $(VIEW_FILES)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 $(VTI_ROOT)/scripts/check_views.py $(VIEWS)

# the check must refuse a set of views without the TT model
check-views-fails: $(VIEW_FILES)
	rm -rf $(BUILD)/views_missing_corner
	mkdir -p $(BUILD)/views_missing_corner
	ln -s $(filter-out %/vti_TT.lib,$(VIEW_FILES)) $(BUILD)/views_missing_corner/
	PLATFORM_DIR=$(PLATFORM_DIR) python3 $(VTI_ROOT)/scripts/check_views.py $(BUILD)/views_missing_corner \
		> $(BUILD)/check_views_fails.log 2>&1; status=$$?; grep "^FAIL" $(BUILD)/check_views_fails.log; \
		if [ $$status -ne 0 ] && grep -q "^FAIL views: vti_TT.lib is missing" $(BUILD)/check_views_fails.log \
		&& [ $$(grep -c "^FAIL" $(BUILD)/check_views_fails.log) -eq 1 ]; then \
		echo "check_views refused the views without the TT model"; else echo "check_views did not refuse the missing TT model alone"; exit 1; fi

# hand-off set
# The views but for the abstract, whose pins are opened to the router's
# wide-metal spacing (physical design notes, section Hand-off abstract).
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := vti.gds vti.odb vti.v vti_SS.lib vti_TT.lib vti_FF.lib vti_SS.spef vti_TT.spef vti_FF.spef \
	vti_func.sdc vti_shift.sdc

.PHONY: handoff abstract-read abstract-read-fails abstract-read-run

$(STAMPS)/handoff_abstract: $(BUILD)/final.odb $(VIEWS)/vti.lef stamp-always
	$(call content_stamp,$< $(VIEWS)/vti.lef $(VTI_ROOT)/flow/views_handoff_abstract.tcl)

$(HANDOFF)/vti.lef: $(STAMPS)/handoff_abstract
	mkdir -p $(HANDOFF)
	FINAL=$(BUILD)/final.odb FLOW_LEF=$(VIEWS)/vti.lef LEF=$@.part \
		$(OPENROAD) $(VTI_ROOT)/flow/views_handoff_abstract.tcl > $(BUILD)/handoff_abstract.log 2>&1 \
		|| (tail -20 $(BUILD)/handoff_abstract.log; exit 1)
	grep "^abstract:" $(BUILD)/handoff_abstract.log
	mv $@.part $@

handoff: check-views $(HANDOFF)/vti.lef
	cd $(HANDOFF) && for view in $(HANDOFF_VIEWS); do ln -f ../views/$$view $$view; done
	PLATFORM_DIR=$(PLATFORM_DIR) python3 $(VTI_ROOT)/scripts/check_views.py $(HANDOFF)

# the hand-off abstract read by a chip-level session: the block and a
# stand-in of the texture filter in its notch, every signal pin routed from
# the die's edge or the filter, and the chip's M7 straps on the supply stripes
# abstract_read ABSTRACT OUT
define abstract_read
	rm -rf $(2) && mkdir -p $(2)
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(VTI_ROOT)/tests/cases/abstract_chip_top.v THREADS=2 ABSTRACT=$(1) OUT=$(2) \
		$(OPENROAD) $(VTI_ROOT)/scripts/abstract_chip_read.tcl > $(2)/abstract_read.log 2>&1; status=$$?; \
		grep "^abstract read\|^FAIL\|ERROR" $(2)/abstract_read.log; \
		[ $$status -eq 0 ] && grep -q "^abstract read: passed" $(2)/abstract_read.log
endef

abstract-read: $(HANDOFF)/vti.lef
	$(call abstract_read,$<,$(BUILD)/abstract_read)

# the same must refuse a copy of the abstract whose M4 obstruction covers qi_u[0]
abstract-read-fails: $(HANDOFF)/vti.lef
	rm -rf $(BUILD)/abstract_read_fails && mkdir -p $(BUILD)/abstract_read_fails
	awk '/^  PIN qi_u\[0\]$$/ { pin = 1 } \
		pin && $$1 == "RECT" { x1 = $$2 - 0.024; if (x1 < 0) x1 = 0; y1 = $$3 - 0.024; x2 = $$4 + 0.024; y2 = $$5 + 0.024; pin = 0 } \
		{ print } \
		$$1 == "OBS" { obs = 1 } \
		obs && $$1 == "LAYER" && $$2 == "M4" && x2 > 0 { printf "      RECT %.3f %.3f %.3f %.3f ;\n", x1, y1, x2, y2 }' \
		$< > $(BUILD)/abstract_read_fails/vti_covered.lef
	@if $(MAKE) --no-print-directory abstract-read-run ABSTRACT=$(BUILD)/abstract_read_fails/vti_covered.lef \
		ABSTRACT_OUT=$(BUILD)/abstract_read_fails/run > $(BUILD)/abstract_read_fails.log 2>&1; then \
		echo "abstract-read-fails: the covered pin passed"; exit 1; \
	fi; grep "^FAIL" $(BUILD)/abstract_read_fails.log; \
	if [ $$(grep -c "^FAIL" $(BUILD)/abstract_read_fails.log) -ne 1 ] \
		|| ! grep -q "^FAIL abstract read: pin qi_u\[0\] is covered by the obstruction on M4" $(BUILD)/abstract_read_fails.log; then \
		echo "abstract-read-fails: failed, but not on the covered pin alone"; exit 1; \
	fi

# any abstract, for example a former release's: make abstract-read-run ABSTRACT=... ABSTRACT_OUT=...
abstract-read-run:
	$(call abstract_read,$(ABSTRACT),$(ABSTRACT_OUT))
