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
# The final views are written from the database with the pin patches;
# FINAL_INPUT=detail_route, eco or eco_fix gives the views of an earlier stage.
FINAL_INPUT ?= pin_metal
FLOW_ENV := PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) DONT_USE="$(DONT_USE)" FINAL_INPUT=$(FINAL_INPUT)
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

# The bad cases share one run, since most of a run goes to the supply grid
# check. Each expected line names what only its own case changes, so no case
# can stand in for another. The tap is matched by its name because the
# unplaced extra cells leave their supply pins open too. The count line shows
# that the run reached its end.
FLOORPLAN_CASES := floorplan_rotated_macro floorplan_unconnected_supply floorplan_over_utilized \
	floorplan_routing_signal_m8 floorplan_routing_setting_missing \
	floorplan_chain_broken_link floorplan_chain_synchronizer_end floorplan_chain_two_clocks

check-floorplan-fails: $(FLOORPLAN_ODB)
	@$(FLOW_ENV) ODB=$< CASE="$(patsubst %,$(VTI_ROOT)/tests/cases/%.tcl,$(FLOORPLAN_CASES))" \
		$(OPENROAD) $(VTI_ROOT)/scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_fails.log 2>&1; \
		status=$$?; missed=0; \
		for expected in \
			"rotated macro|^FAIL macro: .* stands in R90" \
			"unconnected tap|^FAIL supply: TAP[^ /]*/VDD is not connected" \
			"over-utilized L|^FAIL utilization: .* over the L is above 60%" \
			"detailed routing on M8|^FAIL layers: .*/case_detail_route.tcl routes signals on M2-M8, not M2-M7" \
			"missing top routing layer|^FAIL layers: .*/case_config.mk sets no MAX_ROUTING_LAYER" \
			"broken chain link|^FAIL scan: chain 5 breaks after " \
			"synchronizer at a chain end|^FAIL scan: chain 23 ends on the synchronizer first stage u_ring_reset_sync.stage1" \
			"two clocks in a chain|^FAIL scan: chain 22 mixes core_clk and ring_clk" \
			"end of run|^check_floorplan: [0-9]* failures$$"; do \
		line=$$(grep -m 1 -- "$${expected#*|}" $(BUILD)/check_floorplan_fails.log); \
		if [ -n "$$line" ]; then echo "$${expected%%|*}: $$line"; \
		else echo "$${expected%%|*}: no line matching $${expected#*|}"; missed=1; fi; done; \
		if [ $$status -ne 0 ] && [ $$missed -eq 0 ]; then echo "check_floorplan refused every bad case"; \
		else echo "check_floorplan did not refuse every bad case, see $(BUILD)/check_floorplan_fails.log"; exit 1; fi

clean-flow:
	rm -rf $(BUILD) $(ORFS_WORK) $(PLATFORM_DIR)
