Faults at the ports (release 2.0)
=================================

Three faults were found at the ports in the RTL that releases 1.0 to 1.3
carry (commit aa7934c, and the same RTL with the per-select feedback enable).
Each input below is legal by the interface specification and the plan. The
three mends are in the RTL of commit 0cfbf7b, which also holds the feedback
enable, so release 2.0 is a new run of the flow on that RTL rather than an
ECO. Each fault got a test in the project's testbench. The tests were run on
the RTL before the mends in both of its configurations: release 1.0's RTL
(commit 49b8f49, in a scratch copy with the three new tests as their own
runs, since that RTL has no feedback enable) and the RTL of releases 1.1 to
1.3 (commit 5858364). Each test failed in both with the same lines, and
passes after the mends.

Frame clear with ``fb_ready`` low
---------------------------------

With ``fb_ready`` held low after a core reset, 259 new-key candidates fill
the request FIFO (256), its output stage (2) and the funnel head (1). A write
of 1 to ``CONTROL`` then never completed: ``qi_ready`` stayed low and every
other ring access was answered with retry for as long as ``fb_ready`` was
low. The sequencer's quiet state waits for ``fdd_idle``, which is low while
the funnel holds a key, and a new key at the head needs FIFO room.

::

   ERROR fb_full_clear_done ...: CONTROL write not acknowledged 3003 cycles after it was sent, 113 probes retried, fb_ready low and fb_valid 1

While a clear waits, ``fdd`` now drops a new key at the funnel head that has
no FIFO room (``clear_waiting`` from the sequencer). The key is recorded
nowhere, as any candidate that cannot be sent, and is counted with the funnel
drops in 0x086. The other conditions that the clear waits on (pipeline,
completion queue, miss queue, the hash stages, the walks) were read for the
same dependence on ``fb_ready`` and have none. The test in the ``feedback``
run (``clear_with_fifo_full``) checks the acknowledge, ``qi_ready`` and
ring accesses after it while ``fb_ready`` stays low, the 258 requests kept
in order with the old frame number, and each page requested once per frame.

Frame clear during the walks after a core reset
------------------------------------------------

A ``CONTROL`` write that reached the core during the tag and hash walks and
the 512-cycle response drain after a core reset let one quad in with the
reset descriptors: ``BOOT_WALK`` raised ``accept_enable`` without looking at
``frame_clear_req``, and ``RUN`` lowered it a cycle later. In all ten rounds
of the test, the first read used base 0.

::

   ERROR drain_clear_ready_low ...: round 0: qi_ready high at R+516, 305 cycles before the acknowledge of a clear taken at R+183 reached the master
   ERROR drain_clear_first_read ...: round 0: first read after the reset at 0000078000, expected 0030078000 from base 0030000000

``BOOT_WALK`` now goes to the clear's quiet state when a clear is requested.
``CLEAR_RELEASE`` had the same omission for a clear that waits in the
crossing at the release (possible only after a ring reset) and now does the
same. Both raise ``accept_enable`` only when no ring request waits undecoded
in the crossing, since ``frame_clear_req`` rises two cycles after a request is
captured. The test in the ``core_reset`` run (``clear_in_drain``) writes the
clear at ten points from R + 183 to R + 461 with quads of the changed select
waiting, and checks ``qi_ready`` against the acknowledge and the first read's
address.

Sustained miss rate at short round trips
----------------------------------------

With one select, quads offered in every cycle on lines never read before and
every read answered exactly *L* cycles after it is taken, the reads per
cycle fell short of ``MQ_ENTRIES`` over the round trip and 30 cycles at short
round trips. Three limits were found. The fill unit granted a fill only every
four cycles (request, booking, grant, then ``fill_req`` low for a cycle), and
an entry is released only after its fill's open window. The completion queue
head read one 32-bit word a cycle and took two more cycles a quad, so a quad
with four waiting lookups held the head for six cycles. Once those were
mended, the deferral walker's scan cycle between slots held case B at one
slot in four cycles.

