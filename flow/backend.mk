# clock tree, routing and the final views, from the placed database
# Each stage follows the content stamp of its scripts and of the database
# before it, as the placement stages do.
BACKEND_SCRIPTS := $(VTI_ROOT)/flow/corners.tcl $(VTI_ROOT)/flow/vti.sdc $(VTI_ROOT)/flow/config.mk
KLAYOUT_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach ram,fakeram7_128x64 fakeram7_64x28 fakeram7_256x34,$(PLATFORM_DIR)/lef/$(ram).lef)

.PHONY: scan_stitch cts cts_repair global_route detail_route eco eco_fix cut_clear pin_metal final gds check-layers check-straps \
	check-layers-fails check-straps-fails flow-route layout-final

$(STAMPS)/scan_stitch: $(BUILD)/detail_place.odb stamp-always
	$(call content_stamp,$< $(STAGE_SCRIPTS) $(VTI_ROOT)/flow/scan_stitch.tcl)

$(STAMPS)/cts: $(BUILD)/scan_stitch.odb stamp-always
	$(call content_stamp,$< $(BACKEND_SCRIPTS) $(VTI_ROOT)/flow/cts.tcl $(VTI_ROOT)/flow/port_clocks.tcl)

$(STAMPS)/cts_repair: $(BUILD)/cts.odb stamp-always
	$(call content_stamp,$< $(BACKEND_SCRIPTS) $(VTI_ROOT)/flow/cts_repair.tcl)

$(STAMPS)/global_route: $(BUILD)/cts_repair.odb stamp-always
	$(call content_stamp,$< $(BACKEND_SCRIPTS) $(VTI_ROOT)/flow/global_route.tcl)

$(STAMPS)/detail_route: $(BUILD)/global_route.odb stamp-always
	$(call content_stamp,$< $(BACKEND_SCRIPTS) $(VTI_ROOT)/flow/detail_route.tcl)

$(STAMPS)/eco: $(BUILD)/detail_route.odb $(BUILD)/detail_route.spef stamp-always
	$(call content_stamp,$< $(BUILD)/detail_route.spef $(BACKEND_SCRIPTS) $(VTI_ROOT)/flow/eco.tcl $(VTI_ROOT)/flow/eco_procs.tcl $(VTI_ROOT)/flow/eco_route.tcl $(VTI_ROOT)/flow/port_clocks.tcl)

$(STAMPS)/eco_fix: $(BUILD)/eco.odb $(BUILD)/eco.spef $(BUILD)/scan_chains.txt stamp-always
	$(call content_stamp,$< $(BUILD)/eco.spef $(BUILD)/scan_chains.txt $(BACKEND_SCRIPTS) $(VTI_ROOT)/flow/eco_fix.tcl $(VTI_ROOT)/flow/port_clocks.tcl $(VTI_ROOT)/flow/eco_procs.tcl $(VTI_ROOT)/flow/eco_route.tcl)

# The ECO's edits and its router run in separate sessions. A router attempt
# that stops at pins without access point lists their nets, and the next
# attempt takes those nets' wires off in a new session, at most five in all.
# On this block the first round's first four attempts each met one new pin,
# and the fifth routed.
# eco_route STAGE: the router attempts of one round
define eco_route
	@for attempt in 1 2 3 4 5; do \
		echo "$(1): router attempt $$attempt"; \
		$(FLOW_ENV) ECO_STAGE=$(1) ECO_ATTEMPT=$$attempt $(OPENROAD) $(VTI_ROOT)/flow/eco_route.tcl > $(BUILD)/$(1)_route_$$attempt.log 2>&1 && exit 0; \
		grep -q "stopped at pins without access point" $(BUILD)/$(1)_route_$$attempt.log || { tail -40 $(BUILD)/$(1)_route_$$attempt.log; exit 1; }; \
	done; echo "$(1): the router stopped at pins without access point five times"; exit 1
endef

