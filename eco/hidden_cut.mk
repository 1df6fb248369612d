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
# Release 1.3's rules (eco/pin_metal.mk) run the hand-off and chip-level
# rules below in a make of their own, with HIDDEN set to their build folder
# and HIDDEN_FINAL_INPUT to their stage.
HIDDEN_FINAL_INPUT := hidden_cut_open
HIDDEN_SUB := $(MAKE) --no-print-directory BUILD=$(HIDDEN) FINAL_INPUT=$(HIDDEN_FINAL_INPUT) CHECKS=$(HIDDEN)/checks \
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
	for check in hidden-cut-handoff hidden-cut-abstract-read hidden-cut-abstract-read-fails hidden-cut-abstract-drc \
		hidden-cut-abstract-drc-fails hidden-cut-abstract-connect-fails; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.2 own checks failed:$$failed"; exit 1; fi

# The stand-in for windows that sign-off's draws did not reach. Since the
# draws of screened seeds reached the last of them, eco/hidden_cut_drc_rest.txt
# lists none, this target fails on the empty list, and it is no longer among
# the own checks; it serves again if a list of windows is written.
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
	$(MAKE) --no-print-directory handoff-set

# the hand-off set of the release in $(HIDDEN), once its final database is built
.PHONY: handoff-set
handoff-set:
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
# chip-level DRC and connectivity of release 1.2's hand-off abstract
# The chip that hidden-cut-abstract-read routed is merged with the block's
# GDS under u_vti, and the flow's KLayout deck runs on windows of about 10 um
# across the block's boundary, at every pin and at the supply stripes' ends
# and middles. Each window runs once more without the chip's shapes, so that
# a marker can be told from the block's own; markers of the stock rules
# (eco/drc_stock_rules.txt) are counted and not judged, any other fails.
# The same windows carry the connectivity check: the chip's wire of every
# signal pin and the chip's strap on every supply stripe must touch the
# block's drawn metal, since the block's GDS draws its ports on the pin
# datatype only. The filter stand-in has no layout and is merged empty.
ABSTRACT_ROUTED := $(HIDDEN)/abstract_read/routed.odb
ABSTRACT_DRC := $(HIDDEN)/abstract_drc
ABSTRACT_DRC_FAILS := $(HIDDEN)/abstract_drc_fails
ABSTRACT_CONNECT_FAILS := $(HIDDEN)/abstract_connect_fails
ABSTRACT_DRC_JOBS ?= 4
ABSTRACT_DRC_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(HANDOFF)/vti.lef \
	$(HIDDEN)/abstract_read/texture_filter_stand_in.lef
ABSTRACT_DRC_SCRIPT := python3 $(VTI_ROOT)/scripts/abstract_merge_drc.py
ABSTRACT_DRC_INPUTS = --def $(1) --gds $(HIDDEN)/final.gds --lef $(ABSTRACT_DRC_LEFS) \
	--technology $(PLATFORM_DIR)/KLayout/asap7.lyt --pins $(3)/pins.txt --windows $(2) --out $(3)

.PHONY: hidden-cut-abstract-drc hidden-cut-abstract-drc-fails hidden-cut-abstract-connect-fails abstract-drc-run

# hidden-cut-abstract-read routes the chip; these rules never do
$(ABSTRACT_ROUTED):
	@echo "$@ is missing: run hidden-cut-abstract-read first"; exit 1

# abstract_drc_chip ROUTED OUT: the chip's DEF and the block's pins, their
# nets and the stripes
define abstract_drc_chip
	@[ $(1) -nt $(HANDOFF)/vti.lef ] || (echo "$(1) is older than $(HANDOFF)/vti.lef: run hidden-cut-abstract-read"; exit 1)
	rm -rf $(2) && mkdir -p $(2)
	ROUTED=$(1) OUT=$(2) $(OPENROAD) $(VTI_ROOT)/scripts/abstract_merge_drc.tcl > $(2)/chip.log 2>&1 \
		|| (tail -20 $(2)/chip.log; exit 1)
	grep "^abstract drc:\|^FAIL" $(2)/chip.log
	$(ABSTRACT_DRC_SCRIPT) windows $(2)/pins.txt > $(2)/windows.txt
