Hidden cut ECO (release 1.2)
============================

Release 1.2 is a metal-only ECO on release 1.1's final database. It removes
the DRC marker V1.S.2 at (121.23, 67.33) that releases 1.0 and 1.1 carry
and that their recorded runs did not draw, together with every other router
shape of the same kind, and its DRC draws cover every window of the die.
Release 1.0's and release 1.1's RTL, patch and scripts are unchanged. The
stage is ``make hidden-cut`` (``eco/hidden_cut.mk``), its sign-off
configuration ``signoff/vti_hidden_cut.toml``.

Survey of the cell abstracts
----------------------------

The marker was first read as a V1 cut inside the layout of
``ICGx8DC_ASAP7_75t_L`` that the cell's LEF abstract does not show. The
survey (``scripts/hidden_shapes.py``) compares, for every master that
release 1.1's final DEF uses, the kit's GDS with the LEF abstract on M1 and
every layer above it. It checks that each master's LEF origin and size match
its GDS boundary, and it fails on a master that is in neither input or on a
LEF line that it cannot read.

::

   masters used: 207
   masters surveyed: 204
   masters without gds cell: 3 (fakeram7_128x64 fakeram7_256x34 fakeram7_64x28)
   masters with hidden shapes: 0
   layers with gds shapes: M1 V1 M2

No master has a shape that its pins and obstructions do not cover. The cut
beside the marker is one of the cell's 19 V1 cuts, and the abstract shows it
as a port of the CLK pin, on the same net as the router's
via (``clknet_leaf_635_core_clk``). Placed (orientation FS at 118.908,
67.23), the cut stands at (121.240, 67.338) to (121.258, 67.356) and the
router's via cut at (121.212, 67.302) to (121.230, 67.320), 10 nm apart
across and 18 nm along, 20.6 nm corner to corner. The technology LEF gives
V1 one cut spacing of 18 nm, which the router met. The deck asks for 23 nm
corner to corner between two cuts with M2 end caps (V1.S.2), 27 nm where one
has none (V1.S.4) and 30 nm where neither has (V1.S.3). The class is
therefore router vias placed too close to cell cuts that the abstracts do
show, by a rule that the technology LEF leaves out.

Query
-----

``eco/hidden_cut_query.tcl`` lists every router shape of release 1.1's final
database that stands closer than the layer's largest spacing to a shape of
the survey (none), and every router V1 cut that stands closer than 18 nm to
a cell's V1 cut, or corner to corner, with no common projection, closer than
23 nm. On release 1.1's final database it lists one shape:

::

   clknet_leaf_635_core_clk  wire  V1  121.212 67.302 121.230 67.320  20.6  V1.S.2
     u_cq.g_slot\[7\].u_payload_gate.u_icg_26  ICGx8DC_ASAP7_75t_L  shown  121.240 67.338 121.258 67.356

It reads 368,442 cut shapes of 114 masters in 26,297 instances. Of the
router's V1 cuts within 30 nm of a cell cut, 144 beside SDFHx1 cells and 5
beside ICGx8DC cells share a projection at exactly 18 nm (V1.S.1 allows it),
11 beside ICGx4 cells touch one corner's projection at 18 nm, and 4,443
stand 23 to 27 nm away, where V1.S.4 applies. The draws of releases 1.0 and
1.1 found none of these, and V1.S.4 markers inside the cells are counted as a
stock block's (51,406 stock markers in a draw). A one-off check of release
1.1's final DEF with a short script, not committed, found no pair of router
V1 cuts and no router cut beside a cut of the supply grid's via arrays
within those distances (297,569 router cuts, 3,295,771 grid cuts). The
query takes about 9 minutes.

The stage
---------

