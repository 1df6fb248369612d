Fill protocol models
====================

The miss path of the indirection cache (allocation, merging, deferred
allocation, L2 reads with out-of-order responses, fill, release, frame clear
and core reset) is checked in two Murphi models before its RTL is relied on.
Both are explicit-state models for Rumur and are run by ``make model``, which
is not part of CI. The message model checks the protocol between the units
with arbitrary delays. The pipeline model checks the same protocol cycle by
cycle, with the stages between the tag read and the miss queue compare, and
finds the races that only exist at that level.

Each model has a constant for each protocol rule. With every constant at 1
the model must pass. ``make model`` also sets each one to 0 in turn and
requires the counterexample that the rule exists to prevent, so a model that
stops finding a known fault fails the run. Every run uses three threads and
fails when it takes more than five minutes, or when a constant that it sets is
not in the model.

Sizes
-----

Both models are at the smallest size at which requests collide.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Message model
     - Pipeline model
   * - miss queue entries (L2 IDs)
     - 16 to 28
     - 2
     - 2
   * - completion queue, quads in flight
     - ``MQ_ENTRIES`` + 8
     - 3
     - 3, counting quads in stages 2 to 5
   * - lookups per quad
     - 1 to 4
     - 1
     - 1 or 2
   * - collision count *k*
     - 0 to 3
     - none
     - 0 or 1
   * - lines
     - 2^24 keys
     - 3, symmetric
     - 3, symmetric
   * - cache
     - 128 sets of 2 ways in 8 banks
     - one set of 2 ways
     - one set of 2 ways
   * - deferred lookups served at once
     - those of one slot, up to 4
     - 1
     - those of one slot, 1 or 2
   * - core resets per run
     - any
     - 1
     - 1, in any cycle

All three lines map to the one set, so a third line evicts one of the other
two. The page-table entry of a line is represented by the line's identity and
a frame parity, so a lookup that completes with the wrong line, or with data
read in another frame, is seen.

Message model
-------------

The message model has one rule per message or event: quad accepted, tag read,
miss queue compare, deferred lookup served, L2 response, fill booked, fill
written, entry released, line-buffer read, quad leaves, frame clear written,
frame clear walk, core reset and end of the response drain. Tag reads and
compares are each made in order, and everything else interleaves freely.
The L2 fabric holds one read per ID and returns reads in any order. A receiver
that gets a message its state does not expect stops the run with an error. A
response for an entry that is not reading is such a message outside the
response drain. The interface specification drops it, and the model shows
that it never arrives once the drain has covered the fabric's maximum
response time.

The open window is modelled by the order of the miss messages. When a fill is
written, the entry records how many miss messages are between their tag read
and their compare, and each compare lowers that number. The entry is released
only when its count and this number are both zero.

The message model leaves out the timing of the pipeline, bank collisions, the
second lookup of a quad and the line-buffer read rate. With one lookup per
quad, serving a slot's deferred lookups together is the same as serving one.
Release and merge are separate atomic steps, so the same-cycle race of R8
cannot occur in it. Its entries take merges until they are released, and the
closed state after the window is only in the pipeline model.

Pipeline model
--------------

The pipeline model has one rule per ``core_clk`` cycle, and the inputs of that
cycle are its parameters: whether a quad enters, its lines and collision, a
stall of ``l2_req_ready``, the ID of an L2 response, and a frame clear write.
Core reset is a separate rule, which can fire in any state. The state holds
stages 2 to 5, the completion queue in order, the deferred-lookup walker, the
miss queue entries with their line buffers, counts and windows, the two ways
of the set with the replacement pointer, the reads held by the fabric, and the
fill booking.

A quad enters the model at the issue register (stage 2). Stages 0 and 1 hold
no protocol state, so the booking and acceptance rules are shifted by two
cycles. The quad's lookups sample the tags at edge 3, or at edges 3 and 4 when
*k* is 1, and the quad waits in the issue register while the second lookup
samples. The tag compare result travels with the quad to edge 6, where missing
lookups are compared with the miss queue. A fill is booked when a returned
entry has not been filled and at most one fill is in progress, the second no
earlier than the grant cycle of the first, as in the design. It reads the set
``BOOK_AHEAD`` cycles after the booking (4) and writes it one cycle later. Quads
whose lookups could sample in either cycle are not accepted.

