# own checks
# Sign-off measures none of these. Each runs on the final database unless
# CHECK_ODB names another, and each is seen to fail once on a bad case.
CHECKS := $(VTI_ROOT)/build/checks
CHECK_ODB ?= $(BUILD)/final.odb
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
CHECK_ENV := FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: own-checks check-xprop check-xprop-fails scan-shift scan-shift-fails check-slvt check-slvt-fails \
	check-pin-metal check-pin-metal-fails check-cuts check-cuts-fails

own-checks: check-xprop check-xprop-fails scan-shift scan-shift-fails check-slvt check-slvt-fails

# control outputs known after reset
check-xprop:
	$(CHECK_ENV) $(VTI_ROOT)/scripts/check_xprop.sh $(CHECKS)/xprop

check-xprop-fails:
	@mkdir -p $(CHECKS)
	$(CHECK_ENV) $(VTI_ROOT)/scripts/check_xprop.sh $(CHECKS)/xprop_fails \
		$(VTI_ROOT)/tests/cases/xprop_ring_reset_unasserted.args > $(CHECKS)/xprop_fails.log 2>&1; \
		status=$$?; grep -m 3 "^XPROP FAIL" $(CHECKS)/xprop_fails.log; \
		if [ $$status -ne 0 ] && grep -q "^XPROP FAIL ring_out_valid is x" $(CHECKS)/xprop_fails.log; then \
		echo "check_xprop refused the run without ring reset"; else echo "check_xprop did not refuse the run without ring reset"; exit 1; fi

# scan shift through every chain
scan-shift: $(CHECK_ODB) $(SCAN_CHAINS)
	$(CHECK_ENV) $(VTI_ROOT)/scripts/scan_shift.sh $(CHECKS)/scan_shift $(SCAN_CHAINS) $(CHECK_ODB)

scan-shift-fails:
	@mkdir -p $(CHECKS)
	$(CHECK_ENV) $(VTI_ROOT)/scripts/scan_shift.sh $(CHECKS)/scan_shift_fails \
		$(VTI_ROOT)/tests/cases/scan_chain_broken_link.chains $(VTI_ROOT)/tests/cases/scan_chain_broken_link.v \
		> $(CHECKS)/scan_shift_fails.log 2>&1; \
		status=$$?; grep "^SCAN FAIL" $(CHECKS)/scan_shift_fails.log; \
		if [ $$status -ne 0 ] && grep -q "^SCAN FAIL chain 5: 3 flops, and the pattern never arrives" $(CHECKS)/scan_shift_fails.log \
		&& [ $$(grep -c "^SCAN FAIL chain" $(CHECKS)/scan_shift_fails.log) -eq 1 ]; then \
		echo "scan_shift refused the broken chain"; else echo "scan_shift did not refuse the broken chain alone"; exit 1; fi

# SLVT share of cells
check-slvt: $(CHECK_ODB)
	$(CHECK_ENV) ODB=$(CHECK_ODB) $(OPENROAD) $(VTI_ROOT)/scripts/check_slvt.tcl

check-slvt-fails:
	@mkdir -p $(CHECKS)
	$(CHECK_ENV) NETLIST=$(VTI_ROOT)/tests/cases/slvt_over_limit.v TOP=slvt_over_limit \
		$(OPENROAD) $(VTI_ROOT)/scripts/check_slvt.tcl > $(CHECKS)/check_slvt_fails.log 2>&1; \
		status=$$?; grep "^FAIL" $(CHECKS)/check_slvt_fails.log; \
		if [ $$status -ne 0 ] && grep -q "^FAIL slvt: 4 of 10 cells" $(CHECKS)/check_slvt_fails.log; then \
		echo "check_slvt refused the case over the limit"; else echo "check_slvt did not refuse the case over the limit"; exit 1; fi

# every signal port's rectangle drawn in full as pin and metal in the GDS, but
# for the unread inputs that the pin metal stage names
# pin_drawn PORTS GDS OUT
define pin_drawn
	python3 $(VTI_ROOT)/scripts/check_pin_metal.py --ports $(1) --gds $(2) \
		--technology $(PLATFORM_DIR)/KLayout/asap7.lyt --allow $(PIN_METAL_ALLOW) > $(3) 2>&1; status=$$?; \
		cat $(3); [ $$status -eq 0 ] && grep -q "^check pin metal: passed" $(3)
endef

