Feedback enable ECO (release 1.1)
=================================

Release 1.1 adds the per-select feedback enable (registers 0x004 and 0x005
of the interface specification) to release 1.0's final database as a
functional ECO. Release 1.0's RTL and scripts are unchanged, so ``make``
still builds release 1.0's database, and the ECO is a script on that
database. The stage is described here as commit 2743e06 ran it, and the
sections Fourth attempt and Fifth attempt give what changed since.

The clock slew goal took five attempts, each on the whole ECO. The first had
one ECO round and the second two, both routed with release 1.0's router
script (commit 2743e06). The third routed with release 1.0's wires held
(commit 40e3254). The fourth kept the tracks beside held clock wires free,
released fewer nets, added a repair session and made the new clock gate
ICGx4 (commit 2859135). The fifth added a third routing step beside the
worst clock leaf (commit 4646a03, release 1.1).

Patch and cones
---------------

``eco/feedback_enable.patch`` changes ``regs``, ``agu``, ``vti`` and the
package (ID), and the bench, the reference model and its tests.
``make eco-src`` applies it to a copy under ``build/eco/src``, and
``make eco-synth`` synthesizes that copy with release 1.0's synthesis
settings (``build/eco/patched_synth.v``, the ECO's ``files.synth``).

Synthesis maps much of the block differently after any change: compared
cone by cone, 7,370 of the patched netlist's sinks differ in structure from
release 1.0's netlist. ``eco/cones.py`` therefore takes as changed the sinks
that the patch names (``u_regs.u_crossing.cross_ack_data``, the register
read path, and ``u_agu.cand_valid``, the candidates) and the new cells'
pins, and checks that no other sink reads a new register. Sign-off's
equivalence check then proves every other register unchanged. Each changed
cone is read back from the patched netlist to register, clock gate, macro
and port outputs; a net of the cone whose hash (cell, pin and the hashes of
its inputs) equals a net of release 1.0's netlist, and whose driver is still
in the layout, is taken from the database instead of being copied. Five
registers that synthesis names by number are paired in order, each pair
checked for the same cell and clock.

.. code-block:: text

   sinks changed: 71 (36 existing, 35 of new registers)
   new registers: 17
   cone gates in the new netlist: 2279
   gates copied: 1723
   nets reused from the database: 539
   boundary nets: 550
   gates of the old netlist left without a load: 1486

The ECO's goals on cells and nets were set before its first run at twice
these estimates. With 1,740 cells to copy or create, 1,486 gates of release
1.0's netlist left without a load and about 2,865 nets touched, the goals are
at most 3,480 cells added, 2,972 removed and 5,730 nets rerouted.

The 17 new cells are the eight staged enable flip-flops, their clock gate
``u_regs.u_enable_gate.u_icg`` (the plan gives every register group with an
enable its own gate), and the eight working enable flip-flops, which sit
behind the working descriptors' gate.

Edits, placement, clock and scan
--------------------------------

``eco/feedback_enable.tcl`` reads release 1.0's ``final.odb``. It writes the
525,274 fillers to a list and takes them out, creates the new registers as
scan flip-flops (SDFH in place of DFFHQN, as the scan stage does) and the
new clock gate, copies the 1,723 gates under the prefix ``eco_fe``, joins
the 36 changed pins to their new cones, and removes the 1,369 cells of the
old cones that then drive nothing. Each new cell starts at the mean place of
the cells that it connects, twelve passes in all. Each new flip-flop then
takes the driver of its clock leaf as its place, the logic is placed again
around them, and every cell of release 1.0 is locked while the new cells are
legalized with one free site on each side.

Clock pins hang on existing leaves. The gate's clock takes the nearest leaf
of the core clock's register tree (``clknet_leaf_276_core_clk``, 5.7 um).
The working copy's flip-flops take the nearest copy of the working
descriptors' gate (``u_regs.u_working_gate.gated_clk_4``, 0.6 to 2.9 um),
since each copy drives its registers without a tree. The staged copy's
flip-flops hang on their own new gate (1.6 to 4.4 um). A first placement
that left the flip-flops at the mean of their data cells put the working
copy 46 to 102 um from the nearest gate copy. None of the new registers is
a port register.

Each new flip-flop goes into the chain of the nearest flip-flop on the same
clock leaf (a working descriptor register of chain 10 for the working copy),
or else on any core clock leaf (chain 13 for the staged copy), right after
it, and takes that flip-flop's scan enable; the gate takes the test enable
of the nearest release 1.0 gate. The 24 chains each keep one clock, and the
stage writes the chain order with the 16 flip-flops in place for the shift
simulation.

Repair and routing
------------------

Every release 1.0 cell, and every net whose pins the edits left alone, is
held (dont-touch) while repair runs, so only the new cells and the nets that
touch them can change. Release 1.0's nets keep the extraction of its final
stage, and the new nets are estimated from placement.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Step (flow's own timing, SS and FF)
     - Setup at SS
     - Hold at FF
   * - first round, after the edits
     - +9.3 ps
     - +4.4 ps
   * - first round, after repair (margins 15 and 6 ps)
     - +12.8 ps (release 1.0's own path)
     - +4.4 ps
   * - first round, routed and extracted
     - -6.3 ps, 2 endpoints (``request_reg`` to ``cross_ack_data``)
     - +4.8 ps
   * - second round, after repair of the ECO's paths only
     - +18.7 ps on those paths
     - +23.3 ps on those paths
   * - final database, routed and extracted
     - +12.6 ps (release 1.0's own path)
     - +4.0 ps (release 1.0's own path)

The first round's repair worked on placement estimates. Routed, the read
path to ``cross_ack_data`` missed by 6.3 ps: an inverter of the patched
netlist drove 16.4 fF of routed wire at 251 ps of slew. Three tries that
repaired the new cones harder on estimates failed. A setup margin of 40 ps
stopped at release 1.0's own worst path (+12.8 ps, held) before it reached
the new ones (seen in the repair's log, not routed). The same margin with
every other endpoint out of timing left release 1.0's reset paths unmended
after the new cones loaded the synchronized reset (-32.5 ps at SS on clock
gate enables behind it, routed). That step followed by a repair of every
path at 15 ps missed by 16.2 ps at SS, routed: the upsized new cells loaded
``u_regs.u_crossing.request_reg[2]`` to 16.5 fF at 164 ps of slew. The
second round (``eco/feedback_enable_fix.tcl``) therefore repairs the routed
block on its own extraction, with only the paths through the ECO's cells in
timing and every release 1.0 net held; it resized cells and changed 17 nets.
A try that left release 1.0 paths in timing stopped (RSZ-0074) on a held
release net whose global routes the repair could not follow.

Up to commit 2743e06 both rounds routed with release 1.0's router script
(from commit 7d99ebc on they route as the section Fourth attempt below
describes). In the first run of the first round the router stopped once at a pin without access point on a net
that the ECO did not touch (DRT-1231, ``issue_payload[32]``); that net is on
``eco/feedback_enable_taken_off.txt``, whose nets lose their wires before the
first attempt, so the round now routes in one attempt (iterations from 7,773
markers to 0). The second round routed in one attempt (196 markers to 0).
The fill stage puts back 519,721 of release 1.0's fillers where they stood;
5,553 lay under new cells, and 4,784 new fillers close the gaps.

Result of the first clean run (2743e06)
---------------------------------------

The clean run started from a fresh clone with an empty build folder.
``make gds layout-final views`` built release 1.0 at commit 7886cb9, whose
flow is release 1.0's. It was stopped once, by a command of ours that ended
its router, and started again. At commit 2743e06,
``make signoff SIGNOFF_ARGS=--record`` then built release 1.1 and ran both
configurations and every own check on both databases
(``runs/signoff_clean_run_1.1.txt``). Its release 1.0 database is identical
to that of release 1.0's recorded run (same ``final.def``), and release
1.0's sign-off gave SIGNOFF PASS, 28 checks, with the same figures. The
third, fourth and fifth attempts ran the same command in the same clone with
this build folder. Release 1.0's stages, and the ECO's stages up to its
edits, matched by their content stamps and were reused, while the ECO's
routing and everything after it were built again.

Sign-off of the ECO's configuration (``signoff/vti_feedback_enable.toml``)
on the development build passed every check but the record, which had no
row yet. The goals that hold release 1.0's thinnest margins were added to
the configuration after that run, from release 1.0's recorded figures. The
clean ``make signoff SIGNOFF_ARGS=--record`` built the same final database
(same ``final.def``) and gave SIGNOFF OPEN, 28 checks passed with only those
two goals open: setup +12.6 ps at SS, hold +4.02 ps at FF, clock pin slew
57.665 ps at TT, port register skew 29.7 ps, 0 router and DRC markers, LVS
and equivalence with the patched netlist passed, gate-level simulation of
all 12 runs passed, mutants 29 of 30 and 20 of 20 in control logic, coverage
99.7% and 99.5%. Every own check passed on the ECO's database and the
patched RTL. The frozen check passed with its exceptions, and the ECO's own
figures are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal, from the synthesized patch
     - Measured
   * - cells added
     - at most 3,480
     - 1,757
   * - cells moved
     - 0
     - 0
   * - cells removed
     - at most 2,972
     - 1,369
   * - nets rerouted
     - at most 5,730
     - 4,912

Two of release 1.0's margins moved the wrong way by under half a
picosecond, and both are open items of release 1.1: clock pin slew at TT
57.665 ps against 57.281 ps, on the same pin, and hold at FF +4.02 ps against
+4.41 ps, on the same path. The pin's leaf has the same wire as in release
1.0, but its coupling to ``_018526_`` rose from 0.009 fF to 0.131 fF (the
sign-off extraction of the first round's database). That net was first
taken for a neighbour that the router moved; the third attempt showed it to
be a net that the ECO changes (it gains the input of a new cell), so it is
routed anew in any case. The hold path's capture clock, the tag macro's,
arrives 0.4 ps later; with every untouched wire held (third attempt) hold
was +4.90 ps, so that loss comes from the router's reroutes of untouched
nets, 4,912 nets rerouted in all for about 2,950 that the ECO changed.

Third attempt: release 1.0's wires held
---------------------------------------

The clean run of commit 2743e06 routed both rounds with release 1.0's router
script, which takes the wires off the changed nets and lets the router
reroute whatever it needs. It rerouted 4,912 nets for about 2,950 that the
ECO changed, and two of release 1.0's thinnest margins moved the wrong way:
clock pin slew at TT rose from 57.281 ps to 57.665 ps on the same pin,
whose leaf had the same wire but a rerouted release 1.0 net beside it
(``_018526_``, coupling from 0.009 fF to 0.131 fF in the sign-off extraction
of that build), and hold at FF fell from +4.41 ps to +4.02 ps on the same
path, whose capture clock (the tag macro's) arrived 0.4 ps later.

At commit 40e3254 both rounds routed with ``eco/feedback_enable_route.tcl``
(the third of the attempts that the open items call for). Its session
reads the round's edited database, in which every net whose pins changed or
moved has no wire. Every other routed signal net is made a special net for
the session, with each shape of its wire as a special wire, and its wire
object is detached and kept. The router then sees those shapes as fixed and
routes only the nets without wires. Afterwards each held net loses its
special wires, is a regular net again and gets its own wire object back,
with its guides, so its wiring is release 1.0's to the last shape. Three
problems were met, and each got its own step in the script:

* The router reads the guides of special nets and stops on them
  (DRT-0218, "Guide is not connected to design"): a held net's guides are
  kept and put back after the router.
* With every untouched wire held (development run), the router met the new
  cells' pins under release 1.0's M1 and M2 wires that cross the sites where
  the cells now stand; after 14 passes 388 markers were left, most of them M2
  shorts, falling by a few a pass, and the run was stopped. Held nets that
  are no clock nets and have an M1, V1 or M2 shape over a cell of the ECO
  that has a pin on a net to route (36 nm around the cell) are released
  before routing: 1,097 nets over 1,757 cells in the first round.
* With those released, the router went from 6,258 markers to 4 in nine
  passes and then crashed while it wrote its access points back (signal 11
  in ``dbITerm::setAccessPoint``), with release 1.0's stored access points
  beside none for the new cells. The script removes the stored access points
  before the router, which then finds them for every cell; no shape moves.

The router's passes were capped at 16. An attempt that ended with markers
listed the held nets to release in the next one: those that a marker names,
and those with a shape on M1 to M3 within 1 um of it, clock nets aside. A
clock net that a marker names is released where the marker is a short or
where no other held net is near. In the development runs both attempts on
the first round ended with 4 markers: two corner spacings between routed
nets, which moved from one attempt to the next, and two M2 shorts where a
new net's pin lies under a clock leaf's wire
(``u_cq.g_slot[20].payload_clock_13`` and
``u_icache.u_return.g_stage[1].stage_clk_22``). The first attempt listed 164
nets, the second 80 more and the second clock leaf. The rule for shorts was
written after the second attempt, and the first clock leaf was added to the
list by hand, as that rule does; a third development attempt was stopped in
favour of the clean run. ``eco/feedback_enable_taken_off.txt`` of that commit held that list (246 nets,
with ``issue_payload[32]`` of the pin without access point from the earlier
router), and an attempt started by taking those nets' wires off.

In the run of ``make signoff`` at commit 40e3254 the first round took four attempts
(about 17 minutes each beside other runs): 7, 1, 1 and 0 markers after
their passes, the list growing from 246 to 410, 452 and 478 nets, and 4,355
to 4,587 nets routed, of about 98,600 signal nets. The two clock leaves
above routed clean in the first attempt. The markers left by attempts 2 and
3 were single corner spacings between two routed nets, a few um apart from
one attempt to the next. A try beside the run that released 3 um around the
third attempt's marker on M1 to M4 (143 nets more) ended with 2 markers,
while the run's own fourth attempt, 1 um around, reached 0. The second round
changed 17 nets; its first attempt released 503 nets over the 100 ECO cells
that they touch, routed 580 and ended with 232 markers on M2 to M7, and its
second attempt, with 1,436 nets near them and one clock net
(``u_regs.g_staged[7].staged_clk_6``, named in a marker that was a short
or had no other held net near; the marker report was overwritten by the
next attempt) released, routed 3,091 nets to 0 markers.

Sign-off of that database (``runs/signoff_held_route_1.1.txt``; release
1.0's configuration passed again in the same run, 28 checks):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1, release 1.0's router (2743e06)
     - Release 1.1, wires held (40e3254)
   * - setup at SS
     - +12.781 ps
     - +12.6 ps
     - +14.0 ps
   * - hold at FF
     - +4.41 ps
     - +4.02 ps
     - +4.90 ps
   * - clock pin slew at TT
     - 57.281 ps
     - 57.665 ps
     - 57.67 ps
   * - nets rerouted (goal at most 5,730)
     - 
     - 4,912
     - 5,897
   * - router markers, DRC, LVS
     - none, clean, clean
     - none, clean, clean
     - 248 in sign-off's router check, 50 DRC markers (M3.S.6, M4.S.2, M5.S.2), 3 shorts

The hold goal was met, but the attempt failed routing, DRC and LVS, the
nets-rerouted goal and, as before, the clock slew goal; so ``eco/eco.mk``
routes with release 1.0's router script again (commit 5f39d8d), with the
one-net list, and ``make signoff`` builds the database of 2743e06. The
script stays in ``eco/`` outside the flow. What the run showed:

* The router does not judge a held shape against a new cell's layout: both
  are fixed for it. Release 1.0 clock wires on M2
  (``u_icache.u_return.g_stage[0].stage_clk_11`` and
  ``u_icache.u_return.g_stage[2].stage_clk_22``) cross the new flip-flops
  ``u_regs.feedback_enable[3]`` and ``u_regs.staged_feedback_enable[1]``,
  which the ECO placed under them; sign-off's LVS traced the shorts through
  them (read in the routed database). Release 1.0's router had moved such
  wires.
* Its new wires also stood too close to held ones in places (sign-off's
  router check: corner spacing and end-of-line keep-out on M2 to M4, often
  beside clock nets; the deck: M3 corner spacing, M4 and M5 spacing). Why
  the router let them stand was not traced.
* The clock slew goal is not a matter of rerouted neighbours. The net beside
  the worst leaf, ``_018526_``, is one that the ECO changes: it gains a load,
  the input of a new cell (``eco_fe_143737_``), so it loses its wire in
  every attempt, and each new route ran beside the leaf again (57.67 ps with
  every other wire held).
* The second round's held routing took two attempts and 3,091 routed nets,
  against one attempt with release 1.0's router, and took the nets rerouted
  over their goal.

A next attempt would place the new cells off release 1.0's M1 and M2 wires,
route a net that only gains loads as a branch from its kept wire, and keep
the clock leaves' neighbours' spacing; the fourth attempt took up the last
of these, and a repair session in place of placing the cells elsewhere.


Fourth attempt: clock tracks kept free, then a repair session
--------------------------------------------------------------

The fourth attempt (commits d1e6cd0 to 2859135) keeps the held routing of
the third and adds what its run showed was missing.

* A repair session. ``eco/feedback_enable_route.tcl`` now writes the held
  session's database with every held net's wire back
  (``*_held.odb``), whatever markers its passes left, and
  ``eco/feedback_enable_repair.tcl`` runs the router on it with every net
  regular. The router's first pass then finds what the held session could
  not judge, and it reroutes only the nets at its markers. A trial beside
  the run, on the third attempt's first-round database, went from 324
  markers at the first pass (corner spacing, end-of-line, metal spacing and
  five M2 shorts) to 0 in about 11 minutes of routing, with 541 nets
  changed.
* The tracks beside the clock wires kept free. In the databases of release
  1.0, of 2743e06 and of 40e3254 (shapes read with OpenROAD), ``_018526_``
  ran two tracks from the worst leaf's M2 wire in release 1.0 and, after the
  ECO, on the M2 tracks on both sides of it (135.7 to 136.6 um at y = 79.0
  um), since the new cell that it gains stands 10 um away. The held session
  now puts a routing obstruction on the track on either side of each
  straight segment of a held clock wire on M2 to M7 (at least 0.2 um long),
  as wide as the layer's wire and one minimum spacing away, with a gap of
  one pitch round each pin of a net to route on M2 and M3 and none within
  1 um of a macro, and removes them before it writes the database: 126,369
  obstructions beside 4,130 held clock nets in the first round.
* Fewer nets released. A held non-clock net is released where its M1, V1
  or M2 shapes lie over a pin on a net to route of a new or changed cell
  (18 nm around the pin), not over the whole cell: 809 nets in the first
  round against 1,097. The second round counts only the cells that it
  resized or moved: 11 nets over 8 cells, against 503 over 100 at 40e3254.
* At most 13 router passes in the held session (``-droute_end_iter 12``).
  The ``make signoff`` at commit e5b5b7b met the out-of-memory killer in
  the held session's pass 16, beside release 1.0's sign-off run; its first
  "stubborn tiles" pass (pass 13) had taken it from 14 GB to 30 GB, and
  cleared no marker (31 before and after).
* The new clock gate made ICGx4. Release 1.0's tree stage makes every clock
  gate ICGx4, since a gate's drive is not repaired later, but the ECO kept
  the patched netlist's ICGx1 for the staged enable's gate. With the held
  routing its eight registers' clock pins had the block's worst slew after
  the first round. The second round now swaps the gate before it reads any
  parasitics (swapped after them, the repair stopped with EST-0104 at
  commit 27a6e8c).

The flow's own extraction and timing (``report_slews`` and the worst slack
at the flow's two corners) gave, beside the runs:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup at SS
     - Hold at FF
     - Worst leaf's pin, rise slew at SS
     - Staged enable registers' clock pins at SS
     - Nets with another wire, new, gone (own count)
   * - release 1.0
     - +12.8 ps
     - +4.4 ps
     - 65.20 ps
     - 
     - 
   * - 2743e06, final
     - +12.6 ps
     - +4.0 ps
     - 65.60 ps
     - 85.55 ps (55.57 ps at TT in its sign-off)
     - 1,662, 1,757, 1,369 (sign-off: 4,912 rerouted)
   * - fourth attempt's first round, whole-cell release (development, beside the run)
     - -9.6 ps
     - +3.6 ps (scan input of a new flip-flop)
     - 65.20 ps
     - 85.97 ps
     - 2,332, 1,757, 1,369
   * - fourth attempt's first round, pin release (clean run)
     - -9.4 ps
     - +3.6 ps (the same)
     - 65.20 ps
     - 88.97 ps
     - 2,150, 1,757, 1,369
   * - fourth attempt, final (clean run, ICGx4 gate)
     - +10.9 ps
     - +4.5 ps
     - 65.20 ps
     - not among the ten worst (at most 63.6 ps)
     - 2,147, 1,757, 1,369

The own count compares each net's wire length and shape count with release
1.0's, so it misses a net rerouted to the same length; sign-off counted
about 125 to 180 more in the two runs where both exist.

``make signoff SIGNOFF_ARGS=--record`` ran five times in the clone of the
earlier clean runs, each start reusing by their content stamps and dates the
stages that the one before had built: at d1e6cd0 (18:34 UTC, stopped by
hand to release fewer nets), at e5b5b7b (18:51, the held session met the
out-of-memory killer), at 7d99ebc (19:20; the first round routed, and the
run was stopped by hand when the flow's own timing of that round showed
the staged enable registers' slew), at 27a6e8c (20:14, the second round
stopped with EST-0104) and at 2859135 (20:33 to 21:53), whose record is in
``runs/signoff.csv`` (commit c912fa6) and whose summaries are in
``runs/signoff_fourth_attempt_1.1.txt`` and
``runs/stack_checks_release_1.1.txt``. Release 1.0's sign-off gave SIGNOFF
PASS again, 28 checks, with its recorded figures. Release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - 2743e06 (release 1.0's router)
     - 40e3254 (wires held)
     - 2859135 (fourth attempt)
   * - setup at SS
     - +12.781 ps
     - +12.6 ps
     - +14.0 ps
     - +10.9 ps (release 1.0's path from the core reset synchronizer to a payload gate's enable)
   * - hold at FF (goal at least +4.41 ps)
     - +4.41 ps
     - +4.02 ps
     - +4.90 ps
     - +4.477 ps, the same path
   * - clock pin slew at TT (goal at most 57.281 ps)
     - 57.281 ps
     - 57.665 ps
     - 57.67 ps
     - 57.284 ps, the same pin
   * - nets rerouted (goal at most 5,730)
     - 
     - 4,912
     - 5,897
     - 5,400
   * - router markers, DRC, LVS
     - none, clean, clean
     - none, clean, clean
     - 248, 50 markers, 3 shorts
     - none, clean, clean
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (two goals)
     - SIGNOFF FAIL
     - SIGNOFF FAIL (the slew goal, and the hold row still in the pending list while hold passed)

Every other check of the ECO's configuration passed: frozen (0 cells moved,
1,757 added, 1,369 removed), equivalence with the patched netlist,
gate-level simulation of all 12 runs, mutants 29 of 30 and 20 of 20,
coverage 99.7% and 99.5%, port register skew 29.8 ps at SS, signal slew
302.1 ps and capacitance 14.3 fF, static drop 1.39% and 1.11%, power 147.33
mW, and every own check with its bad case.

The clock slew goal was missed by 0.003 ps. The worst pin is the same, and
its leaf keeps release 1.0's wire; its capacitance at TT in sign-off's
extraction rose by 0.002 fF (15.538 to 15.540 fF). ``_018526_``, the
changed net, now couples 0.027 fF to the leaf (0.009 fF in release 1.0,
0.131 fF at 2743e06): the obstructions leave a gap of one pitch round each
pin of a net to route, and that net's pins stand within a pitch of the
leaf's M2 wire. Part of it is offset by ``_082614_``, whose coupling fell
from 0.034 to 0.002 fF. The hold row left ``signoff/pending`` with this
record, and the slew row gives the new figure. With that list, sign-off of
the same build (``signoff run signoff/vti_feedback_enable.toml``, without
``--record``) gave SIGNOFF OPEN, 29 checks passed with the record within its
tolerance, only the slew goal open. A fifth attempt would
obstruct the leaf's tracks without gaps for the nets that only gain loads,
or route such a net as a branch from its kept wire; neither was tried. The
fifth attempt took another way (next section).

Fifth attempt: the worst leaf's neighbouring tracks cleared
-----------------------------------------------------------

Sign-off's TT extraction of the fourth attempt's database showed where the
leaf's capacitance lies (``u_cq.g_slot[9].payload_clock_28``, the leaf of the
worst pin; coupling summed by net from the run's TT parasitics with a short
script of ours). Its total rose from 15.538 to 15.540 fF, but not from
coupling alone: coupling fell from 8.948 to 8.933 fF while the grounded part
rose from 6.591 to 6.607 fF, so moving the ECO's nets back where release 1.0
had them would at best have given release 1.0's figure, with no margin. More
than half of the leaf's coupling came from release 1.0 signal nets that run
on the track directly beside its wire: ``net14484`` 1.016 fF, ``net15633``
0.705 fF, ``_019354_`` 0.309 fF, ``_014656_`` 0.286 fF, ``net13511`` 0.234
fF and ``net13453`` 0.209 fF. The flow's own extraction gave the same leaf
totals as sign-off's for both databases (15.5382 and 15.5402 fF), so it
served as the measure in development.

The ECO got a third routing step after its second round, in the same two
sessions as the rounds (commit a7cf833):

* ``eco/feedback_enable_clear.tcl`` reads the second round's database and
  takes the wires off every non-clock net that runs at least 2 um in all on
  the track directly beside a shape of the leaf (within one pitch of the
  shape's edge, on the same layer), searching the nets with a pin within 10
  um of the leaf's wire. It found the six nets above: ``net14484`` 9.43 um
  beside the leaf's M5 wire, ``net15633`` 6.22 um on M6, ``_019354_`` 3.11
  um, ``_014656_`` 2.79 um, ``net13453`` 2.34 um and ``net13511`` 2.05 um.
  No cell is added, moved or resized, and no clock net loses its wire.
* The held session (``eco/feedback_enable_route.tcl`` with stage
  ``feedback_enable_clear``) holds every other net as special wiring,
  obstructs the tracks beside the held clock wires as in the rounds (119,625
  obstructions beside 4,133 clock nets) and routes the nets without wires:
  0 markers, about 3 minutes.
* The repair session (``eco/feedback_enable_repair.tcl``) found 25 markers at
  its first pass and ended with none, in about 20 minutes. Compared with the
  second round's database by wire length and shape count (our own count),
  24 nets have another wire: the six, ten signal nets near them, and eight
  clock nets that the repair rerouted at its markers, among them the core
  clock's root net ``clknet_0_core_clk``, three of its trunk nets
  (``clknet_2_0_0``, ``clknet_2_1_0``, ``clknet_2_3_0``), the roots of the
  register trees of both clocks and one payload leaf. Sign-off's frozen
  check, which judges the tree's cells, counted no clock tree change; the
  timing of the rerouted trunks is in the figures below.
* Fill now reads this step's database.

The flow's own extraction and timing of the filled database (development,
while the run went on): the leaf 13.99 fF against 15.54 fF, its worst pin
60.16 ps at SS against 65.20 ps, setup +11.6 ps at SS and hold +5.3 ps at FF.

``make signoff SIGNOFF_ARGS=--record`` was started three times in the clone
of the earlier runs:

* at a7cf833 (00:09 UTC, 27 December): make began the first round again,
  since the route script's file was newer than the rounds' databases (commit
  c471937 had changed only its comments), and was stopped by hand a minute
  in. The ECO's routing rules then compared their scripts by date, not by
  content as the flow's stages do. The rules were left as they were for this
  run, since changing them would have rebuilt every round. Commit 109c716
  later fixed this weakness of ``eco/eco.mk`` by giving those rules content
  stamps. The four
  round databases were touched in their order so that they stand as built
  (the rounds' own run had built them from the same content), and the first
  round's held-session log of that run was lost to the restart.
* at a7cf833 again (00:11): the third step, fill, final stage, GDS and
  pictures ran; the run was stopped by hand at 00:41, while release 1.0's
  own checks ran, because the clock slew row in ``signoff/pending`` would
  have failed the ECO's sign-off once the goal passed (a row under which
  nothing fails must go). The row was removed in commit 4646a03.
* at 4646a03 (00:42 to 01:50): every stage was current, and make ran release
  1.0's sign-off, every own check on both databases, release 1.1's sign-off
  and its own checks. Every own check passed on both databases. Its record
  is in ``runs/signoff.csv`` (commit 46044e0),
  its summaries in ``runs/signoff_fifth_attempt_1.1.txt`` and release 1.1's
  own checks in ``runs/stack_checks_release_1.1.txt``.

Before these starts, a dry run (``make -n signoff``) in the same clone ran
the sign-off runs of both configurations for real, since the recipe's
command line holds ``$(MAKE)``; they were ended by their ids after about two
minutes. They had emptied the fourth attempt's sign-off folders in the
clone, whose summaries were committed before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - 2859135 (fourth attempt)
     - 4646a03 (fifth attempt)
   * - setup at SS
     - +12.781 ps
     - +10.9 ps
     - +11.598 ps (release 1.0's path from the core reset synchronizer to a payload gate's enable)
   * - hold at FF (goal at least +4.41 ps)
     - +4.41 ps
     - +4.477 ps
     - +5.32 ps, the same path (into a tag macro's write data)
   * - clock pin slew at TT (goal at most 57.281 ps)
     - 57.281 ps (``u_cq.g_slot[9].entry_high[59]``)
     - 57.284 ps, the same pin
     - 54.587 ps at ``u_cq.g_slot[6].entry_high[55]`` (54.681 ps in release 1.0); the former worst pin 52.693 ps
   * - port register skew at SS, core clock
     - 29.6 ps
     - 29.8 ps
     - 29.8 ps
   * - nets rerouted (goal at most 5,730)
     - 
     - 5,400
     - 5,421
   * - cells added, moved, removed
     - 
     - 1,757, 0, 1,369
     - 1,757, 0, 1,369
   * - router markers, DRC, LVS
     - none, clean, clean
     - none, clean, clean
     - none, clean, clean
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (the slew goal, and a stale pending row)
     - SIGNOFF PASS, 29 checks

Release 1.0's sign-off in the same run gave SIGNOFF PASS, 28 checks, with
its recorded figures. Every other figure of release 1.1 is the fourth
attempt's or within a rounding of it (wire length 964,330 um against 964,310 um, power 147.33
mW, static drop 1.39% and 1.11%, signal slew 302.1 ps, mutants 29 of 30 and
20 of 20, coverage 99.7% and 99.5%).

Hold at FF rose from +4.477 to +5.32 ps on the same path
(``u_icache.g_bank[0].u_bank.fill_key_q[4]`` to the tag macro's write data
``u_tag.u_ram/wd_in[56]``), and the rise was traced later from the clock
arrivals at the path's two ends. The flow's extraction at FF with sign-off's
setup (FF Liberty, the functional mode, propagated clocks and the SDC's 5%
derate) gives exactly 4.477 ps on the second round's database and 5.320 ps on
the third step's, and sign-off's FF parasitics of the fifth attempt give the
same path report. Data delay (134.102 ps) and the common-path credit
(2.467 ps) did not change.

.. list-table::
   :header-rows: 1

   * - Database
     - Launch clock
     - Capture clock
     - Skew
     - Hold slack
   * - second round (fourth attempt)
     - 177.146 ps
     - 251.238 ps
     - 74.092 ps
     - +4.477 ps
   * - third step (fifth attempt)
     - 177.323 ps
     - 250.572 ps
     - 73.249 ps
     - +5.320 ps

Every clock net that differs between the two databases is identical in the
second round's, the step's edit and its held session's databases, so the
step's repair session made each change. It rerouted the register tree's root
net ``clknet_0_core_clk_regs`` 0.19 um shorter, with one VIA34 fewer
(871.5 against 931.9 ohm to ``clkbuf_1_0_0_core_clk_regs``), so the tag
macro's clock arrives 0.67 ps earlier: 0.53 ps of wire delay and 0.22 ps of
that buffer's delay through a sharper input slew (18.58 against 19.84 ps).
It also rerouted the core trunk nets ``clknet_0_core_clk``,
``clknet_1_0_0_core_clk`` and ``clknet_2_1_0_core_clk`` and ``net17117`` a
few ohm longer, which delays the launch clock by 0.18 ps. The 0.84 ps gained
is a side effect of the repair's rerouting near its markers, not of the six
cleared nets, and nothing keeps it in a later routing change. The repair's
marker report was overwritten when the session ended clean, so which marker
drew in which clock net is not known. A count by wire length per layer finds
30 nets changed by the step, 17 of them clock nets, where the count above by
total length and shape count found 24 and 8.

``signoff run signoff/vti_feedback_enable.toml --release`` on the build of
this run (01:50 to 02:30 UTC) then gave SIGNOFF PASS, 30 checks passed with
the record within its tolerance and nothing open
(``runs/signoff_release_1.1.txt``). This build is release 1.1.

Further DRC draws
-----------------

Sign-off's DRC draws 115 of the die's 575 windows in a run. Beside each
recorded run's own draw, ``signoff run signoff/vti_feedback_enable.toml
--only drc --seed N`` ran for N = 2 to 10 on three databases
(``runs/drc_seeds_release_1.1.txt``). The failing draws all report the same
single marker:

.. code-block:: text

   seed 3: FAIL  drc          3 of 4 items passed, 2143 s
       fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (121.23, 67.33) in vti; stock blocks have none

.. list-table::
   :header-rows: 1

   * - Database
     - Windows drawn over the ten runs
     - Passed
     - Failed
   * - 2743e06 (release 1.1 until the fourth attempt), seeds on the development build, whose ``final.def`` is the clean run's
     - 350
     - default draw, seeds 2, 5, 6, 8 and 10
     - seeds 3, 4, 7 and 9, on the V1.S.2 marker alone
   * - 2859135 (fourth attempt), in the clean run's clone, beside the runs
     - 351
     - the same
     - the same
   * - 4646a03 (fifth attempt, release 1.1), after its release run, each seed with its own ``--out``
     - 351
     - the same
     - the same

Seeds 2 and 3 were also drawn on the third attempt's database, and both
failed on that database's own M3, M4 and M5 markers (seed 3 on the V1.S.2
marker as well).

At (121.23, 67.33) a V1 of the clock leaf ``clknet_leaf_635_core_clk``
stands corner to corner, 20.6 nm apart, with a V1 cut of the kit's
``ICGx8DC_ASAP7_75t_L`` cell beside it (read from release 1.0's GDS with
KLayout). The rule asks for 23 nm. This record first gave the cause as a cut
that the cell's LEF abstract does not show. The survey of release 1.2 (run
record Hidden cut ECO (release 1.2)) found that cut in the abstract, as a
port of the cell's CLK pin on the same net: the technology LEF gives V1 a
cut spacing of 18 nm only, so the router took 20.6 nm as legal. The shapes
there are the same in release 1.0's GDS, so both releases carry the marker,
and the recorded runs of both drew other windows and passed. It is not fixed
in either release, because it lies in release 1.0's wiring, which the ECO
leaves as it is. Release 1.2 removes it.

