Testbench
=========

The top-level testbench ``vti_tb`` is written from the interface
specification and drives only the ports of ``vti``. Each port has its own
model and checker: a quad driver with a scoreboard that translates every
accepted quad, an L2 fabric that answers reads late and out of order and can
hold them, a page streaming engine that takes feedback requests with
``fb_ready`` toggling, and a register ring with a master and three other nodes
around the block, with a checker at the block's ring ports. The scoreboard
computes page keys, lines, addresses, entries and output pixels with the
formulas of the specification, and the page table is a function of the line
address, so every line read returns known data.

Runs
----

``signoff run signoff/vti.toml --only bench`` runs the bench once for each
``+test`` argument of design.json. Every run ends with a table of its checks
and ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog stops a run that hangs.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Contents
   * - ``workload``
     - sustained hits in distinct banks (figure ``lookups_per_kcycle``), the
       quad counter cleared in the stream, the same hits with misses
       outstanding
   * - ``latency``
     - collisions of every count, also back to back, and hits accepted around
       fills (figure ``hit_latency_cycles``)
   * - ``misses``
     - merges, responses with no read outstanding, the miss queue full with
       deferred lookups, the completion queue depth, single misses with a
       fixed round trip, one read per line around fills, a merge in the cycle
       that would release its entry (R8), a waiting lookup taking a freed
       entry, the order of read IDs, and the sustained miss rate with round
       trips of 20, 40 and 400 cycles, checked against ``MQ_ENTRIES`` over
       the round trip and 30 cycles (figures ``miss_reads_per_kcycle_a_L``
       with four reads a quad and ``miss_reads_per_kcycle_b_L`` with one)
   * - ``mips``
     - every mip, clamps to the last mip, fallback, unmapped entries and a
       base that wraps at 2^40
   * - ``feedback``
     - one request per key, funnel drops, ``fb_ready`` low until the FIFO is
       full, the recent-miss and hash set rules, counters cleared by writes,
       and a frame clear written with the FIFO full and ``fb_ready`` held low
   * - ``ring``
     - every register, hop counts, retries, packets passing through, the
       first empty slot, descriptor halves written in mid-traffic, a frame
       clear in mid-traffic, all eight frame numbers, descriptors with base
       bits ``[4:0]`` set
   * - ``core_reset``
     - the core reset in mid-traffic and in mid-access, and alone in each
       core cycle of a register write and of a register read, from the ring
       edge that takes the request until the answer leaves, each after random
       traffic, with reads in the first six ring slots after the release and
       a quad waiting from it, a frame clear written at ten points of the
       walks and the response drain after a core reset, and a register read
       and a descriptor write that reach the block in each core cycle of about
       four ring cycles around the end of the drain
   * - ``ring_reset``
     - the ring reset in mid-access and around its release, and alone in
       each ring cycle of the same write and read, from three cycles before
       the take until the answer has left, with requests in the two slots lost
       after the release and in the first slot taken, then three frame clears
       that meet a ring reset, each followed by a write that waits for the
       clear, the last of them a second clear
   * - ``both_resets``
     - both resets together in mid-traffic and in each core cycle of a
       register write, with an access in the first cycle after each
   * - ``feedback_enable``
     - the per-select feedback enable: reset values and ``ID``, the staged
       and working copies, disabled against enabled selects on one miss
       pattern with counters 0x085 and 0x086, disabled keys kept out of the
       recent-miss and hash sets, a select enabled again at the next clear,
       writes during a clear, quads accepted before a clear keeping the old
       enable, every select one-hot and walking zero, and both resets
   * - ``random``, seeds 1 and 2
     - random quads, L2 latencies, ``fb_ready`` and ring traffic, with frame
       clears

Directed cases
--------------

