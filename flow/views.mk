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
