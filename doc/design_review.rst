Design review
=============

The design plan was reviewed before design work against the requirements
alone. Each row gives a case that failed in the plan as reviewed, its
severity, the fix now in the plan, and the bench run or check that covers it.
Bench runs are named by their ``test=`` argument. ``make model`` runs the two
Murphi models of the fill protocol, the fill message model and the fill
pipeline model.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 33 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With a 10-cycle hit path and stalls taken after acceptance, a hit quad
       that met a fill's two macro cycles left at cycle 12, a four-way bank
       collision at 13, and two colliding quads in a row at up to 16.
     - The hit path is 8 cycles and every stall is taken through
       ``qi_ready``. The collision count comes from the ``qi_*`` inputs in the
       cycle the quad is presented, and a fill is granted only behind every
       lookup of the quads already accepted, so a colliding quad is at most 3
       cycles late.
     - test=latency (checks ``hit_latency``, ``hits_around_fill``, ``qi_ready_collision``), test=workload
   * - R2
     - serious
     - Reserving miss queue room at issue for every lookup in flight held hit
       throughput to 0.67 quads per cycle at 16 entries, and at 24 whenever
       misses were outstanding.
     - The miss queue is left out of the acceptance rule. A miss that finds
       no free entry is deferred in its completion queue slot.
     - test=workload with misses outstanding, test=misses with the miss queue
       full
   * - R3
     - serious
     - A completion queue of 16 quads held at most 16 missing quads, so no
       more than 16 misses were ever outstanding.
     - The completion queue holds ``MQ_ENTRIES`` + 8 quads.
     - test=misses, all misses with a fixed L2 round trip (``mq_entries_outstanding``, ``mq_outstanding_sustained``, ``cq_depth``)
   * - R4
     - serious
     - The hash set was written before the FIFO push. With ``fb_ready`` low
       until the FIFO filled, a page was marked as requested, dropped, and
       not sent in that frame.
     - Room in the FIFO, counting pushes in flight, is checked before the CAM
       insert and the hash write.
     - test=feedback with ``fb_ready`` held low (``fb_every_key_requested``, ``fb_fifo_holds``)
   * - R5
     - serious
     - After a core reset alone, a response to a read from before the reset
       came back with an ID that a new read had reused, and its line was
       filled under the new key.
     - After a core reset the block drops every response and issues no read
       for 512 cycles, the fabric's maximum response time, which the
       interface specification states as an integration requirement.
     - test=core_reset with late responses (``drain_after_reset``, ``l2_no_read_in_drain``)
   * - R6
     - serious
     - Gated register groups got no clock during the synchronous reset, so a
       miss queue entry kept its waiting count and the block deadlocked.
     - The clock gate of every register group with a reset value is enabled
       while its domain's reset is asserted.
     - test=core_reset, test=both_resets from random and all-ones states
   * - R7
     - serious
     - A ring access to a core register during a core reset was never
       answered or was made after the reset. A short core reset was missed by
       the ring node. A descriptor written in two parts was used half written.
     - The ring node sees the core reset through a synchronizer and answers
       core-register accesses with error 2 meanwhile. Either reset clears both
       halves of the crossing. The core reset lasts at least 32 cycles.
       Descriptor writes are staged and copied at frame clear.
     - test=core_reset, test=ring_reset, test=both_resets, test=ring
   * - R8
     - serious
     - A miss queue entry freed in the cycle that a lookup merged into it,
       and the merging quad read the next line's data.
     - An entry frees only when its count is zero, no merge that matched it
       is still resolving and no count update is pending.
     - fill pipeline model, test=misses (a waiting lookup's merge stepped into
       the cycle that would release its entry)
   * - R9
     - serious
     - A lookup that read the tags before a fill reached the miss queue after
       the entry had freed. It sent a second L2 read, and every quad behind it
       waited a round trip.
     - An entry stays open to merges for eight cycles after its fill is
       granted and frees only after them. The latest lookup that read the
       tags before the fill reaches the compare four cycles after the grant.
     - fill pipeline model, test=misses counting one read per line
   * - R10
     - serious
     - A response was taken by the next node as a request for it, and a
       second request to a busy node had nowhere to wait.
     - A node takes only requests whose hop count is zero. It holds one
       access, answers a request that arrives while it is busy with retry,
       and sends a finished access in the first empty slot.
     - test=ring with back-to-back requests and passing responses (``ring_back_to_back_retry``, ``ring_pass_through``, ``ring_first_empty_slot``)
   * - R11
     - minor
     - The largest hit latency of a run counted hits queued behind misses,
       and the throughput figure did not say what a lookup was.
     - Both bench figures are defined. The latency counts only all-hit quads
       that meet an empty completion queue, and the throughput counts lookups
       after duplicate merge.
     - test=workload, test=latency
   * - R12
     - minor
     - The cell estimate left out about 7,000 hold buffers at the 1,356 macro
       inputs.
     - Hold buffers are counted and placed in the bank channels.
       ``MQ_ENTRIES`` is 16, the value nearest 50,000 cells, and the planned
       size is corrected to the measured one, which is about twice that at
       every value in the range.
     - ORFS synthesis of the RTL at MQ_ENTRIES 24 and 16, placed count
   * - R13
     - minor
     - The outline figures gave a utilization of 49%, not 52%.
     - The outline is sized from the synthesized cell area at 52% over the
       L, whose area is 0.75 W H, and fixed at RTL freeze.
     - floorplan check
   * - R14
     - minor
     - The single-port deduplicator macros cannot read and write in one
       cycle, a waiting funnel head matched its own CAM insertion, and the
       FIFO cannot push and pop together.
     - A new key waits while the hash macros are read for the one before, a
       register follows the CAM, pushes take priority, and a two-entry
       register stage drives ``fb_page``.
     - test=feedback with new keys back to back and ``fb_ready`` toggling (``fb_no_repeat``, ``fb_order``, ``fb_drop_count``)
   * - R15
     - minor
     - Frame clear checked the queues while misses were still between E3
       and E6 and candidates were in the funnel.
     - Frame clear waits until the pipeline, the queues and the
       deduplicator have been idle for eight cycles in a row.
     - test=ring, frame clear in mid-traffic (``ring_retry_during_clear``, ``clear_after_drain``)
   * - R16
     - minor
     - Page x taken as ``U[23:14+m]`` is an empty range at mips 10 to 15.
     - Page x is a shift, cut to 10 bits, so it is zero at those mips.
     - test=mips, reference model self-test

