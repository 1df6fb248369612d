Runs
====

Placement runs are at SS (0.63 V, 100 C) with ideal clocks, placement
parasitics, 5% OCV (10% on the macros, which have a typical view only) and 3%
setup uncertainty, with hold read at the same corner, overflow as the
placer's estimated congestion and area as the standard cells and taps without
the 6,505 um2 of macros. Back-end runs read SS and FF with the built clock
tree, on placement or global-route estimates until the final row, which is
extracted, and give OpenROAD's design area with the macros.

.. list-table::
   :header-rows: 1
   :widths: 22 12 8 9 7 14 7 9

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - placement without timing repair, MQ_ENTRIES = 24
     - detailed placement
     - -716.6
     - -199,844
     - not read
     - 1.135 congestion
     - not run
     - 20,489
   * - Timing-driven placement and setup repair, MQ_ENTRIES = 24
     - detailed placement
     - -17.6
     - -497
     - 22.2
     - 1.047 congestion, 22.7% of tiles
     - not run
     - 19,541
   * - Placement run time, repair of 10% of the endpoints
     - detailed placement
     - -67.1
     - -3,451
     - 21.9
     - not estimated
     - not run
     - 19,551
   * - Quad input descriptors and the current RTL, fb50b77
     - detailed placement
     - 1.2
     - 0
     - 22.2
     - not estimated
     - not run
     - 15,434
   * - RTL timing fixes, supplies of repair buffers connected, ea79bc9
     - detailed placement
     - 2.3
     - 0
     - 22.0
     - not estimated
     - not run
     - 14,939
   * - Back end, first pass, on the placed database of the second row
     - clock tree
     - -456.4
     - not read
     - -135.7 (SS), -98.0 (FF)
     - 
     - not run
     - not read
   * - Back end, first pass, same database
     - global route
     - -467.5
     - not read
     - -232.3 (SS), -202.2 (FF)
     - 0 after 18 extra iterations
     - not run
     - 27,897 with macros
   * - Back end, first pass, same database
     - detailed route, stopped after three passes
     - not read
     - not read
     - not read
     - 0
     - 9,161 router violations
     - not read
   * - Back end, gate copies and leaf-ordered chains, on the placed database of ea79bc9
     - clock tree and its repair
     - -10.2 (SS)
     - -31.9
     - +12.0 (SS), -2.9 (FF, one endpoint)
     - 
     - not run
     - 23,237
   * - Same, global route, its repair stopped
     - global route
     - -210.3 before repair
     - not read
     - -69.1 (SS), -80.7 (FF) before repair
     - 0 after 30 extra iterations
     - not run
     - not read
   * - Same tree, global route with 0.25 on every layer
     - global route, stopped
     - not reached
     - not reached
     - not reached
     - left after 61 extra iterations
     - not run
     - not read
   * - Same tree, global route with 0.15 on M4 and 0.10 on M6
     - global route and its repair
     - -8.7 (SS)
     - -11.3
     - +14.9 (SS), -1.8 (FF)
     - 0 after 24 extra iterations
     - not run
     - 23,296
   * - Gate clusters of 15 um, same global route
     - global route and its repair
     - -10.9 (SS)
     - -10.9
     - +15.5 (SS), +3.9 (FF)
     - 0 after 11 extra iterations
     - not run
     - 23,264
   * - Same, detailed route allowed ten passes
     - detailed route, stopped in its fourth pass
     - not read
     - not read
     - not read
     - 0
     - 9,839 router violations after three passes
     - not read
   * - Same, detailed route of four passes, final stage, sign-off run, e06e8bb
     - sign-off (SIGNOFF FAIL, eight checks)
     - -32.2 (SS)
     - -271
     - +16.7 (SS), -1.9 (FF)
     - 0
     - 564 router markers, 22 DRC markers, 40 LVS shorts
     - 23,264
   * - Passages in the east group, filter-output pins at four tracks, fixed outline, gate copies of 20 um with trees under them
     - clock tree and its repair
     - -6.7 (SS, the repair's own figure)
     - not read
     - +3.4 (the repair's own figure)
     - 
     - not run
     - 26,019
   * - Same, gate copies without trees of their own
     - clock tree and its repair
     - -15.0 (SS)
     - -76.6
     - -36.9 (SS), -29.8 (FF), one input-port register
     - 
     - not run
     - 23,259
   * - Same, global route at 0.25 on every layer
     - global route and its repair
     - -26.7 (SS)
     - -221.7
     - -38.6 (SS), -32.4 (FF), one endpoint
     - 0 after 11 extra iterations
     - not run
     - 23,330
   * - Same, detailed route to its end
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - 8 router markers after 64 iterations, M4 spacing where macros abut
     - 23,330
   * - Same, ECO stage
     - ECO stage, stopped in its router (DRT-1231)
     - -49.4 (SS, extracted, before repair)
     - -1,818
     - -26.4 (SS), -25.9 (FF), before repair
     - 0
     - not reached
     - not read
   * - Macros of a column two rows apart, M7 stripes to the die's edge
     - clock tree and its repair
     - -1.7 (SS)
     - -5.5
     - +17.4 (SS), +2.9 (FF)
     - 
     - not run
     - 23,206
   * - Same
     - global route and its repair
     - -9.0 (SS)
     - -13.6
     - +17.8 (SS), -3.5 (FF)
     - 0 after 11 extra iterations
     - not run
     - 23,296
   * - Same
     - detailed route, 38 minutes
     - not read
     - not read
     - not read
     - 0
     - 0 router markers
     - 23,296
   * - Same, final stage from the routed database, sign-off run, 94f6c49
     - sign-off (SIGNOFF FAIL, slack, port register skew and signal slew open)
     - -34.1 (SS)
     - -1,080
     - +13.4 (SS), -1.2 (FF)
     - 0
     - 0 router markers, DRC and LVS clean
     - 23,296
   * - Tree-inside wire buffers removed, port registers toward the mean, local enable and scan-enable buffers, repair margins
     - clock tree and its repair
     - +1.0 (SS)
     - 0
     - +17.6 (SS), +4.4 (FF)
     - 
     - not run
     - 23,423
   * - Same, without the local enable buffers
     - global route and its repair
     - -10.4 (SS)
     - -12.9
     - -27.0 (SS), -24.6 (FF)
     - 0
     - not run
     - not read
   * - Same, with the local enable buffers
     - global route and its repair
     - +2.0 (SS)
     - 0
     - +22.2 (SS), -4.8 (FF)
     - 0 after 11 extra iterations
     - not run
     - 23,575
   * - Same
     - detailed route, 40 minutes
     - not read
     - not read
     - not read
     - 0
     - 0 router markers
     - 23,575
   * - Same, final stage from the routed database, sign-off run, 69ac8e3
     - sign-off (SIGNOFF FAIL, setup slack, port register skew at SS and clock pin slew open)
     - -19.0 (SS)
     - -20.8
     - +21.0 (SS), +0.9 (FF)
     - 0
     - 0 router markers, DRC and LVS clean
     - 23,575
   * - Same, ECO stage's first round again with its steps as shared procedures
     - ECO first round, routed at its fifth attempt as before
     - +1.1 (SS)
     - 0
     - -12.8 (SS), -8.1 (FF)
     - 0
     - 0 router markers
     - 23,617
   * - Same, second ECO round, trials 1 to 3 (no estimates for changed nets; estimates and setup margin 5 ps; 10 ps)
     - final stage of each, by hand in a scratch folder (3: by ``make eco_fix``)
     - -2.9, -2.2, -2.0 (SS)
     - -2.9, -2.2, -2.0
     - +5.9, +4.4, +4.4 (FF)
     - 0
     - 0 router markers
     - 23,622 to 23,624
   * - Same, second ECO round with setup margin 15 ps
     - final stage (trial, then ``make eco_fix`` with the same result)
     - +12.8 (SS)
     - 0
     - +20.8 (SS), +4.4 (FF)
     - 0
     - 0 router markers
     - 23,624
   * - Same, final stage from the second ECO round's database, sign-off run, 1eb2c23
     - sign-off (SIGNOFF PASS, 28 checks passed, none open)
     - +12.8 (SS)
     - 0
     - +20.8 (SS), +4.4 (FF)
     - 0
     - 0 router markers, DRC and LVS clean
     - 23,624
   * - Release 1.1 ECO, first round only (cones, placement, repair on estimates), final stage, own extraction
     - routed, final
     - -6.3 (SS)
     - -9.3
     - +9.0 (SS), +4.8 (FF)
     - 0
     - 0 router markers
     - 23,658
   * - Same, first round's new cones repaired at a 40 ps margin on estimates, the rest out of timing
     - routed, final
     - -32.5 (SS)
     - -446.0
     - +8.6 (SS), +4.8 (FF)
     - 0
     - 0 router markers
     - 23,658
   * - Same, new cones at a 40 ps margin with the rest out of timing, then every path at 15 ps, on estimates
     - routed, final
     - -16.2 (SS)
     - -32.0
     - +9.0 (SS), +4.8 (FF)
     - 0
     - 0 router markers
     - 23,658
   * - Release 1.1 ECO, both rounds, final stage, own extraction
     - routed, final
     - +12.6 (SS)
     - 0
     - +9.0 (SS), +4.0 (FF)
     - 0
     - 0 router markers
     - 23,658
   * - Same, sign-off run of the ECO's configuration, development build
     - sign-off (29 checks passed, the record without a row)
     - +12.6 (SS)
     - 0
     - +9.0 (SS), +4.0 (FF)
     - 0
     - 0 router markers, DRC and LVS clean
     - 23,658
   * - Release 1.1 ECO, first round routed with every routed net held (development, 2743e06 edits)
     - detailed route, stopped by hand after 14 passes
     - not timed
     - not timed
     - not timed
     - 0
     - 388 markers, falling by a few a pass
     - 23,658
   * - Same, 1,097 non-clock nets over the ECO's cells released
     - detailed route, crashed on writing access points
     - not timed
     - not timed
     - not timed
     - 0
     - 4 markers from the ninth pass on
     - 23,658
   * - Same, stored access points removed; attempts 1 and 2 with the nets near markers released
     - detailed route, 16 passes each
     - not timed
     - not timed
     - not timed
     - 0
     - 4 markers each (two shorts under clock leaves)
     - 23,658
   * - Same, fourth attempt with nets within 3 um on M1 to M4 of the third attempt's marker released (clean run's edits, beside it)
     - detailed route, 16 passes
     - not timed
     - not timed
     - not timed
     - 0
     - 2 markers (the clean run's fourth attempt, 1 um, reached 0)
     - 23,658
   * - Release 1.1 ECO, both rounds routed with release 1.0's wires held (four and two attempts), sign-off run, 40e3254
     - sign-off (25 checks passed; routing, DRC, LVS and goals failed)
     - +14.0 (SS)
     - 0
     - +7.2 (SS), +4.9 (FF)
     - 0
     - 248 router-check markers, 50 DRC markers, 3 shorts; clock pin slew 57.67 ps, 5,897 nets rerouted
     - 23,658
   * - Release 1.1 ECO, fourth attempt: repair session alone on the third attempt's first-round database (development)
     - detailed route, to the router's end
     - not timed
     - not timed
     - not timed
     - 0
     - 324 markers at the first pass, 0 at the end; 541 nets changed
     - 23,658
   * - Fourth attempt's first round: held with the tracks beside clock wires obstructed, whole-cell release, then repair (development, 2743e06 edits)
     - routed, first round, own extraction
     - -9.6 (SS)
     - -10.4
     - +5.4 (SS), +3.6 (FF)
     - 0
     - 37 held markers, 0 after repair; worst leaf's pin 65.20 ps at SS (release 1.0's)
     - 23,658
   * - Same, release over the pins only, ``make signoff`` at e5b5b7b
     - held session, pass 16
     - not timed
     - not timed
     - not timed
     - 0
     - ended by the out-of-memory killer at 30 GB
     - 23,658
   * - Same, passes capped at 12, ``make signoff`` at 7d99ebc
     - routed, first round, own extraction
     - -9.4 (SS)
     - -9.4
     - +4.9 (SS), +3.6 (FF)
     - 0
     - 62 held markers, 0 after repair; staged enable clock pins 88.97 ps at SS; stopped by hand
     - 23,658
   * - Fourth attempt, both rounds, new clock gate ICGx4, sign-off run, 2859135 (recorded)
     - sign-off (28 checks passed; goals failed: clock pin slew 57.284 ps)
     - +10.9 (SS)
     - 0
     - +20.8 (SS), +4.48 (FF)
     - 0
     - none, DRC and LVS clean; 5,400 nets rerouted
     - 23,658
   * - Fifth attempt: the fourth's rounds and a third routing step that reroutes the six signal nets beside the worst leaf, own extraction of its filled database (``make signoff`` at a7cf833, stopped after the step)
     - routed, own extraction
     - +11.6 (SS)
     - 0
     - +20.8 (SS), +5.3 (FF)
     - 0
     - held session 0 markers, repair 25 to 0; worst leaf 13.99 fF (15.54 fF before), its pin 60.16 ps at SS (65.20 before)
     - 23,658
   * - Fifth attempt, sign-off run, 4646a03 (recorded)
     - sign-off (29 checks passed, SIGNOFF PASS)
     - +11.6 (SS)
     - 0
     - +20.8 (SS), +5.32 (FF)
     - 0
     - none, DRC and LVS clean; clock pin slew 54.587 ps at TT, 5,421 nets rerouted
     - 23,658
   * - Release 1.2 stage, development build: held session and release 1.1's repair session on the listed clock leaf
     - repaired database
     - not read
     - not read
     - not read
     - 0
     - 18 repair markers (tree nets beside supply rails), 23 nets rerouted against a goal of 2; set aside
     - 23,658
   * - Release 1.2 stage without the repair session, sign-off run on the development build, 3297031
     - sign-off (29 checks passed, record not yet written)
     - +11.6 (SS)
     - 0
     - +20.8 (SS), +5.32 (FF)
     - 0
     - none, DRC and LVS clean; clock pin slew 54.583 ps at TT, 1 net rerouted, no cell changed
     - 23,658
   * - Release 1.2, recorded ``make signoff`` from a fresh clone (109c716, resumed at 58b76c7), 40c3de9 (recorded)
     - sign-off of all three releases (SIGNOFF PASS each; 29 checks passed on release 1.2)
     - +11.6 (SS)
     - 0
     - +20.8 (SS), +5.32 (FF)
     - 0
     - none, DRC and LVS clean; final.def of releases 1.0 and 1.1 identical to their recorded builds', of release 1.2 to the development build's
     - 23,658
   * - Release 1.2, release run ``signoff run signoff/vti_hidden_cut.toml --release`` on the recorded build (clone at ac800be)
     - sign-off with the release bars (SIGNOFF PASS, 30 checks passed)
     - +11.6 (SS)
     - 0
     - +20.8 (SS), +5.32 (FF)
     - 0
     - none, DRC (default draw) and LVS clean
     - 23,658
   * - Release 1.3 stage (pin metal), sign-off run on the development build, a08124a
     - sign-off (29 checks passed, record not yet written)
     - +11.6 (SS)
     - 0
     - +20.8 (SS), +5.32 (FF)
     - 0
     - none, DRC and LVS clean; 939 nets rerouted (one patch each), no cell changed
     - 23,658
   * - Release 1.3, recorded ``make pin-metal-signoff`` in the fresh clone of the recorded build (459b122), 5d29a5b (recorded)
     - sign-off of release 1.3 (SIGNOFF PASS, 29 checks passed) with every own check
     - +11.6 (SS)
     - 0
     - +20.8 (SS), +5.32 (FF)
     - 0
     - none, DRC and LVS clean; 939 of 939 pins connected in the merged chip-level trial; final.def identical to the development build's
     - 23,658
   * - Release 1.3, release run ``signoff run signoff/vti_pin_metal.toml --release`` on the recorded build (clone at b52cdf7)
     - sign-off with the release bars (SIGNOFF PASS, 30 checks passed)
     - +11.6 (SS)
     - 0
     - +20.8 (SS), +5.32 (FF)
     - 0
     - none, DRC (default draw) and LVS clean
     - 23,658
   * - Release 2.0, fresh clone at 0cfbf7b (RTL with the feedback enable and the three mends), placement and chain stitching
     - scan stitch
     - +4.3
     - 0
     - +22.1
     - not estimated
     - not run
     - 21,773
   * - Same run, clock tree and its repair
     - clock tree repair
     - -3.6 (SS)
     - -10.6
     - -26.8 (SS), -22.1 (FF), one endpoint each
     -
     - not run
     - 24,010 with macros
   * - Same run, global route and its repair
     - global route
     - -35.8 (SS)
     - -818.4
     - -19.8 (SS), -40.7 (FF)
     - 0
     - not run
     - 24,253 with macros
   * - Same run, detailed route to the router's end (4 iterations, 46 min), own extraction
     - detailed route
     - -29.4 (SS)
     - -158.2
     - -15.7 (SS), -32.2 (FF)
     - 0
     - 0 router markers
     - 24,253 with macros
   * - Same run, first ECO round (clock drivers, port leaves, repair; router attempt 3 routed), own extraction
     - first ECO round, routed
     - -41.4 (SS)
     - -1,992.4
     - +1.3 (SS), -4.9 (FF)
     - 0
     - 0 router markers
     - not read
   * - Same run, second ECO round at 0cfbf7b
     - stopped in repair with GRT-0703 (a buffer removal)
     - not reached
     - not reached
     - not reached
     -
     - not run
     - not read
   * - Same run, second ECO round at 414b5af (hold cells swapped, no buffer removal; router attempt 2 routed), pin metal, final stage, own extraction
     - final database; sign-off run stopped once crossings and electrical had failed
     - +5.3 (SS)
     - 0
     - +20.6 (SS), +6.0 (FF)
     - 0
     - 0 router markers; one via 18.4 nm from a cell's V1 cut (``make check-cuts``)
     - 24,304 with macros
   * - Same run, second ECO round at 5e9683c (late port register groups moved up the tree: two port buffers bypassed, three clock gates' clock pins moved; router attempt 2 routed), ``cut_clear`` (query: no net), pin metal, final stage, own extraction; recorded sign-off run stopped unfinished
     - final database
     - +6.0 (SS)
     - 0
     - +20.6 (SS), +4.8 (FF)
     - 0
     - 0 router markers; sign-off's lvs passed before the run was stopped
     - not read
   * - Same run, second ECO round at ee74096 (slew buffers, chain ends; router attempt 2 routed), ``cut_clear`` at d34ae46 (1 net routed again), pin metal, final stage, own extraction
     - final database
     - +5.7 (SS)
     - 0
     - +20.6 (SS), +5.5 (FF)
     - 0
     - 0 router markers; ``cut_clear``'s query after its route: no net within range
     - 24,304 with macros
   * - Same flow (fresh clone at 77ae74c, flow files as at cab1b98), run from the RTL on an empty build folder, 15:10 to 19:15 UTC on 29 December: every stage from synthesis to the final stage (``cut_clear``: 1 net routed again, query after it empty), own extraction; then ``make signoff SIGNOFF_ARGS=--record``
     - final database; sign-off FAIL on ``clocks`` alone (``runs/signoff_record_2.0_second.txt``)
     - +6.0 (SS); sign-off +5.95 (SS)
     - 0
     - +20.6 (SS), +4.8 (FF); sign-off +4.78 (FF)
     - 0
     - 0 router markers; sign-off's drc and lvs passed; one port register, scan chain 18's first flop, 83.7 ps after the mean at SS
     - not read
   * - Same build, second ECO round at 67728b0 (scan chains' first and last flops among the port registers; scan chain 18's first flop moved to a leaf 20.3 um away, five group moves; router attempt 2 routed), ``cut_clear`` (1 net routed again), pin metal, final stage, own extraction; then ``make signoff SIGNOFF_ARGS=--record``, 21:32 UTC on 29 December to 00:02 UTC on 30 December
     - final database; SIGNOFF PASS, 28 checks (``runs/signoff_record_2.0.txt``)
     - +5.9 (SS); sign-off +5.94 (SS)
     - 0
     - +20.6 (SS), +4.8 (FF); sign-off +4.78 (FF)
     - 0
     - 0 router markers; sign-off's drc and lvs passed; port register skew 36.7 ps (SS), 42.2 ps (FF)
     - not read
   * - Release 2.0, release run ``signoff run signoff/vti.toml -j 14 --release`` on that build (clone at 89afb42)
     - sign-off with the release bars, 00:35 to 01:25 UTC on 30 December (``runs/signoff_release_2.0.txt``)
     - +5.94 (SS)
     - 0
     - +20.6 (SS), +4.78 (FF)
     - 0
     - DRC (default draw) and LVS clean; SIGNOFF PASS, 29 checks, record check passed
     - not read

The records are Timing-driven placement and setup repair (the first two
rows), Placement run time, Quad input descriptors and the current RTL, RTL timing fixes and repair
buffer supplies, and for the back end Macro clock pins on the register tree,
Clock gate enables after the tree, Hold repair after the tree, Global route on
M2 to M7, First detailed route, Clock gate copies and scan order by clock
leaf, Repair after the tree with gate copies and delay cells, Global route
after the tree with gate copies, Global-route overflow beside the east cache
group, and Clock-gate leaves at global route. Netlist simulation from random
starts records the two bench faults that the netlist simulation found,
Detailed route of the first full pass the last two rows, and First full
sign-off run the sign-off run. For the second full pass, East cache group
opened towards the hub, Clock-gate copies by span, Detailed route to the
router's own end, ECO stage on the routed database and Static drop at the
deduplicator's macros describe the rows from the passages on. For the third
full pass, Clock balance, port registers and gate-copy nets describes the
rows from the tree stage on, and ECO stage on the routed database the ECO
stage's attempts and its second round. Feedback enable ECO (release 1.1)
describes the seventeen rows from release 1.1's first ECO round on, Hidden
cut ECO (release 1.2) the four after them, Pin metal (release 1.3) the three
after those, and Faults at the ports (release 2.0) the rows from there on.
The worst placed paths are in ``placed_timing.txt`` and the placed layout in
``layout_placed.png``. The sign-off runs' summaries are in
``signoff_first_pass.txt``, ``signoff_second_pass.txt`` and
``signoff_third_pass.txt``, ``signoff_third_pass_eco.txt`` (the ECO stage's
first round alone) and ``signoff_third_pass_eco_fix.txt`` (both rounds, the
recorded run), its figures in ``signoff.csv``, the own checks of that run in
``stack_checks_third_pass_eco_fix.txt``, and its routed layout in
``layout_final.png``
(cells) and ``layout_routed.png`` (wires on M3 to M7). Release 1.0's
release run is in ``signoff_release_1.0.txt``. For release 1.1 the summaries
are ``signoff_clean_run_1.1.txt`` (2743e06), ``signoff_held_route_1.1.txt``
(third attempt), ``signoff_fourth_attempt_1.1.txt``,
``signoff_fifth_attempt_1.1.txt`` (the recorded run) and
``signoff_release_1.1.txt`` (its release run), the own checks
``stack_checks_release_1.1.txt``, the further DRC draws
``drc_seeds_release_1.1.txt``, and the layout ``layout_final_1.1.png`` and
``layout_routed_1.1.png``. For release 1.2 the development build's run is
``signoff_development_1.2.txt``, the recorded run of all three releases
``signoff_record_1.2.txt``, its release run ``signoff_release_1.2.txt``, the
DRC draws ``drc_seeds_release_1.2.txt``, the own stand-in check on the
windows that they had not reached before the screened seeds
``drc_rest_release_1.2.txt``, and close-ups of
release 1.1's and 1.2's GDS at the clock gate's cut
``layout_closeup_1.1.png`` and ``layout_closeup_1.2.png``. The chip-level
read of the abstracts is the record Chip-level read of the abstract, with
its runs on the recorded build in ``abstract_read_release_1.2.txt``. For
release 1.3 the development build's run is ``signoff_development_1.3.txt``,
the recorded run ``signoff_record_1.3.txt``, its release run
``signoff_release_1.3.txt``, the DRC draws ``drc_seeds_release_1.3.txt``,
and close-ups of release 1.2's and 1.3's GDS at south pins
``layout_pins_1.2.png`` and ``layout_pins_1.3.png``. For release 2.0 the
two complete sign-off runs that failed are ``signoff_record_2.0_first.txt``
(layout of d34ae46) and ``signoff_record_2.0_second.txt`` (layout of
cab1b98's flow), the recorded run ``signoff_record_2.0.txt``, its release
run ``signoff_release_2.0.txt``, and its final layout
``layout_final_2.0.png`` (cells) and ``layout_routed_2.0.png`` (wires on
M3 to M7). In the cell pictures registers are coloured by unit: front end blue,
cache green, fill red, completion queue orange, address generator purple,
deduplicator brown, ring node pink, registers cyan, macros dark grey and other
logic light grey.