In each cycle the model applies, from the state at the start of the cycle:
the tag reads, the L2 response into its entry's line buffer, the L2 request of
the lowest entry that has one, the fill write, the fill booking, the walker's
issue, one line-buffer read at the completion queue head for every waiting lookup on that line, the compare at edge
6, and the release of entries. Stages then advance.

The design compares at E6, resolves in the next cycle and changes the counts
in the cycle after that. The model does all three in the cycle of the compare,
so the design's forwarding from the resolving stage and its release block for
merges still resolving have no counterpart in it. An entry is open to merges
until its window has passed and is then closed until its count is zero. The
window in the model ends when the last lookup that read the tags before the
fill's write has made its compare, which is at most three cycles here. The
design keeps it open for eight cycles after the grant.

Deferred lookups
~~~~~~~~~~~~~~~~

The walker follows the RTL (``cq_server``). It starts at the slot of a quad
whose compare deferred a lookup. On a slot with deferred lookups it issues
all of them in the next cycle, and they resolve in lane order with the rules
of edge 6. A lookup merges into an open entry, or into the entry taken by an
older lane of the same issue, or else takes the lowest free entry. A lookup
that gets none stays deferred, and so does every later lane of the slot, even
one that matches an open entry. The walker issues the slot again until none
of its lookups is deferred and only then moves to the next slot. On a slot
without deferred lookups it moves on, and it stops when no lookup is deferred
anywhere. On a free slot it waits while any lookup is deferred. The walker's
slot is counted from the head, so a quad that leaves does not move it.

In a cycle in which the walker issues, every miss of the quad at edge 6 is
deferred without a compare. While any lookup is deferred, every miss at edge
6 is deferred too (``DEFER_YOUNGER``). A deferred lookup is compared with the
miss queue and not with the tags. If its line was filled and its entry closed
while it waited, it allocates a new entry and reads the line again, so the
one-read-per-line check is made only at edge 6. The completion queue head
reads one line buffer a cycle for every waiting lane on that line, once the
line has returned, and starts only when none of its lookups is deferred.

Both the design and the model issue in the cycle after the walker reaches a
slot. The design has the result two cycles later, so it retries every three
cycles and moves on in the fourth. The model has it at once, retries in every
cycle and moves on in the second. This keeps the model's deadlock check
working. With a retry every three cycles, a block that has stopped is a loop
of three states, which Rumur's deadlock detection does not report. Retried in
every cycle, it is one state that is its own successor. A version of the model
with the three-cycle retry, run once by hand with ``DEFER_YOUNGER`` at 0,
found no deadlock in 12,232,393 states.

Hit lanes are dropped at edge 3 and a lone miss is moved to lane 0, in the
stages and at the completion queue head. This changes no outcome and removes
states that differ only in the lane of a miss.

The pipeline model leaves out stages 0, 1, 7 and 8, bank collisions of more
than two lookups, the eight banks and the set index, the feedback funnel that
frame clear also waits for, the length of a reset and the ring side of it. The
tag walk after a frame clear or reset takes one cycle, and the response drain
lasts until the fabric holds no read from before the reset. The completion
queue head is read in its slot, where the design moves it to a head register
and frees the slot. The design takes at most one free entry from each group of
``MQ_ENTRIES``/4 entries in a cycle. With two entries each is its own group,
so the case of a lookup deferred while its group holds a second free entry is
not in the model.

Checks
------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership of lines
     - no two allocated miss queue entries hold one line (message model), no two open entries hold one line (pipeline model), and no two ways hold one line
   * - ownership of IDs
     - a read is never issued with an ID whose read is outstanding in the fabric
   * - one read per line
     - a lookup that did not wait for an entry never allocates one for a line that the cache holds
   * - data
     - a hit returns the entry of its own line and frame, a fill writes its own line's data, and a line-buffer read returns the data of the lookup's own line and frame
   * - order
     - every quad carries the number of quads ahead of it, which must be 0 when it leaves
   * - deferred lookups
     - the walker runs while any lookup is deferred, and no slot older than the walker's holds a deferred lookup (pipeline model)
   * - counts
     - an entry's count equals the lookups that wait on it (message model)
   * - macro cycles
     - no lookup samples the tags in a fill's read or write cycle, or during the tag walk
   * - deadlock
     - Rumur's deadlock detection, which fails on a state whose every successor is itself
   * - liveness
     - from every state a state with no quad in the block can be reached (message model)

