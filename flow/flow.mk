FLOW_HOME ?= /opt/orfs/flow
VTI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(VTI_ROOT)/flow/config.mk
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
BUILD := $(VTI_ROOT)/build/vti
STAMPS := $(BUILD)/stamps
ORFS_WORK := $(VTI_ROOT)/build/orfs
ORFS_RESULT := $(ORFS_WORK)/results/asap7/vti/base/1_2_yosys.v
STAMP := $(VTI_ROOT)/scripts/content_stamp
# Files are named from the checkout's root in a stamp, so that a checkout in
# another folder reads the same stamps.
content_stamp = @cd $(VTI_ROOT) && $(STAMP) $@ $(patsubst $(VTI_ROOT)/%,%,$(1))
OPENROAD := openroad -no_init -no_splash -exit
FLOW_ENV := PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) DONT_USE="$(DONT_USE)"
STAGE_SCRIPTS := $(VTI_ROOT)/flow/load.tcl $(VTI_ROOT)/flow/vti.sdc $(VTI_ROOT)/flow/config.mk

# Every stage depends on a stamp of its own scripts and of the database before
# it. A stamp is rewritten only when those contents change, so a fresh
# checkout, whose files are all newer than a kept build folder, redoes only
# the stages whose inputs differ.
.SECONDARY:
.PHONY: platform synth floorplan scan global_place repair_design repair_timing detail_place timing layout-image \
	flow-ci flow-place check-floorplan check-floorplan-fails clean-flow stamp-always

stamp-always:

$(STAMPS)/platform: stamp-always
	$(call content_stamp,$(VTI_ROOT)/scripts/platform_m7.py $(VTI_ROOT)/scripts/platform_check.tcl)