$(CHECKS)/ports.txt: $(CHECK_ODB)
	@mkdir -p $(CHECKS)
	DB=$< OUT=$@.part $(OPENROAD) $(VTI_ROOT)/scripts/port_boxes.tcl > $(CHECKS)/ports.log 2>&1 \
		|| (tail -20 $(CHECKS)/ports.log; exit 1)
	mv $@.part $@

check-pin-metal: $(CHECKS)/ports.txt $(BUILD)/final.gds
	$(call pin_drawn,$<,$(BUILD)/final.gds,$(CHECKS)/pin_metal.log)

# The same must refuse the port list with qi_u[0]'s rectangle moved 0.1 um
# into the die, where neither its pin nor a patch is drawn.
check-pin-metal-fails: $(CHECKS)/ports.txt $(BUILD)/final.gds
	awk '$$1 == "port" && $$2 == "qi_u[0]" { $$4 += 100; $$6 += 100 } { print }' $< > $(CHECKS)/ports_moved.txt
	@if $(call pin_drawn,$(CHECKS)/ports_moved.txt,$(BUILD)/final.gds,$(CHECKS)/pin_metal_fails.log) > /dev/null; then \
		echo "check_pin_metal passed the moved port"; exit 1; fi; \
	grep "^FAIL\|qi_u\[0\]" $(CHECKS)/pin_metal_fails.log; \
	if grep -q "^FAIL check pin metal: 1 port rectangles not drawn in full$$" $(CHECKS)/pin_metal_fails.log; then \
		echo "check_pin_metal refused the moved port"; else echo "check_pin_metal did not refuse the moved port alone"; exit 1; fi

# router shapes too close to cell layout that the abstracts leave out, and
# router V1 cuts too close to the cells' own (V1.S.1 and V1.S.2), which the
# router judges by the technology LEF's smaller cut spacing
$(CHECKS)/hidden_shapes.tsv: $(CHECK_ODB)
	@mkdir -p $(CHECKS)
	python3 $(VTI_ROOT)/scripts/hidden_shapes.py --def $(BUILD)/final.def --lef $(KLAYOUT_LEFS) --gds $(KLAYOUT_GDS) \
		--technology $(PLATFORM_DIR)/KLayout/asap7.lyt --properties $(PLATFORM_DIR)/KLayout/asap7.lyp \
		--out $@.part > $(CHECKS)/hidden_shapes.log 2>&1 || (tail -20 $(CHECKS)/hidden_shapes.log; exit 1)
	grep -A3 "^masters with hidden" $(CHECKS)/hidden_shapes.log
	mv $@.part $@

check-cuts: $(CHECKS)/hidden_shapes.tsv
	QUERY_CLEAR=1 QUERY_DB=$(CHECK_ODB) QUERY_SHAPES=$< QUERY_OUT=$(CHECKS)/cuts.txt \
		$(OPENROAD) $(VTI_ROOT)/scripts/hidden_cut_query.tcl > $(CHECKS)/cuts.log 2>&1; status=$$?; \
		grep "^query:\|ERROR\|Error" $(CHECKS)/cuts.log; exit $$status

# The same must refuse the survey with a hidden M2 shape added over the scan
# flop's SI pin (its abstract's M2 rectangle, 0.467 to 0.59 by 0.108 to
# 0.126 um, grown a little), which the router's wire to every SI pin meets.
# The survey of release 2.0 lists no hidden shape at all, so the shape goes
# to a master that every chain uses.
check-cuts-fails: $(CHECKS)/hidden_shapes.tsv
	{ cat $<; printf 'SDFHx1_ASAP7_75t_L\tM2\t0.45\t0.1\t0.61\t0.135\n'; } \
		> $(CHECKS)/hidden_shapes_added.tsv
	@if QUERY_CLEAR=1 QUERY_DB=$(CHECK_ODB) QUERY_SHAPES=$(CHECKS)/hidden_shapes_added.tsv QUERY_OUT=$(CHECKS)/cuts_fails.txt \
		$(OPENROAD) $(VTI_ROOT)/scripts/hidden_cut_query.tcl > $(CHECKS)/cuts_fails.log 2>&1; then \
		echo "check-cuts-fails: the added shape passed"; exit 1; fi; \
	grep "^query:\|ERROR" $(CHECKS)/cuts_fails.log; \
	if grep -q "routed nets still too close to a cell shape" $(CHECKS)/cuts_fails.log; then \
		echo "the cut query refused the added shape"; else echo "the cut query failed, but not on the added shape"; exit 1; fi