endef

# abstract_drc_clip DEF WINDOWS OUT
define abstract_drc_clip
	$(ABSTRACT_DRC_SCRIPT) clip $(ABSTRACT_DRC_INPUTS) > $(3)/clip.log 2>&1 || (tail -5 $(3)/clip.log; exit 1)
	grep "^abstract drc:" $(3)/clip.log
endef

# abstract_connect DEF WINDOWS OUT REPORT [--part]
# Pins of qi_lod[0..3] are left unconnected inside the block and are listed
# in tests/cases/abstract_unconnected_pins.txt; any other pin without block
# metal fails.
define abstract_connect
	$(ABSTRACT_DRC_SCRIPT) connect --def $(1) --lef $(ABSTRACT_DRC_LEFS) --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--pins $(3)/pins.txt --windows $(2) --allow $(VTI_ROOT)/tests/cases/abstract_unconnected_pins.txt \
		--out $(3) --report $(4).txt $(5) > $(4).log 2>&1
endef

# abstract_drc_deck RUNS OUT
# The deck asks for 8 threads; each run gets one, so that the jobs share the
# cores. A run's exit status goes to a file, and judge fails a window whose
# run has none or a bad one.
define abstract_drc_deck
	xargs -r -P $(ABSTRACT_DRC_JOBS) -L 1 sh -c 'cd $(2) && klayout -b -r deck.lydrc -rd in_gds=$$0.gds \
		-rd report_file=$$0.lyrdb > $$0.log 2>&1; echo $$? > $$0.status' < $(1)
endef

# abstract_drc DEF WINDOWS OUT, with OUT clipped
define abstract_drc
	sed 's/^threads([0-9]*)/threads(1)/' $(PLATFORM_DIR)/drc/asap7.lydrc > $(3)/deck.lydrc
	grep -q '^threads(1)' $(3)/deck.lydrc
	$(call abstract_drc_deck,$(3)/runs.txt,$(3))
	$(ABSTRACT_DRC_SCRIPT) wide $(ABSTRACT_DRC_INPUTS) > $(3)/wide.log 2>&1 || (tail -5 $(3)/wide.log; exit 1)
	$(call abstract_drc_deck,$(3)/wide_runs.txt,$(3))
	$(ABSTRACT_DRC_SCRIPT) judge --windows $(2) --stock $(VTI_ROOT)/eco/drc_stock_rules.txt --out $(3)
endef

# The connectivity step runs first and its verdict waits for the deck, so
# that one run reports both.
hidden-cut-abstract-drc: $(ABSTRACT_ROUTED) $(HIDDEN)/final.gds
	$(call abstract_drc_chip,$<,$(ABSTRACT_DRC))
	$(call abstract_drc_clip,$(ABSTRACT_DRC)/chip.def,$(ABSTRACT_DRC)/windows.txt,$(ABSTRACT_DRC))
	$(call abstract_connect,$(ABSTRACT_DRC)/chip.def,$(ABSTRACT_DRC)/windows.txt,$(ABSTRACT_DRC),$(ABSTRACT_DRC)/connect); \
		echo $$? > $(ABSTRACT_DRC)/connect.status
	grep -v "^Warning\|^open \|^short " $(ABSTRACT_DRC)/connect.log; grep -m 8 "^open \|^short " $(ABSTRACT_DRC)/connect.log || true
	$(call abstract_drc,$(ABSTRACT_DRC)/chip.def,$(ABSTRACT_DRC)/windows.txt,$(ABSTRACT_DRC))
	@[ "$$(cat $(ABSTRACT_DRC)/connect.status)" = 0 ] && grep -q "^abstract connect: passed" $(ABSTRACT_DRC)/connect.log \
		|| (echo "hidden-cut-abstract-drc: the connectivity check failed (abstract_drc/connect.txt)"; exit 1)