# first round: clock drivers, leaf buffers and repair on the routed block
$(BUILD)/eco.odb: $(STAMPS)/eco
	$(FLOW_ENV) $(OPENROAD) $(VTI_ROOT)/flow/eco.tcl > $(BUILD)/eco.log 2>&1 || (tail -40 $(BUILD)/eco.log; exit 1)
	$(call eco_route,eco)

# second round: data-path repair on the first round's routed block
$(BUILD)/eco_fix.odb: $(STAMPS)/eco_fix
	$(FLOW_ENV) $(OPENROAD) $(VTI_ROOT)/flow/eco_fix.tcl > $(BUILD)/eco_fix.log 2>&1 || (tail -40 $(BUILD)/eco_fix.log; exit 1)
	$(call eco_route,eco_fix)

# parasitics of the routed block for each ECO round
$(STAMPS)/extract: $(BUILD)/detail_route.odb stamp-always
	$(call content_stamp,$< $(BACKEND_SCRIPTS) $(VTI_ROOT)/flow/extract.tcl)

$(BUILD)/detail_route.spef: $(STAMPS)/extract
	$(FLOW_ENV) EXTRACT_STAGE=detail_route $(OPENROAD) $(VTI_ROOT)/flow/extract.tcl > $(BUILD)/extract.log 2>&1 || (tail -40 $(BUILD)/extract.log; exit 1)

$(STAMPS)/extract_eco: $(BUILD)/eco.odb stamp-always
	$(call content_stamp,$< $(BACKEND_SCRIPTS) $(VTI_ROOT)/flow/extract.tcl)

$(BUILD)/eco.spef: $(STAMPS)/extract_eco
	$(FLOW_ENV) EXTRACT_STAGE=eco $(OPENROAD) $(VTI_ROOT)/flow/extract.tcl > $(BUILD)/extract_eco.log 2>&1 || (tail -40 $(BUILD)/extract_eco.log; exit 1)

# router cuts too close to the cells' own, cleared after the second round
# (flow/cut_clear.tcl): the survey of the used masters, the query on the
# second round's database, and where it lists a routed net, the obstructions
# and wires off, the router in attempts as in the ECO rounds, the
# obstructions off again and the query once more, which must then list no
# routed net. Where the first query lists none, the stage passes the second
# round's database on as it is.
CUT_CLEAR_SURVEY = python3 $(VTI_ROOT)/scripts/hidden_shapes.py --def $(BUILD)/eco_fix.def --lef $(KLAYOUT_LEFS) \
	--gds $(KLAYOUT_GDS) --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --properties $(PLATFORM_DIR)/KLayout/asap7.lyp

$(STAMPS)/cut_clear: $(BUILD)/eco_fix.odb stamp-always
	$(call content_stamp,$< $(BACKEND_SCRIPTS) $(VTI_ROOT)/flow/cut_clear.tcl $(VTI_ROOT)/flow/eco_route.tcl \
		$(VTI_ROOT)/scripts/hidden_shapes.py $(VTI_ROOT)/scripts/hidden_cut_query.tcl)