The next returned line is now loaded at the grant and booked in the grant
cycle, so fills are two cycles apart with no quad accepted between them. The
head reads a whole line buffer a cycle, and every waiting lookup on that
entry takes its word from it. The walker moves its view to the next slot
while an issue resolves. The plan's sections Fill booking, Deferral, Miss
queue entry states and Sizing and MQ_ENTRIES give the new rules and the
bounds of the rate. The test in the ``misses`` run (``miss_rate``) prints a
figure for each case and checks it.

Reads per 1,000 cycles, ``MQ_ENTRIES`` = 16, from ``signoff run
signoff/vti.toml --only design,bench``; case A has each pixel on its own new
line, case B the four pixels on four pages of one new line:

.. list-table::
   :header-rows: 1

   * - Round trip
     - Case A before
     - Case A after
     - Case B before
     - Case B after
     - Limit, 16000 / (*L* + 30)
   * - 20
     - 250
     - 390
     - 166
     - 333
     - 320
   * - 40
     - 250
     - 265
     - 166
     - 266
     - 228
   * - 400
     - 38
     - 38
     - 38
     - 38
     - 37

Case B at a round trip of 20 cycles passes by 4%: it meets three limits of
one line in three cycles at once (walker, fill with a quad between fills, and
the entry turnaround). A scratch bench outside the repository also ran round
trips of 100 and 200 cycles (0.133 and 0.072 reads a cycle in both cases,
against 0.123 and 0.070), which the project's testbench does not run.

Checks after the mends
----------------------

* Bench and coverage: ``signoff run signoff/vti.toml --only
  lock,design,bench,coverage`` passed, 16 of 16 bench items, with
  ``lookups_per_kcycle`` 4000 and ``hit_latency_cycles`` 11.
* The Murphi models follow the overlapping fills and the whole-line read
  (``make model``).
* A scratch copy of the flow through placement, on 6 threads, gave +3.88 ps
  of setup slack at SS against +1.53 ps for the RTL before the mends, with
  95,035 placed cells against 93,342 (+1.8%). The worst path is still the
  quad input to ``qi_ready``.

Layout run
----------

The flow ran from a fresh clone at commit 0cfbf7b, 8 threads. Its
floorplan puts every pin and macro where release 1.0's does: the port
rectangles and macro places of its floorplan database equal those of a
floorplan stage run at commit 49b8f49 (a scratch comparison, not a project
check). Synthesis gave 90,571 cells, and placement 52.8% of the L.

