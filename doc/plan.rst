Design plan
===========

The virtual texture indirection unit (``vti``) sits in the texture pipe of a
console GPU, beside the shader address unit and around the texture filter. For
every 2x2 pixel quad it finds the virtual page of each pixel, looks the page up
in an eight-bank indirection cache and replaces the virtual texel coordinates
with coordinates in the physical texture cache. Page-table lines that are not
cached are read from L2. Pixels whose page is resident only at a coarser mip
fall back to that mip and are reported to the page streaming engine. The block
accepts one quad per ``core_clk`` cycle while its lookups hit and do not share
a bank, which is four lookups per cycle or 4.24 G lookups/s at 1.06 GHz.

The block is one flat level on ASAP7 with the metal stack cut at M7. Everything
seen at the ports and registers, including the formats of the page key, line
key, set, page-table entry, output pixel and feedback request, is given in the
interface specification. This plan gives the structure behind it, the floorplan
and the clocking. Driving cells, loads and the constraint files are derived in
the physical design notes.

Data formats
------------

The formats seen at the ports are those of the interface specification. The
internal words are:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Format
   * - Tag word (64 bits)
     - way 0 in bits ``[27:0]`` and way 1 in ``[55:28]``, each a valid bit
       (bit 27 of the way) over the 27-bit page key, then the replacement
       pointer in bit 56, which names the way to replace next, and zero in
       bits ``[63:57]``
   * - Entry word (64 bits)
     - the page-table entry of way 0 in bits ``[31:0]`` and of way 1 in
       ``[63:32]``
   * - Lane
     - a valid bit and a page key, numbered in the order of the first pixel
       that uses each key, with each pixel carrying the 2-bit number of its
       lane, and the lane's issue slot, which is the number of earlier lanes
       of the quad in the same bank
   * - Completion queue slot
     - U and V of the four pixels (192 bits), requested mip, pixel-to-lane map,
       four lanes, four entries and per lane the miss state (done, pending,
       deferred, waiting) with its miss queue entry number, about 470 bits
   * - Miss queue entry
     - line key (24 bits), state, window count, count of waiting lookups, and
       a 256-bit line buffer
   * - Hash set word (28 bits)
     - valid bit over a 27-bit page key

Tag and entry words are always read and written whole. A fill writes both
words of a set in one cycle without a bit mask.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - Module
     - Function
     - Place
   * - ``qfe``
     - input register, collision flag and count, mip select, page key per
       pixel, duplicate merge into lanes, lookup register, acceptance control,
       fill booking
     - west edge and hub
   * - ``icache``
     - 4-to-8 request crossbar with the fill and walk selection, issue
       register of each bank, eight banks of one tag macro and one entry
       macro, tag compare and way select, the 8-to-4 return path, fill
       read-modify-write, tag invalidation walk
     - two cache groups and hub
   * - ``fill``
     - miss queue compare and resolve stages, miss queue entries and line
       buffers, L2 request and response, fill selection, frame clear and
       reset sequencer
     - south strip
   * - ``cq``
     - completion queue of ``MQ_ENTRIES`` + 8 quads with its bypass, the
       deferred-lookup walker, the head register with its line-buffer reads,
       E6 output register
     - hub
   * - ``agu``
     - fallback to the resident mip, physical coordinates, output register,
       feedback candidates
     - hub, notch corner
   * - ``fdd``
     - candidate funnel, recent-miss CAM, hash set, request FIFO, ``fb_*``
       port
     - south arm, east end
   * - ``ring``
     - ring node in the ``ring_clk`` domain and the ring half of the request
       and acknowledge crossing
     - north-west corner
   * - ``regs``
     - core half of the crossing, staged and working descriptors and
       feedback enable, frame number, counters, ``CONTROL``, ``STATUS``,
       ``CONFIG`` and ``ID``
     - north-west, near the front end

Edges are counted from the edge that accepts a quad (edge 0). An all-hit quad
without a collision launches ``fo_valid`` at edge 8.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Edge
     - Work that ends at this edge
     - Place
   * - E0
     - quad into the input register with the one-hot select of its requested
       mip and the page and bank relations of its six pixel pairs at all 11
       mips, and a one-bit collision flag, formed from the ``qi_*`` inputs of
       the same cycle, into the ``qi_ready`` logic. Each table's last mip is
       kept as a registered thermometer mask, so no compare of last mip lies
       on this path. The mask lags the working descriptor by one cycle, which
       is safe because the descriptor changes only in a frame clear, while
       acceptance is off.
     - west edge
   * - E1
     - relations at the requested mip, page per pixel, page keys, duplicate
       merge, set and issue slot of each lane into the lookup register
     - front end
   * - E2
     - request crossbar, with the fill and walk selection, into the issue
       register of each bank, which drives the macro pins
     - bank channels
   * - E3
     - macros sample the set
     - cache groups
   * - E4
     - tag compare and way select
     - bank channels
   * - E5
     - return path into the lane registers
     - hub
   * - E6
     - completion queue slot or bypass, and the miss queue compare
     - hub
   * - E7
     - fallback shift and page concatenation, feedback candidates
     - hub
   * - E8
     - output register
     - notch corner

