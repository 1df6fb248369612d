FORMAL_BUILD ?= $(abspath build/formal)

# one proof run: name, sby file, line the log must hold
define formal_run
	mkdir -p $(FORMAL_BUILD)
	cd formal && sby -f -d $(FORMAL_BUILD)/$(1) $(2) > $(FORMAL_BUILD)/$(1).log 2>&1 || true
	grep -h -e "DONE" -e "failed assertion" $(FORMAL_BUILD)/$(1).log | sed 's/^/$(1): /'
	grep -q "$(3)" $(FORMAL_BUILD)/$(1).log
endef

.PHONY: formal formal-proofs formal-fails

formal: formal-proofs formal-fails

# A proof passes only on PASS. FAIL, UNKNOWN, a time-out or an error fails the target.
formal-proofs:
	$(call formal_run,fdd_walk,fdd_walk.sby,DONE (PASS, rc=0))
	$(call formal_run,counters,counters.sby,DONE (PASS, rc=0))

# Each proof must fail on a copy of the RTL with the fault that it guards against, made by
# the sed scripts in tests/cases: the recent-miss set taking keys during the walk, and a
# counter that stops below 2^32.
formal-fails:
	mkdir -p $(FORMAL_BUILD)/faults
	sed -f tests/cases/formal_fdd_insert_during_walk.sed rtl/fdd.sv > $(FORMAL_BUILD)/faults/fdd.sv
	! cmp -s rtl/fdd.sv $(FORMAL_BUILD)/faults/fdd.sv
	sed 's|^\.\./rtl/fdd.sv$$|fdd.sv $(FORMAL_BUILD)/faults/fdd.sv|' formal/fdd_walk.sby > $(FORMAL_BUILD)/faults/fdd_walk.sby
	$(call formal_run,fdd_walk_fault,$(FORMAL_BUILD)/faults/fdd_walk.sby,failed assertion fdd._witness_.* at fdd_walk.sv)
	sed -f tests/cases/formal_counter_stops.sed rtl/regs.sv > $(FORMAL_BUILD)/faults/regs.sv
	! cmp -s rtl/regs.sv $(FORMAL_BUILD)/faults/regs.sv
	sed 's|^\.\./rtl/regs.sv$$|regs.sv $(FORMAL_BUILD)/faults/regs.sv|' formal/counters.sby > $(FORMAL_BUILD)/faults/counters.sby
	$(call formal_run,counters_fault,$(FORMAL_BUILD)/faults/counters.sby,failed assertion regs._witness_.* at counters.sv)