::

   global_route:  slow corner: setup -35.8 ps (tns -818.4 ps), hold -19.8 ps (tns -19.8 ps)
                  fast corner: setup 195.3 ps (tns 0.0 ps), hold -40.7 ps (tns -2552.0 ps)
   detail_route:  4 iterations, 0 violations
   eco (routed):  slow corner: setup -41.4 ps (tns -1992.4 ps), hold 1.3 ps (tns 0.0 ps)
                  fast corner: setup 190.7 ps (tns 0.0 ps), hold -4.9 ps (tns -11.9 ps)
   eco_fix at 0cfbf7b: [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The first ECO round's router stopped twice at pins without access point
(``DRT-1231``, one new scan-enable pin each time) and routed at its third
attempt. The global route's hold repair took 52 minutes and left the input
register ``u_qfe.e0_v_q[89]`` at -19.8 ps.

The second round's failure and the paths behind it were read on the first
round's routed database with its extraction (scratch STA sessions). The
round stopped when ``repair_timing`` removed a buffer: the removal merges
two nets' global routes, and on a routed database the merge found no
segment at a pin. The worst setup paths were the cache banks' tag and entry
write data (48 of 99 failing endpoints): every hold cell on a failing setup
path (35 cells of the hold repair, 33 of them ``HB4xp67``) had 70 to 150 ps of hold slack at FF
through it, and one drove 13 loads of bank 4's tag write data at 239 ps.
The others were clock gate enables of the feedback CAM, launched from
``u_fdd.u_funnel.read_pointer`` on a leaf that a 104 ps tree wire delays
(``clknet_4_13_0_core_clk_regs``, as long on the detailed route's
extraction), and fill line gates from ``u_qfe.fill_grant``, a port register
whose clock the first round delays. The second round now swaps hold cells on
failing setup paths for plain buffers where 10 ps of hold slack stays, reads
the extraction again and removes no buffers in its setup repair (414b5af):

::

   eco_fix, after the swaps:   slow corner: setup -34.3 ps (tns -472.4 ps)
   eco_fix, after the repairs: slow corner: setup 15.2 ps, hold 20.7 ps; fast corner: hold 6.2 ps (estimates on changed nets)
   final (own extraction):     slow corner: setup 5.3 ps, hold 20.6 ps; fast corner: setup 190.8 ps, hold 6.0 ps

A sign-off run on that final database (stopped once its verdict was clear)
failed two checks: ``crossings``, since scan chain 13 ended on the ring
reset synchronizer's first stage behind the request synchronizer's (the
tree stage's trade of the last two flops left one first stage at the end),
and ``electrical``, on six pins of two routed nets at 321 to 337 ps that
``repair_design`` had judged by placement estimates. ``make check-floorplan``
refused the same chain end, and ``make check-cuts`` found a via of
``clknet_leaf_71_core_clk`` 18.4 nm from an ``ICGx8DC`` V1 cut, which
sign-off's DRC draw passed. ``check-layers``, ``check-straps``, the xprop,
scan shift and SLVT checks and ``check-pin-metal`` passed with their bad
cases refused. The second round now also moves each chain's last flop that
is not a first stage to its end and buffers nets whose routed loads are over
the slew limit (ee74096), and the new ``cut_clear`` stage routes the listed
via's net again around an obstruction (d34ae46):

::

   eco_fix:   2 slew buffers, chain 13 ends on u_regs.u_crossing.ack_send, 34 hold cells swapped
              after the repairs: slow corner setup 15.2 ps, hold 20.7 ps; fast corner hold 6.2 ps (estimates)
              router: attempt 1 stopped at DRT-1231 (u_cq.g_slot[6].entry_high[77] SE), attempt 2 routed, 0 violations
   cut_clear: query 1 routed net; 1 obstruction; router attempt 1 routed; query after: 0
   final:     slow corner: setup 5.7 ps, hold 20.6 ps; fast corner: setup 190.8 ps, hold 5.5 ps
              clock slew: worst 320.0 ps at clkbuf_leaf_85_core_clk_regs/A (the 104 ps tree wire)

``make signoff SIGNOFF_ARGS=--record`` on that database (fresh clone at
d34ae46, 03:17 to 04:46 UTC) gave SIGNOFF FAIL with 27 checks passed
(``runs/signoff_record_2.0_first.txt``): setup +5.65 ps at SS, hold
+5.50 ps at FF, DRC and LVS clean, the six miss-rate goals met, and one
failed check, ``clocks``:

::

   fail port_skew/func/SS/core_clk: 0.08357 ns (at most 0.04715), u_agu.cand_valid[3]$_SDFF_PP0_/CLK at 0.4113, mean 0.3277; 62 of 965 port registers over

A scratch STA read of that final database found three groups of 24 port
registers 50 to 84 ps after the mean at SS, behind the quad front end's
stage-8 clock gates ``u_agu.u_e8_gate.u_icg_2`` to ``_4``, on a leaf at
376 ps; two of the groups hang behind the tree stage's port buffers
``clkbuf_port_15`` and ``_16``, given when they were early. Every own check
passed, and every bad case was refused but that of ``check-cuts-fails``:
the survey lists no hidden shape, so its bad case, which added a shape
after the first listed master, added none and the query passed. The bad
case now adds a small M2 box over the scan flop's SI pin; a scratch run of
the query with it on this final database listed 23,777 routed nets and
failed with the expected message. The second round now moves late port
register groups up the tree (5e9683c): on the first round's database it
bypassed the two port buffers and moved the three clock gates' clock pins
in front of their leaf buffers, which left one group, behind a first-round
slew buffer, over 30 ps late, and none behind the gates.

The flow then ran again from the second round (fresh clone at cab1b98):
the round made five clock moves and left one group, behind a first-round
slew buffer, over 30 ps; its router routed at the second attempt; the
``cut_clear`` query listed no net; the final stage read setup +6.0 ps at SS
and hold +4.8 ps at FF on its own extraction, with the tree buffer
``clkbuf_leaf_85_core_clk_regs``'s input still at 320 ps. Its recorded
sign-off run was stopped unfinished (lock to lvs passed; clocks not
reached).

The whole flow then ran from the RTL on an empty build folder (fresh clone
at 77ae74c, 15:10 to 19:15 UTC on 29 December), with every stage as in the
runs before, and ``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF FAIL
with 27 checks passed and ``clocks`` failed on one register
(``runs/signoff_record_2.0_second.txt``):

::

   fail port_skew/func/SS/core_clk: 0.083742 ns (at most 0.04715), u_agu.cand_valid[3]$_SDFF_PP0_/CLK at 0.4115, mean 0.3277; 1 of 965 port registers over

A scratch STA read of that final database: ``u_agu.cand_valid[3]`` is the
first flop of scan chain 18, on ``clkbuf_leaf_82_core_clk_regs``, which
hangs on the resistive level-4 net ``clknet_4_13_0_core_clk_regs`` and
takes 126 ps at SS. The second round's list of port registers held 920
registers and left out the scan ports, which the functional SDC times
against ``core_clk`` (sign-off counts 965). The round now adds the chains'
first and last flops (968) and moves a late register on an ungated leaf
alone to the nearest ungated leaf net whose driver is within 30 ps of the
mean (67728b0). From the second round on, in the same build:

::

   eco_fix:   968 port registers with the scan ports' first and last flops
              u_agu.cand_valid[3] moves from clknet_leaf_82_core_clk_regs to clknet_leaf_83_core_clk_regs, 20.3 um away
              6 clock moves for late port registers; 34 hold cells swapped; 372 nets routed again (attempt 2 routed)
   cut_clear: 1 net routed again
   final:     slow corner: setup 5.9 ps, hold 20.6 ps; fast corner: setup 190.8 ps, hold 4.8 ps
              clock slew: worst 319.7 ps at clkbuf_leaf_85_core_clk_regs/A

``make signoff SIGNOFF_ARGS=--record`` in that clone, 21:32 UTC on 29
December to 00:02 UTC on 30 December, gave SIGNOFF PASS with 28 checks
passed, every own check passed and every bad case refused
(``runs/signoff_record_2.0.txt``): setup +5.94 ps at SS, hold +4.78 ps at
FF, port register skew 36.7 ps at SS, 40.5 ps at TT and 42.2 ps at FF
(``u_agu.fo_data[51]``, none of 965 over), DRC and LVS clean, static drop
1.39% on VDD and 1.18% on VSS, 149.6 mW on the workload. Its release run,
``signoff run signoff/vti.toml -j 14 --release`` at 89afb42 (00:35 to
01:25 UTC on 30 December), gave SIGNOFF PASS with 29 checks passed, the
record check among them, with the same figures
(``runs/signoff_release_2.0.txt``).

Not covered: the drop at the funnel head is tested with one key waiting at
the head, not with keys in the hash stages. The drain test hits ten points of
the window, not every cycle. The miss-rate test uses one select, mip 0 and an
L2 fabric that is always ready.