A quad with collision count *k* stays in the lookup register for *k* + 1
cycles. In each of them the crossbar passes the lanes whose issue slot matches
the cycle, so a bank takes at most one lookup per cycle. The lane results are
gathered at E5, and the whole quad moves to E6 with its last lookup. Its
latency is 8 + *k*, at most 11. The collision count needs only the page x and
y of each pixel, because the page-table select and mip are common to a quad.

Stall rules
~~~~~~~~~~~

An accepted quad is never held up by another quad's hazard. Every stall is
taken at the input by lowering ``qi_ready``, which is a registered output:

#. At the edge that accepts a quad, ``qi_ready`` takes only the one-bit
   collision flag from the inputs. The count *k* follows one edge later from
   the input register, which keeps it off the input path. ``qi_ready`` is low
   for the *k* cycles after the acceptance.
#. A fill holds ``qi_ready`` low from the cycle after its booking until its
   grant, as described below.
#. The completion queue registers ``cq_free_slots``, which is its depth less
   the occupied slots. ``qi_ready`` is high only while that count leaves a
   slot for every accepted quad that has not passed E5 and for one more.
#. ``accept_enable`` from the sequencer switches acceptance off during a frame
   clear and during the walks and response drain after a core reset.

The head register and the E6 output register hold a quad without using a
slot. ``cq_empty`` means that no slot is occupied and the head register is
empty. ``pipe_empty`` means that no accepted quad has still to reach E6 and
``qi_ready`` is low, since a quad can still be accepted while ``qi_ready`` is
high.

The miss queue is not part of the acceptance rule, so throughput on hits does
not depend on ``MQ_ENTRIES``.

Fill booking
~~~~~~~~~~~~

The fill unit picks a returned entry round robin, holds its set, line key
and line steady, and raises ``fill_req``. The line is written straight from
the entry's line buffer. The front end books the request at the next edge, so
``qi_ready`` is low from the cycle after the request. At the edge that ends a
grant cycle the fill unit loads the next returned entry and keeps
``fill_req`` high, and ``fill_next`` tells the front end that the request is
a new one, which it books in that grant cycle. Fills are therefore granted
every two cycles while no quad is accepted, which is the rate of the macros'
read and write cycles, and every 3 + *k* cycles while a quad with collision
count *k* is accepted between them.

The front end counts the macro edges still to be used by accepted quads. A
quad accepted at edge *a* samples the macros at edges *a* + 3 to *a* + 3 +
*k*, so the count is set to 3 at the acceptance and *k* is added one edge
later. The one-cycle ``fill_grant`` is set at the first edge after the
booking at which no accepted quad has more than two macro edges left, and
``qi_ready`` rises at the same edge. At the edge that ends the grant cycle the
cache captures the fill's key and entries and the issue registers take the
fill's set. The macros read the set at the next edge and write the merged
words at the edge after that. The last lookup of the accepted quads samples
the macros no later than the edge that ends the grant cycle, and the first
quad accepted after the grant samples them at the edge after the write.

A fill is therefore booked behind every lookup of every accepted quad,
including the extra lookups of a colliding quad, so no quad has its lookups
split around a fill. Beyond the slots already low for a collision, a fill
costs one acceptance slot. It costs two when it is booked at the edge that
accepts a quad, or while ``qi_ready`` is still low for that quad's collision.
Two grants are never in successive cycles, so the cache has captured a fill's
key and entries before the next grant. The tag invalidation walk runs only while acceptance is off and the pipeline is
empty, so it books nothing.

Misses and ordering
-------------------

A lookup reads the tag and entry words of its set together at E3. On a hit the
32-bit entry travels with the quad. At E6 the completion queue writes the quad
into its tail slot, or straight into its output register when the queue is
empty and every lookup hit. In the same cycle the fill unit compares the line
key of every missing lookup with every open miss queue entry and with the
lookups that are resolving in that cycle, and registers the result. The
lookups resolve in the next cycle, and the entry counts change one cycle after
that. Within a quad they resolve in lane order:

* A match with an open entry merges the lookup into it. At most one open entry
  holds a line.
* A match with a lookup that took an entry in the previous cycle merges into
  that entry, so lookups one cycle apart never open two entries for a line.
* Of the lanes of a quad on one line only the first allocates, and the others
  take its entry.
* Otherwise a free entry is allocated, and its read is queued for L2.
* A lookup that gets no entry is deferred in its completion queue slot.

Up to four entries are allocated per cycle, one from each group of
``MQ_ENTRIES``/4 entries (the lowest free entry of the group), taken by the
allocating lanes in lane order. A lookup can therefore be deferred while a
group that has already given an entry in that cycle holds another free one.

Deferral
~~~~~~~~

Lookups are ordered by age, quads in acceptance order and lanes 0 to 3 within
a quad. A missing lookup is deferred when any older lookup is deferred, or
when an older lookup of its own quad got no entry, even if it matches an open
entry.

Without this rule younger quads could merge into every entry while the oldest
deferred lookup waits for a free one. Entries free only when their counts
reach zero, counts fall only when quads leave in order, and the block
deadlocks.

Deferred lookups are served oldest first, one slot at a time, by a walker in
the completion queue. The walker sends every deferred lookup of the oldest
such slot together through the compare and resolve stages, where they resolve
in lane order as a new quad's lookups do. The walker moves its view to the
next slot while an issue resolves, so a slot takes three cycles, and three
more for each retry, which takes the slot back from the resolve stage. The walker tries the slot again while any of its lookups
is still deferred, and then moves to the next. In a cycle in which the walker
uses the compare, the misses of a quad arriving at E6 are marked deferred at
once. While misses keep arriving, the walker therefore serves them at one
quad in three cycles, even with free entries.

A deferred lookup is compared with the miss queue but not with the tags. If
its line was filled and its entry closed while it waited, it allocates a new
entry and sends a second L2 read of that line, which the interface
specification allows.

Miss queue entry states
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - State
     - Meaning
     - Leaves when
   * - free
     - holds nothing
     - a resolving lookup allocates it
   * - request
     - the read waits for the read pick and is then on ``l2_req_*``, merges
       are taken
     - the read is taken
   * - wait
     - the read is outstanding, merges are taken
     - a response with its ID arrives
   * - fill
     - the line is in the buffer and waits for the fill pick and then the
       grant, merges are taken
     - ``fill_grant``
   * - filled
     - the open window, merges are still taken
     - eight cycles after the grant cycle
   * - closed
     - no merges, waiting lookups still read the line buffer
     - the release rule below holds

The RTL splits the request and fill states at their picks, which gives eight
states.

A quad leaves the completion queue in order. The head register takes the
oldest slot once none of its lookups is pending or deferred, which frees the
slot. It then reads one whole line buffer per cycle, that of its first
waiting lookup once the line has returned, and every waiting lookup on that
entry takes its word by bank from it. The read lowers that entry's count by
the number of lookups served, one cycle later. A quad with *n* reads holds
the head for *n* + 1 cycles, so quads that each wait on one line leave at
most one every two cycles. The entry of each read is
registered one cycle ahead from a copy of the head slot's waiting lanes, so
the first read comes in the first cycle after the head takes the slot, or the
second when the slot became ready only in that cycle. The fill unit
registers the line it reads, and its words reach the head register, or the
output register on the last read, one cycle later. A quad bypassed at E6 is in
the output register in the cycle after E5.

Open window and release
~~~~~~~~~~~~~~~~~~~~~~~

An entry is open to merges from its allocation until its open window has
passed. For a grant in cycle *g* the window is cycles *g* + 1 to *g* + 8. It
covers every lookup that sampled the macros before the fill's write and is
still between E4 and E6 (R9). Such a lookup misses although the line is now in
the cache, and it must merge rather than send a second read. The last of these
lookups reaches the compare no later than four cycles after the grant, and the
other four cycles cover the registered compare and resolve.

Once the window has passed, the entry takes no new merges but stays allocated
until its count is zero. A later miss on the line allocates a new entry and
reads the line again, which happens only for a deferred lookup or after the
line has been replaced in the cache. An entry that kept taking merges could be
held for ever by a busy line, which would then be served from the line buffer
after it was evicted and never be filled again.

An entry is released when all of the following hold:

* its fill has been granted and its window has passed
* its count is zero
* no merge that matched it in the previous cycle is still resolving
* no count update is pending

The earliest release is at the end of cycle *g* + 9. An entry released while a
merge into it was under way would hand the merging quad the next line's data
(R8).