``eco/hidden_cut.tcl`` reads release 1.1's final database and puts a routing
obstruction on V1 over the listed cut, grown by 5 nm, so that the router,
which keeps 18 nm from an obstruction, stands at least 23 nm from the cut.
The floorplan's 31 obstructions over the notch of the L stay, and the
stage's own are listed for the last step. The listed net loses its wire
inside ``global_route -start_incremental`` and ``-end_incremental``, and
release 1.1's held session (``eco/feedback_enable_route.tcl``, stage
``hidden_cut``) routes it with every other net held as special wiring and
the tracks beside held clock wires obstructed. The list of added cells,
whose neighbours that session releases, is empty for this stage.
``eco/hidden_cut_open.tcl`` takes the stage's obstruction off, and the query
runs again on that database and fails the step if any routed shape is still
listed. Fill and filler stay as they are, and release 1.0's rules make the
final database, GDS and views from it.

::

   hidden_cut: 1 obstructions over cell shapes of 1 instances
   hidden_cut: 1 nets to route again
   hidden_cut: attempt 1 holds 98555 nets (2409868 shapes) and routes 61
   hidden_cut: attempt 1 left 0 markers for the repair session
   hidden_cut_open: 1 obstructions removed, 31 of the floorplan kept
   query: 0 router shapes within range, on 0 nets (0 routed, 0 special)

The other 60 nets that the session routes have no wire in release 1.1's
final database either. The final DEF differs from release 1.1's in the
wiring of ``clknet_leaf_635_core_clk`` alone (a comparison of every net's
routing statements of the two files).

The close-ups below are 0.8 um squares of release 1.1's and release 1.2's
GDS round the clock gate's V1 cut (M1 blue, M2 red, M3 green, V1 and V2
solid), drawn by ``make hidden-cut-closeup`` (``eco/hidden_cut_closeup.py``)
from the recorded build. The ruler runs from the cell's cut to the nearest
V1 cut that is not part of a cell's layout: 20.6 nm in release 1.1, where the
leaf came down to the pin's M1 through a V1 of its own beside the cell's cut
(its final DEF: M2 from x 121.221 to 121.293 um at y 67.311 um, VIA12 at
121.221). In release 1.2 the leaf comes down on M3 at x 121.185 um and lands
on the pin's M2 bar with a VIA23 at y 67.347 um, so it has no V1 there, and
the nearest V1 outside the cells' layout is a cut of the supply rail's via
row 99.0 nm below.

.. image:: layout_closeup_1.1.png
   :width: 45%

.. image:: layout_closeup_1.2.png
   :width: 45%

Repair session left out
~~~~~~~~~~~~~~~~~~~~~~~

The first run of the stage (development build, 04:43 to 05:13 UTC) followed
release 1.1's rounds with a plain router session on the held database
(``eco/feedback_enable_repair.tcl``). It found 18 markers after its first
pass and rerouted 23 nets to clear them, the listed one and 22 more, among
them the core clock's root ``clknet_0_core_clk``, ``core_clk_regs``,
``ring_clk_regs``, five trunk nets and three delay nets of the tree. The
same kind of session on release 1.1's final database alone, stopped after
its first pass, lists 18 markers on the same nets:

::

   violation type: Metal Spacing
        srcs: net:VDD net:clknet_1_0_0_core_clk
        bbox = (81.1660, 106.1190) - (81.2030, 106.1460) on Layer M2
   violation type: Metal Spacing
        srcs: net:VSS net:clknet_1_1_0_core_clk
        bbox = (138.0820, 93.9690) - (138.1190, 93.9960) on Layer M2

Each is between a supply rail on M2 (one on M1) and a net of the clock
tree that carries the tree builder's double spacing rule (``CTS_NDR_0`` to
``CTS_NDR_2``). The deck has no such rule, and release 1.1's DRC and routing
checks pass with them. The repair session of release 1.1's third routing
step rerouted the same nets, which is how hold at FF rose there (run record
Feedback enable ECO (release 1.1)). With a goal of two nets rerouted, the
stage leaves the repair session out and lets sign-off's routing, DRC and LVS
checks judge the held session's wires.

Sign-off of the stage
---------------------