# the same must refuse a copy of the chip's DEF with one more M4 wire on
# qi_u[0]'s net, in the pin's opening and 16 nm from the block's wire of
# qi_u[1] above it, on the one window that holds it
hidden-cut-abstract-drc-fails: $(ABSTRACT_ROUTED) $(HIDDEN)/final.gds
	$(call abstract_drc_chip,$<,$(ABSTRACT_DRC_FAILS))
	awk 'FNR == NR { if ($$1 == "pin" && $$2 == "qi_u[0]") { x1 = $$4 + 0.02; x2 = $$4 + 0.32; y = $$7 + 0.044 } next } \
		/^NETS / { nets = 1 } \
		nets && /^    - qi_u\[0\] \(/ { net = 1 } \
		net && / ;$$/ { sub(/ ;$$/, ""); print; printf "      NEW M4 ( %d %d 0 ) ( %d * 0 ) ;\n", x1 * 1000 + 0.5, y * 1000 + 0.5, x2 * 1000 + 0.5; net = 0; next } \
		{ print }' $(ABSTRACT_DRC_FAILS)/pins.txt $(ABSTRACT_DRC_FAILS)/chip.def > $(ABSTRACT_DRC_FAILS)/chip_extra.def
	! cmp -s $(ABSTRACT_DRC_FAILS)/chip.def $(ABSTRACT_DRC_FAILS)/chip_extra.def
	awk 'FNR == NR { if ($$1 == "pin" && $$2 == "qi_u[0]") { x = $$4 + 0.17; y = $$7 + 0.044 } next } \
		!/^#/ && $$2 <= x && x < $$4 && $$3 <= y && y < $$5 { print; exit }' \
		$(ABSTRACT_DRC_FAILS)/pins.txt $(ABSTRACT_DRC_FAILS)/windows.txt > $(ABSTRACT_DRC_FAILS)/windows_extra.txt
	@if $(MAKE) --no-print-directory abstract-drc-run ABSTRACT_DRC_DEF=$(ABSTRACT_DRC_FAILS)/chip_extra.def \
		ABSTRACT_DRC_WINDOWS=$(ABSTRACT_DRC_FAILS)/windows_extra.txt ABSTRACT_DRC_OUT=$(ABSTRACT_DRC_FAILS) \
		> $(HIDDEN)/abstract_drc_fails.log 2>&1; then \
		echo "hidden-cut-abstract-drc-fails: the extra wire passed"; exit 1; \
	fi; grep "^FAIL\|^    judged rule\|^      at " $(HIDDEN)/abstract_drc_fails.log; \
	if [ $$(grep -c "^    judged rule" $(HIDDEN)/abstract_drc_fails.log) -ne 1 ] \
		|| ! grep -q "^    judged rule M4.S.1: .*, [1-9][0-9]* not in the block's own run" $(HIDDEN)/abstract_drc_fails.log; then \
		echo "hidden-cut-abstract-drc-fails: failed, but not on the extra wire's M4.S.1 alone"; exit 1; \
	fi

abstract-drc-run:
	$(call abstract_drc_clip,$(ABSTRACT_DRC_DEF),$(ABSTRACT_DRC_WINDOWS),$(ABSTRACT_DRC_OUT))
	$(call abstract_drc,$(ABSTRACT_DRC_DEF),$(ABSTRACT_DRC_WINDOWS),$(ABSTRACT_DRC_OUT))

