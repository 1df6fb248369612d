HIDDEN := $(VTI_ROOT)/build/hidden_cut
HIDDEN_STAMPS := $(HIDDEN)/stamps
HIDDEN_CONFIG := signoff/vti_hidden_cut.toml
HIDDEN_ENV := PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(HIDDEN) RELEASE_BUILD=$(ECO) DONT_USE="$(DONT_USE)"

.PHONY: hidden-cut-survey hidden-cut-query hidden-cut-edit hidden-cut-route hidden-cut hidden-cut-final \
	hidden-cut-checks hidden-cut-clear-fails hidden-cut-drc-rest hidden-cut-drc-rest-fails hidden-cut-closeup \
	hidden-cut-handoff hidden-cut-abstract-read hidden-cut-abstract-read-fails

# Release 1.2 starts from release 1.1's final database, which eco-final
# makes; run hidden-cut-final, or eco-final first.

# cell layout that the abstracts leave out, for every master the block uses
$(HIDDEN_STAMPS)/survey: $(ECO)/final.odb stamp-always
	$(call content_stamp,$(ECO)/final.def $(KLAYOUT_LEFS) $(KLAYOUT_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(PLATFORM_DIR)/KLayout/asap7.lyp $(VTI_ROOT)/scripts/hidden_shapes.py)

$(HIDDEN)/hidden_shapes.tsv: $(HIDDEN_STAMPS)/survey
	python3 $(VTI_ROOT)/scripts/hidden_shapes.py --def $(ECO)/final.def --lef $(KLAYOUT_LEFS) --gds $(KLAYOUT_GDS) \
		--technology $(PLATFORM_DIR)/KLayout/asap7.lyt --properties $(PLATFORM_DIR)/KLayout/asap7.lyp \
		--out $@ > $(HIDDEN)/survey.log 2>&1 || (tail -20 $(HIDDEN)/survey.log; exit 1)
	grep -A3 "^masters with hidden" $(HIDDEN)/survey.log

# router shapes too close to those and to the cells' own V1 cuts
$(HIDDEN_STAMPS)/query: $(HIDDEN)/hidden_shapes.tsv stamp-always
	$(call content_stamp,$(ECO)/final.odb $(HIDDEN)/hidden_shapes.tsv $(VTI_ROOT)/eco/hidden_cut_query.tcl)

$(HIDDEN)/hidden_cut_query.txt: $(HIDDEN_STAMPS)/query
	QUERY_DB=$(ECO)/final.odb QUERY_SHAPES=$(HIDDEN)/hidden_shapes.tsv QUERY_OUT=$@ \
		$(OPENROAD) $(VTI_ROOT)/eco/hidden_cut_query.tcl > $(HIDDEN)/query.log 2>&1 || (tail -20 $(HIDDEN)/query.log; exit 1)
	grep "^query:" $(HIDDEN)/query.log

# obstructions over the listed cell shapes, listed nets' wires off
$(HIDDEN_STAMPS)/edit: $(HIDDEN)/hidden_cut_query.txt stamp-always
	$(call content_stamp,$(ECO)/final.odb $(HIDDEN)/hidden_cut_query.txt $(VTI_ROOT)/eco/hidden_cut.tcl $(BACKEND_SCRIPTS))

$(HIDDEN)/hidden_cut_edit.odb: $(HIDDEN_STAMPS)/edit
	$(HIDDEN_ENV) $(OPENROAD) $(VTI_ROOT)/eco/hidden_cut.tcl > $(HIDDEN)/hidden_cut.log 2>&1 \
		|| (tail -40 $(HIDDEN)/hidden_cut.log; exit 1)
	grep "^hidden_cut:" $(HIDDEN)/hidden_cut.log

# held session of release 1.1's rounds
# hidden_attempts SCRIPT KIND: the attempts of one session kind, as in
# eco_attempts
define hidden_attempts
	@for attempt in 1 2 3 4 5; do \
		echo "hidden_cut: $(2) attempt $$attempt"; \
		$(HIDDEN_ENV) ECO_STAGE=hidden_cut ECO_ATTEMPT=$$attempt $(OPENROAD) $(VTI_ROOT)/eco/$(1) \
			> $(HIDDEN)/hidden_cut_$(2)_$$attempt.log 2>&1 && exit 0; \
		grep -q "stopped at pins without access point" $(HIDDEN)/hidden_cut_$(2)_$$attempt.log \
			|| { tail -40 $(HIDDEN)/hidden_cut_$(2)_$$attempt.log; exit 1; }; \
	done; echo "hidden_cut: the $(2) session stopped at pins without access point five times"; exit 1
endef

# The held session releases the neighbours of the cells that its list of
# added cells names; this stage adds none, so the list is empty.
# Release 1.1's plain repair session is not run. On this stage's held
# database it found the 18 markers that release 1.1's final database already
# shows to a plain router session, each between a tree net with the double
# spacing rule and a supply rail on M2 or M1, and rerouted 22 tree and
# signal nets to clear them, against the goal of two nets rerouted; the
# deck has no such rule and release 1.1's DRC passes with them (run record
# Hidden cut ECO (release 1.2)). Sign-off's routing, DRC and LVS checks
# judge the held session's wires.
$(HIDDEN_STAMPS)/held: $(HIDDEN)/hidden_cut_edit.odb stamp-always
	$(call content_stamp,$(HIDDEN)/hidden_cut_edit.odb $(ROUTE_SCRIPTS))

$(HIDDEN)/hidden_cut_held.odb: $(HIDDEN_STAMPS)/held
	: > $(HIDDEN)/feedback_enable_added.txt
	rm -f $(HIDDEN)/hidden_cut_taken_off.txt
	$(call hidden_attempts,feedback_enable_route.tcl,route)

# obstructions off, and no listed shape left
$(HIDDEN_STAMPS)/open: $(HIDDEN)/hidden_cut_held.odb stamp-always
	$(call content_stamp,$(HIDDEN)/hidden_cut_held.odb $(HIDDEN)/hidden_cut_obstructions.txt $(HIDDEN)/hidden_shapes.tsv $(VTI_ROOT)/eco/hidden_cut_open.tcl \
		$(VTI_ROOT)/eco/hidden_cut_query.tcl $(BACKEND_SCRIPTS))

$(HIDDEN)/hidden_cut_open.odb: $(HIDDEN_STAMPS)/open
	$(HIDDEN_ENV) $(OPENROAD) $(VTI_ROOT)/eco/hidden_cut_open.tcl > $(HIDDEN)/hidden_cut_open.log 2>&1 \
		|| (tail -40 $(HIDDEN)/hidden_cut_open.log; exit 1)
	QUERY_CLEAR=1 QUERY_DB=$@ QUERY_SHAPES=$(HIDDEN)/hidden_shapes.tsv \
		QUERY_OUT=$(HIDDEN)/hidden_cut_query_after.txt $(OPENROAD) $(VTI_ROOT)/eco/hidden_cut_query.tcl \
		> $(HIDDEN)/query_after.log 2>&1 || (rm -f $@; tail -20 $(HIDDEN)/query_after.log; exit 1)
	grep "^query:" $(HIDDEN)/query_after.log

# the same query fails on release 1.1's final database
hidden-cut-clear-fails: $(HIDDEN)/hidden_shapes.tsv
	@if QUERY_CLEAR=1 QUERY_DB=$(ECO)/final.odb QUERY_SHAPES=$(HIDDEN)/hidden_shapes.tsv \
		QUERY_OUT=$(HIDDEN)/clear_fails.txt $(OPENROAD) $(VTI_ROOT)/eco/hidden_cut_query.tcl \
		> $(HIDDEN)/clear_fails.log 2>&1; then \
		echo "hidden-cut-clear-fails: the query passed release 1.1's final database"; exit 1; \
	fi; grep "^\[ERROR\|^Error\|query:" $(HIDDEN)/clear_fails.log | tail -2

hidden-cut-survey: $(HIDDEN)/hidden_shapes.tsv
hidden-cut-query: $(HIDDEN)/hidden_cut_query.txt
hidden-cut-edit: $(HIDDEN)/hidden_cut_edit.odb
hidden-cut-route: $(HIDDEN)/hidden_cut_held.odb
hidden-cut: $(HIDDEN)/hidden_cut_open.odb

# release 1.2's final database, GDS, pictures and views, by release 1.0's
# rules with this stage's build folder, as for release 1.1
HIDDEN_SUB := $(MAKE) --no-print-directory BUILD=$(HIDDEN) FINAL_INPUT=hidden_cut_open CHECKS=$(HIDDEN)/checks \
	SCAN_CHAINS=$(ECO)/feedback_enable_chains.txt FLOORPLAN_ODB=$(HIDDEN)/final.odb FORMAL_BUILD=$(HIDDEN)/formal

hidden-cut-final: eco-final
	$(MAKE) --no-print-directory $(HIDDEN)/hidden_cut_open.odb
	cp -p $(STAMPS)/platform $(HIDDEN_STAMPS)/platform
	$(HIDDEN_SUB) final gds layout-final
	$(MAKE) --no-print-directory hidden-cut-closeup

# close-ups of release 1.1's and release 1.2's GDS at the cell cut of the
# query's first row, with a ruler to the nearest router V1 cut
hidden-cut-closeup: $(HIDDEN)/closeup_1.1.png $(HIDDEN)/closeup_1.2.png

# closeup GDS PNG
define closeup
	set -- $$(awk -F'\t' '!/^#/ { split($$10, box, " "); print (box[1] + box[3]) / 2, (box[2] + box[4]) / 2; exit }' \
		$(HIDDEN)/hidden_cut_query.txt); \
	GDS=$(1) LYP=$(PLATFORM_DIR)/KLayout/asap7.lyp PNG=$(2) X=$$1 Y=$$2 HALF=0.4 \
		klayout -zz -r $(VTI_ROOT)/eco/hidden_cut_closeup.py
endef

$(HIDDEN)/closeup_1.1.png: $(ECO)/final.gds $(HIDDEN)/hidden_cut_query.txt $(VTI_ROOT)/eco/hidden_cut_closeup.py
	$(call closeup,$<,$@)

$(HIDDEN)/closeup_1.2.png: $(HIDDEN)/final.gds $(HIDDEN)/hidden_cut_query.txt $(VTI_ROOT)/eco/hidden_cut_closeup.py
	$(call closeup,$<,$@)

# own checks on release 1.2's database, each even when one before it fails
# The RTL is release 1.1's, so its four-state simulation and proofs are
# those of eco-checks.
HIDDEN_OWN_CHECKS := check-layers check-layers-fails check-straps check-straps-fails scan-shift scan-shift-fails \
	check-slvt check-slvt-fails check-floorplan check-floorplan-fails views check-views-fails

hidden-cut-checks: hidden-cut-final
	@failed=""; \
	for check in $(HIDDEN_OWN_CHECKS); do \
		$(HIDDEN_SUB) $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory hidden-cut-clear-fails || failed="$$failed hidden-cut-clear-fails"; \
	$(MAKE) --no-print-directory hidden-cut-drc-rest || failed="$$failed hidden-cut-drc-rest"; \
	$(MAKE) --no-print-directory hidden-cut-drc-rest-fails || failed="$$failed hidden-cut-drc-rest-fails"; \
	for check in hidden-cut-handoff hidden-cut-abstract-read hidden-cut-abstract-read-fails; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.2 own checks failed:$$failed"; exit 1; fi

# The windows of the die that sign-off's DRC draws on release 1.2 did not
# reach (eco/hidden_cut_drc_rest.txt) get the flow's KLayout deck here, one
# window at a time with the shapes that touch it (and, for the latch-up
# rule's 30 um reach, a second run with the front-end layers round the
# windows where it flagged devices); markers of the rules that
# sign-off's draws list as a stock block's (eco/drc_stock_rules.txt) are
# counted and not judged, any other fails. This stands in for those windows
# only, as the pending list says; sign-off's drc check is the DRC sign-off.
DRC_REST_JOBS ?= 4
# drc_rest GDS WINDOWS OUT
define drc_rest
	rm -rf $(3) && mkdir -p $(3)
	python3 $(VTI_ROOT)/scripts/drc_rest.py clip $(1) $(2) $(3) > $(3)/clip.log
	cp $(PLATFORM_DIR)/drc/asap7.lydrc $(3)/deck.lydrc
	grep -v '^#' $(2) | xargs -P $(DRC_REST_JOBS) -L 1 sh -c 'cd $(3) && klayout -b -r deck.lydrc \
		-rd in_gds=window_$$0_$$1.gds -rd report_file=window_$$0_$$1.lyrdb > window_$$0_$$1.log 2>&1'
	python3 $(VTI_ROOT)/scripts/drc_rest.py wide $(1) $(2) $(3) > $(3)/wide.log
	grep -v '^#' $(3)/wide.txt | xargs -r -P $(DRC_REST_JOBS) -L 1 sh -c 'cd $(3) && klayout -b -r deck.lydrc \
		-rd in_gds=window_$$0_$$1_wide.gds -rd report_file=window_$$0_$$1_wide.lyrdb > window_$$0_$$1_wide.log 2>&1'
	python3 $(VTI_ROOT)/scripts/drc_rest.py judge $(2) $(VTI_ROOT)/eco/drc_stock_rules.txt $(3)
endef

hidden-cut-drc-rest: $(HIDDEN)/final.gds
	$(call drc_rest,$<,$(VTI_ROOT)/eco/hidden_cut_drc_rest.txt,$(HIDDEN)/drc_rest)

# the same on release 1.1's window with the V1.S.2 marker must fail
hidden-cut-drc-rest-fails: $(ECO)/final.gds
	echo "12 6" > $(HIDDEN)/drc_rest_fails.txt
	@if $(MAKE) --no-print-directory drc-rest-run DRC_REST_GDS=$< \
		DRC_REST_WINDOWS=$(HIDDEN)/drc_rest_fails.txt DRC_REST_OUT=$(HIDDEN)/drc_rest_fails > $(HIDDEN)/drc_rest_fails.log 2>&1; then \
		echo "hidden-cut-drc-rest-fails: release 1.1's window 12 6 passed"; exit 1; \
	fi; grep "judged rule V1.S.2" $(HIDDEN)/drc_rest_fails.log \
		|| { tail -5 $(HIDDEN)/drc_rest_fails.log; echo "hidden-cut-drc-rest-fails: failed, but not on V1.S.2"; exit 1; }

.PHONY: drc-rest-run
drc-rest-run:
	$(call drc_rest,$(DRC_REST_GDS),$(DRC_REST_WINDOWS),$(DRC_REST_OUT))

# release 1.2's hand-off
# The views are release 1.0's rules' (build/hidden_cut/views/), and the
# hand-off set links them but for the abstract, whose pins are opened to the
# router's wide-metal spacing (physical design notes, section Metal-only ECO
# of release 1.2).
HANDOFF := $(HIDDEN)/handoff
HANDOFF_VIEWS := vti.gds vti.odb vti.v vti_SS.lib vti_TT.lib vti_FF.lib vti_SS.spef vti_TT.spef vti_FF.spef \
	vti_func.sdc vti_shift.sdc

$(HIDDEN_STAMPS)/abstract: $(HIDDEN)/final.odb stamp-always
	$(call content_stamp,$(HIDDEN)/final.odb $(HIDDEN)/views/vti.lef $(VTI_ROOT)/eco/hidden_cut_abstract.tcl)

$(HANDOFF)/vti.lef: $(HIDDEN_STAMPS)/abstract
	mkdir -p $(HANDOFF)
	FINAL=$(HIDDEN)/final.odb FLOW_LEF=$(HIDDEN)/views/vti.lef LEF=$@.part \
		$(OPENROAD) $(VTI_ROOT)/eco/hidden_cut_abstract.tcl > $(HIDDEN)/handoff_abstract.log 2>&1 \
		|| (tail -20 $(HIDDEN)/handoff_abstract.log; exit 1)
	grep "^abstract:" $(HIDDEN)/handoff_abstract.log
	mv $@.part $@

hidden-cut-handoff: hidden-cut-final
	$(HIDDEN_SUB) views
	$(MAKE) --no-print-directory $(HANDOFF)/vti.lef
	cd $(HANDOFF) && for view in $(HANDOFF_VIEWS); do ln -f ../views/$$view $$view; done
	PLATFORM_DIR=$(PLATFORM_DIR) python3 $(VTI_ROOT)/scripts/check_views.py $(HANDOFF)

# the abstract read by a chip-level session: the block and a stand-in of the
# texture filter in its notch, every signal pin routed from the die's edge or
# the filter, and the chip's M7 straps on the supply stripes
# abstract_read ABSTRACT OUT
define abstract_read
	rm -rf $(2) && mkdir -p $(2)
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(VTI_ROOT)/tests/cases/abstract_chip_top.v THREADS=2 ABSTRACT=$(1) OUT=$(2) \
		$(OPENROAD) $(VTI_ROOT)/scripts/abstract_chip_read.tcl > $(2)/abstract_read.log 2>&1; status=$$?; \
		grep "^abstract read\|^FAIL\|ERROR" $(2)/abstract_read.log; \
		[ $$status -eq 0 ] && grep -q "^abstract read: passed" $(2)/abstract_read.log
endef

hidden-cut-abstract-read: $(HANDOFF)/vti.lef
	$(call abstract_read,$<,$(HIDDEN)/abstract_read)

# the same must refuse a copy of the abstract whose M4 obstruction covers qi_u[0]
hidden-cut-abstract-read-fails: $(HANDOFF)/vti.lef
	rm -rf $(HIDDEN)/abstract_read_fails && mkdir -p $(HIDDEN)/abstract_read_fails
	awk '/^  PIN qi_u\[0\]$$/ { pin = 1 } \
		pin && $$1 == "RECT" { x1 = $$2 - 0.024; if (x1 < 0) x1 = 0; y1 = $$3 - 0.024; x2 = $$4 + 0.024; y2 = $$5 + 0.024; pin = 0 } \
		{ print } \
		$$1 == "OBS" { obs = 1 } \
		obs && $$1 == "LAYER" && $$2 == "M4" && x2 > 0 { printf "      RECT %.3f %.3f %.3f %.3f ;\n", x1, y1, x2, y2 }' \
		$< > $(HIDDEN)/abstract_read_fails/vti_covered.lef
	@if $(MAKE) --no-print-directory abstract-read ABSTRACT=$(HIDDEN)/abstract_read_fails/vti_covered.lef \
		ABSTRACT_OUT=$(HIDDEN)/abstract_read_fails/run > $(HIDDEN)/abstract_read_fails.log 2>&1; then \
		echo "hidden-cut-abstract-read-fails: the covered pin passed"; exit 1; \
	fi; grep "^FAIL" $(HIDDEN)/abstract_read_fails.log; \
	if [ $$(grep -c "^FAIL" $(HIDDEN)/abstract_read_fails.log) -ne 1 ] \
		|| ! grep -q "^FAIL abstract read: pin qi_u\[0\] is covered by the obstruction on M4" $(HIDDEN)/abstract_read_fails.log; then \
		echo "hidden-cut-abstract-read-fails: failed, but not on the covered pin alone"; exit 1; \
	fi

# any abstract, for example a former release's: make abstract-read ABSTRACT=... ABSTRACT_OUT=...
.PHONY: abstract-read
abstract-read:
	$(call abstract_read,$(ABSTRACT),$(ABSTRACT_OUT))