The same review found two items undefined, the layout of a page-table line and
the formula of ``l2_req_addr``. Both are now given in the interface
specification, section "Page-table entries and lines".

A second review of the revised plan found four more cases. Each was held for
the plan, which now carries the fix below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 33 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - With the miss queue full, a lookup of quad A was deferred. Younger
       quads then merged into every entry, no entry could free before they
       left, and they could not leave before A, so the block deadlocked.
     - While any lookup is deferred, every younger miss defers too. Deferred
       lookups are served in order and compared with the miss queue again
       before they allocate.
     - test=misses (``miss_queue_full``, ``deferred_allocation_completes``), fill pipeline model
   * - S2
     - serious
     - A fill booked four cycles ahead met the extra lookups of a colliding
       quad accepted just before the booking, which then left later than 11
       cycles.
     - A fill is booked behind every lookup of every quad already accepted,
       including a colliding quad's extra lookups. ``qi_ready`` is low from
       the cycle after the fill's request until its grant.
     - test=latency (``hit_latency`` of four-way collisions next to fills)
   * - S3
     - serious
     - ``CONTROL`` was acknowledged at once, so a write of ``PT_BASE_HI`` that
       followed it landed during the drain, and the copy at the end of the
       frame clear took a base half old and half new.
     - The ``CONTROL`` write is acknowledged only after the drain and the
       walks, the staged descriptors are copied then, and every ring access
       meanwhile is answered with retry.
     - test=ring (``ring_retry_during_clear``, ``l2_address`` with the new base)
   * - S4
     - minor
     - Responses kept the hop count they were sent with, so the master could
       not tell which node had answered.
     - Responses leave their node with hop count 0, and every node that
       forwards a response increments the count.
     - test=ring (``ring_hop_count``)

