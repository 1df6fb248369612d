ECO stage on the routed database
================================

The last violations are repaired by a scripted stage between detailed
routing and the final views (``flow/eco.tcl``, ``make eco``). It reads the
routed database and the parasitics extracted from it, upsizes the clock
drivers of register clock pins slower than 55 ps at the slow corner, repairs
slew, capacitance, setup and hold, puts a delay cell in front of any hold
endpoint that the repair leaves where setup has room, legalizes only the new
and resized cells, and routes again the nets whose pins changed.

On the routed database of the passages floorplan the extracted timing before
the stage read::

   slow corner: setup -49.4 ps (tns -1818.1 ps), hold -26.4 ps (tns -26.4 ps)
   fast corner: setup 184.3 ps (tns 0.0 ps), hold -25.9 ps (tns -75.4 ps)
   eco: 100 clock drivers upsized

and the repairs ended at +0.011 ps of setup and +3.07 ps of hold on their
own estimates, with 12 buffers for slew, 21 resized cells and 36 hold buffers.

Two runs failed in the stage's router:

- The first extracted the parasitics in the same session. Extraction rewrites
  the routed wires it reads, and the router then found 4,770,289 markers in
  its first pass (short, rectangle-only and minimum-area markers on every
  layer). Extraction now runs in a session of its own (``flow/extract.tcl``),
  which does not write the database back.
- The second stopped on pins whose nets it had not been asked to route::

     [ERROR DRT-1231] Pin u_cq.g_slot\[21\].payload\[176\]$_DFF_P_/D does not have access point
     [ERROR DRT-1231] Pin u_fill.g_entry\[2\].u_entry.line\[40\]$_DFF_P_/D does not have access point

  A buffer placed beside a routed cell can take its pins' access points, so
  the stage was made to route again the nets of every cell within a row and
  about 1 um of a changed cell (6,503 more nets), and then to legalize new
  and resized cells one site clear of every cell. Both runs stopped on the
  same pin.

A run of the router on the routed database with no change at all, in a
session of its own (incremental global route started and ended, then
``detailed_route``), stopped on the same two pins after its pin-access step.
So the router cannot take up the routed database of this block again,
whatever the edit. The second floorplan's routed database stopped the same
way, on ``u_fill.g_entry[8].u_entry.line[56]$_DFF_P_/SE``.

The stage now takes the wires off the nets of the pins that the router names
in DRT-1231 and runs the router again, at most three times. On the routed
database of the second full pass (commit 94f6c49) the first attempt stopped on
three scan-enable pins::

   eco: wire of net16491 taken off for u_cq.g_slot\[5\].payload\[173\]$_DFF_P_/SE
   eco: wire of net16453 taken off for u_cq.g_slot\[3\].payload\[106\]$_DFF_P_/SE
   eco: wire of net16798 taken off for u_fill.g_entry\[8\].u_entry.line\[56\]$_DFF_P_/SE

and the second attempt passed the pin-access step, but its first iteration
ended with 57,717 markers, as many as a first detailed route of the whole
block. The run was stopped in the second iteration, at 90% with 23,544
markers, since the stage could not have finished with a sign-off run after
it in the time left. The
second full pass therefore wrote its final views from the routed database,
and the ECO stage is not part of ``make signoff`` until it has finished on
this block. Why the second attempt starts from so many markers was not looked
into.

Retry in a new session
----------------------

Run again on the second pass's routed database with the retry in the same
session, the second attempt converged to 4,677 markers by its eighth pass and
stayed there for 64 passes, and the stage stopped with unrouted nets. 4,677
is the count that the failed first attempt had reached at 60% of its first
pass, so the router went on from the failed attempt's state. The stage is
therefore split. ``flow/eco.tcl`` makes the edits, takes off the changed
nets' wires and writes ``eco_edit.odb``. ``flow/eco_route.tcl`` runs the
router in a session of its own, and ``make eco`` starts each next attempt in
a new session, at most five.

The edits now also give a local clock buffer to register clock pins slower
than 70 ps at the slow corner on a tree buffer's net, and move early port
registers toward the mean on the extracted clock, counting the last flop of
each ``core_clk`` scan chain, whose ``scan_out`` port is timed in functional
mode too. On the routed database of the third pass::

   slow corner: setup -19.0 ps (tns -20.8 ps), hold 20.2 ps (tns 0.0 ps)
   fast corner: setup 195.1 ps (tns 0.0 ps), hold 0.9 ps (tns 0.0 ps)
   eco: 98 clock drivers upsized
   eco: 1 clock buffers for slow register clock pins
   eco: 943 port registers with the scan chains' last flops
   port registers: mean 347.6 ps over 23040 registers, worst 69.9 ps from it, 18 leaves early
   port registers: mean 347.7 ps over 23040 registers, worst 30.8 ps from it, 4 leaves early
   eco: 37 port register clock buffers
   eco: 408 nets routed again