Liveness was left out of the pipeline model. Rumur proved about 150 states per
second in its liveness pass there, so the pass would take hours. Deadlock
detection still fails every state in which the block has stopped, because
then no input changes the state and the walker's retry leaves it as it is.
In the run with a core reset, a stopped state before the reset still has the
reset as a successor. Every state reachable without a reset is reached again
after a reset fired in the start state, with the reset spent, so the check
covers those states there.

Results
-------

The figures are from one ``make model`` run with three threads, which took
5 min 31 s with the compiles and passed. Rumur's state counts for the failing
runs, and the traces below, vary a little between runs, because the threads
share the search.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Result
     - States
     - Time (s)
   * - ``messages``
     - every rule, one core reset
     - no error, liveness holds
     - 346,720
     - 8
   * - ``messages_no_defer``
     - ``DEFER_YOUNGER`` = 0
     - deadlock
     - 43,462
     - 0
   * - ``messages_no_window``
     - ``OPEN_WINDOW`` = 0
     - second L2 read of a line that the cache holds
     - 1,052
     - 0
   * - ``messages_no_drain``
     - ``RESET_DRAIN`` = 0
     - response for an entry that is not reading
     - 116
     - 0
   * - ``messages_clear_early``
     - ``CLEAR_WAITS_PIPE`` = 0
     - lookup completes with another frame's data
     - 287
     - 0
   * - ``pipeline``
     - every rule, one core reset
     - no error
     - 3,476,258
     - 113
   * - ``pipeline_stalls``
     - every rule, ``l2_req_ready`` stalls, no reset
     - no error
     - 2,267,754
     - 114
   * - ``pipeline_no_defer``
     - ``DEFER_YOUNGER`` = 0
     - deadlock
     - 519,342
     - 12
   * - ``pipeline_release_early``
     - ``RELEASE_COUNTS_MERGES`` = 0
     - lookup reads the line buffer of another line
     - 591,846
     - 13
   * - ``pipeline_no_window``
     - ``OPEN_WINDOW`` = 0
     - second L2 read of a line that the cache holds
     - 103,008
     - 2
   * - ``pipeline_clear_early``
     - ``CLEAR_WAITS_PIPE`` = 0
     - lookup samples the macros during the tag walk
     - 32
     - 0
   * - ``pipeline_no_drain``
     - ``RESET_DRAIN`` = 0
     - response for an entry that is not reading
     - 17,509
     - 0
   * - ``pipeline_short_booking``
     - ``BOOK_AHEAD`` = 3
     - lookup samples the macros in a booked fill cycle
     - 13,376
     - 1
   * - ``pipeline_no_retry``
     - ``SLOT_RETRY`` = 0
     - walker serves the oldest deferred lookups first (invariant fails)
     - 38,686
     - 0

The core reset of ``pipeline`` can fire in any state, once per run. Runs by
hand of the model before it held two fills gave these figures, which were
not taken again: with the reset, the state count was twice that of the same
model without it (1,580,444 states, 45 s), stalls and reset together gave
4,125,498 states and no error in 204 s, and on one thread ``pipeline`` took
275 s. The run of stalls and reset together is not part of ``make model``,
so that every run stays well inside five minutes.
``pipeline_release_early`` is run without deadlock detection, because with it
the shortest failure is the merged lookup waiting for ever on an entry that
has been freed. The lookup reading the next line's data is the longer trace.
``SLOT_RETRY`` = 0 lets the walker leave a slot after one issue. Without the
order invariant the same setting ends in a deadlock.

Counterexamples
---------------