Release 1.1 adds the per-select feedback enable as an ECO. The change (the
interface specification, the plan and the RTL patch) was reviewed against the
requirements and the plan alone, with a directed bench of the reviewer's own
on the patched RTL. Its cases of limits, resets and frame clears found no
fault in the RTL; the row gives the serious finding, and the fix lists the
minor ones that were fixed with it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 33 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - With the enable applied to the RTL alone, all 11 bench runs failed at
       their first register read: the bench still expected ``ID``
       0x56544901 and read 0x004 as an unlisted register. No run wrote
       ``FEEDBACK_ENABLE``, and the reference model made every mip miss a
       candidate, so a select disabled at a frame clear was never checked.
       Minor findings: the plan and the reset and frame clear text did not
       name the enable, a write to a read-only register had no stated
       outcome, an access after a ring reset during a frame clear is made
       after the clear rather than retried, and the staged enable had an
       enable but no clock gate.
     - The bench, the reference model and its tests change with the RTL in
       the same patch. The plan and the interface specification name the
       enable in the register block, the E7 candidate rule, the core reset
       and the frame clear, state the read-only write and the ring reset
       case, and the staged enable is clocked through its own gate.
     - test=feedback_enable (steps ``start``, ``staging``, ``suppress``,
       ``sets_untouched``, ``reenable``, ``clear_retry``, ``clear_drain``,
       ``write_before_clear``, ``selects``, ``resets``), test=random with an
       enable staged in mid-traffic, the model's tests (``make eco-test``)

Release 2.0 changes the fill booking, the completion queue head's read and
the walker's cadence to hold the sustained miss rate at short round trips,
and mends two frame clear faults. The changed sections of the plan were
reviewed against the requirements, the plan and the interface specification
alone, by cases worked cycle by cycle (back-to-back fills around quads with
collisions of every count, R8 and R9 with a multi-lookup decrement, the
walker's retry, a clear with the request FIFO full, a ring reset during a
clear, and the rate at round trips of 1, 20, 40 and 400 cycles). No case
showed a macro conflict, a lost merge, an early release or a deadlock.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 33 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - minor
     - A quad with collision count *k* accepted at a fill's grant edge
       samples the macros at *g* + 4 to *g* + 4 + *k*, so the next fill is
       granted at *g* + 3 + *k*, not every three cycles as the plan said; the
       rate's limit for colliding quads was overstated.
     - Fill booking gives 3 + *k* cycles, and Sizing and MQ_ENTRIES limits
       the figure from about 20 cycles to quads without collisions and gives
       the round trips of 36 to 68 cycles at which colliding quads reach it.
     - test=latency (``hits_around_fill``), test=misses (``miss_rate``,
       quads without collisions)
   * - F2
     - minor
     - A quad with *n* line-buffer reads holds the head for *n* + 1 cycles,
       so quads that each wait on one line leave at most one every two
       cycles, which the plan did not say.
     - Miss queue entry states and Sizing and MQ_ENTRIES state it.
     - test=misses (``miss_rate``, case B)
   * - F3
     - minor
     - Once a lookup is deferred, the walker uses the compare every three
       cycles and a quad reaching E6 then is deferred, so arriving misses
       are served at one quad in three cycles even with free entries.
     - Deferral and Sizing and MQ_ENTRIES state the limit. Comparing the
       arriving quad's misses in the walker's cycle was not taken up, since
       the measured rate meets the figure from 20 cycles up.
     - test=misses (``miss_rate``, case B at 20 cycles, 333 against 320)
   * - F4
     - minor
     - A ``CONTROL`` write taken by the ring node shortly before the end of
       the post-reset drain has not reached the core, so ``qi_ready`` can
       rise and a quad be taken before the clear; the specification's
       "written meanwhile" promised otherwise. A ring read in the crossing
       at that point delays ``qi_ready`` by its decode, which it did not
       mention.
     - The specification counts a clear from the cycle it reaches the core,
       as its rule for a clear in normal operation does, and gives the delay
       of at most two cycles for a request that waits undecoded.
     - test=core_reset (``clear_in_drain``)
   * - F5
     - minor
     - The specification gives no time from an L2 response to its fill's
       booking, and fills are now booked back to back, so a testbench
       cannot tell which cycles of ``qi_ready`` low are allowed.
     - The specification bounds each grant by eight cycles after the edge
       that takes its line or six cycles after the grant before it,
       whichever is later (section Requests that meet).
     - test=latency (``hits_around_fill``) checks the slots that a fill
       costs around each quad; no run of the project's bench checks the
       bound itself, which rests on the RTL and on scratch simulations
       outside the project
   * - F6
     - serious
     - The pipeline model no longer matched the plan: one fill at a time,
       one line-buffer word per read and a count that falls by one, so the
       overlapping fills and the multi-lookup decrement, which read and
       write the entry counts and windows, were not model-checked.
     - The pipeline model holds two fills in flight, the second booked in
       the first's grant cycle at the earliest, and the whole-line head read
       with the count falling by the lookups served; the message model
       books up to two fills. Both found no error, and each rule switched
       off still gives its counterexample.
     - ``make model``
