Interface specification
=======================

The virtual texture indirection unit (``vti``) takes one 2x2 pixel quad per
``core_clk`` cycle, translates each pixel's virtual texel coordinates into
coordinates in the physical texture cache, and presents the result to the
texture filter. Page-table lines that are not cached are read from L2, and
pages that are not resident at the requested mip are reported to the page
streaming engine. This document gives everything that is visible at the ports
and in the registers. Internal structure is in the design plan.

All times are in ``core_clk`` cycles unless a clock is named. A transfer on a
valid/ready port takes place at a rising edge of ``core_clk`` at which both
valid and ready are high. Every output is driven from a register.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - core clock, 943 ps
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low, asserted and released asynchronously
   * - ``ring_clk``
     - in
     -
     - register ring clock, 5 ns, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low, asserted and released asynchronously
   * - ``qi_valid``
     - in
     - core
     - a quad is presented
   * - ``qi_ready``
     - out
     - core
     - the quad presented in this cycle is accepted if ``qi_valid`` is high
   * - ``qi_u[95:0]``
     - in
     - core
     - U of pixel *p* in bits ``[24p+23:24p]``, unsigned 16.8 texels at mip 0
   * - ``qi_v[95:0]``
     - in
     - core
     - V of pixel *p*, same layout
   * - ``qi_lod[7:0]``
     - in
     - core
     - level of detail, unsigned 4.4
   * - ``qi_pt_sel[2:0]``
     - in
     - core
     - page-table select, one of eight descriptors
   * - ``fo_valid``
     - out
     - core
     - a translated quad is on ``fo_data``; the filter has no back-pressure
   * - ``fo_data[239:0]``
     - out
     - core
     - output pixel *p* in bits ``[60p+59:60p]``
   * - ``l2_req_valid``
     - out
     - core
     - a page-table line read is presented
   * - ``l2_req_ready``
     - in
     - core
     - the fabric takes the read
   * - ``l2_req_addr[39:0]``
     - out
     - core
     - byte address of the 32-byte line, bits ``[4:0]`` zero
   * - ``l2_req_id[4:0]``
     - out
     - core
     - read tag, the miss queue entry number
   * - ``l2_rsp_valid``
     - in
     - core
     - a line is returned
   * - ``l2_rsp_ready``
     - out
     - core
     - the block takes the line
   * - ``l2_rsp_data[255:0]``
     - in
     - core
     - the line, entry *b* in bits ``[32b+31:32b]``
   * - ``l2_rsp_id[4:0]``
     - in
     - core
     - the tag of the read that the line answers
   * - ``fb_valid``
     - out
     - core
     - a page request is presented
   * - ``fb_ready``
     - in
     - core
     - the page streaming engine takes the request
   * - ``fb_page[33:0]``
     - out
     - core
     - page request
   * - ``ring_in_valid``
     - in
     - ring
     - the incoming ring slot holds a packet
   * - ``ring_in_data[47:0]``
     - in
     - ring
     - incoming packet
   * - ``ring_out_valid``
     - out
     - ring
     - the outgoing ring slot holds a packet
   * - ``ring_out_data[47:0]``
     - out
     - ring
     - outgoing packet
   * - ``scan_en``
     - in
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[23:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[23:0]``
     - out
     -
     - scan chain outputs, low in the RTL (chains are stitched after placement)

``scan_en`` must be low in functional operation. Chain 23 holds the
``ring_clk`` registers and chains 0 to 22 the ``core_clk`` registers.

Quad input
----------

For each pixel *p* the block computes:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - requested mip *m*
     - ``min(qi_lod[7:4], last_mip[qi_pt_sel])``, from the working descriptor
   * - page x
     - ``(U >> (14 + m)) & 0x3ff``, zero for *m* of 10 and above
   * - page y
     - ``(V >> (14 + m)) & 0x3ff``
   * - page key (27 bits)
     - ``{pt_sel[2:0], m[3:0], page_y[9:0], page_x[9:0]}``
   * - bank
     - ``{page_y[0], page_x[1:0]}``
   * - line key (24 bits)
     - ``{pt_sel[2:0], m[3:0], page_y[9:1], page_x[9:2]}``
   * - line index (21 bits)
     - ``{m[3:0], page_y[9:1], page_x[9:2]}``
   * - set
     - ``lk[6:0] ^ lk[13:7] ^ lk[20:14] ^ {4'b0, lk[23:21]}`` of the line key ``lk``

Pixels with equal page keys share one lookup. A quad therefore makes one to
four lookups, and two lookups of a quad never have the same page key. Two
lookups of a quad that share a bank but not a page key are a bank collision.
For each bank, the number of the quad's distinct page keys in that bank less
one is that bank's collision count, and the quad's collision count *k* is the
largest of these (0 to 3).

``qi_ready`` is low for the *k* cycles that follow the acceptance of a quad
with collision count *k*. It is also low in the cases of the table below, and
otherwise high. ``qi_ready`` never depends on the inputs of the same cycle.

.. list-table::
   :header-rows: 1

   * - Condition
     - Effect on ``qi_ready``
   * - ``core_rst_n`` low, and after its release until the tag walk, the hash walk and the 512-cycle response drain are done, any frame clear that reaches the core meanwhile is acknowledged, and no ring request waits undecoded in the core, which adds at most two cycles
     - low
   * - a frame clear is in progress
     - low from at most three cycles after the write reaches the core until one cycle after the core acknowledges it; quads accepted before it goes low use the old descriptors and feedback enable
   * - a fill is booked
     - low from the cycle after the fill is booked until it is granted, which is once no lookup of the quads already accepted is left to sample the macros after the next edge; beyond the slots low for a collision this costs one slot, or two when the fill is booked at an accepting edge or during a collision stall
   * - the completion queue has no slot for one more quad beyond those accepted and not yet past the completion stage
     - low

Output
------

Each accepted quad produces exactly one ``fo_valid`` cycle, and quads leave in
the order in which they were accepted. Output pixel *p* is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - ``[23:0]``
     - physical U
     - ``{px_phys[9:0], (U >> r)[13:0]}``, unsigned 16.8 in the physical texture cache
   * - ``[47:24]``
     - physical V
     - ``{py_phys[9:0], (V >> r)[13:0]}``
   * - ``[51:48]``
     - mip
     - resident mip *r* from the entry
   * - ``[59:52]``
     - status
     - ``{flags[7:2], fallback, mapped}``

Here ``px_phys``, ``py_phys``, *r* and ``flags`` are the fields of the
page-table entry of the pixel's page, ``mapped`` is ``flags[0]``, and
``fallback`` is 1 when *r* is greater than *m*. When ``mapped`` is 0, physical
U and V are zero and the other fields are as given. ``U >> r`` is a logical
shift of the 24-bit input value, so the low fractional bits are lost at coarser
mips.

Hit latency
~~~~~~~~~~~

A quad whose lookups all hit and that finds the completion queue empty has
``fo_valid`` exactly 8 + *k* cycles after the edge that accepts it. A quad
with a miss, or one that queues behind a quad with a miss, leaves later and in
order.

Page-table entries and lines
----------------------------

The page table of select *s* is an array of 32-byte lines at the 40-bit byte
address ``base[s]``. Line *i* holds the eight entries that share a line key,
and entry *b* of the line, in bits ``[32b+31:32b]``, is the entry of the page
in bank *b*.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - ``[9:0]``
     - ``px_phys``, physical page x
   * - ``[19:10]``
     - ``py_phys``, physical page y
   * - ``[23:20]``
     - resident mip *r*
   * - ``[31:24]``
     - flags; bit 0 is mapped, bit 1 is reserved, bits 7 to 2 are passed to the output

The read address of a line is::

   l2_req_addr = base[s] + (line_index << 5)      (modulo 2^40)

``base[s]`` must be a multiple of 32. Its bits ``[4:0]`` are ignored.

L2 port
-------

The block issues one read for each line that misses and is not already being
read, with the miss queue entry number (0 to ``MQ_ENTRIES`` - 1) as
``l2_req_id``. ``l2_req_valid`` stays high, with address and ID unchanged,
until the read is taken. No two reads with the same ID are outstanding.
When several entries wait to send their reads, the next read is the waiting
entry with the lowest ID above the ID of the last read, else the lowest
waiting ID. The next read is chosen when the read before it is first
presented, from the entries waiting then. An entry can be allocated again
once its fill is written, eight cycles have passed since its fill was
granted, and every lookup that waited on it has read its line. When the last
of these conditions to be met is the line-buffer read of a quad that leaves
with ``fo_valid`` in cycle *t*, and a lookup waits for an entry, the read of
the oldest waiting lookup is presented no later than cycle *t* + 8. This holds
when that lookup needs a read, no other read is waiting to be sent and
``l2_req_ready`` is high.
Responses may come in any order. ``l2_rsp_ready`` is high whenever the block
is out of reset, so a line is taken in the cycle that it is presented. A
response whose ID has no outstanding read is taken and dropped. A read is
outstanding from the edge after its transfer until its response, so a
response at the edge that transfers its read is dropped and the read stays
outstanding.

The fabric's maximum response time is 512 cycles from the transfer of a read
to the transfer of its response. This is a requirement on the integration.
After a core reset the block issues no read for 512 cycles and drops every
response in that time, so a response to a read made before the reset is never
taken for a new read with the same ID.

Each distinct line that misses is read once while its miss queue entry is
open. An entry is open from its allocation until eight cycles after its fill
is granted. A line can be read again when a lookup that waited for a free miss queue
entry asks for it after its entry has closed, and after the line has been
replaced in the cache.

Feedback port
-------------

A lookup yields a feedback candidate when its entry is not mapped or its
resident mip *r* is greater than the requested mip *m*, and bit *s* of the
working ``FEEDBACK_ENABLE`` is 1, where *s* is the lookup's page-table select.
A lookup of a disabled select makes no candidate, so it is neither sent, nor
held in the recent-miss or hash set, nor counted. The request is:

.. list-table::
   :header-rows: 1

   * - ``fb_page`` bits
     - Field
   * - ``[26:0]``
     - page key of the lookup
   * - ``[30:27]``
     - resident mip *r* of its entry
   * - ``[33:31]``
     - frame number

The frame number counts frame clears modulo 8 and is 0 after a core reset.
It is taken when the request enters the request FIFO, so a request that waits
there across a frame clear carries the earlier frame's number.
Requests leave in the order in which their candidates were made. A page key is
sent at most once while it is held in the 16-entry recent-miss set or the
4 x 64 hash set of the frame, and both are emptied by a frame clear. The
recent-miss set takes every key that it does not hold, replacing its entries
in round robin, and the hash set takes every key that it does not hold and
that is then sent. The hash set keeps a key in set
``key[5:0] ^ key[11:6] ^ key[17:12] ^ key[23:18] ^ {3'b0, key[26:24]}``, in
the lowest free way of that set, else in the way named by one round-robin
pointer shared by all sets, which advances at each such replacement and is 0
after a frame clear. A key
that is evicted from both can be sent again in the same frame. A quad's
candidates enter the eight-entry funnel in lane order while it has room,
counted from its occupancy at the start of the cycle, and the rest are dropped
and counted. The request FIFO holds 256 requests and its two-entry output
stage two more, so 258 can wait for ``fb_ready``. When the FIFO is full,
counting a push in flight, a new key at the head of the funnel waits, so a
candidate that cannot be sent is recorded nowhere and is sent when it is next
made. A head already in the recent-miss set is dropped even then. While a
frame clear waits, a new key at the head with no FIFO room is dropped and
counted in 0x086, so a clear completes while ``fb_ready`` is low. ``fb_ready`` low never stalls the quad path. ``fb_valid`` stays high,
with ``fb_page`` unchanged, until the request is taken.

Register ring
-------------

The ring carries one 48-bit packet slot per ``ring_clk`` cycle.
``ring_in_valid`` low is an empty slot.

.. list-table::
   :header-rows: 1

   * - Packet bits
     - Field
   * - ``[47:46]``
     - kind: 0 read request, 1 write request, 2 response, 3 error response
   * - ``[45:42]``
     - hop count
   * - ``[41:32]``
     - register number
   * - ``[31:0]``
     - data

A request whose hop count is zero is for this node. Other requests are
forwarded with the count decreased by one. Responses, including error
responses, leave the node that makes them with a hop count of zero, and every
node that forwards a response increases its count by one (saturating at 15),
so the count that reaches the master gives the distance of the node that
answered.

The node holds one access at a time. A request for the node that arrives while
it is busy leaves in the same slot as an error response with data 1 (retry),
during a core reset too. Every response, error responses included, carries its
request's register number.
Unless a reset or a frame clear in progress holds it, an access reaches the
core at the third ``core_clk`` edge after the ``ring_clk`` edge at which the
node takes it, or the fourth when that edge falls just before a ``core_clk``
edge. The core answers two ``core_clk`` edges later, or, for a write that
starts a frame clear, one edge after the clear increments the frame number.
The access is finished at the fourth ``ring_clk`` edge after the answer, or
the fifth when the answer falls just before a ``ring_clk`` edge.
A finished access leaves as a response in the first empty slot. A read
response carries the register value in its data and a write response the data
written. Each output slot is registered, one ``ring_clk`` cycle after the slot
that it answers or forwards.

.. list-table::
   :header-rows: 1

   * - Error data
     - Meaning
   * - 1
     - retry, the node was busy
   * - 2
     - the core is in reset; the access was not made

Registers
~~~~~~~~~

Every register is in the core domain and 32 bits wide. Reads of numbers that
are not listed return 0, and writes to them are ignored. Bits that a register
does not define read 0. ``PT_BASE_LO`` and its working copy hold all 32 bits
as written, and the read address ignores bits ``[4:0]``. A write to a counter
clears that counter alone. A write to a read-only register is ignored and
answered with the data written.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x56544902
   * - 0x001
     - ``CONTROL``
     - W
     - writing bit 0 as 1 starts a frame clear; a write with bit 0 at 0 does nothing and is acknowledged at once; reads 0
   * - 0x002
     - ``STATUS``
     - RO
     - bits ``[2:0]`` frame number, bit 8 no miss queue entry is in use and no lookup is in the compare or resolve stage, bit 9 no quad is in a completion queue slot or its head register
   * - 0x003
     - ``CONFIG``
     - RO
     - bits ``[4:0]`` ``MQ_ENTRIES``
   * - 0x004
     - ``FEEDBACK_ENABLE``
     - RW
     - staged feedback enable, bit *s* for page-table select *s*, bits ``[7:0]``
   * - 0x005
     - working ``FEEDBACK_ENABLE``
     - RO
     - the feedback enable in use, bits ``[7:0]``
   * - 0x010 + 4s
     - ``PT_BASE_LO[s]``
     - RW
     - staged ``base[s]`` bits ``[31:0]``
   * - 0x011 + 4s
     - ``PT_BASE_HI[s]``
     - RW
     - staged ``base[s]`` bits ``[39:32]`` in bits ``[7:0]``
   * - 0x012 + 4s
     - ``PT_LAST_MIP[s]``
     - RW
     - staged ``last_mip[s]`` in bits ``[3:0]``
   * - 0x030 + 4s to 0x032 + 4s
     - working descriptor *s*
     - RO
     - the descriptor in use, in the same layout
   * - 0x080 to 0x087
     - counters
     - RO, write clears
     - see below

Descriptor writes change only the staged copy. The staged copies are copied
into the working descriptors by a frame clear, after the drain, so a 40-bit
base written in two parts is never used half written. All descriptors are 0
after a core reset. ``FEEDBACK_ENABLE`` is staged and applied in the same way,
and both its copies are 0xFF after a core reset, so a driver that never writes
it sees every select enabled.

This is release 1.1 of the register map. Release 1.0 has no feedback enable,
so 0x004 and 0x005 read 0 there, writes to them are ignored, every lookup that
meets the mip condition is a candidate, and ``ID`` reads 0x56544901.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - 0x080
     - quads accepted
   * - 0x081
     - lookups, after duplicate merge
   * - 0x082
     - lookups that hit in the cache
   * - 0x083
     - L2 reads issued
   * - 0x084
     - lookups merged into an open miss queue entry, including the later lookups of a quad on a line whose entry an earlier lookup of the same quad allocates
   * - 0x085
     - feedback requests pushed into the request FIFO
   * - 0x086
     - feedback candidates dropped because the funnel was full, or at the funnel head during a frame clear because the request FIFO was full
   * - 0x087
     - cycles with ``qi_valid`` high and ``qi_ready`` low

Counters are 32 bits, wrap, and are 0 after a core reset. An event is counted
two or three cycles after it happens. A write that clears a counter wins over
the events of its cycle, which are not counted.

Frame clear
~~~~~~~~~~~

A write of 1 to ``CONTROL`` bit 0 lowers ``qi_ready`` and waits until the
pipeline, the completion queue, the miss queue and the feedback funnel and
compare stages have been empty for eight cycles in a row. A new key that
waits at the funnel head for FIFO room meanwhile is dropped, so the clear
never waits for ``fb_ready``. It then invalidates every tag, empties the
recent-miss set and the hash set, copies the staged descriptors and
``FEEDBACK_ENABLE`` into the working ones and increments the frame number. The write is acknowledged only
then, so every ring access that reaches the node meanwhile is answered with
retry. Requests already in the feedback request FIFO are kept, with the frame number
they were pushed with. ``qi_ready`` stays low from the write until one cycle
after the acknowledge, also when the write arrives during the walks and the
drain after a core reset, so the first quad after the clear uses the
descriptors that it copies.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - two pixels of a quad on one page
     - one lookup serves both pixels
   * - two lookups of a quad in one bank
     - the quad's lookups are made in successive cycles, ``qi_ready`` is low for *k* cycles and the quad's latency grows by *k*
   * - two lookups of a quad on one line, both missing
     - one miss queue entry and one L2 read
   * - a miss on a line that a miss queue entry holds
     - the lookup merges into the entry and takes the line when it returns; no read
   * - a miss with no free miss queue entry
     - the lookup waits, and later misses wait behind it even if they match an entry; waiting lookups are served oldest first as entries free, the waiting lookups of one quad together in lane order; a lookup can also wait while an entry is free, because at most one entry is taken from each group of ``MQ_ENTRIES``/4 entries in a cycle
   * - a lookup and a fill on one set
     - the fill's two macro cycles follow every lookup of the quads already accepted, and no lookup uses them. A lookup that read the set before the fill merges into the entry, which stays open to merges for eight cycles after the fill is granted. Returned lines are filled one at a time. Each fill is granted no later than eight cycles after the edge that takes its line or six cycles after the grant of the fill before it, whichever is later, and a quad accepted after the grant reads the filled set.
   * - an L2 response and its ID
     - the line goes to that entry; an ID with no outstanding read is dropped
   * - a feedback candidate already in the recent-miss set or the hash set
     - dropped without a request
   * - a feedback candidate in flight to the hash set
     - the recent-miss set holds it from the cycle of its compare, so a later candidate with the same key is dropped
   * - a ring access during a core reset
     - answered with error 2 in the same slot, or with retry if the node is busy; an access in progress when the node sees the reset ends with error 2 in the first empty slot; a write is not made
   * - a ring access during a frame clear
     - answered with retry
   * - a ring access during a frame clear that a ring reset interrupted
     - the ring reset frees the node, so the access is taken; it waits in the crossing until the clear is done and is then made and answered, so a write to a staged register takes effect at the next frame clear
   * - two ring requests for the node back to back
     - the second is answered with retry

Resets
------

Both reset pins are asynchronous. Each passes a two-flop synchronizer in its
own domain, in assertion and in release, and then acts synchronously. A reset
therefore takes effect at the third edge of its clock after the pin changes,
or the fourth when the pin changes just before an edge, and the outputs below
are low from then on. Both clocks must run while either reset pin is
asserted and until the fourth edge of each clock after the pin is released.
At other times either clock may stop, and a ring access then completes once
both run.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles and 4 ``ring_clk`` cycles
     - Clears the quad pipeline, completion queue, miss queue, feedback deduplicator, counters, frame number and descriptors, and sets both copies of ``FEEDBACK_ENABLE`` to 0xFF. Quads in flight are lost. The ring node answers requests with error 2 meanwhile, or with retry while it is busy, and an access in progress ends with error 2 in the first empty slot. After release, ``qi_ready`` rises after the tag and hash walks and the 512-cycle response drain, or after a frame clear that reaches the core meanwhile.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 4 ``core_clk`` cycles
     - Clears the ring node and both halves of the request and acknowledge pair. Packets that arrive meanwhile, and in the two ``ring_clk`` cycles after ``ring_rst_n`` is released, are lost, and ``ring_out_valid`` is low. The core keeps its registers, and an access in progress completes in the core without a response.

A reset must last both lengths. The second lets the other domain see the
reset and clear its half of the register crossing before this domain leaves
the reset, and at the rated periods the first covers it. Either clock may
therefore run slower than its rated period, in any ratio to the other.

From the fourth edge after the pin falls until the reset is released,
``qi_ready``, ``l2_req_valid``, ``fb_valid`` and ``fo_valid`` (core) or
``ring_out_valid`` (ring) are low, and ``l2_rsp_ready`` is low during the core
reset.

Outline and RTL freeze
----------------------

The RTL was frozen at commit aa7934c. After the freeze an RTL change needs a
reason from a report, a review or a failing test. Since then the RTL has
taken the per-select feedback enable and the mends of three faults at the
ports, each with a test that failed before it (run record Faults at the
ports (release 2.0)).

The block is an L, the bounding box W x H less its north-east quarter, which
the texture filter fills. At the freeze the outline is fixed at 244.188 x
225.180 um (a bounding box of 54,986 um2 and an L of 41,240 um2). This puts
the placed area of the frozen RTL at 52.0% of the L. That area is 21,444 um2,
made up of 14,939 um2 of standard cells and taps and 6,505 um2 of macros, in
the placement of ``make flow-place``.