In the traces, lines A, B and C are three lines in one set, and entries 0 and
1 are the two miss queue entries. Cycles of the pipeline traces are counted
from the first quad's entry into the issue register. The traces are those of
the run above. The last column names the bench test that covers the case, or
says that none does yet.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Rule
     - Trace
     - Test
   * - deferral of younger misses
     - Pipeline, 20 cycles. Quad Q0 misses A and B and takes both entries. Both lines return, and B's fill is booked. Quad Q1 misses A, which merges into entry 0, and C, which finds no free entry, because entry 1 waits for its fill, and is deferred. Quad Q2 misses A and B one cycle later and merges into both entries, into entry 1 in the cycle of B's fill write. Q0 leaves. The walker issues C in every cycle, but both entries are held by Q2, which is behind Q1. A frame clear written in the last cycle stops acceptance, and nothing moves. The message model finds the same kind of hang with one lookup per quad, in 36 steps.
     - ``test=misses``, miss queue full with a deferred lookup and younger quads hitting open entries
   * - count with same-cycle merges (R8)
     - Pipeline, 18 cycles. Q0 misses A and B (entries 0 and 1). Q1 misses A in both lanes and merges into entry 0. Both lines return, and A's fill is booked. Q2 misses A and C. Q0 and Q1 read their lines and leave, so entry 0's count is zero. In the cycle in which A's fill is written, Q2's A lookup merges into entry 0, which is freed in that cycle, and its C lookup is deferred. The walker serves C, which takes entry 0, and C returns into it. Q2 reaches the head and reads entry 0, which now holds C, for its A lookup.
     - ``test=misses``, a merge in the cycle of the last line-buffer read or of the fill write
   * - open window (R9)
     - Pipeline, 14 cycles. Q0 misses A in both lanes (entry 0). A returns and its fill is booked. Q1 has two lookups in one bank, A and B. Its A lookup reads the tags before the fill write, and the quad reaches edge 6 one cycle after it. Entry 0 was released at the write, so Q1 allocates a new entry for A, which the cache already holds.
     - ``test=misses``, L2 read counter shows one read per line around a fill
   * - response drain after core reset (R5)
     - Both models, 8 steps in the pipeline and 5 in the message model. A read with ID 0 is outstanding when the core is reset. Without the drain, its response arrives in the first cycle after the reset at entry 0, which is free. Had a new miss taken entry 0 first, the response would be taken as the new read's line. The run stops at the first of these, a response that no entry expects, and the ID check would stop a new read with ID 0 issued while the old one is outstanding.
     - ``test=core_reset``, reset in mid-traffic with responses returned late
   * - frame clear waits for the pipeline (R15)
     - Message model, 9 steps. Two quads are accepted, and the frame clear is written and its walk runs before their tag reads. The first quad misses, reads L2 in the new frame, and completes with data of the new frame although it was accepted in the old one. The pipeline model stops earlier, in 2 cycles, on a lookup that samples the tags during the walk.
     - ``test=ring``, frame clear written with quads in stages 2 to 6
   * - fill booking distance
     - Pipeline, 11 cycles. With the read three cycles after the booking, a quad with *k* = 1 accepted in the cycle after the booking samples its second lookup in the fill's read cycle.
     - ``test=misses``, fill booked next to a colliding quad
   * - walker stays on its slot
     - Pipeline, 9 cycles. Q0 and Q1 miss A and share entry 0. Q2 misses B, which takes entry 1, and C, which is deferred. The walker issues C with no free entry and moves on. Q0 and Q1 leave, and the walker is then on the free slot behind Q2, whose C is still deferred, where the order invariant fails. Without the invariant the walker waits on that slot, which is reached again only when the queue wraps, and once acceptance is off nothing moves.
     - none yet; ``test=misses`` (``deferred_allocation_completes``) serves deferred slots, but it was not shown to need a retry

Decisions for the specification
-------------------------------

The models could only be written once the following were fixed. The RTL and
the interface specification should state them in these terms.