$(BUILD)/cut_clear.odb: $(STAMPS)/cut_clear
	$(FLOW_ENV) CUT_STEP=def $(OPENROAD) $(VTI_ROOT)/flow/cut_clear.tcl > $(BUILD)/cut_clear_def.log 2>&1 \
		|| (tail -20 $(BUILD)/cut_clear_def.log; exit 1)
	$(CUT_CLEAR_SURVEY) --out $(BUILD)/cut_clear_shapes.tsv > $(BUILD)/cut_clear_shapes.log 2>&1 \
		|| (tail -20 $(BUILD)/cut_clear_shapes.log; exit 1)
	QUERY_DB=$(BUILD)/eco_fix.odb QUERY_SHAPES=$(BUILD)/cut_clear_shapes.tsv QUERY_OUT=$(BUILD)/cut_clear_query.txt \
		$(OPENROAD) $(VTI_ROOT)/scripts/hidden_cut_query.tcl > $(BUILD)/cut_clear_query.log 2>&1 \
		|| (tail -20 $(BUILD)/cut_clear_query.log; exit 1)
	grep "^query:" $(BUILD)/cut_clear_query.log
	@rm -f $(BUILD)/cut_clear_taken_off.txt $@.part
	@if ! awk -F '\t' '$$1 !~ /^#/ && $$2 == "wire" { found = 1 } END { exit !found }' $(BUILD)/cut_clear_query.txt; then \
		echo "cut_clear: no routed net too close to a cell shape"; cp $(BUILD)/eco_fix.odb $@.part; \
	else \
		$(FLOW_ENV) CUT_STEP=edit $(OPENROAD) $(VTI_ROOT)/flow/cut_clear.tcl > $(BUILD)/cut_clear.log 2>&1 \
			|| { tail -40 $(BUILD)/cut_clear.log; exit 1; }; \
		grep "^cut_clear:" $(BUILD)/cut_clear.log; \
		routed=0; for attempt in 1 2 3 4 5; do \
			echo "cut_clear: router attempt $$attempt"; \
			if $(FLOW_ENV) ECO_STAGE=cut_clear ECO_ATTEMPT=$$attempt $(OPENROAD) $(VTI_ROOT)/flow/eco_route.tcl \
				> $(BUILD)/cut_clear_route_$$attempt.log 2>&1; then routed=1; break; fi; \
			grep -q "stopped at pins without access point" $(BUILD)/cut_clear_route_$$attempt.log \
				|| { tail -40 $(BUILD)/cut_clear_route_$$attempt.log; exit 1; }; \
		done; \
		[ $$routed -eq 1 ] || { echo "cut_clear: the router stopped at pins without access point five times"; exit 1; }; \
		$(FLOW_ENV) CUT_STEP=open $(OPENROAD) $(VTI_ROOT)/flow/cut_clear.tcl > $(BUILD)/cut_clear_open.log 2>&1 \
			|| { tail -20 $(BUILD)/cut_clear_open.log; exit 1; }; \
		grep "^cut_clear:" $(BUILD)/cut_clear_open.log; \
		QUERY_CLEAR=1 QUERY_DB=$(BUILD)/cut_clear_open.odb QUERY_SHAPES=$(BUILD)/cut_clear_shapes.tsv \
			QUERY_OUT=$(BUILD)/cut_clear_query_after.txt $(OPENROAD) $(VTI_ROOT)/scripts/hidden_cut_query.tcl \
			> $(BUILD)/cut_clear_query_after.log 2>&1; status=$$?; grep "^query:\|Error" $(BUILD)/cut_clear_query_after.log; \
		[ $$status -eq 0 ] || exit 1; \
		mv $(BUILD)/cut_clear_open.odb $@.part; \
	fi
	mv $@.part $@

# each signal port's rectangle as a patch of its net's wire
PIN_METAL_ALLOW := $(VTI_ROOT)/tests/cases/abstract_unconnected_pins.txt

$(STAMPS)/pin_metal: $(BUILD)/cut_clear.odb stamp-always
	$(call content_stamp,$< $(VTI_ROOT)/flow/pin_metal.tcl $(PIN_METAL_ALLOW))

$(BUILD)/pin_metal.odb: $(STAMPS)/pin_metal
	PIN_METAL_IN=$(BUILD)/cut_clear.odb PIN_METAL_OUT=$@.part.odb PIN_METAL_ALLOW=$(PIN_METAL_ALLOW) \
		$(OPENROAD) $(VTI_ROOT)/flow/pin_metal.tcl > $(BUILD)/pin_metal.log 2>&1 || (tail -20 $(BUILD)/pin_metal.log; exit 1)
	grep "^pin_metal:" $(BUILD)/pin_metal.log
	mv $@.part.odb $@

$(STAMPS)/final: $(BUILD)/$(FINAL_INPUT).odb stamp-always
	$(call content_stamp,$< $(BACKEND_SCRIPTS) $(VTI_ROOT)/flow/final.tcl)