The cases below aim at one rule each, where random traffic reaches the rule
only by chance. The check names are those printed in the run's table.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Rule
     - Stimulus
     - Check
   * - A finished ring access takes the first empty slot.
     - The access time is measured on an empty ring. After a request, the
       slots are then kept full past that time by 1, 2, 3, 5 and twice the
       access time, with passing packets and requests for the block that are
       retried, and a single empty slot follows.
     - ``ring_first_empty_slot``, ``ring_busy_retry`` (test=ring)
   * - Base bits ``[4:0]`` are held but not used in the read address.
     - Every table gets a base with bits ``[4:0]`` set, read back from the
       staged and working copies, then 32 quads miss on the eight tables.
     - ``ring_read_value``, ``l2_address``, ``descriptor_base_reads``
       (test=ring)
   * - R8: an entry is not released while a merge into it resolves.
     - A lookup waits behind an older waiting lookup while its line's entry
       holds a read. The lines return so that the walker brings it to the
       compare as the entry, with a count of zero, ends its open window. The
       return is stepped one cycle at a time over 12 cycles.
     - ``output_data``, ``quads_complete`` (test=misses)
   * - A waiting lookup takes a freed entry at once.
     - A new miss is stepped across the cycle after the walker's last
       allocation, so that it waits with nothing older waiting, and an entry
       is then freed by a quad's last line-buffer read.
     - ``waiting_lookup_takes_entry`` (test=misses)
   * - The core reset ends an access in progress with error 2 or lets it
       finish, and no access is made after it.
     - A write and a read of 0x018 meet the core reset, 32 cycles long, in
       each core cycle from the take of the request until its answer leaves,
       each after random quads, misses and ring accesses. Reads follow in each
       of the first six ring slots after the release, and a quad waits at
       the port from it.
     - ``core_sweep_answer``, ``core_sweep_stale_access``,
       ``core_sweep_first_slot``, ``core_sweep_first_quad`` (test=core_reset)
   * - A ring reset makes the write whole or not at all, sends no answer for
       it, and loses only the two slots after its release.
     - The same write and read meet the ring reset, 4 cycles long, in each
       ring cycle from three before the take until the answer has left, with
       requests in the three slots after the release.
     - ``ring_sweep_no_answer``, ``ring_sweep_whole_value``,
       ``ring_sweep_lost_slots``, ``ring_sweep_first_slot`` (test=ring_reset)
   * - A write taken after a ring reset that met a frame clear is made after
       the clear and used from the next one.
     - A frame clear is held open by reads that L2 holds back and meets a
       ring reset. A write to ``PT_BASE_HI[6]``, and in a second round to
       ``FEEDBACK_ENABLE``, follows in the first slot taken.
     - ``clear_ring_reset_waits``, ``clear_ring_reset_taken``,
       ``clear_ring_reset_answer``, ``clear_ring_reset_next_clear``
       (test=ring_reset)
   * - A second clear that waits in the crossing runs once the first is done,
       and no quad is taken between the two.
     - As above, with a ``CONTROL`` write of 1 in the first slot taken.
       Table 6 and ``FEEDBACK_ENABLE`` are staged before the first clear, and
       quads on table 6, which make feedback requests, wait at the port from
       the ring reset.
     - ``second_clear_answer``, ``second_clear_ready_low``,
       ``second_clear_frame``, ``second_clear_descriptor`` (test=ring_reset)
   * - A ring access still in the crossing when the walks and the response
       drain after a core reset end is answered, and ``qi_ready`` rises 512
       to 520 cycles after the release.
     - A read of ``ID``, and in a second pass a write of ``PT_BASE_LO[1]``, is
       queued at a fixed ring edge, and the core reset is released one core
       cycle later in each of 20 steps. The take moves from 4 cycles after
       the rise of ``qi_ready`` to 15 cycles before it. Quads on table 1 wait
       at the port from 100 cycles after the release.
     - ``drain_access_answer``, ``drain_access_ready``,
       ``drain_access_quads``, ``drain_access_span`` (test=core_reset)

The R8 sweep reaches the release cycle with the merge still resolving in 4 of
its 12 steps, and with the count update pending in 4 more. In the
waiting-lookup sweep, one of 12 steps leaves the walker at a slot that is
still resolving while a lookup waits, and there the read comes 3 cycles after
the quad, and 20 with the mutant at ``rtl/cq_server.sv:61``. Both were seen
once with an internal probe in a separate simulation, which is not part of the
bench. A copy of ``fill.sv`` without the release block passes the misses run
of commit 8c9ee10, which fails it only in random seed 2, and fails the
current misses run. In the same way, a ring node that skips the first empty
slot and a fill unit that puts base bits ``[4:0]`` into ``l2_req_addr`` pass
every run of commit 8c9ee10 and fail the current ring run.

On the present RTL the core reset sweep ends the access with error 2 when the
pin falls up to 8 core cycles after the take and lets it finish from 9 cycles
on, of the 32 until the answer leaves. The first read after the release is
taken in the third or fourth ring slot, and the waiting quad 516 cycles after
the release. In the ring reset sweep the request is lost when the reset acts at
the edge that would take it, the write is made in every later step, and an
answer leaves only when the pin falls three or fewer edges before it.

Formal proofs
-------------