#. An entry may be freed at the edge that writes its fill, so a lookup that read the tags before the write must keep the entry open until that lookup's quad has made its compare at edge 6. Because a fill's read and write cycles are booked, no quad samples across them, and such a lookup compares at most one cycle after the write. That compare is a merge of the same cycle as the earliest possible release. The window is therefore one cycle after the write together with the R8 count, for any collision count, as long as the booking holds.
#. The window is measured to the quad's compare at edge 6, not to the lookup's own stage. A colliding quad holds its first lookup's result in the lane registers until its last lookup returns.
#. A fill must be booked at least 3 + *k*\ :sub:`max` cycles before its read, which is 4 with *k* at most 1 in the model and 6 with *k* up to 3 in the design, when acceptance is blocked only from the booking cycle on. Acceptance is then blocked for 2 + *k*\ :sub:`max` slots per fill (5 in the design), some of which are already low for a collision. Otherwise the booking must wait until the quads already accepted have made their last tag read. The interface specification's "two to four acceptance slots" must be brought into line with the rule that is chosen.
#. While any lookup is deferred, every younger miss is deferred, including the second lookup of the same quad when the first is deferred, and including a miss that matches an open entry.
#. Deferred lookups are served oldest first, one completion queue slot at a time. All deferred lookups of the slot are compared together with the entries open at the start of the cycle and resolve in lane order. Each merges, or takes the lowest free entry, or stays deferred, and a lookup that stays deferred keeps every later lane of the slot deferred. The slot is issued again until none is deferred, and only then is the next slot served. In the cycle of an issue the misses of the quad at edge 6 are deferred without a compare. An entry freed in a cycle can be allocated from the next cycle. A lookup served in a cycle reads the line buffer no earlier than the next cycle.
#. A deferred lookup is compared with the miss queue but not with the tags, so it can issue a second read of a line that was filled while it waited. The one-read-per-line check applies to lookups that did not wait. This is the case that the interface specification already allows.
#. The compare at edge 6 sees the entries open at the start of the cycle and the entry allocated in that cycle by the other lookup of the same quad, in lane order.
#. A quad bypasses the completion queue only when the queue is empty at the start of the cycle. One quad leaves per cycle. The head starts once none of its lookups is deferred, reads one line buffer per cycle, that of its first waiting lookup once the line has returned, for every waiting lookup on that line, and leaves in the cycle of its last read.
#. An entry's count rises by one for each lookup that merges or allocates and falls by the number of lookups that each line-buffer read serves. An entry is freed when its count with the merges and reads of the cycle is zero, its fill is written and its window has passed.
#. ``MQ_ENTRIES`` must be at least the number of lookups of a quad (4), because a quad holds every entry of its missing lines until it leaves. The planned range of 16 to 28 meets this.
#. A merge into an entry whose fill has already been written is allowed until its window has passed, and the lookup reads the line buffer, which stays valid until the entry is freed. After the window the entry takes no merges, so a later miss on its line allocates a new entry while the closed one is still held. At most one open entry holds a line.
#. A response whose ID has no reading entry is dropped by the design, and the models treat it as an error outside the drain. With the 512-cycle bound on the fabric, such a response is seen only during the drain. The drain is modelled as lasting until the fabric holds no read from before the reset.
#. A frame clear waits for the issue register and stages 3 to 6 as well as the queues, and no lookup samples the tags during the walk.
#. A fill writes the way that holds its line, else an invalid way (way 0 first), else the way named by the pointer, and moves the pointer only in the last two cases. A second fill of a cached line rewrites the same way, so a line is never held in two ways.

Not checked
-----------

The models do not check the four-lane quad, collision counts of 2 and 3, the
eight banks, stages 0, 1, 7 and 8, the feedback funnel, the ring node, reset
length, or more than one core reset per run. No read is issued during the
drain, so a second reset leads only to states of the kind that the first one
reaches. That is an argument and was not run. The pipeline model does not check the
design's three-cycle compare, resolve and count, its forwarding between them,
the walker's three-cycle retry, the eight-cycle window, the fill grant rule of
the plan, the head register, or the one-entry-per-group allocation limit.
Stalls of ``l2_req_ready`` and a core reset are checked in separate runs. The
booking distance for *k* up to 3 is derived by hand from the model's rule and
was not model-checked. Liveness is checked in the message model only.