Fill and replacement
~~~~~~~~~~~~~~~~~~~~

A line holds one set in each of the eight banks. The fill reads the tag and
entry words of that set in all eight banks on one edge and writes them on the
next. In bank *b* the page key is the line key with the bank bits of *b*, and
the way written is chosen in this order:

#. the way whose valid tag equals the page key, leaving the pointer as it is
#. an invalid way, way 0 first
#. the way named by the replacement pointer

After writing an invalid way or the pointer's way, the pointer names the other
way. Lines may return from L2 in any order, and each is filled when it is
granted. A lookup that hit at E4 already holds its entry, so a fill that
replaces its way later does not affect it.

L2 reads and responses
~~~~~~~~~~~~~~~~~~~~~~

An entry that needs a read is picked round robin into a pick register, which
also takes the base of the line's page-table select, and is then presented on
``l2_req_*`` until it is taken. The arbiter leaves out the entry picked in the
cycle before. The address is
``{base[s][39:5] + line_index, 5'b0}``, with ``base[s]`` the working base of
the line's page-table select, which is the formula of the interface
specification. A read is outstanding from the cycle it is taken until its
response. A response is registered at the pins and written into its entry's
line buffer in the next cycle. The take of a read is marked one cycle late
too, so a response finds its read outstanding exactly as it would at the pins.
Each entry leaves its request and wait states one cycle after the take and the
response. A response is dropped when its ID is ``MQ_ENTRIES`` or above, when no read
with that ID is outstanding, or during the response drain after a core reset.
``l2_rsp_ready`` is a register that is set while the core is out of reset.

Model checking
~~~~~~~~~~~~~~

The fill protocol was model-checked in Murphi before its RTL was written, and
``make model`` runs the two models. The document "Fill protocol models" gives
their sizes, what they leave out, their results and counterexamples, and the
decisions they fixed for this plan. Its pipeline model books a fill a fixed
four cycles ahead, which it shows to be enough only for *k* up to 1. The
design books behind every accepted quad's lookups instead, which holds for any
*k*. The model holds two fills in flight, the second booked no earlier than
the grant cycle of the first, and reads a whole line buffer at the head for
every waiting lookup on it, with the count falling by that number, as the
design does. Its walker has each result at once and retries every cycle,
where the design retries every three cycles, for the reason that the models
document gives.

Feedback deduplicator
---------------------

At E7 each lane whose entry is not mapped or whose resident mip is coarser
than the requested mip yields a candidate of page key and resident mip, if
bit ``key[26:24]`` (the page-table select) of the working feedback enable is
set. The
candidates of a quad enter an eight-entry funnel in lane order while there is
room, counted as eight less the occupancy at the start of the cycle. The rest
are dropped and counted. The deduplicator never stalls the quad path.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Work
   * - recent-miss CAM
     - compares the funnel head with its 16 keys. A head found there is
       dropped at once, even while the hash macros are busy or the FIFO is
       full. A new key is inserted at a 4-bit round-robin pointer in the cycle
       of its compare and passed on to the hash read stage. That needs the
       read stage empty, no walk running, and room in the FIFO for the key and
       for a push still in the compare stage. Otherwise the head waits and is
       recorded nowhere (R4). While a frame clear waits, a new key with no
       FIFO room is dropped instead, recorded nowhere and counted with the
       funnel drops, so a clear never waits for ``fb_ready``.
   * - hash read
     - reads the four 64x28 macros at the set
       ``key[5:0] ^ key[11:6] ^ key[17:12] ^ key[23:18] ^ {3'b0, key[26:24]}``
   * - hash compare and write
     - drops the key on a match in any way. Otherwise it writes the key into
       the lowest free way, or else into the way named by a 2-bit replacement
       pointer common to all sets, which then advances, and pushes the request
       with the current frame number into the FIFO.
   * - request FIFO
     - the 256x34 macro, read only when the output stage, counting a read in
       flight, holds fewer than two requests and no key is in the compare
       stage, because a push owns the macro in its cycle
   * - output
     - a two-entry register stage drives ``fb_valid`` and ``fb_page``, so 258
       requests can wait for ``fb_ready``

Because a new key needs the read stage empty, at most one new key enters every
other cycle, and the read and compare stages never hold keys at the same time.
The FIFO drains at most two requests in three cycles. The frame number is
taken at the push, so a request that waits across a frame clear keeps the
number of its own frame.

After a core reset, and after each frame clear, the deduplicator writes zero
to the 64 sets of its hash macros in 64 cycles. A frame clear also empties the
CAM. ``fdd_clear_busy`` is high through the reset and the walk. ``fdd_idle``
is low while the funnel, the read stage or the compare stage holds a key, or a
candidate arrives. The request FIFO does not count.

Frame clear
-----------

A write of 1 to ``CONTROL`` bit 0 crosses into the core and raises
``frame_clear_req``, which the register block holds until the clear is done.
A write with bit 0 at 0 is acknowledged at once. The sequencer in the fill
unit then works in this order:

#. ``accept_enable`` falls, which switches acceptance off.
#. It waits until the pipeline, the completion queue, the miss queue and the
   deduplicator have been idle for eight cycles in a row, which also covers a
   quad in E7 and E8.
#. It starts the tag walk and the deduplicator's clear. The cache writes tag
   word zero to the 128 sets of all eight tag macros at once, one set per
   cycle, while the deduplicator empties its CAM and walks its hash macros.
   The busy flags of both walks rise within four cycles of the start, so the
   sequencer reads them only after that.
#. When both walks are done, it pulses ``frame_clear_done``. The register
   block then copies the staged descriptors and feedback enable into the
   working ones,
   increments the frame number, lowers ``frame_clear_req`` and acknowledges
   the ``CONTROL`` write.
#. ``accept_enable`` rises in the first cycle after the done pulse in which
   no ring request waits undecoded in the crossing. A clear that is requested
   then, which can happen only after a ring reset, starts the next clear with
   acceptance still off.

The ring node holds the ``CONTROL`` access until the acknowledgement, so every
other ring access meanwhile is answered with retry, and a base written in two
parts is never used half written. A request that reaches the core during a
frame clear, which can happen only after a ring reset, waits in the crossing
until the clear is done.

Counters
--------

Each counter event is registered in the unit that makes it and again in the
register block before it is added, so a counter takes an event two or three
cycles after it happens. A write that clears a counter wins over the events
of its cycle, which are lost.

Resets
------

What each reset does at the ports, and its minimum length, is given in the
interface specification. Internally each reset pin passes a two-flop reset
synchronizer in its own domain, which asserts and releases the synchronous
reset two edges after the pin. The clock gate of every register group with a
reset value is enabled while its domain's reset is asserted, so the group
takes that value at the first edge of the reset (R6). Groups without a reset
value, such as the funnel entries, the CAM keys and the ring node's held
words, are gated by their enable alone. The macros are not reset. Their
contents are made harmless by the walks that follow.

A core reset proceeds as follows:

#. The core pipeline, queues, deduplicator, descriptors, counters and frame
   number are cleared, and the core half of the ring crossing is cleared.
#. The ring node sees the core reset through a free-running synchronizer in
   the ``ring_clk`` domain, which also clears the ring half of the crossing.
   A request that finds the node busy is answered with retry, even during
   the reset. An idle node answers a request with error 2 in the same slot.
   An access in progress when the node sees the reset ends with error 2,
   sent in the first empty slot.
#. After release the sequencer waits for ``pipe_empty`` and starts the tag
   walk (128 cycles). The deduplicator starts its hash walk (64 cycles) by
   itself. The fill unit runs a 512-cycle response drain from the release, in
   which ``l2_rsp_ready`` is high, every response is dropped and no read is
   issued (R5).
#. When both walks and the drain are done, 512 cycles after the release,
   since the drain is the longest, a frame clear requested in the meantime
   starts with acceptance still off. Otherwise ``accept_enable`` rises in
   the first cycle in which no ring request waits undecoded in the crossing,
   since that request may be a clear.

The node ends an access one ``ring_clk`` cycle after it sees the
acknowledgement, so a core reset that arrives with the acknowledgement is
seen by then and the access ends with error 2. Every response, error
responses included, carries the register number of its request.

A ring reset clears the ring node and, through a synchronizer in the core
domain, the core half of the crossing. Packets that arrive during the reset
are lost, and so are those in the two ``ring_clk`` cycles between the release
of ``ring_rst_n`` and the release of the synchronized reset. The core keeps
running, and an access that has reached it completes without a response.

The core reset's minimum length is set by the ring side. A pulse of two ring
periods (10 ns) is sampled cleanly by at least one ``ring_clk`` edge even if
the other sampling edge goes metastable, and the synchronized reset then holds
the ring half for at least one edge. With the two edges of the core's own
synchronizer this is about 13 ``core_clk`` cycles. The minimum of 32 cycles
(30.2 ns, six ring periods) keeps a margin of more than two to one. The ring
reset's minimum of four ``ring_clk`` cycles leaves at least two clean edges in
reset behind its synchronizer even when the first sampling edge goes
metastable, and the core-domain copy needs only two ``core_clk`` cycles of
it.

Clocks and modes
----------------

============  =================  ============  =============  ================  ================
Clock         Pin side           ``func``      ``shift``      Setup             Hold
                                 period        period         uncertainty       uncertainty
============  =================  ============  =============  ================  ================
``core_clk``  south, at the hub  943 ps        10 ns          28.3 ps, 300 ps   8 ps
``ring_clk``  north-west         5 ns          10 ns          150 ps, 300 ps    8 ps
============  =================  ============  =============  ================  ================

``ring_clk`` is asynchronous to ``core_clk``. Setup uncertainty is 3% of each
period, given above for ``func`` and then ``shift``. The modes are ``func``
(``scan_en`` low) and ``shift`` (``scan_en`` high). There is no timed capture
mode.

Every register group with an enable (a pipeline stage, a completion queue
slot, a miss queue entry, a descriptor, a counter bank) is clocked through one
clock gate wrapper whose test enable is ``scan_en``. Its enable is the group's
enable, together with its domain's reset where the group has a reset value.
Registers without an enable, such as valid bits and state machines, use the
ungated clock. SRAMs, clock gates and synchronizers are instantiated only
through their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 17 13 30 40

   * - Crossing
     - Direction
     - Synchronizer
     - Method
   * - ring request
     - ring to core
     - ``u_regs.u_crossing.u_request_sync``, reset by the core reset or the
       ring reset as seen in the core
     - toggle, with write flag, register number and data held steady until
       the acknowledgement and taken through ``u_capture_gate``
   * - acknowledgement
     - core to ring
     - ``u_ring.u_crossing.u_ack_sync``, reset by the ring reset or the core
       reset as seen in the ring
     - toggle, moved one cycle after the read data, which stays steady until
       the next access and is taken through ``u_done_gate``
   * - core reset
     - core to ring
     - ``u_ring.u_core_reset_sync``, free running
     - two-flop synchronizer
   * - ring reset
     - ring to core
     - ``u_regs.u_crossing.u_ring_reset_sync``
     - two-flop synchronizer

The held words (``cross_req_write``, ``cross_req_reg``, ``cross_req_data``
and ``cross_ack_data``) are not synchronized. They are steady for at least two
cycles of the receiving clock before they are sampled, so their paths need
only a datapath-only maximum delay. The exception and its reason are written
with the constraints in the physical design notes.

Scan
----

Synthesis maps every flip-flop to DFFHQN. After the floorplan a script swaps
them for SDFH scan flip-flops and stitches 24 chains by placement, one clock
domain per chain. Chains 0 to 22 hold the ``core_clk`` flip-flops, divided
evenly, and chain 23 holds the ``ring_clk`` flip-flops. With the 22,589
flip-flops of ORFS synthesis at ``MQ_ENTRIES`` = 16, the core chains are just
under 1,000 flip-flops long, so one shift takes about 10 us at 10 ns, and the
ring chain is about 200 long. The scan ports stand in the RTL, with
``scan_out`` low until stitching. The outline counts every flip-flop at its
scan size, so the swap needs no room that the outline lacks.

Sizes and budgets
-----------------

Cells and flip-flops
~~~~~~~~~~~~~~~~~~~~

The estimate below was made from the register contents before the RTL was
written, for ``MQ_ENTRIES`` = 24 and a completion queue of 32 quads. Logic
cells include the flip-flops. Synthesis of the RTL measured about twice as
many cells, as given in Sizing and MQ_ENTRIES.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Unit
     - Cells
     - Flip-flops
     - Main registers
   * - ``qfe``
     - 6,000
     - 1,000
     - input and lookup registers
   * - ``icache``
     - 6,000
     - 1,500
     - bank issue registers, bank channel registers, lane registers, fill
       capture (key and entry per bank)
   * - ``fill``
     - 15,000
     - 7,400
     - 24 line buffers of 256 bits, 24 entries of key, state and count,
       compare and resolve stages, L2 registers
   * - ``cq``
     - 24,000
     - 15,500
     - 32 slots of about 470 bits, head and output registers, with a head
       multiplexer of about 7,500 cells
   * - ``agu``
     - 3,000
     - 600
     - E7, E8 and candidate registers
   * - ``fdd``
     - 4,000
     - 900
     - funnel, CAM, stage and output registers
   * - ``ring``, ``regs``
     - 3,000
     - 1,200
     - staged and working descriptors, counters, ring node and crossing
   * - hold buffers
     - 7,000
     -
     - about five per macro input
   * - total
     - 68,000
     - 28,100
     -

The 21 macros have 1,356 data and control inputs (73 for each 128x64, 36 for
each 64x28, 44 for the 256x34), which need about 50 ps of hold at every corner.
That is about five buffers each, placed in the bank channels. The clock tree,
clock gates and timing repair come on top as placed. The estimate put one miss
queue entry with its completion queue slot at about 1,300 cells, and synthesis
measured about 3,500.

Area and outline
~~~~~~~~~~~~~~~~

==================================  ========  ===============  ==========
Macro                               Count     Unit area (um2)  Area (um2)
==================================  ========  ===============  ==========
128x64, 16.72 x 21.6 um             16        361.2            5,778
64x28, 14.63 x 6.0 um               4         87.8             351
256x34, 8.93 x 42.0 um              1         375.1            375
total                                                          6,505
==================================  ========  ===============  ==========

The outline is an L whose bounding box is W x H with the north-east quarter
removed for the texture filter, so its area is 0.75 W H. The floorplan stage
sizes it from the synthesized netlist for a utilization of 52% over the L,
counting the standard-cell area with every flip-flop at its scan size and the
macro area. The bounding box keeps the ratio 230 to 212 and is never
smaller than 230 x 212 um, whose arms (115 um and 106 um) are wider than a
column of four 128x64 macros (86.4 um) with its halo. The outline is fixed at
RTL freeze. The physical design notes give the current figures.

Timing budgets
~~~~~~~~~~~~~~

The macros have a typical view only, so their timing carries a further 10%
derate on top of the 5% OCV.

============================================  =========  =========================================
Item                                          Figure     Derivation
============================================  =========  =========================================
cycle less setup uncertainty                  914.7 ps   943 ps less 28.3 ps
macro clock to output                         240 ps     218 ps with the 10% derate
macro output to E4 register                   674.7 ps   914.7 ps less 240 ps, for the tag compare and way select, before setup and skew
macro setup                                   55 ps      50 ps with the derate
lookup register to bank issue register        914.7 ps   a full cycle for the request crossbar over at most 120 um, with the fill and walk selection
bank issue register to macro input            859.7 ps   914.7 ps less 55 ps, for the bank channel wires and hold buffers
macro output to macro input on a fill write   619.7 ps   914.7 ps less 240 ps and 55 ps, for the replacement compare and the merged word
E4 to E5 return path                          914.7 ps   a full cycle over at most 120 um
worst slack after placement                   -47 ps     no worse than 5% of the period, at SS with scan, clock gates, OCV and uncertainty
============================================  =========  =========================================

The port budgets follow from the external delays of the requirements. The
internal budget is the period less the external delay and the setup
uncertainty.

==============  ========  ========  ==========================================================
Interface       External  Internal  Path inside
==============  ========  ========  ==========================================================
``qi_*`` in     377 ps    537.7 ps  input register, and the collision flag into ``qi_ready``, the tight path
``qi_ready``    377 ps    537.7 ps  register to the west edge
``fo_*``        330 ps    584.7 ps  E8 register at the notch corner to the inner edges
``l2_*``        472 ps    442.7 ps  south-strip registers to and from the south edge
``fb_*``        424 ps    490.7 ps  output stage to the east end of the south edge
``ring_*``      2.0 ns    2.85 ns   ring node registers, against ``ring_clk`` with 150 ps uncertainty
==============  ========  ========  ==========================================================

The hit latency is 8 + *k* cycles for an all-hit quad that meets an empty
completion queue, at most 11 for *k* = 3, which is the limit of the texture
pipe's schedule. No stage is spare, so every added register must come out of
the eight.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - west arm, north of the elbow
     - cache group W: banks 0 to 3 as two columns of four macros (tag over
       entry), pins facing a vertical channel with the bank issue registers,
       the bank logic and the hold buffers
   * - south arm, east of the elbow
     - cache group S: banks 4 to 7, arranged the same way
   * - hub, at the elbow below the notch corner
     - lookup register, crossbar drivers, return registers, completion
       queue, address generator, output registers near the notch corner
   * - west edge, middle
     - quad input register and page formation
   * - south strip, west of group S
     - miss queue line buffers and L2 interface
   * - south arm, east end
     - feedback deduplicator with its five macros against the east edge
   * - north-west corner
     - ring node and registers, with the descriptors toward the front end

Both cache groups lie within about 120 um of the hub, so the request crossbar
and the return path each fit in one cycle around the notch corner on M7 and
below. Macros are placed in R0, MY, MX or R180, so their
horizontal M4 supply pins cross the vertical M5 straps. Pins use M4 on
vertical edges and M5 on horizontal edges.

=================  ============================================================  =====  =====
Edge               Ports                                                         Pins   Layer
=================  ============================================================  =====  =====
west, middle       ``qi_*``                                                      205    M4
notch south edge   ``fo_valid``, ``fo_data[119:0]`` (pixels 0 and 1)             121    M5
notch west edge    ``fo_data[239:120]`` (pixels 2 and 3)                         120    M4
south              ``l2_*`` (310), ``fb_*`` at the east end (36), ``core_clk``   397    M5
                   and ``core_rst_n`` at the hub (2), ``scan_*`` (49)
north, west end    ``ring_*``, ``ring_clk``, ``ring_rst_n``                      100    M5
=================  ============================================================  =====  =====

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - horizontal
     - standard cell rails
   * - M5
     - vertical
     - straps 0.12 um wide, a VDD and VSS pair every 5.4 um, which also join
       the macros' M4 supply pins and cross even the narrowest macro (8.93 um)
       with at least one strap of each net
   * - M6
     - horizontal
     - straps 0.288 um wide, a pair every 5.4 um
   * - M7
     - vertical
     - stripes 0.288 um wide, a pair every 5.4 um, which are the block's
       supply pins where the chip's straps land

M6 and M7 have a 64 nm track pitch. A 0.288 um strap with its 72 nm wide-wire
spacing blocks about 7 tracks, so a pair every 5.4 um takes about 14 of 84
tracks (17%) on each layer. The limit is a quarter, which leaves the rest of
both layers to the crossbars. The floorplan check measures the share on the
placed grid.

The static IR drop limit is 3% per rail, measured from the M7 stripes. The
macros draw 46 mW in the analysis (16 x 2.5 mW, 4 x 1.0 mW and 2.0 mW), most
of it in the two cache groups. Standard-cell power comes from the activity of
the sustained hit workload.

Sizing and MQ_ENTRIES
---------------------

``MQ_ENTRIES`` is 16. It is read in ``CONFIG``, sets the completion queue
depth to ``MQ_ENTRIES`` + 8 (24 quads) and sets the sustained miss rate to
``MQ_ENTRIES`` over the turnaround of an entry. The turnaround is the L2
round trip *L* and 18 to 28 cycles of read pick, fill booking and grant,
open window, head read and release, so the rate is ``MQ_ENTRIES`` / (*L* +
28) or more. Three limits of the units bound it at short round trips. Fills
are granted at most every two cycles, or 3 + *k* with a quad of collision
count *k* accepted between them. Once a lookup is deferred, the walker
serves arriving misses at one quad in three cycles. The completion queue
head holds a quad for one cycle more than its line-buffer reads. With 16
entries and quads without collisions the rate therefore reaches the figure
for round trips from about 20 cycles up, and below that it is one line in
two or three cycles. Colliding quads lower the fill limit to one line in
four to six cycles, which moves that point to round trips of about 36 to 68
cycles. The requirements allow
16 to 28 and plan the block at about 50,000 cells.

The design is about twice the planned 50,000 cells at every ``MQ_ENTRIES`` in
that range. The two synthesis runs differ by 27,963 cells over eight entries,
about 3,500 cells for each miss queue entry with its completion queue slot, so
every value above 16 only adds to the count. ``MQ_ENTRIES`` = 16 comes
nearest, and the planned size is corrected to the measured one rather than
the function cut.

The first two synthesis columns are from ORFS synthesis of the RTL at
MQ_ENTRIES 24 and 16, with abc_speed and the LVT, RVT and SLVT libraries at
the slow corner. The third is the same synthesis after the timing fixes of the
RTL, which made the completion queue's head pointer one-hot, and the last
column is the placed run of that netlist (``make flow-place``). Synthesis has
no hold buffers, clock tree or timing repair. The placed run has timing repair
and taps, but no clock tree or hold buffers yet.

======================  ========  =========  =========  =============  ==========
Figure                  Estimate  Synthesis  Synthesis  Synthesis, 16  Placed, 16
                                  at 24      at 16      after fixes
======================  ========  =========  =========  =============  ==========
``MQ_ENTRIES``          24        24         16         16             16
cells                   68,000    127,069    99,106     87,935         92,714
flip-flops              28,100    28,492     22,589     23,218         23,218
clock gates                       215                   185            185
buffers and inverters             26,533     20,557                    14,879
taps and macros                                                        6,271
utilization over the L  52%                                            52.4%
======================  ========  =========  =========  =============  ==========