# stages
# The stitch stage writes the chain order by placement, and the tree stage
# orders each chain again by clock leaf into the file that the shift
# simulation reads.
scan_stitch: $(BUILD)/scan_stitch.odb
cts: $(BUILD)/cts.odb
cts_repair: $(BUILD)/cts_repair.odb
global_route: $(BUILD)/global_route.odb
detail_route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco.odb
eco_fix: $(BUILD)/eco_fix.odb
cut_clear: $(BUILD)/cut_clear.odb
pin_metal: $(BUILD)/pin_metal.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/scan_stitch_chains.txt: $(BUILD)/scan_stitch.odb

$(BUILD)/scan_chains.txt: $(BUILD)/cts.odb

# The GDS is streamed with the reduced platform's layer map. The LEF paths in
# the run-time technology file count from the DEF's folder, or the signal vias
# would be lost with only a warning.
$(BUILD)/final.gds: $(BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(BUILD)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=vti -rd in_def=$(BUILD)/final.def \
		-rd in_files="$(KLAYOUT_GDS)" -rd seal_file= -rd out_file=$(BUILD)/final.part.gds -rd tech_file=$(BUILD)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/gds.log 2>&1 || (tail -40 $(BUILD)/gds.log; exit 1)
	mv $(BUILD)/final.part.gds $@

flow-route: check-layers check-straps layout-final

# layout pictures of the routed block, cells by unit and wires on M3 to M7
layout-final: $(BUILD)/layout_final.png $(BUILD)/layout_routed.png

$(BUILD)/layout_final.png: $(BUILD)/final.odb $(VTI_ROOT)/flow/layout_image.py
	DEF=$(BUILD)/final.def PNG=$@ \
		LEFS="$(foreach lef,$(foreach flavour,L R SL,asap7sc7p5t_28_$(flavour)_1x_220121a) fakeram7_128x64 fakeram7_64x28 fakeram7_256x34,$(PLATFORM_DIR)/lef/$(lef).lef)" \
		klayout -zz -r $(VTI_ROOT)/flow/layout_image.py

$(BUILD)/layout_routed.png: $(BUILD)/final.gds $(VTI_ROOT)/flow/layout_routed.py
	GDS=$< LYP=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp PNG=$@ klayout -zz -r $(VTI_ROOT)/flow/layout_routed.py

# stack targets on the routed block
check-layers: $(BUILD)/final.gds
	python3 $(VTI_ROOT)/scripts/check_layers.py $<

check-straps: $(BUILD)/final.odb
	$(FLOW_ENV) ODB=$< $(OPENROAD) $(VTI_ROOT)/scripts/check_straps.tcl

# each check must refuse its bad case
check-layers-fails: $(BUILD)/final.gds
	python3 $(VTI_ROOT)/scripts/check_layers.py $< $(VTI_ROOT)/tests/cases/layers_m8_wire.py \
		> $(BUILD)/check_layers_fails.log 2>&1; status=$$?; grep "^FAIL" $(BUILD)/check_layers_fails.log; \
		if [ $$status -ne 0 ] && grep -q "^FAIL layers: .* on M8" $(BUILD)/check_layers_fails.log; then \
		echo "check_layers refused the M8 wire"; else echo "check_layers did not refuse the M8 wire"; exit 1; fi

check-straps-fails: $(BUILD)/final.odb
	$(FLOW_ENV) ODB=$< CASE=$(VTI_ROOT)/tests/cases/straps_wide_m7.tcl $(OPENROAD) $(VTI_ROOT)/scripts/check_straps.tcl \
		> $(BUILD)/check_straps_fails.log 2>&1; status=$$?; grep "^FAIL" $(BUILD)/check_straps_fails.log; \
		if [ $$status -ne 0 ] && grep -q "^FAIL straps: M7" $(BUILD)/check_straps_fails.log; then \
		echo "check_straps refused the wide M7 stripes"; else echo "check_straps did not refuse the wide M7 stripes"; exit 1; fi