``signoff run signoff/vti_hidden_cut.toml`` on the stage's development build
(05:47 to 06:54 UTC, 8 threads, without ``--record``) passed all 29 checks
that ran, and failed only the record check, which has no row for the new
configuration until a run with ``--record`` writes one
(``runs/signoff_development_1.2.txt``). Every goal passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.1
     - Release 1.2 (development build)
   * - cells added, removed, moved, resized
     - at most 0 each
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 2
     - 
     - 1
   * - clock pin slew at TT
     - at most 57.281 ps
     - 54.587 ps
     - 54.583 ps, the same pin (``u_cq.g_slot[6].entry_high[55]``)
   * - hold at FF
     - at least +4.41 ps
     - +5.32 ps
     - +5.32 ps, the same path
   * - setup at SS
     - none set
     - +11.598 ps
     - +11.598 ps, the same path
   * - port register skew at SS
     - limit 47.2 ps
     - 29.8 ps
     - 28.8 ps, the same register (``u_cq.g_slot[21].entry_high[33]``), behind the rerouted leaf's gate of slot 21
   * - wire length
     - 
     - 964,325.8 um
     - 964,326.1 um
   * - router markers, DRC (default draw), LVS
     - none beyond a stock block's
     - none, clean, clean
     - none, clean, clean