Two rules are out of the bench's reach. No port sequence reaches the first,
and the second needs 2^32 events, so ``make formal`` proves both with SBY on
the RTL. Both proofs use abc pdr, with z3
for traces. The kit clock gate is modelled by its latch, the macros' read data
is free, and every other input is free. ``make formal`` also runs each proof
on a copy of the RTL with the fault that it guards against, which must fail.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Proof
     - Property
     - Copy that must fail
   * - ``fdd_walk``
     - From a reset, a funnel head never matches the recent-miss set while
       the hash walk runs, so ``head_pop`` in ``fdd`` is the same without its
       walk term.
     - the recent-miss set takes keys during the walk
   * - ``counters``
     - Each counter becomes its old value plus the events of the cycle
       before, modulo 2^32, or zero after a clearing write or a reset. No
       reset is assumed, so every start value is covered.
     - a counter that stops at 2^32 - 4

Results
-------

All runs pass on the RTL of commit 0cfbf7b. The figures below are from
``signoff run signoff/vti.toml`` with ``--only lock,design,bench,coverage``
and ``--only mutants`` (seed 1), 4 threads each, on the bench of the commit
that adds the tests of the second clear and of an access at the end of the
drain, beside the flow and other runs, and from ``make formal`` on commit
30e3ff7.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Bench runs
     - 12 of 12 pass, 104 s for the bench check with the build, beside an
       8-thread flow run
   * - Mutants caught
     - 29 of 30, and 20 of 20 in control logic
   * - Line and branch coverage
     - 99.7% (1,253 of 1,257) and 99.3% (416 of 419)
   * - Sustained miss rate, reads per 1,000 cycles at round trips of 20, 40
       and 400 cycles
     - 390, 265 and 38 with four reads a quad, 333, 266 and 38 with one
       (``miss_rate``)
   * - Proofs
     - ``fdd_walk`` and ``counters`` PASS, and both copies with faults FAIL

The surviving mutant is ``rtl/fdd.sv:70``, ``!walk_busy`` stuck at 1 in
``head_pop``. Proof ``fdd_walk`` shows that ``head_pop``, and so every
output, is the same with it.

The uncovered lines and branches are the walker's return to idle from a
slot that is no longer occupied and two ``default`` arms.

Weaknesses
----------

* Counters are never taken past 2^32 in a simulation, which would take about
  10^9 cycles. Their wrap is covered by proof ``counters`` on ``regs`` alone,
  and the path from the units' events into ``regs`` only by counts that stay
  small.
* The walk term of ``head_pop`` in ``fdd`` cannot be reached from the ports.
  No run can fail for it, and proof ``fdd_walk`` stands in for a test.
* The deferred-lookup walker's wait at a slot whose lookups are still
  resolving changes only when a waiting lookup is served. One step of the
  ``waiting_lookup_service`` sweep reaches that state. The random runs reach
  it by chance but check no timing of waiting lookups.
* The sustained miss rate is checked with one select, mip 0, quads without
  collisions and an L2 fabric that is always ready, at round trips of 20, 40
  and 400 cycles. Its bound uses the bench's own ``MQ_ENTRIES``, so an RTL
  with another value is measured against the wrong figure unless the bench's
  constant changes with it. With both at 28, the ``misses`` run hangs at its
  step with the miss queue full, before the rate is measured (not looked
  into).
* The access at the end of the post-reset drain passes also on a copy of
  the RTL that does not wait for an undecoded request, because a read or a
  descriptor write taken early does no harm. The case that needs the wait,
  a ``CONTROL`` write that reaches the core at the end of the drain, is not
  tested, and the sweep reaches the crossing through the present
  synchronizer timing, which coverage shows and no check does.
* Between two clears that meet a ring reset nothing can be staged, since the
  node holds the second write, so only the frame number shows a quad taken
  between them.
* The frame clear with the request FIFO full has one key waiting at the
  funnel head, not keys in the hash stages, and the clear written after a
  core reset reaches ten points of the walks and the drain, not every cycle.
* The R8 and waiting-lookup sweeps hit their cycle through the RTL's present
  timing. The bench cannot see from the ports whether a step hit it, so a
  change of pipeline timing can move the cycle out of the swept range without
  a failure.
* The first-empty-slot case assumes that an access takes the time measured on
  the empty ring, to within one ring cycle. Only a register read is tested
  this way, not an answer with error 2 during a core reset.
* The random runs use bases with bits ``[4:0]`` zero. Only the 32 quads of the
  ring run's descriptor case read lines with those bits set.
* The specification does not give the cycle in which the ring node sees a
  core reset, so the core reset sweep accepts error 2 or the finished answer
  in every step and checks only that the outcome is one of them. Each step
  meets the two clocks at one phase, set by the random traffic before it.
* The ports cannot show whether a request had crossed when a ring reset came,
  so the ring reset sweep accepts a write made or not made in every step, as
  long as the value is whole.
* The reset sweeps keep the ring empty, so a finished access that waits for an
  empty slot when a core reset comes is not tested. The reset terms of the
  handshake that matter only while the core holds an access open are reached
  only by the frame clear case.