# the connectivity check must refuse a copy of the chip's DEF whose M5 wire
# to fb_valid on the south edge ends 60 nm short, on the one window that
# holds the pin, where the chip's own DEF passes
hidden-cut-abstract-connect-fails: $(ABSTRACT_ROUTED) $(HIDDEN)/final.gds
	$(call abstract_drc_chip,$<,$(ABSTRACT_CONNECT_FAILS))
	awk 'FNR == NR { if ($$1 == "pin" && $$2 == "fb_valid") { x1 = $$4 * 1000; y1 = $$5 * 1000; x2 = $$6 * 1000; y2 = $$7 * 1000 } next } \
		/^NETS / { nets = 1 } \
		nets && $$1 == "-" { net = ($$2 == "fb_valid") } \
		net && $$2 == "ROUTED" && $$3 == "M5" && $$4 == "(" && $$10 == "*" && $$5 >= x1 && $$5 <= x2 \
			&& $$11 >= y1 && $$11 <= y2 && $$6 < $$11 { $$11 -= 60 } \
		{ print }' $(ABSTRACT_CONNECT_FAILS)/pins.txt $(ABSTRACT_CONNECT_FAILS)/chip.def > $(ABSTRACT_CONNECT_FAILS)/chip_short.def
	@[ $$(diff $(ABSTRACT_CONNECT_FAILS)/chip.def $(ABSTRACT_CONNECT_FAILS)/chip_short.def | grep -c "^>") -eq 1 ] \
		|| (echo "hidden-cut-abstract-connect-fails: no one M5 wire of fb_valid ends in its pin from the south"; exit 1)
	diff $(ABSTRACT_CONNECT_FAILS)/chip.def $(ABSTRACT_CONNECT_FAILS)/chip_short.def | grep "^[<>]"
	awk 'FNR == NR { if ($$1 == "pin" && $$2 == "fb_valid") { x1 = $$4; y1 = $$5; x2 = $$6; y2 = $$7 } next } \
		!/^#/ && $$2 + 0.5 <= x1 && x2 <= $$4 - 0.5 && $$3 + 0.5 <= y1 && y2 <= $$5 - 0.5 { print; exit }' \
		$(ABSTRACT_CONNECT_FAILS)/pins.txt $(ABSTRACT_CONNECT_FAILS)/windows.txt > $(ABSTRACT_CONNECT_FAILS)/windows_extra.txt
	test -s $(ABSTRACT_CONNECT_FAILS)/windows_extra.txt
	$(call abstract_drc_clip,$(ABSTRACT_CONNECT_FAILS)/chip.def,$(ABSTRACT_CONNECT_FAILS)/windows_extra.txt,$(ABSTRACT_CONNECT_FAILS))
	$(call abstract_connect,$(ABSTRACT_CONNECT_FAILS)/chip.def,$(ABSTRACT_CONNECT_FAILS)/windows_extra.txt,$(ABSTRACT_CONNECT_FAILS),$(ABSTRACT_CONNECT_FAILS)/connect,--part) \
		|| (grep -v "^Warning" $(ABSTRACT_CONNECT_FAILS)/connect.log; echo "hidden-cut-abstract-connect-fails: the chip's own DEF fails on this window"; exit 1)
	grep "^abstract connect:" $(ABSTRACT_CONNECT_FAILS)/connect.log
	@if $(call abstract_connect,$(ABSTRACT_CONNECT_FAILS)/chip_short.def,$(ABSTRACT_CONNECT_FAILS)/windows_extra.txt,$(ABSTRACT_CONNECT_FAILS),$(ABSTRACT_CONNECT_FAILS)/connect_short,--part); then \
		echo "hidden-cut-abstract-connect-fails: the short wire passed"; exit 1; \
	fi; grep "^open \|^short \|^FAIL\|^no block metal" $(ABSTRACT_CONNECT_FAILS)/connect_short.log; \
	if [ $$(grep -c "^open \|^short " $(ABSTRACT_CONNECT_FAILS)/connect_short.log) -ne 1 ] \
		|| ! grep -q "^open pin fb_valid at .*: gap [0-9.]* um$$" $(ABSTRACT_CONNECT_FAILS)/connect_short.log \
		|| [ $$(grep -c "^FAIL" $(ABSTRACT_CONNECT_FAILS)/connect_short.log) -ne 1 ] \
		|| ! grep -q "^FAIL abstract connect: open pins 1$$" $(ABSTRACT_CONNECT_FAILS)/connect_short.log; then \
		echo "hidden-cut-abstract-connect-fails: failed, but not on fb_valid alone"; exit 1; \
	fi