The first version of the split had the failed attempt take off the named
nets' wires and write ``eco_edit.odb`` back. Its second attempt routed the
whole block again (53,969 markers after the first pass, 0 after the last,
35 min), and the stage then stopped with unrouted nets. The database that
the failed attempt had written back held no wire on any of its 98,118
nets, so the router had taken every wire off before it stopped, and two
nets of the new port clock buffers had no guides, because incremental global
route started only after those buffers were added. Now a failed attempt only
writes the named pins' nets to ``eco_taken_off.txt``. The next attempt reads
``eco_edit.odb`` as the edits left it and takes off just those nets' wires,
and incremental global route starts ahead of every edit.

With that change, on the third pass's routed database (97,710 of its nets
routed when each attempt started):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets taken off before it
     - Result
   * - 1
     - none
     - DRT-1231 at ``u_cq.g_slot[17].entry_high[82]/D`` in pin access
   * - 2
     - 1
     - 5,007 and 931 markers after the first two passes, then DRT-1231 at ``u_cq.g_slot[12].payload[192]/SI``
   * - 3
     - 2
     - 5,014 and 931 markers after the first two passes, then DRT-1231 at ``u_cq.g_slot[5].payload[198]/SI``
   * - 4, run by hand with the same script and settings
     - 3
     - 5,020, 931, 862 and 239 markers after the first four passes, then DRT-1231 at ``u_cq.cq_out_entry[105]/SE``
   * - 5, run by hand with the same script and settings
     - 4
     - 5,033, 926, 860, 247, 19 and 0 markers, routed (10.4 min of routing), ``eco.odb`` written

Each failed attempt met one new pin, all on flip-flops of the completion
queue, and the fifth routed to zero markers. ``make eco`` allowed three
attempts when it ran, so attempts 4 and 5 were started by hand with the
stage's own script, settings and list of nets, and the limit is now five,
so that ``make eco`` can run all five itself. Why the router loses the
access points of untouched flip-flops' pins was not found. Worth trying
before the next pass: the router's stored access points (``-no_pin_access``),
a larger ``-min_access_points``, or taking off the wires of every net around a
failing pin's row, since each attempt costs about 15 minutes.

The final stage's own extraction of the ECO stage's database read::

   slow corner: setup 1.1 ps (tns 0.0 ps), hold -12.8 ps (tns -19.4 ps)
   fast corner: setup 189.9 ps (tns 0.0 ps), hold -8.1 ps (tns -11.5 ps)

Setup is repaired, but hold is now short where it had +0.9 ps at FF before
the stage. A likely cause, not yet checked against the paths, is that the
stage repaired hold with no parasitics on the nets of its new clock buffers,
so the registers behind them were timed earlier than they are once routed.
A hold round on extracted wires after the router is still missing from the
stage.

A whole sign-off run on the ECO stage's database (``make signoff
FINAL_INPUT=eco``, summary in ``signoff_third_pass_eco.txt``, not recorded in
``signoff.csv``) gave SIGNOFF FAIL with 25 checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Routed database (recorded run)
     - ECO stage's database
   * - setup, SS
     - -19.0 ps, 2 endpoints
     - passes
   * - hold
     - passes (+0.9 ps at FF)
     - -12.8 ps at SS, -8.1 ps at FF (2 to 3 endpoints, worst ``u_qfe.last_above_q[12]`` to ``u_fill.u_sequencer.frame_clear_done/SI``)
   * - port register skew
     - 62.1 ps at SS (6 of 964)
     - passes at every corner
   * - clock pin slew
     - 86.4 ps at TT (3 registers)
     - passes
   * - signal slew and capacitance
     - pass
     - 414.9 ps at 5 pins at SS (``fill_key_q[17]`` D pins of the cache banks), 25.8 fF at ``wire21136/Y``
   * - routing, DRC, LVS, IR
     - pass
     - pass

So the stage closes setup, port register skew and clock pin slew, and brings
in a hold miss and new slew and capacitance misses of its own. ``wire21136``
was added by the stage's design repair (the name marks a long-wire repair),
while its nets had no extracted parasitics. The default stays the routed
database until a second repair round on the extracted ECO database clears
these.

Second round on the first round's extraction
--------------------------------------------

The stage now has a second round, ``eco_fix`` (``flow/eco_fix.tcl``). The
first round's routed database is extracted in a session of its own
(``flow/extract.tcl`` with ``EXTRACT_STAGE=eco``, ``eco.spef``), and the
second round repairs slew, capacitance, setup and hold on the data paths
only, with the clock tree as the first round left it, then legalizes and
routes the changed nets with the same router script and attempts
(``flow/eco_route.tcl`` with ``ECO_STAGE=eco_fix``). The steps that both
rounds share are procedures in ``flow/eco_procs.tcl``. The final views are
written from ``eco_fix.odb`` (``FINAL_INPUT=eco_fix``, now the default).

