ECO := $(VTI_ROOT)/build/eco
ECO_STAMPS := $(ECO)/stamps
ECO_PATCH := $(VTI_ROOT)/eco/feedback_enable.patch
ECO_CONFIG := signoff/vti_feedback_enable.toml

.PHONY: eco-src eco-synth eco-bench eco-mutants eco-test

# patched copy of the RTL, bench and reference model
$(ECO_STAMPS)/patched_src: stamp-always
	$(call content_stamp,$(ECO_PATCH) $(sort $(wildcard $(VTI_ROOT)/rtl/*.sv $(VTI_ROOT)/tb/*.sv $(VTI_ROOT)/tb/models/*.sv $(VTI_ROOT)/model/*.py)))

$(ECO)/src/.done: $(ECO_STAMPS)/patched_src
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r $(VTI_ROOT)/rtl $(VTI_ROOT)/tb $(VTI_ROOT)/model $(ECO)/src/
	cd $(ECO)/src && patch -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	cp $< $@

eco-src: $(ECO)/src/.done

eco-bench: $(ECO)/src/.done $(PLATFORM_DIR)/.done
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/eco_bench

# the reference model's own tests, with the patched model
eco-test: $(ECO)/src/.done
	cp $(VTI_ROOT)/tests/test_model.py $(ECO)/src/tests/
	cd $(ECO)/src && $(PYTHON) -m pytest -q -p no:cacheprovider tests

eco-mutants: $(ECO)/src/.done $(PLATFORM_DIR)/.done
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --only mutants --out build/signoff/eco_mutants

# synthesis of the patched copy with release 1.0's settings
ECO_RTL = $(ECO)/src/rtl/vti_pkg.sv $(filter-out %/vti_pkg.sv,$(sort $(wildcard $(ECO)/src/rtl/*.sv)))
ECO_ORFS_RESULT := $(ECO)/orfs/results/asap7/vti/base/1_2_yosys.v

$(ECO_STAMPS)/patched_synth: $(ECO)/src/.done $(PLATFORM_DIR)/.done stamp-always
	$(call content_stamp,$(ECO_RTL) $(PLATFORM_DIR)/.done $(VTI_ROOT)/flow/config.mk)

$(ECO)/patched_synth.v: $(ECO_STAMPS)/patched_synth
	rm -rf $(ECO)/orfs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(VTI_ROOT)/flow/config.mk WORK_HOME=$(ECO)/orfs \
		NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(ECO_RTL)" $(ECO_ORFS_RESULT) \
		> $(ECO)/patched_synth.log 2>&1 || (tail -40 $(ECO)/patched_synth.log; exit 1)
	cp $(ECO_ORFS_RESULT) $@

eco-synth: $(ECO)/patched_synth.v

# The ECO works on release 1.0's build, which stays where make puts it.
RELEASE := $(VTI_ROOT)/build/vti
ECO_ENV := PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(ECO) RELEASE_BUILD=$(RELEASE) DONT_USE="$(DONT_USE)"
ECO_SINKS := 'u_regs.u_crossing.cross_ack_data*' 'u_agu.cand_valid*'

.PHONY: eco-patch eco-edit eco-route eco-fix eco-clear eco-fill eco-except

# the patch as cells, nets and sinks, from the two netlists
$(ECO_STAMPS)/patched_patch: $(ECO)/patched_synth.v $(RELEASE)/synth.v $(RELEASE)/final.odb stamp-always
	$(call content_stamp,$(ECO)/patched_synth.v $(RELEASE)/synth.v $(RELEASE)/final.v $(VTI_ROOT)/eco/cones.py)

$(ECO)/patch.tcl: $(ECO_STAMPS)/patched_patch
	python3 $(VTI_ROOT)/eco/cones.py $(RELEASE)/synth.v $(ECO)/patched_synth.v $(RELEASE)/final.v $(PLATFORM_DIR)/lef $@ \
		$(ECO)/patch_report.txt $(ECO_SINKS)
	grep -v "^  " $(ECO)/patch_report.txt

# edits, placement, clock and scan hook-up and repair on release 1.0's database
$(ECO_STAMPS)/patched_edit: $(ECO)/patch.tcl $(RELEASE)/final.odb stamp-always
	$(call content_stamp,$(ECO)/patch.tcl $(RELEASE)/final.odb $(RELEASE)/final.spef $(RELEASE)/scan_chains.txt \
		$(VTI_ROOT)/eco/feedback_enable.tcl $(VTI_ROOT)/flow/eco_procs.tcl $(BACKEND_SCRIPTS))

$(ECO)/feedback_enable_edit.odb: $(ECO_STAMPS)/patched_edit
	$(ECO_ENV) $(OPENROAD) $(VTI_ROOT)/eco/feedback_enable.tcl > $(ECO)/feedback_enable.log 2>&1 \
		|| (tail -40 $(ECO)/feedback_enable.log; exit 1)
	grep "^eco:" $(ECO)/feedback_enable.log

# routing of a round: the changed nets against release 1.0's wires held
# (eco/feedback_enable_route.tcl), then a plain router session that repairs
# what the held session could not judge (eco/feedback_enable_repair.tcl).
# Either session that stops at a pin without access point (DRT-1231) lists
# the pin's net, and the next attempt, in a new session, takes its wire off.
# The nets that earlier attempts on this database named are taken off before
# the first held attempt; that list is committed.
# eco_attempts STAGE SCRIPT LOG: the attempts of one session kind
define eco_attempts
	@for attempt in 1 2 3 4 5; do \
		echo "$(1): $(3) attempt $$attempt"; \
		$(ECO_ENV) ECO_STAGE=$(1) ECO_ATTEMPT=$$attempt $(OPENROAD) $(VTI_ROOT)/eco/$(2) \
			> $(ECO)/$(1)_$(3)_$$attempt.log 2>&1 && exit 0; \
		grep -q "stopped at pins without access point" $(ECO)/$(1)_$(3)_$$attempt.log \
			|| { tail -40 $(ECO)/$(1)_$(3)_$$attempt.log; exit 1; }; \
	done; echo "$(1): the $(3) session stopped at pins without access point five times"; exit 1
endef

# Each session's rule reads a content stamp of its inputs, so that it is
# redone when their content changes and not when only their dates do.
ROUTE_SCRIPTS := $(VTI_ROOT)/eco/feedback_enable_route.tcl $(BACKEND_SCRIPTS)
REPAIR_SCRIPTS := $(VTI_ROOT)/eco/feedback_enable_repair.tcl $(BACKEND_SCRIPTS)

$(ECO_STAMPS)/patched_held: $(ECO)/feedback_enable_edit.odb stamp-always
	$(call content_stamp,$(ECO)/feedback_enable_edit.odb $(ECO)/feedback_enable_added.txt \
		$(VTI_ROOT)/eco/feedback_enable_taken_off.txt $(ROUTE_SCRIPTS))

$(ECO)/feedback_enable_held.odb: $(ECO_STAMPS)/patched_held
	cp $(VTI_ROOT)/eco/feedback_enable_taken_off.txt $(ECO)/feedback_enable_taken_off.txt
	$(call eco_attempts,feedback_enable,feedback_enable_route.tcl,route)

$(ECO_STAMPS)/patched_repair: $(ECO)/feedback_enable_held.odb stamp-always
	$(call content_stamp,$(ECO)/feedback_enable_held.odb $(REPAIR_SCRIPTS))

$(ECO)/feedback_enable.odb: $(ECO_STAMPS)/patched_repair
	rm -f $(ECO)/feedback_enable_repair_taken_off.txt
	$(call eco_attempts,feedback_enable,feedback_enable_repair.tcl,repair)

# second round: the changed paths again, on the routed block's extraction
$(ECO_STAMPS)/patched_extract: $(ECO)/feedback_enable.odb stamp-always
	$(call content_stamp,$(ECO)/feedback_enable.odb $(BACKEND_SCRIPTS) $(VTI_ROOT)/flow/extract.tcl)

$(ECO)/feedback_enable.spef: $(ECO_STAMPS)/patched_extract
	$(ECO_ENV) EXTRACT_STAGE=feedback_enable $(OPENROAD) $(VTI_ROOT)/flow/extract.tcl > $(ECO)/feedback_enable_extract.log 2>&1 \
		|| (tail -40 $(ECO)/feedback_enable_extract.log; exit 1)

$(ECO_STAMPS)/patched_fix: $(ECO)/feedback_enable.spef stamp-always
	$(call content_stamp,$(ECO)/feedback_enable.odb $(ECO)/feedback_enable.spef $(ECO)/feedback_enable_added.txt \
		$(VTI_ROOT)/eco/feedback_enable_fix.tcl $(VTI_ROOT)/eco/feedback_enable_procs.tcl $(VTI_ROOT)/flow/eco_procs.tcl $(BACKEND_SCRIPTS))

$(ECO)/feedback_enable_fix_edit.odb: $(ECO_STAMPS)/patched_fix
	$(ECO_ENV) $(OPENROAD) $(VTI_ROOT)/eco/feedback_enable_fix.tcl > $(ECO)/feedback_enable_fix.log 2>&1 \
		|| (tail -40 $(ECO)/feedback_enable_fix.log; exit 1)
	grep "^eco_fix:" $(ECO)/feedback_enable_fix.log

$(ECO_STAMPS)/patched_fix_held: $(ECO)/feedback_enable_fix_edit.odb stamp-always
	$(call content_stamp,$(ECO)/feedback_enable_fix_edit.odb $(ECO)/feedback_enable.odb \
		$(ECO)/feedback_enable_added.txt $(ECO)/feedback_enable_fix_added.txt \
		$(VTI_ROOT)/eco/feedback_enable_fix_taken_off.txt $(ROUTE_SCRIPTS))

$(ECO)/feedback_enable_fix_held.odb: $(ECO_STAMPS)/patched_fix_held
	cp $(VTI_ROOT)/eco/feedback_enable_fix_taken_off.txt $(ECO)/feedback_enable_fix_taken_off.txt
	$(call eco_attempts,feedback_enable_fix,feedback_enable_route.tcl,route)

$(ECO_STAMPS)/patched_fix_repair: $(ECO)/feedback_enable_fix_held.odb stamp-always
	$(call content_stamp,$(ECO)/feedback_enable_fix_held.odb $(REPAIR_SCRIPTS))

$(ECO)/feedback_enable_fix.odb: $(ECO_STAMPS)/patched_fix_repair
	rm -f $(ECO)/feedback_enable_fix_repair_taken_off.txt
	$(call eco_attempts,feedback_enable_fix,feedback_enable_repair.tcl,repair)

# third step: the signal nets that run on the tracks directly beside the
# leaf of release 1.0's worst clock pin lose their wires
# (eco/feedback_enable_clear.tcl) and are routed again in a held session with
# the tracks beside every held clock wire obstructed, then repaired as in the
# rounds; no cell changes
$(ECO_STAMPS)/patched_clear: $(ECO)/feedback_enable_fix.odb stamp-always
	$(call content_stamp,$(ECO)/feedback_enable_fix.odb $(VTI_ROOT)/eco/feedback_enable_clear.tcl $(BACKEND_SCRIPTS))

$(ECO)/feedback_enable_clear_edit.odb: $(ECO_STAMPS)/patched_clear
	$(ECO_ENV) $(OPENROAD) $(VTI_ROOT)/eco/feedback_enable_clear.tcl > $(ECO)/feedback_enable_clear.log 2>&1 \
		|| (tail -40 $(ECO)/feedback_enable_clear.log; exit 1)
	grep "^clear:" $(ECO)/feedback_enable_clear.log

$(ECO_STAMPS)/patched_clear_held: $(ECO)/feedback_enable_clear_edit.odb stamp-always
	$(call content_stamp,$(ECO)/feedback_enable_clear_edit.odb $(ECO)/feedback_enable_added.txt $(ROUTE_SCRIPTS))

$(ECO)/feedback_enable_clear_held.odb: $(ECO_STAMPS)/patched_clear_held
	rm -f $(ECO)/feedback_enable_clear_taken_off.txt
	$(call eco_attempts,feedback_enable_clear,feedback_enable_route.tcl,route)

$(ECO_STAMPS)/patched_clear_repair: $(ECO)/feedback_enable_clear_held.odb stamp-always
	$(call content_stamp,$(ECO)/feedback_enable_clear_held.odb $(REPAIR_SCRIPTS))

$(ECO)/feedback_enable_clear.odb: $(ECO_STAMPS)/patched_clear_repair
	rm -f $(ECO)/feedback_enable_clear_repair_taken_off.txt
	$(call eco_attempts,feedback_enable_clear,feedback_enable_repair.tcl,repair)

# release 1.0's fillers back where no new cell stands, new ones in the gaps
$(ECO_STAMPS)/patched_fill: $(ECO)/feedback_enable_clear.odb stamp-always
	$(call content_stamp,$(ECO)/feedback_enable_clear.odb $(ECO)/feedback_enable_added.txt \
		$(ECO)/feedback_enable_fix_added.txt $(ECO)/feedback_enable_fillers.txt \
		$(VTI_ROOT)/eco/feedback_enable_fill.tcl $(BACKEND_SCRIPTS))

$(ECO)/feedback_enable_fill.odb: $(ECO_STAMPS)/patched_fill
	$(ECO_ENV) $(OPENROAD) $(VTI_ROOT)/eco/feedback_enable_fill.tcl > $(ECO)/feedback_enable_fill.log 2>&1 \
		|| (tail -40 $(ECO)/feedback_enable_fill.log; exit 1)
	grep "^fill:" $(ECO)/feedback_enable_fill.log

eco-patch: $(ECO)/patch.tcl
eco-edit: $(ECO)/feedback_enable_edit.odb
eco-route: $(ECO)/feedback_enable.odb
eco-fix: $(ECO)/feedback_enable_fix.odb
eco-clear: $(ECO)/feedback_enable_clear.odb
eco-fill: $(ECO)/feedback_enable_fill.odb

# The frozen check's exceptions are the cells that the ECO stage added to the
# clock tree and the cells that it removed. This target writes them from the
# stage's lists into the file that the ECO's configuration includes; the
# file is committed, and the frozen check fails if a later build differs.
eco-except: $(ECO)/feedback_enable_edit.odb
	{ echo "# generated by make eco-except from the ECO stage's lists of added registers and removed cells"; \
	  echo "[frozen]"; \
	  echo "except = ["; \
	  grep -E '^(u_|_)' $(ECO)/feedback_enable_added.txt | grep -v '^eco_fe' | sed 's/\\//g; s/.*/  "&",/'; \
	  sed 's/\\//g; s/.*/  "&",/' $(ECO)/feedback_enable_removed.txt; \
	  echo "]"; \
	  echo 'reason = "the ECO adds the feedback enable registers and the gate of the staged copy to the core clock tree, and removes the cells of the old read and candidate cones that drive nothing after the patch; new logic cells are named eco_fe*"'; \
	} > $(VTI_ROOT)/signoff/vti_feedback_enable_except.toml

# release 1.1's final database, GDS, pictures and views
# They are made by release 1.0's own rules with the ECO's build folder in
# place of release 1.0's; the chain order file is copied first, since that
# folder has no tree stage to make it.
ECO_SUB := $(MAKE) --no-print-directory BUILD=$(ECO) FINAL_INPUT=feedback_enable_fill CHECKS=$(ECO)/checks \
	SCAN_CHAINS=$(ECO)/feedback_enable_chains.txt FLOORPLAN_ODB=$(ECO)/final.odb FORMAL_BUILD=$(ECO)/formal

$(ECO)/feedback_enable_chains.txt: $(ECO)/feedback_enable_edit.odb
	cp $(ECO)/scan_chains.txt $@

.PHONY: eco-final eco-checks eco-xprop eco-formal

# The platform's stamp is copied with its date, so that the sub-make reads
# the platform as made and never writes it again while other runs read it.
eco-final: $(ECO)/feedback_enable_fill.odb $(ECO)/feedback_enable_chains.txt
	cp -p $(STAMPS)/platform $(ECO_STAMPS)/platform
	$(ECO_SUB) final gds layout-final

# own checks on release 1.1, each even when one before it fails
ECO_OWN_CHECKS := check-layers check-layers-fails check-straps check-straps-fails scan-shift scan-shift-fails \
	check-slvt check-slvt-fails check-floorplan check-floorplan-fails views check-views-fails

eco-checks: eco-final
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
		$(ECO_SUB) $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory eco-xprop || failed="$$failed eco-xprop"; \
	$(MAKE) --no-print-directory eco-formal || failed="$$failed eco-formal"; \
	if [ -n "$$failed" ]; then echo "release 1.1 own checks failed:$$failed"; exit 1; fi

# control outputs known after reset, on the patched RTL
eco-xprop: $(ECO)/src/.done
	$(CHECK_ENV) DESIGN=eco/design.json $(VTI_ROOT)/scripts/check_xprop.sh $(ECO)/checks/xprop
	$(MAKE) --no-print-directory CHECKS=$(ECO)/checks check-xprop-fails

# the proofs on the patched RTL; their faults are those of release 1.0
eco-formal: $(ECO)/src/.done
	rm -rf $(ECO)/formal_src
	mkdir -p $(ECO)/formal_src/formal
	cp formal/*.sv formal/*.sby $(ECO)/formal_src/formal/
	sed -i 's|^\.\./rtl/|$(ECO)/src/rtl/|' $(ECO)/formal_src/formal/*.sby
	$(MAKE) --no-print-directory -C $(ECO)/formal_src -f $(VTI_ROOT)/formal/formal.mk FORMAL_BUILD=$(ECO)/formal formal-proofs