$(STAMPS)/synth: $(PLATFORM_DIR)/.done stamp-always
	$(call content_stamp,$(PLATFORM_DIR)/.done $(VTI_ROOT)/flow/config.mk $(sort $(wildcard $(VTI_ROOT)/rtl/*.sv)))

$(STAMPS)/floorplan: $(BUILD)/synth.v stamp-always
	$(call content_stamp,$< $(STAGE_SCRIPTS) $(VTI_ROOT)/flow/floorplan.tcl)

$(STAMPS)/scan: $(BUILD)/floorplan.odb stamp-always
	$(call content_stamp,$< $(STAGE_SCRIPTS) $(VTI_ROOT)/flow/scan.tcl)

$(STAMPS)/global_place: $(BUILD)/scan.odb stamp-always
	$(call content_stamp,$< $(STAGE_SCRIPTS) $(VTI_ROOT)/flow/global_place.tcl)

$(STAMPS)/repair_design: $(BUILD)/global_place.odb stamp-always
	$(call content_stamp,$< $(STAGE_SCRIPTS) $(VTI_ROOT)/flow/repair_design.tcl)

$(STAMPS)/repair_timing: $(BUILD)/repair_design.odb stamp-always
	$(call content_stamp,$< $(STAGE_SCRIPTS) $(VTI_ROOT)/flow/repair_timing.tcl)

$(STAMPS)/detail_place: $(BUILD)/repair_timing.odb stamp-always
	$(call content_stamp,$< $(STAGE_SCRIPTS) $(VTI_ROOT)/flow/detail_place.tcl)

$(STAMPS)/timing: $(BUILD)/detail_place.odb stamp-always
	$(call content_stamp,$< $(STAGE_SCRIPTS) $(VTI_ROOT)/flow/timing.tcl)

$(STAMPS)/layout_image: $(BUILD)/detail_place.odb stamp-always
	$(call content_stamp,$(BUILD)/detail_place.def $(VTI_ROOT)/flow/layout_image.py)

# reduced stack
# The platform's marker holds its stamp, so that synthesis follows the
# platform scripts' contents too.
platform: $(PLATFORM_DIR)/.done

$(PLATFORM_DIR)/.done: $(STAMPS)/platform
	python3 $(VTI_ROOT)/scripts/platform_m7.py $(KIT_PLATFORM) $(PLATFORM_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) $(VTI_ROOT)/scripts/platform_check.tcl
	cp $< $@

# synthesis
# ORFS judges its own inputs by date, so its results are removed first and
# synthesis always starts clean when the stamp has changed.
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(STAMPS)/synth
	rm -rf $(ORFS_WORK)/results/asap7/vti $(ORFS_WORK)/logs/asap7/vti $(ORFS_WORK)/objects/asap7/vti
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(VTI_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
		NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE)" $(ORFS_RESULT) > $(BUILD)/synth.log 2>&1 \
		|| (tail -40 $(BUILD)/synth.log; exit 1)
	cp $(ORFS_RESULT) $@

# own stages
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
repair_design: $(BUILD)/repair_design.odb
repair_timing: $(BUILD)/repair_timing.odb
detail_place: $(BUILD)/detail_place.odb
timing: $(BUILD)/timing.rpt

$(BUILD)/%.odb: $(STAMPS)/%
	$(FLOW_ENV) $(OPENROAD) $(VTI_ROOT)/flow/$*.tcl > $(BUILD)/$*.log 2>&1 || (tail -40 $(BUILD)/$*.log; exit 1)

$(BUILD)/timing.rpt: $(STAMPS)/timing
	$(FLOW_ENV) $(OPENROAD) $(VTI_ROOT)/flow/timing.tcl > $(BUILD)/timing.log 2>&1 || (tail -40 $(BUILD)/timing.log; exit 1)
	grep -E "^(worst slack|tns|cells |Design area)" $(BUILD)/timing.log

# layout picture of the placed design, registers coloured by unit
layout-image: $(BUILD)/layout_placed.png

$(BUILD)/layout_placed.png: $(STAMPS)/layout_image
	DEF=$(BUILD)/detail_place.def PNG=$@ \
		LEFS="$(foreach lef,$(foreach flavour,L R SL,asap7sc7p5t_28_$(flavour)_1x_220121a) fakeram7_128x64 fakeram7_64x28 fakeram7_256x34,$(PLATFORM_DIR)/lef/$(lef).lef)" \
		klayout -zz -r $(VTI_ROOT)/flow/layout_image.py

# CI runs through legal placement and the chain stitching, since the
# floorplan check judges keep-outs on a legal placement and follows the
# chains; flow-place adds the placed timing report
flow-ci: check-floorplan
flow-place: timing check-floorplan layout-image

# floorplan and scan targets
# make signoff runs the same check and its cases on the final database.
FLOORPLAN_ODB ?= $(BUILD)/scan_stitch.odb
check-floorplan: $(FLOORPLAN_ODB)
	$(FLOW_ENV) ODB=$< $(OPENROAD) $(VTI_ROOT)/scripts/check_floorplan.tcl

# The routing-layer and chain cases share one run, because each run spends
# most of its two minutes in the supply grid check. Each case leaves its own
# FAIL line, and every one must appear.
SETTING_CASES := floorplan_routing_signal_m8 floorplan_routing_setting_missing \
	floorplan_chain_broken_link floorplan_chain_synchronizer_end floorplan_chain_two_clocks

check-floorplan-fails: $(FLOORPLAN_ODB)
	$(FLOW_ENV) ODB=$< CASE=$(VTI_ROOT)/tests/cases/floorplan_rotated_macro.tcl \
		$(OPENROAD) $(VTI_ROOT)/scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_fails.log 2>&1; \
		status=$$?; grep "^FAIL" $(BUILD)/check_floorplan_fails.log; \
		if [ $$status -ne 0 ] && grep -q "^FAIL macro: .* stands in R90" $(BUILD)/check_floorplan_fails.log; then \
		echo "check_floorplan refused the rotated macro"; else echo "check_floorplan did not refuse the rotated macro"; exit 1; fi
	$(FLOW_ENV) ODB=$< CASE=$(VTI_ROOT)/tests/cases/floorplan_unconnected_supply.tcl \
		$(OPENROAD) $(VTI_ROOT)/scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_supply.log 2>&1; \
		status=$$?; grep -m 4 "^FAIL" $(BUILD)/check_floorplan_supply.log; \
		if [ $$status -ne 0 ] && grep -q "^FAIL supply: .* is not connected" $(BUILD)/check_floorplan_supply.log; then \
		echo "check_floorplan refused the unconnected supply"; else echo "check_floorplan did not refuse the unconnected supply"; exit 1; fi
	$(FLOW_ENV) ODB=$< CASE=$(VTI_ROOT)/tests/cases/floorplan_over_utilized.tcl \
		$(OPENROAD) $(VTI_ROOT)/scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_utilization.log 2>&1; \
		status=$$?; grep -m 4 "^FAIL" $(BUILD)/check_floorplan_utilization.log; \
		if [ $$status -ne 0 ] && grep -q "^FAIL utilization: .* over the L is above 60%" $(BUILD)/check_floorplan_utilization.log; then \
		echo "check_floorplan refused the over-utilized L"; else echo "check_floorplan did not refuse the over-utilized L"; exit 1; fi
	$(FLOW_ENV) ODB=$< CASE="$(patsubst %,$(VTI_ROOT)/tests/cases/%.tcl,$(SETTING_CASES))" \
		$(OPENROAD) $(VTI_ROOT)/scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_settings.log 2>&1; \
		status=$$?; grep "^FAIL" $(BUILD)/check_floorplan_settings.log; missed=0; \
		for line in "^FAIL layers: .*/case_detail_route.tcl routes signals on M2-M8, not M2-M7" \
			"^FAIL layers: .*/case_config.mk sets no MAX_ROUTING_LAYER" \
			"^FAIL scan: chain 5 breaks after " \
			"^FAIL scan: chain 23 ends on the synchronizer first stage u_ring_reset_sync.stage1" \
			"^FAIL scan: chain 22 mixes core_clk and ring_clk"; do \
		grep -q "$$line" $(BUILD)/check_floorplan_settings.log || { echo "check_floorplan gave no line $$line"; missed=1; }; done; \
		if [ $$status -ne 0 ] && [ $$missed -eq 0 ]; then \
		echo "check_floorplan refused the moved routing layers and the broken, mixed and badly ended chains"; \
		else echo "check_floorplan did not refuse every routing-layer and chain case"; exit 1; fi

clean-flow:
	rm -rf $(BUILD) $(ORFS_WORK) $(PLATFORM_DIR)