The frozen check (ports, pins, pin order, outline, netlist, placement, base
layers and the clock tree, from release 1.1's final database) counted no
change. Power (147.33 mW), static drop (1.39% and 1.11%), mutants,
coverage and the bench are release 1.1's.

The rerouted clock leaf's pins, read with ``eco/hidden_cut_clock.tcl`` on
each release's final database with sign-off's parasitics of that database,
one corner a session (late arrival at SS and TT, early at FF):

.. list-table::
   :header-rows: 1

   * - Pin of ``clknet_leaf_635_core_clk``
     - Slew at TT (ps)
     - Arrival at TT (ps)
     - Arrival at SS (ps)
     - Early arrival at FF (ps)
   * - ``clkbuf_leaf_635_core_clk/Y`` (driver)
     - 30.955 to 30.943
     - 245.192 to 245.092
     - 326.134 to 326.015
     - 173.217 to 173.158
   * - ``clkload421/A``
     - 31.901 to 32.162
     - 248.392 to 248.663
     - 329.204 to 329.450
     - 175.521 to 175.723
   * - ``u_cq.g_slot[7].u_payload_gate.u_icg_26/CLK``
     - 39.155 to 39.544
     - 253.732 to 253.836
     - 334.652 to 334.740
     - 179.113 to 179.209
   * - ``u_cq.g_slot[2].u_payload_gate.u_icg_30/CLK``
     - 41.221 to 41.192
     - 254.878 to 254.748
     - 335.752 to 335.609
     - 179.913 to 179.840
   * - ``u_cq.g_slot[16].u_payload_gate.u_icg_30/CLK``
     - 40.860 to 41.839
     - 254.680 to 255.094
     - 335.560 to 335.925
     - 179.754 to 180.059
   * - ``u_cq.g_slot[21].u_payload_gate.u_icg_30/CLK``
     - 32.434 to 31.676
     - 249.066 to 247.972
     - 329.869 to 328.770
     - 175.987 to 175.230

No pin's slew moved by more than 1 ps or its arrival by more than 1.1 ps,
and the worst clock pin and the worst setup and hold paths are elsewhere.

Own checks
----------

The own checks ran on the development build's final database, with the
stage's database and release 1.1's chain file taken as built (``make -o``),
since that build reads release 1.1's recorded build in place:
``check-layers``, ``check-straps``, ``scan-shift`` (23,234 flops in 24
chains), ``check-slvt`` (5.35%), ``check-floorplan`` and ``views`` passed,
and each one's bad case was refused. ``hidden-cut-clear-fails`` ran the
query's last step on release 1.1's final database, which it refused
(``query: 1 routed nets still too close to a cell shape``). The abstract and
the netlist of release 1.2's views are identical to release 1.1's.

DRC draws
---------

Sign-off's DRC check draws 115 of the die's 575 windows in a run, and
``--seed`` draws others. ``signoff run signoff/vti_hidden_cut.toml --only
drc --seed N`` ran in lanes of two threads beside the other work, each with
its own ``--out``; each draw's layout folder and window GDS were deleted once
``scripts/drc_windows.py`` had named its windows in the draw's folder.
Seeds 3, 4, 7 and 9, which drew the V1.S.2 marker on release 1.1, ran first
and passed. The result of every draw is in ``runs/drc_seeds_release_1.2.txt``:
the full run's draw, the same default draw again in a lane, and seeds 2 to
168, 169 runs, all passed with no marker of a judged rule. Seeds 43 to 105 ran
from 16:06 to 21:36 UTC on 27 December and seeds 106 to 168 from 21:50 UTC
to 02:25 UTC on 28 December, in up to seven lanes, about 28 minutes a draw
on two threads. Seeds 25 to 27 were
stopped by hand at their start to change the lane script and ran again;
seeds 29 and 30 were ended by the kernel's out-of-memory killer while two
wide runs of the stand-in check (below) took 8 GB each, and ran again.

Naming the windows
~~~~~~~~~~~~~~~~~~

The window count of the previous session (392 of 575) named a window by the
rounded centre of its small layers. Read against the full run's 115 window
GDS files, that name misplaced windows whose shapes lie on one side (beside
a macro or the die's edge) and gave two windows one name, so the count was
not a count of windows. ``scripts/drc_windows.py`` now names windows on the
grid that the draws use: 25 x 23 cells of 9.7675 x 9.7904 um (the die's
width and height over ceil(size / 10 um)). This grid is read off the window
GDS files: the vias that a window keeps lie within its cell and 0.6 um, so
every one of the full run's 115 windows fits one cell within a 1 um margin,
and no two share one. A window is named by the cell that holds all its via
boxes (or, with no via, its small layers) within that margin, and by the
cell holding most of its DRC markers, which must be among those; where the
vias fit two cells and there are no markers, the window is counted only if
the draw's other windows leave one cell. Draws whose window GDS files had
been deleted are named by their marker databases alone, and their windows
without markers are not counted. Named that way, the full run gives 113 of
its 115 windows, the same as from its GDS files. The script refuses a window
GDS with two windows' shapes merged (``shapes ... lie in no single window``)
and a run whose note gives another window count than the grid (576).

Of the 575 cells, 132 lie wholly in the notch, and the 443 others all hold
layout (the macros' windows hold the supply grid's stripes and vias above
them).

Windows the draws do not reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draws do not pick windows evenly. In the 135 draws named from their
window GDS files (the full run and seeds 29, 30 and 37 to 168;
``scripts/drc_window_rates.py``), the 73 windows with no logic cell (fill,
taps and decaps not counted) came up 0.023 times a draw each, the 111 with
fewer than 50 logic cells 0.034 times, against 0.368 for the 259 windows
with 200 to 399. After 43 runs 43 windows were left, 35 of them with no
logic cell; after 106 runs 18 were left and after 169 runs 6 are left, all
with no logic cell: under the SRAM macros (column 10 in the upper half, 19
in the lower half) and along the die's edges (0 1 and 3 22). At 0.023 a
draw each, drawing each of
the 6 once would take some 107 further draws (the sum of 1 / (k x 0.023)
for k = 1 to 6), more if their own rate is lower, at about one core-hour
each, some 107 core-hours. The 63 draws after seed 105 reached 12 of the 18
windows then left, about what that rate predicts. This is
an item of the tool, in ``signoff/pending`` as ``drc_windows_release_1.2``
with a reason starting 'tool:', until the screened seeds below reached the
6.

The own check ``make hidden-cut-drc-rest`` stands in for those windows only.
It runs the flow's KLayout deck (the platform's ``drc/asap7.lydrc``, copied
into the build folder at run time) on each window of
``eco/hidden_cut_drc_rest.txt`` (written by ``scripts/drc_windows.py --rest``
from the draws), with every shape of the GDS that touches the window and
0.6 um round it. The deck's latch-up rule ACTIVE.LUP.1 reaches 30 um, so
where it flags a device in the window's cell, a second run takes n-well,
active and the selects 31 um round the cell (gates 3 um round it), and its
count stands. Markers are counted in the window's cell; those of the rules
that sign-off's passing draws list as a stock block's
(``eco/drc_stock_rules.txt``, written by ``scripts/drc_rest.py stock`` from
the draws' marker lists: 17 rules) are counted and not judged, and any other
fails. Two slips of the flow's deck are mended in the reading: M1.S.2 has a
blank category name, and LIG.LISD.S.7's name and description run together.
``make hidden-cut-drc-rest-fails`` runs it on release 1.1's window 12 6
and must fail on V1.S.2: it does, with one marker, the known one.

On the development build, the check passed on the 56 windows left after
29 runs (commit 612e6f7) and on the 46 left after 39 runs (commit b0d5419),
with no marker of a judged rule; in the 46, the latch-up rule flagged two
devices in one window (21 7) in its own run and none in its wide run. On the
recorded build (commit 40c3de9's list of 46 windows, a superset of the 43
left after 43 runs) it passed too, 46 windows with no marker of a judged
rule, and its bad case failed on the one V1.S.2 marker. With the list of
the 18 windows left after 99 runs (commit 8eb2902; seeds 99 to 105 then drew none of them) it passed on the
development build and, at 21:04 to 21:06 UTC, on the recorded build, with
no marker of a judged rule, and its bad case failed again on the one V1.S.2
marker. With the list of the 6 windows left after 169 runs (commit
f798945) it passed on the development build and, at 02:28 to 02:30 UTC on
28 December, on the recorded build, with no marker of a judged rule, and
its bad case failed again on the one V1.S.2 marker
(``runs/drc_rest_release_1.2.txt``). Its first wide runs took all five
front-end layers 31 um round, ran for over 30 minutes and 8 GB each, and
were stopped by hand; with the gates 3 um round, each takes about 25
seconds.

Over the 169 runs, 437 of the 443 windows of the L were drawn at least once
(certainly named), and the 6 others were the stand-in check's. The earlier
counts, 392 of 575 here and 351 of 575 for release 1.1
(``runs/drc_seeds_release_1.1.txt``), came from the rounded centres and are
superseded; release 1.1's draws were not named again.

Screened seeds
~~~~~~~~~~~~~~

A seed's draw depends on the seed and the windows' content only: the same
seed drew the same windows on release 1.2 and on release 1.3, whose
changed windows hold the same cells (run record Pin metal (release 1.3)),
and the check writes all 115 window GDS files in its first two to three
minutes, before the deck runs on any of them. So the seeds were screened
before they were drawn. A scratch lane script, not in the project, started
``signoff run signoff/vti_hidden_cut.toml -j 2 --only drc --seed N`` for
each seed, waited for the 115 window files, named them with
``scripts/drc_windows.py``'s own naming (a scratch wrapper that reads the
window files without the run's report), stopped that run by its process
and deleted its folder. Seed 150, screened first, gave the same 115
windows as its full draw. Seeds 300 to 458 (159 seeds, ten lanes, 04:58 to
05:51 UTC on 28 December) were screened; six of them drew the 6 windows:
seed 356 window 10 15, seed 375 window 0 1, seed 388 window 10 16, seed 408
windows 19 2 and 19 7, and seeds 434 and 437 window 3 22. None of the
screened runs is counted as a draw. Those six seeds then ran in full
(``signoff run signoff/vti_hidden_cut.toml -j 2 --only drc --seed N``, own
``--out``, 05:29 to 06:16 UTC), as every other draw. Each passed with no
marker of a judged rule, and ``scripts/drc_windows.py`` named the target
windows from each draw's window files: 175 runs in all, and every one of
the 443 windows of the L drawn at least once
(``runs/drc_seeds_release_1.2.txt``). The rates above count only the draws
of seeds that were not chosen by screening.

``eco/hidden_cut_drc_rest.txt`` is now empty, so the stand-in check fails
on it and has left the own checks, and the tool's item
``drc_windows_release_1.2`` has left ``signoff/pending``. Each screening
run was stopped by its own process id; one left a deck's marker file
behind in its deleted folder, which was removed.

Build from a fresh clone
------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone with an empty
build folder, on 8 threads for each tool, beside the DRC lanes:

* Started at 04:20 UTC on 27 December at commit 109c716. Release 1.0's
  ``final.def`` came out at 09:50, byte for byte identical to the one of its
  recorded build. The session's end stopped the run at about 10:00, during
  release 1.0's sign-off run and release 1.1's synthesis.
* Resumed at 10:17 UTC at commit 58b76c7 (``git pull``, then the same
  command). The stamps kept release 1.0's database, GDS and views, so the
  run began again at release 1.1's synthesis, with release 1.0's sign-off
  run started again from its start.
* Release 1.1's ``final.def`` came out at 13:20, byte for byte identical to
  the one of its recorded build (commit 4646a03). Every held session of the
  three routing steps succeeded at its first attempt.
* Release 1.2's stage ran from 14:38 to 14:52: the survey found no hidden
  shape, the query listed the one via of ``clknet_leaf_635_core_clk``, the
  held session routed it at its first attempt, and the query listed nothing
  afterwards. Its ``final.def`` is byte for byte the development build's,
  and its ``final.gds`` has the same 21,283,558 records, of which only the
  229 records that carry dates differ (``scripts/gds_compare.py``, which
  refuses release 1.1's GDS against it). So the DRC draws of the development
  build are draws of this GDS.
* The reference lock was not beside the fresh clone until 14:45, so the
  runs of releases 1.0 and 1.1 give the lock check as not applicable
  (the reference lock was missing); ``signoff lock`` in the fresh clone at
  14:45 gave LOCK PASS, and release 1.2's run compared the lock.

The three sign-off runs, with ``--record`` (``runs/signoff_record_1.2.txt``,
figures in ``runs/signoff.csv`` of commit 40c3de9, which is release 1.2):

* ``signoff/vti.toml``: SIGNOFF PASS, 27 checks passed, lock, frozen,
  antenna, rebuilt, levels, faults and record not applicable; setup +12.781
  ps, hold +4.41 ps, the figures of release 1.0's record unchanged.
* ``signoff/vti_feedback_enable.toml``: SIGNOFF PASS, 28 passed, goals 11
  of 11, frozen 7 of 7; setup +11.598 ps, hold +5.32 ps, the figures of
  release 1.1's record unchanged.
* ``signoff/vti_hidden_cut.toml``: SIGNOFF PASS, 29 passed (lock among
  them), goals 12 of 12, frozen 8 of 8, DRC's default draw clean; setup
  +11.598 ps, hold +5.32 ps, wire 964,326 um, power 147.328 mW: the
  development build's figures.

``make signoff`` printed no failed own check for any release: on release
1.2, ``check-layers``, ``check-straps``, ``scan-shift`` (23,234 flops in 24
chains), ``check-slvt``, ``check-floorplan``, ``views`` and
``hidden-cut-clear-fails`` each passed and refused its bad case. The
stand-in DRC check, added after the run's commit, ran in the same clone
afterwards (above).

The release run, ``signoff run signoff/vti_hidden_cut.toml --release -j 8``,
ran on that build from 16:06 to 16:45 UTC on 27 December, with the clone at
commit ac800be (its changes since the record's commit are docs, run
excerpts, the stand-in check's files and the pending row's key), beside
three lanes of DRC draws. It gave SIGNOFF PASS, 30 checks passed (lock,
frozen 8 of 8 and goals 12 of 12 among them, record 20 of 20), with the
same figures as the recorded run, and DRC's default draw of 115 windows
clean (``runs/signoff_release_1.2.txt``). The pending list's row of the
tool, whose key names no check, did not make the verdict open.