``make eco`` was run again with the shared procedures and the stage name in
the router script. It took the same five attempts as the run above, with the
same pins without access point and the same marker counts (5,033, 926, 860,
247, 19 and 0 in the fifth), and the same four nets in ``eco_taken_off.txt``.

The second round was tried on that database by hand with the stage's own
scripts, each try writing into a scratch folder. The extraction of the first
round's database read::

   slow corner: setup 1.1 ps (tns 0.0 ps), hold -12.8 ps (tns -19.4 ps)
   fast corner: setup 198.7 ps (tns 0.0 ps), hold -8.1 ps (tns -11.5 ps)

with 414.9 ps of slew at the four ``fill_key_q[17]`` D pins behind
``wire21136``, as the sign-off run on that database found.

.. list-table::
   :header-rows: 1

   * - Try
     - Repair
     - Router
     - Final stage's extraction, slow corner
   * - 1: nets that the repair adds or changes have no parasitics; slew and capacitance margin 15%, setup 3 ps, hold 6 ps
     - 15 slew buffers, 34 hold buffers, 108 nets routed again; setup +3.6 ps, hold +6.1 ps (FF) on its own figures
     - DRT-1231 at ``u_cq.g_slot[5].payload[173]/SE`` in the first attempt; the second routed (837, 49, 41, 3, 3, 0 markers)
     - setup -2.9 ps (1 endpoint), hold +20.8 ps (FF +5.9 ps); slew 324.2 ps at ``u_icache.u_request.g_bank[7].key_q[4]/D`` behind the round's own ``wire21148``
   * - 2: placement estimates under the extraction, so that changed and new nets are estimated; setup margin 5 ps
     - 15 slew buffers, 15 hold buffers, 112 nets routed again; setup +5.7 ps, hold +6.1 ps (FF)
     - the same pin in the first attempt; the second routed (847, 52, 38, 2, 2, 0)
     - setup -2.2 ps (1 endpoint), hold +20.8 ps (FF +4.4 ps), no slew or capacitance violation
   * - 3: as 2, setup margin 10 ps (``make eco_fix``; its final stage ran after the make was stopped)
     - 15 slew buffers, 6 cells resized for 7 setup endpoints, 15 hold buffers, 120 nets routed again; setup +10.9 ps
     - the same pin in the first attempt; the second routed (1,022, 55, 39, 2, 2, 0)
     - setup -2.0 ps (1 endpoint, not looked at), hold +20.8 ps (FF +4.4 ps), no slew or capacitance violation
   * - 4: as 2, setup margin 15 ps (the margin committed)
     - 15 slew buffers, 10 cells resized (2 upsized, 8 to a faster flavour) for 14 setup endpoints, 15 hold buffers, 135 nets routed again; setup +16.8 ps
     - the same pin in the first attempt; the second routed (1,190, 57, 40, 2, 2, 0)
     - setup +12.8 ps, hold +20.8 ps (FF +4.4 ps), no slew or capacitance violation

The first try's repair timed the nets it added with no wire at all
(``EST-0027 no estimated parasitics``), so one of its own slew buffers still
drove a long wire. With placement estimates read first and the extraction
over them, every net keeps its extracted parasitics until the repair changes
it, and slew and capacitance came out clean.

The endpoint at -2.2 ps in the second try is the enable of a payload clock
gate, ``u_icache.u_return.g_lane[1].hit_q`` to
``u_cq.g_slot[14].u_payload_gate.u_icg_17/ENA``, at +2.7 ps on the first
round's extraction. The cells of the path are the same in both databases,
and the delay of ``_143863_`` (NAND2x2) rose from 66.1 to 69.2 ps at an
unchanged load of 5.8 fF, as if its output net had been routed again with
more resistance (not checked). The repair's own figure of +5.7 ps also rests on placement estimates
for every net that a tried move touched. A setup margin of 5 ps is thus less
than a routed net's change on this path.

With 15 ps the round repairs the endpoints that lie within a routed net's
change of zero, and the final stage's extraction of its database passes
setup, hold, slew and capacitance at both corners. Of the three margins
tried, only 15 ps did so, at the cost of 10 resized cells. Each try's router
met the same pin without access point in its first attempt (about 10
minutes) and routed in its second (about 17 minutes).

``make eco_fix`` with the committed margin gave the fourth try's figures
exactly, and ``make signoff SIGNOFF_ARGS=--record`` on that build (layout of
commit 1eb2c23) gave SIGNOFF PASS with 28 checks passed
(``signoff_third_pass_eco_fix.txt``): setup +12.8 ps at SS, hold +4.4 ps at
FF, port register skew 29.6 ps at SS against 47.2 ps, clock pin slew 57.3 ps
at TT against 60 ps, signal slew 307.8 ps at FF against 320 ps, and routing,
DRC and LVS clean.

Left as it is: the router's pin access still fails on one untouched pin per
attempt in both rounds, which costs one attempt of about 10 minutes in the
second round and four in the first. Why was not found.
