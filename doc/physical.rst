Physical design
===============

The block is implemented flat on ASAP7 with the metal stack cut at M7. ORFS
synthesizes the RTL, and the team's own OpenROAD stages take the netlist
through floorplan, scan flop swap, power grid and placement. Every stage reads
the reduced platform built under ``build/platform/asap7_m7``, and so does
sign-off.

Reduced stack
-------------

``make platform`` runs ``scripts/platform_m7.py``, which derives the platform
from the installed kit. Files that name no layer above M7 are linked, so no
kit file is copied into the repository or changed. The derived files are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - technology LEF
     - Layers V7, M8, V8, M9, V9 and Pad are removed, with the fixed vias
       VIA78, VIA89 and VIA9Pad and the via rules M8_M7, M9_M8 and Pad_M9.
       M1 to M7 and V1 to V6 get the kit's resistances from ``setRC.tcl``,
       so that every reader of the LEF sees the same values.
   * - ``openRoad/make_tracks.tcl``
     - Tracks on M8, M9 and Pad are removed.
   * - ``setRC.tcl``
     - The V7 and V8 entries are removed.
   * - ``rcx_patterns.rules``
     - LayerCount is 7. Every table that names a metal above M7, and the
       UNDER tables of M7 itself, are removed.
   * - ``KLayout/asap7.lyt``, ``asap7.lyp``
     - The layer map, connections, symbols and display entries of V7 to V9,
       M8, M9 and Pad are removed.

The platform's ``config.mk``, ``fastroute.tcl`` and power grid scripts name no
layer above M7 and are linked unchanged. MAX_ROUTING_LAYER is already M7
there. The stock KLayout DRC deck is linked unchanged, as the requirements
state. The OpenLane configuration is not part of the derived platform, since
neither ORFS nor sign-off reads it.

``scripts/platform_check.tcl`` reads the derived LEFs in OpenROAD and fails
when any layer, via or via rule above M7 remains. On the derived platform it
reports seven routing layers and six vias. Run on the kit's platform, it
fails and names the twelve objects above.

The extraction rules were checked on the ORFS ``gcd`` design routed on the
derived platform. Its wires were extracted once with the kit's LEF and rules
and once with the derived ones. Of 431 nets, 406 have equal capacitance, 25
differ by -0.5% to +4.6%, and the total differs by 0.01%. The kit's rules
read with the derived LEF gave 5.3% less in total and up to 74% less on single
nets, because the tables are indexed by layer count, so the derived rules
must always go with the derived LEF.

Sign-off reads the platform through these entries of ``signoff/vti.toml``:

.. code-block:: toml

   [platform]
   lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
          "build/platform/asap7_m7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
   gds = ["build/platform/asap7_m7/gds/asap7sc7p5t_28_*_220121a.gds"]

   [[corner]]
   name = "SS"
   rcx = "build/platform/asap7_m7/rcx_patterns.rules"

   [[corner]]
   name = "TT"
   rcx = "build/platform/asap7_m7/rcx_patterns.rules"

   [[corner]]
   name = "FF"
   rcx = "build/platform/asap7_m7/rcx_patterns.rules"

   [[mode]]
   name = "func"
   sdc = ["flow/vti.sdc"]

   [[mode]]
   name = "shift"
   sdc = ["flow/vti.sdc"]

Floorplan
---------

The die is an L drawn as a six-corner polygon, the bounding box W x H less its
north-east quarter, which the texture filter fills. Rows, taps, pins and the
power grid follow the polygon. The notch also carries a placement blockage
and an obstruction on each of M1 to M7, so that the abstract and the router
keep out of it. The core stands 0.54 um (two rows) inside the die, so that no
rail lies on the die's edge.

The outline was sized from the synthesized netlist for 52% utilization over
the L, with every flop counted at its scan size (SDFHx1 is 0.36 um2 against
0.29 um2 for DFFHQNx1), and never smaller than the plan's 230 x 212 um. At RTL
freeze it was recomputed from the placed area (21,444 um2 of cells, taps and
macros, ``make flow-place`` on the frozen RTL) and fixed at W x H = 244.188 x
225.180 um, a bounding box of 54,986 um2 and an L of 41,240 um2. The
floorplan script draws these numbers. Half of W is a whole number of sites
(0.054 um) and half of H a whole number of rows (0.27 um).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells (um2)
     - Macros (um2)
     - W x H (um)
     - L (um2)
     - Utilization
   * - plan estimate
     - 12,500
     - 6,505
     - 230.04 x 212.22
     - 36,614
     - 51.9%
   * - RTL in progress, first synthesis (28,486 flops)
     - 19,604
     - 6,505
     - 269.46 x 248.40
     - 50,200
     - 52.0%
   * - RTL at MQ_ENTRIES 16 after the timing fixes (23,218 flops), make flow-place
     - 14,770
     - 6,505
     - 243.32 x 224.10
     - 40,897
     - 52.0%
   * - frozen RTL, fixed outline, make flow-place
     - 14,945
     - 6,505
     - 244.19 x 225.18
     - 41,240
     - 52.0%

The cache macros stand as two columns of four per group, tag over entry. The
west column is mirrored (MY) and the east one is in R0, so the pins of both,
which lie on the macro's west side in R0, face a 20 um channel that holds the
bank logic and the hold buffers. Macros are found by master name, and banks
are ordered by the number in the instance name.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Macros
     - Place
   * - banks 0 to 3
     - West arm, 10 um clear of the notch's west edge and 0.8 um below the
       north edge, so that the lowest 24 um of the notch's west edge, where the pins
       of pixels 2 and 3 stand, has no macro beside it. The channel opens
       south onto the hub.
   * - banks 4 to 7
     - South arm, 26 um east of the notch corner, clear of the pins of pixels
       0 and 1, and 8 um below the notch's south edge. Each column is split
       between banks by a 10 um passage, which leads from the hub into the
       channel, since the hub lies west of this group.
   * - four 64x28, one 256x34
     - Against the east edge of the south arm in R0, pins facing west, the
       FIFO above the hash banks

Macros in a column stand two rows (0.54 um) apart. Abutted, the pin of each
upper macro nearest its lower edge (``rd_out[0]``) broke the M4 spacing to the
macro below, and the router left eight such markers after 64 iterations.

The first full pass had group S 10 um from the notch corner in unbroken
columns. Every net from the hub into its channel then crossed the west column
on M6, global routing overflowed there, and the filter-output pins stood
straight above that column (see the run record of the global-route overflow
beside the east cache group).

Taps (TAPCELL_ASAP7_75t_R) stand every 25 um, and rows are cut 2 um around
each macro.

Pins
----

Pins stand two tracks (0.096 um) apart, on M4 on the vertical edges and on M5
on the horizontal ones, 0.084 um deep. The filter output stands four tracks
(0.192 um) apart, because at two tracks its wires gave via spacing errors and
shorts in the first full pass. Positions are given from the lower or left end
of the edge.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Interface
     - Edge
     - Position
   * - quad input (``qi_*``)
     - west
     - centred on H/2
   * - ``fo_valid``, pixels 0 and 1
     - notch, south edge
     - from 0.5 um east of the notch corner, 23.2 um long
   * - pixels 2 and 3
     - notch, west edge
     - from 0.5 um north of the notch corner, 23.0 um long
   * - scan (``scan_*``)
     - south
     - from 10 um
   * - L2 request and response
     - south
     - from W/2 - 75 um
   * - ``core_clk``, ``core_rst_n``
     - south
     - W/2 - 6 um, below the hub
   * - feedback (``fb_*``)
     - south
     - from W - 28 um, at the east end
   * - ring, ``ring_clk``, ``ring_rst_n``
     - north
     - from 6 um, at the north-west corner

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
     - Track share
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
     -
   * - M5
     - vertical straps, also over the macros' M4 supply pins
     - 0.12
     - 5.4
     -
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
     - 13.1%
   * - M7
     - vertical stripes, the block's supply pins
     - 0.544
     - 10.8
     - 11.4%
   * - M5, M6 over the deduplicator's macros
     - straps of a grid of their own
     - 0.12, 0.288
     - 2.16, 2.7
     - within the M6 share

Each pitch holds one VDD and one VSS strap. A track counts as taken where a
minimum-width wire on it would stand closer to a strap than the minimum
spacing, so a strap of width w takes w plus one spacing and one wire width of
routing. The shares in the table are measured by the floorplan check on the
placed layout, against the limit of 25% of the tracks. The M6 to M7 vias are
placed at a cut pitch of 0.34 by 0.08 um, because pdngen's own arrays stand
34 nm apart and the deck wants 45. The macro grid connects the cache macros'
M4 pins to the M5 straps that cross them. The deduplicator's five macros have
a grid of their own with denser M5 and M6 straps and no halo. On the core's
straps, each 6 um tall 64x28 macro met the M6 straps at two or three vias,
and the first full pass read 3.5% of static drop there. check_power_grid finds every shape of
VDD and VSS connected after the floorplan stage.

The M7 stripes run to the die's edge, so that the chip's straps can meet
them there. The chip's straps land on the M7 stripes, which are the block's supply pins,
so the sign-off drop analysis feeds each supply over its M7 pins and sets no
other source. The macros are counted at the powers that the requirements
give them (2.5 mW for each 128x64, 1.0 mW for each 64x28 and 2.0 mW for the
256x34).

Constraints
-----------

``flow/vti.sdc`` holds both modes. SIGNOFF_MODE, as a Tcl or an environment
variable, selects ``func`` or ``shift``, and sign-off sets it for each
``[[mode]]``. Without it the flow's own mode applies, which has the functional
clocks and leaves ``scan_en`` free, so that shift paths get hold repair in the
same run. Times are in ps and loads in fF.

.. list-table::
   :header-rows: 1

   * - Item
     - func
     - shift
   * - ``core_clk`` period
     - 943
     - 10,000
   * - ``ring_clk`` period
     - 5,000
     - 10,000
   * - setup uncertainty
     - 3% of each period (28.3 and 150)
     - 300
   * - hold uncertainty
     - 8
     - 8
   * - ``scan_en``
     - held at 0
     - bounded at 3,300 from the port
   * - data port budgets
     - as below
     - 3,000 (30% of the period)

Derates are 5% early and late on cells and nets, and 10% on the three
fakeram masters, which have a typical view only. Port delays count from the
registers' mean clock arrival (``at_mean_arrival``), with -min 0 throughout.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Load
   * - quad input
     - ``core_clk``
     - 377
     - 4
   * - filter output
     - ``core_clk``
     - 330
     - 4
   * - L2 request and response
     - ``core_clk``
     - 472
     - 18
   * - feedback
     - ``core_clk``
     - 424
     - 9
   * - register ring
     - ``ring_clk``
     - 2,000
     - 18
   * - scan chains 0 to 22
     - ``core_clk``
     - 30% of the period
     - 18
   * - scan chain 23
     - ``ring_clk``
     - 30% of the period
     - 18
   * - clocks and resets
     -
     -
     - 4

Every input is driven by BUFx4_ASAP7_75t_R, the buffer that a neighbouring
block puts at its own port. A load is the wire to the neighbour's port buffer
at 0.173 fF/um (the kit's signal wire) plus that buffer's input, 0.51 fF at
SS. The shader address unit and the texture filter abut the block, so 20 um
of wire gives 4 fF. The page streaming engine is taken at 50 um (9 fF), and the
L2 fabric, the next ring node and the scan chain's next block at 100 um
(18 fF). The same load stands on the inputs, where it is the wire that the
neighbour's buffer drives.

The clocks are asynchronous. Each crossing passes a two-flop synchronizer,
and its data is held while the request or acknowledge toggle crosses, so each
direction between the clocks is bounded at 943 ps with
``set_max_delay -ignore_clock_latency`` and released from hold. The reset pins
are bounded at 943 ps to their synchronizers in the same way. These are the
only exceptions, and each carries its reason in the SDC.

The locked limits give no driver, load or shift-mode budget yet, so ``signoff
run --early`` fails its sdc check on those items. With these entries added to
the limits, the early run passed on a floorplan of a test netlist:

.. code-block:: toml

   [[timing.port]]
   name = "*"
   driver = "BUFx4_ASAP7_75t_R"
   load_ff = 4

   [[timing.port]]
   name = "*"
   modes = ["shift"]
   input_ns = [0.0, 3.0]
   output_ns = [0.0, 3.0]

with ``load_ff = 18`` on the ``l2_*``, ``ring_in_*`` and ``ring_out_*``
entries and ``load_ff = 9`` on ``fb_*``.

Synthesis and stages
--------------------

``flow/config.mk`` sets ORFS up for synthesis only. It reads the RTL with
the slang frontend (SYNTH_HDL_FRONTEND = slang), package first, maps at the
slow corner (CORNER = WC) with LVT, RVT and SLVT, and leaves out the stock
adder map. LVT comes first, so it gives the flops and the clock buffers.
``flow/flow.mk`` passes DONT_USE_CELLS on make's command line, because the
platform's ``config.mk`` sets it itself, and adds DFFHQx4, which has no scan
twin. The clock gates are instantiated cells and are kept.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Target
     - Database
     - Work
   * - ``synth``
     - ``build/vti/synth.v``
     - ORFS synthesis
   * - ``floorplan``
     - ``floorplan.odb``
     - outline, notch keep-out, macros, taps, pins, power grid
   * - ``scan``
     - ``scan.odb``
     - DFFHQN swapped for SDFH of the same drive and flavour, by odb
   * - ``global_place``
     - ``global_place.odb``
     - synthesis buffers removed, port buffers, timing-driven global
       placement at a density of 0.65
   * - ``repair_design``
     - ``repair_design.odb``
     - slew, capacitance and fanout repair, which buffers the reset and scan
       enable trees, then legalization
   * - ``repair_timing``
     - ``repair_timing.odb``
     - setup repair on every violating endpoint, with sizing, threshold
       swaps, buffering, pin swaps and cloning
   * - ``detail_place``
     - ``detail_place.odb``, ``.def``
     - detailed placement, mirroring, check_placement
   * - ``timing``
     - ``timing.rpt``
     - placed timing at SS with clock gates, derates and uncertainty, and the
       share of each threshold flavour
   * - ``layout-image``
     - ``layout_placed.png``
     - picture of the placed design in KLayout, registers coloured by unit
   * - ``flow-ci``
     -
     - through detailed placement and chain stitching, then the floorplan
       check on ``scan_stitch.odb``
   * - ``check-floorplan-fails``
     -
     - the floorplan check on its bad cases, each of which must fail

Every stage depends on a stamp under ``build/vti/stamps``, written by
``scripts/content_stamp`` from the contents of the stage's own scripts, the
shared ones (``load.tcl``, the SDC and ``config.mk``) and the database before
it. A stamp is rewritten only when that content changes, so make redoes a
stage on a change of content and never on a change of date. CI runs in a
fresh checkout, whose files are all newer than the build folder kept in
``/var/cache/vti/build``, and reuses every stage whose inputs are unchanged.
Synthesis follows the RTL, ``config.mk`` and the platform scripts, and ORFS's
own results are removed before it runs, since ORFS judges its inputs by date.
On a machine without the build folder, make builds everything from the
checkout.

Every OpenROAD stage runs on 8 threads, fixed in ``load.tcl``, because
placement and repair results depend on the thread count.

Placement is timing-driven. The placer runs repair_design at two points of
its overflow and weights the critical nets. Routability-driven mode was left
out after it took 15 rounds and 3 minutes and changed the estimated
congestion from 1.069 to 1.047 with as many overflowed tiles, so congestion is
judged at global routing. The 32 working ``last_mip`` registers are set down
on the west edge just south of the quad pin run and held there while the
placer runs, then released to legalization. The requested mip compares
``qi_lod`` with them in the cycle that the quad is presented, and the placer
had otherwise pulled that compare 55 um north towards the other descriptors.
A region of their own made the placer diverge (GPL-0304).

repair_timing runs with its defaults, on every violating endpoint. Repairing
only the worst 10% of the endpoints took 4 minutes instead of 13 but left the
worst slack at -67 ps. The threshold swaps in repair stay far below the limit
of 32% SLVT cells. The timing stage counts the flavours, and the sign-off
checks count them again on the final layout.

On the RTL of commit fb50b77 the placed design has a worst setup slack of
1.2 ps and no failing endpoint at SS with ideal clocks, derates and
uncertainty, against the target of -47 ps before routing. 5.3% of the cells
are SLVT. ``make flow-ci`` took 10 minutes on 8 threads from synthesis to
the floorplan check. The paths with the least slack are set by the RTL: the
quad input compare from ``qi_lod``, the completion queue's read of the miss
queue line buffers, and the L2 handshake inputs into the miss queue entries.
The run records give the figures of each run.

The scan input of each swapped flop takes the flop's own output until the
chains are stitched by placement. ``scripts/check_floorplan.tcl`` holds the
placed design to the outline, utilization over the L (at most 60% with taps
and repair), the notch and macro keep-outs, pin sides and layers, macro
orientation, regions and facing columns, the routing layers, the strap share,
the scan flop swap and the chains. It judges keep-outs on a legal placement,
since global placement still puts cells in the notch and in macro halos.

The routing layers are judged in the technology and in the flow's own
settings. The technology must route on M1 to M7 alone. The platform's
``config.mk`` must set MIN_ROUTING_LAYER to M2, MAX_ROUTING_LAYER to M7 and
MIN_CLK_ROUTING_LAYER within them. ``flow/global_route.tcl`` and
``flow/detail_route.tcl`` must each hold one ``set_routing_layers`` line,
ahead of their router, with signals on M2-M7 and the clock within M2 to M7.
No ``-bottom_routing_layer`` or ``-top_routing_layer`` option there may name
a layer outside them. A setting that is missing, or written with a variable
or command instead of layer names, fails.

The chains are followed in the database from each ``scan_in`` port, from QN
to the next SI through buffers and delay cells, and each must end at the
``scan_out`` port of the same number. There must be exactly 24 chains. All
flops of a chain must be clocked from the same clock port, traced back
through the tree's buffers and clock gates. Every SDFH must lie in exactly
one chain, and no chain may end on a flop named as a synchronizer's first
stage (``*sync*stage1*``). The stitched chains first exist in
``scan_stitch.odb``, so CI runs the stitch stage and checks that database.
The stage took 56 s on three cores when run alone on the placed database.
``make signoff`` checks ``final.odb``, where the chains are ordered by clock
leaf.

On the databases of the first full pass, one run of the check took 125 s on
``scan_stitch.odb`` and 293 s on ``final.odb``, most of it in the supply grid
check. ``check-floorplan-fails`` therefore applies all eight bad cases to
the database in one run. Each case must leave a FAIL line that names what only
that case changes, so that no case can pass for another: the macro in R90,
the utilization above 60%, the tap by its name, the copied routing script and
platform settings by their file names, and the chains by their numbers. The
4,000 um2 of extra cells are not placed and leave their supply pins open too,
which is why the tap is matched by name. On the floorplan of the first full
pass the rotated macro also failed the supply grid check (PSM-0069 on VDD),
but on the current floorplan it stays connected (CI run of the fixed
outline), so no case of the target fails the grid check now. The cause was
not looked into. The target also needs a non-zero exit and
the check's closing count line, which shows that the run reached its end.

The table gives the times of the targets before and after the cases were put
into one run, each from one make run on the ``scan_stitch.odb`` (52.5% of the
L) and ``final.odb`` (56.9%) of the same kept build, on a machine shared with
other place-and-route runs. Before, the target made four runs, since the
routing-layer and chain cases already shared one. ``check-floorplan`` itself
did not change, and its differences come from the load of the machine.

.. list-table::
   :header-rows: 1

   * - Target
     - Database
     - Before (s)
     - After (s)
   * - ``check-floorplan``
     - ``scan_stitch.odb``
     - 101
     - 116
   * - ``check-floorplan-fails``
     - ``scan_stitch.odb``
     - 455
     - 121
   * - ``check-floorplan``
     - ``final.odb``
     - 235
     - 258
   * - ``check-floorplan-fails``
     - ``final.odb``
     - 1,012
     - 252

Scan chains
-----------

``flow/scan_stitch.tcl`` stitches the chains on the placed database, after the
flop swap and placement. The flops of each clock are ranked along a Hilbert
curve that starts at the south-west corner, beside the scan ports. The
``core_clk`` flops are cut into 23 runs of equal length and the ``ring_clk``
flops form the last chain, so every chain stays within one clock and covers
one compact patch of the block.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 21
     - ``core_clk``
     - 1,231
   * - 22
     - ``core_clk``
     - 1,232
   * - 23
     - ``ring_clk``
     - 178

SDFH has only QN, so each flop's SI takes the QN of the flop before it and a
chain inverts once per flop. The scan enable reaches every SE pin through the
swap. A chain never ends on the first stage of a synchronizer, whose output
would then reach a port besides its second stage. Such a flop trades places
with the one before it. Where the last two flops after the tree stage's
ordering are both first stages, that trade leaves one at the end (chain 13
of release 2.0: the request and ring reset synchronizers of the register
crossing); the second ECO round then moves the chain's last flop that is
not a first stage to its end, with no cell added (``flow/eco_fix.tcl``,
section Chain ends). ``scan_chains.txt`` keeps the tree stage's order; the
chain's members and length, which the shift check reads, do not change. Each ``scan_in`` and ``scan_out`` port gets a buffer
of its own beside its pin, and the tie cell that held the outputs low is
removed once it drives nothing. The order is written to
``build/vti/scan_chains.txt``: one header line a chain (number, clock,
length, ports and inversions) followed by one line a flop, from scan input to
scan output, for the shift simulation.

Clock tree
----------

``flow/cts.tcl`` builds the trees of ``core_clk`` and ``ring_clk``. Every
stage from here on reads the slow (SS) and fast (FF) Liberty views as two
corners, with the macros' single typical view in both.

The macros' clock pins are taken off ``core_clk`` before the tree is built,
because the tree builder would give them a tree of their own, clocked well
ahead of the registers that feed them. Each macro then gets a BUFx12f halfway
between its clock pin and the nearest leaf buffer whose path to the root
passes no clock gate, driven from the net that feeds that leaf buffer. The macro is thereby clocked at the
registers' leaf level without loading a leaf. Each ICGx1 of the clock gate
wrapper is made ICGx4 ahead of the tree, since the gates drive their whole
branch and their drive is not repaired later.

Clock wires are estimated at the resistance of M5, where the trunks run,
rather than the platform's average. The tree uses BUFx12f with a BUFx16f
root, leaf clusters of at most ten sinks within 20 um, clusters of at most four
clock gates within 15 um, and a buffer at least every 40 um, so that the
clock pins stay within the sign-off limit of 60 ps. Clock nets longer than
50 um are then buffered again, but only the buffers between a clock port and
the tree's root are kept. Buffers inside the tree delayed their own branches
by up to 70 ps against the rest, which the tree builder does not balance
again. The constraints are then read again with ``clock_tree_built`` set, so
that the port budgets count from the registers' mean clock arrival.

Port registers must lie within 47.2 ps of that mean at every corner. A
register on a leaf without a clock gate is clocked about one gate delay
before the gated registers, which are most of the block. The port registers
are found by tracing from the inputs and to the outputs (920 on ``core_clk``,
scan ports aside), and each leaf whose port registers arrive more than 12 ps
before the mean gets a clock buffer of its own in front of them, repeated
until none is early (``flow/port_clocks.tcl``). The ECO stage repeats this on
extracted wires with a 20 ps margin.

Ahead of the tree, each clock gate is copied until no copy drives more than
24 registers or spans more than 20 um, and each copy is placed at the middle
of its registers, so that its enable is timed against a clock close to the
registers'. The copies keep the wrapper's enable and test enable. The
copies on one enable or scan enable net share a BUFx4f for each 8 copies
(12 on the scan enable) within 20 um, so that the long wires of these nets
lie ahead of local buffers, where repair sees them. Without them a scan
enable net reached 61 gate pins across a queue slot and 340 ps of slew once
routed. Only
``core_clk`` and ``ring_clk`` are named to the tree builder, so each copy
drives its registers directly, with no tree of its own, and the 230 copies of
more than 12 registers are ICGx8DC. With a tree under each of the 3,154 copies
the block grew by about 2,000 um2 of buffers. After the tree, each scan chain
keeps its flip-flops but is reordered by clock leaf, latest leaf first, so
that shift paths between gated branches need few hold buffers. The chain
order is written to ``build/vti/scan_chains.txt``.

``flow/cts_repair.tcl`` repairs slew and fan-out of the enable nets, then setup
with a margin of 20 ps and then hold at both corners with a hold margin of 5 ps, with the platform's
HB delay cells allowed for hold. The macros' inputs need 50 ps of hold at every corner, as
their Liberty states.

Routing
-------

``flow/global_route.tcl`` routes signals on M2 to M7 and clock nets on M4 to
M7, with the platform's capacity adjustment of 0.25 on every layer.
``global_route`` stops with an error while any overflow remains, so detailed
routing never starts from an overflowing database. The stage then repairs
slew and capacitance with a margin of 20%, setup with a margin of 25 ps and
hold with a margin of 10 ps on the global routes
and routes the changed nets again. Setup and hold repair stop after 300
endpoint moves each, because without a limit the hold repair spent half an
hour on one endpoint whose fix would have broken its setup. The reduced
technology LEF, like the kit's, states no antenna rules, so
``check_antennas`` finds nothing and the antenna repair never runs.
``flow/detail_route.tcl`` routes between M2 and M7 until the router reaches
zero markers or its last iteration, and fails on any unrouted net.

``flow/extract.tcl`` extracts a routed database in a session of its own,
since extraction rewrites the wires it reads: ``detail_route.spef`` for the
ECO stage's first round and ``eco.spef`` for its second.

The ECO stage has two rounds, each a session of edits and then the router in
sessions of its own. ``flow/eco.tcl``, the first round, reads the routed
database and its extraction. It upsizes the clock drivers of register clock
pins slower than 55 ps at the slow corner, gives register clock pins slower
than 70 ps on a tree buffer's net a local buffer, moves port registers that
arrive more than 20 ps before the mean toward it (the last flop of each
``core_clk`` scan chain included, since its ``scan_out`` port is timed in
functional mode), repairs slew, capacitance, setup and hold, puts a delay
cell in front of any hold endpoint that the repair leaves where setup has
room, legalizes the new and resized cells one site clear of every cell with
the others locked, takes off the changed nets' wires and writes
``eco_edit.odb``. The nets that this round adds have no parasitics while it
repairs, so its hold and slew repairs are not final. ``flow/eco_fix.tcl``,
the second round, reads the first round's routed database with placement
estimates under its extraction, so that every net keeps its extracted
parasitics until the repair changes it, and repairs slew, capacitance, setup
and hold on the data paths only, with wider margins, then legalizes and
takes off the changed nets' wires in the same way (``flow/eco_procs.tcl``
holds the steps that both rounds share). Before its repairs it buffers each
net whose routed loads read over the slew limit, halfway between its driver
and its far loads (``repair_design`` judges nets by placement estimates and
left two such nets at 321 to 337 ps on release 2.0's first-round
extraction), moves port register groups more than 30 ps after the mean
clock arrival up the tree (a group behind a port buffer of the tree stage or
the first round takes the buffer's input net and the buffer is removed; a
group behind a clock gate keeps its gate, whose clock pin moves in front of
its leaf buffer; the first round's slew buffers stay; a late register on
an ungated leaf buffer of the tree moves alone to the nearest ungated leaf
net whose driver is within 30 ps of the mean), since release 2.0's first
complete sign-off run found 62 port registers up to 83.6 ps late; its list
of port registers adds the scan chains' first and last flops to the tree
stage's list, since the functional SDC times the scan ports against
``core_clk`` and sign-off counts them (scan chain 18's first flop stood
83.7 ps late in release 2.0's second complete sign-off run),
mends chain ends (section Scan chains), and swaps each
hold cell on a failing setup path for a plain buffer of the same threshold
flavour, and puts it back where the hold slack through it would fall below
10 ps at either corner; then it estimates and reads the extraction again,
since the swaps leave parasitics marked stale. Global route's hold repair
works on placement estimates: on release 2.0's first-round extraction every
hold cell on a failing setup path had 70 to 150 ps of hold slack through
it, and one of them drove 13 tag write data loads of a cache bank at
239 ps. Its setup repair removes no buffers, since a removal merges two
nets' global routes, which stopped the round on the routed block
(GRT-0703).

``flow/eco_route.tcl`` runs the router of either round (``ECO_STAGE``) in a
session of its own. On this block the router stops on a few pins of
unchanged, routed nets that have no access point (DRT-1231), even with no
edit at all. The attempt then lists those pins' nets in
``<round>_taken_off.txt`` and fails, and the make target starts the next
attempt in a new session, which takes just those nets' wires off, at most
five in all. A retry in the same session went on from the failed attempt's
markers and never cleared them. On the third pass's database the first round
routed at its fifth attempt and the second at its second. ``make signoff``
writes the final views from the second round's database
(``FINAL_INPUT=eco_fix``, the default); ``FINAL_INPUT=detail_route`` or
``eco`` writes them from an earlier stage.

``flow/final.tcl`` fills every free site with FILLER and FILLERxp5 cells and
writes ``final.odb``, ``final.def`` and ``final.v`` ahead of extraction, which
drops the router's patches. It then extracts with the reduced stack's rules,
writes ``final.spef`` and reports timing at both corners. ``make gds`` streams
``final.gds`` from the DEF with KLayout, using a run-time copy of the reduced
platform's technology file whose LEF paths count from the build folder, and
the standard cell GDS of the three flavours. The fakeram macros have no
layout and stay empty cells.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Target
     - Database
     - Work
   * - ``scan_stitch``
     - ``scan_stitch.odb``
     - chains by placement, port buffers, ``scan_chains.txt``
   * - ``cts``
     - ``cts.odb``
     - clock gates sized, trees, macro clock buffers
   * - ``cts_repair``
     - ``cts_repair.odb``
     - setup and hold repair at both corners
   * - ``global_route``
     - ``global_route.odb``
     - global route without overflow, repair, antennas
   * - ``detail_route``
     - ``detail_route.odb``
     - detailed route on M2 to M7
   * - ``eco``
     - ``eco.odb``
     - first ECO round: parasitics of the routed block, clock buffers, repair, legalization, routing in up to five sessions
   * - ``eco_fix``
     - ``eco_fix.odb``
     - second ECO round: parasitics of ``eco.odb``, buffers for slew on routed wires, chain ends, hold cells on failing setup paths, data-path repair, legalization, routing in up to five sessions
   * - ``cut_clear``
     - ``cut_clear.odb``
     - router cuts too close to the cells' own: query, obstructions, nets routed again, obstructions off, query again
   * - ``pin_metal``
     - ``pin_metal.odb``
     - each signal port's rectangle drawn as a patch of its net's wire
   * - ``final``
     - ``final.odb``
     - filler, views, extraction, final timing
   * - ``gds``
     - ``final.gds``
     - stream from the reduced platform
   * - ``check-layers``
     -
     - no shape on V7, M8, V8, M9 or V9 in the GDS
   * - ``check-straps``
     -
     - straps take at most a quarter of the M6 and M7 tracks
   * - ``check-layers-fails``, ``check-straps-fails``
     -
     - each check on its bad case, which it must refuse

Functional ECO of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stages of releases 1.1 to 1.3 run at commit 49b8f49. The RTL now holds
the feedback enable and the flow draws the pins as metal, so make no longer
runs them. Release 1.1 was made from release 1.0's final database by the scripts in
``eco/``, in ``build/eco/``. ``eco/cones.py`` reads release 1.0's and the
patched netlist and lists the cells, nets and pins of the changed registers'
cones. ``eco/feedback_enable.tcl`` brings them in with every release 1.0 cell
held: it removes the fillers, creates the new cells, sweeps the cells of the
old cones that no longer drive anything, places the new cells by their
neighbours and legalizes them with every release 1.0 cell locked, hangs new
clock pins on existing leaves of their own gate's tree, stitches the new
flip-flops into the chain of a neighbour, and repairs the changed nets on
placement estimates. ``eco/feedback_enable_fix.tcl`` makes the new clock
gate ICGx4, as release 1.0's tree stage makes every gate, and repairs the
paths through the ECO's cells again on the routed block's extraction. Each
round routes in two sessions. ``eco/feedback_enable_route.tcl`` holds every
routed net of release 1.0 as special wiring, releases the non-clock nets
over the pins of the round's new or changed cells, keeps the track on
either side of each held clock wire free with routing obstructions, and
routes the changed nets with its passes capped (``-droute_end_iter 12``); each held net then gets its
own wire back. ``eco/feedback_enable_repair.tcl`` then runs the router on
that database with every net regular, so that it repairs what it could not
judge against held wires (end-of-line and corner rules of a held edge, a
held wire over a new cell's layout), rerouting only the nets at its
markers. Release 1.0's ECO script ``flow/eco_route.tcl`` routed release
1.1 until commit 2743e06; the run record Feedback enable ECO (release 1.1)
gives the five ways tried. After the two rounds, a third routing step
(``eco/feedback_enable_clear.tcl``) takes the wires off the signal nets that
run at least 2 um on the tracks directly beside the leaf of release 1.0's
worst clock pin (six nets, more than half of that leaf's coupling) and
routes them again in the same two sessions, with those tracks obstructed,
so that the ECO does not raise release 1.0's worst clock pin slew.
``eco/feedback_enable_fill.tcl`` puts release
1.0's fillers back where no new cell stands and fills the gaps, and release
1.0's final stage, GDS and view rules then run on ``build/eco/``.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Target
     - Database
     - Work
   * - ``eco-src``, ``eco-synth``
     - ``patched_synth.v``
     - patched copy, synthesis with release 1.0's settings
   * - ``eco-patch``
     - ``patch.tcl``
     - changed sinks, cones, nets taken from the database
   * - ``eco-edit``
     - ``feedback_enable_edit.odb``
     - first round: edits, sweep, placement, clock and scan hook-up, repair
   * - ``eco-route``
     - ``feedback_enable_held.odb``, ``feedback_enable.odb``
     - the first round's routing: held session, then repair session, each in up to five attempts
   * - ``eco-fix``
     - ``feedback_enable_fix_held.odb``, ``feedback_enable_fix.odb``
     - second round: extraction, clock gate size, repair of the ECO's paths, routing as in the first
   * - ``eco-clear``
     - ``feedback_enable_clear_edit.odb``, ``feedback_enable_clear_held.odb``, ``feedback_enable_clear.odb``
     - third routing step: the nets beside the worst clock leaf lose their wires, held session, repair session
   * - ``eco-fill``
     - ``feedback_enable_fill.odb``
     - release 1.0's fillers back in place, new fillers in the gaps
   * - ``eco-final``
     - ``final.odb``, ``final.gds``
     - release 1.0's final stage and GDS on the ECO's folder

Metal-only ECO of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 was made from release 1.1's final database in
``build/hidden_cut/`` and changes wiring only. The technology LEF gives V1 a
cut spacing of 18 nm, while the deck asks for 23 nm corner to corner
between cuts with M2 end caps (V1.S.2), so the router can land a via too
close to a V1 cut of the cell whose pin it reaches. ``scripts/hidden_shapes.py``
compares every used master's GDS with its abstract on M1 and up, and
``eco/hidden_cut_query.tcl`` lists the router shapes too close to a shape
that the survey finds or to a V1 cut that the abstract shows.
``eco/hidden_cut.tcl`` puts a routing obstruction over each listed cell
shape on its layer, grown by the rule's distance less the LEF spacing, and
takes the listed nets' wires off. Release 1.1's held session routes them
with every other wire held, ``eco/hidden_cut_open.tcl`` takes the stage's
obstructions off again, and the query must then list nothing. Release 1.1's
plain repair session is not run, because it reroutes the clock tree's
double-spaced nets beside the supply rails (run record Hidden cut ECO
(release 1.2)). Release 1.0's final stage, GDS and view rules then run on
the stage's folder.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Target
     - Database or list
     - Work
   * - ``hidden-cut-survey``
     - ``hidden_shapes.tsv``
     - cell layout that the abstracts leave out
   * - ``hidden-cut-query``
     - ``hidden_cut_query.txt``
     - router shapes too close to cell shapes, on release 1.1's final database
   * - ``hidden-cut-edit``
     - ``hidden_cut_edit.odb``
     - obstructions over the listed cell shapes, the listed nets' wires off
   * - ``hidden-cut-route``
     - ``hidden_cut_held.odb``
     - held session in up to five attempts
   * - ``hidden-cut``
     - ``hidden_cut_open.odb``
     - the stage's obstructions off, the query again
   * - ``hidden-cut-final``
     - ``final.odb``, ``final.gds``
     - release 1.0's final stage and GDS on the stage's folder

A new full build of the block can keep clear of the class at its source.
The run-time copy of the technology LEF that the flow writes under
``build/platform/`` can give V1 the deck's corner spacing, or the run-time
copies of the cell LEFs can carry, for each V1 cut of a pin, an obstruction
grown by 5 nm as this stage places it, so that the router keeps its own vias
23 nm away from the cells' cuts from the first route on. Neither is done,
since release 1.0's platform scripts stay as they are, and neither has been
tried. An obstruction over a pin's own cut also takes away the access points
beside it, so the pin access of the clock gates and flip-flops would have to
be checked first.

Hand-off abstract
~~~~~~~~~~~~~~~~~

The flow's abstract (``flow/views_abstract.tcl``) opens the obstruction by
the layer's minimum spacing round each pin, 24 nm on M4 and M5. A router
keeps a wire at the spacing that the technology LEF's spacing table asks
next to a wide shape, 72 nm on M4 to M7, and every obstruction counts as
wide, so a chip-level detailed route finds no access point on the block's
pins. ``flow/views_handoff_abstract.tcl`` therefore rewrites the obstruction
on the pin layers (M4, M5 and M7). It opens each pin by the spacing that its
layer gives a wide shape, as read from the technology, and puts back into
the obstruction the block's metal of any other net that lies in an opening,
so that a chip wire keeps its spacing from it. A net's own metal inside its
own pin's opening is left open, since it continues the pin. Pins, size and
the other layers are copied from the flow's abstract unchanged.

``make handoff`` writes the hand-off set to ``build/vti/handoff/``: the
views, linked, and this abstract, and runs the views check on it.
``make abstract-read`` reads the abstract as a chip-level session would
(``scripts/abstract_chip_read.tcl``, on the reduced-stack platform). It
places the block and a stand-in of the texture filter in the notch in a die
of 285.12 x 267.84 um, ties each of the 943 signal pins to a die pin on its
edge or to a filter pin, lays the chip's M7 straps on the 23 VDD and 23 VSS
stripes, and routes with OpenROAD's global and detailed routers. It fails
when the abstract names a layer above M7, a pin is covered by the
obstruction, the filter's shapes collide with the block's, a strap is wider
than its stripe or crosses the obstruction, a stripe has no strap along its
length, the detailed router stops or leaves a marker, or a net is not one
piece reaching every terminal. Its bad case covers the pin ``qi_u[0]`` with
an M4 obstruction (``make abstract-read-fails``). The run record Chip-level
read of the abstract gives the results on release 1.2, and the merged
chip-level check of that record ran on releases 1.2 and 1.3 at commit
49b8f49; it is not part of the flow.

Pin metal
~~~~~~~~~

The router's wire covers only the inner 18 to 68 nm of each signal port's
84 nm rectangle, and the GDS step draws the rectangle on the pin purpose
only, so a chip wire that ends on the rest of the pin would meet no metal
(run record Chip-level read of the abstract). The stage ``pin_metal``
(``flow/pin_metal.tcl``), after the second ECO round, adds each signal
port's rectangle, on the port's layer, to its net's routed wire as a patch,
which the DEF writes as a ``RECT`` and the GDS streams as drawn metal. The
unread inputs ``qi_lod[0..3]`` have no wire and get none. The nets stay
regular, so sign-off's routing, DRC and LVS checks judge the patches with
the rest of each net. The patch adds metal only where the port's own shape
already is, so it widens nothing and comes no nearer to another net than
the pin shape did. OpenROAD's ``check_drc`` does not see metal that
coincides with a fixed port shape, so it cannot judge the patches; the
flow's KLayout deck and sign-off do.

``make check-pin-metal`` checks the result in the GDS: every signal port's
rectangle, read from the final database by ``scripts/port_boxes.tcl``, must
be covered in full by the pin shape and by drawn metal of its layer
(``scripts/check_pin_metal.py``, layer numbers from the technology's layer
map). Its bad case moves the rectangle of ``qi_u[0]`` 0.1 um into the die
(``make check-pin-metal-fails``).

Cuts that the router cannot judge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The technology LEF gives V1 a cut spacing of 18 nm, while the deck asks for
23 nm corner to corner between cuts with M2 end caps (V1.S.2), and the
cells' abstracts leave out part of their layout, so the router can land a
via too close to a cell's cut. ``make check-cuts`` runs
``scripts/hidden_shapes.py``, which compares every used master's GDS with
its abstract on M1 and up, and ``scripts/hidden_cut_query.tcl``, which fails
when a routed net has a shape closer to such a hidden shape than the
layer's largest spacing in the kit's design rule manual, or a V1 cut
closer than 23 nm corner to corner (or 18 nm anywhere) to a V1 cut that a
cell's abstract shows. Its bad case adds a hidden M1 shape along the first
listed master's row (``make check-cuts-fails``). Release 1.1's layout had
one such via, found by a DRC draw (run record Hidden cut ECO (release
1.2)), and release 2.0's first final database one more, a via of
``clknet_leaf_71_core_clk`` 18.4 nm from a V1 cut of an
``ICGx8DC_ASAP7_75t_L``, found by ``make check-cuts`` while sign-off's DRC
draw passed.

The flow's ``cut_clear`` stage (``flow/cut_clear.tcl``), between the second
ECO round and the pin metal, clears such vias by the method of release 1.2:
it writes the second round's DEF for the survey of used masters, runs the
query, gives each listed cell shape a routing obstruction on its layer grown
so that a new shape stands the rule's full range away, takes off the listed
nets' wires, routes them with ``flow/eco_route.tcl`` in up to five attempts,
takes its own obstructions off and runs the query again, which must list no
routed net. Where the first query lists none, the stage passes the second
round's database on unchanged.

Stack checks
------------

``scripts/check_layers.py`` reads the GDS with KLayout and fails on any shape,
in any cell, on a layer that the installed kit's own layer map names V7, M8,
V8, M9 or V9. It also fails when one of M1 to M7 holds no shape, since an
empty or partial stream would pass for the wrong reason. Its case
``tests/cases/layers_m8_wire.py`` adds one M8 wire and one V7 cut to the top
cell.

``scripts/check_straps.tcl`` reads the database and measures, for M6 and M7,
the share of the routing tracks' length that the supply straps take. A track
counts as taken along a strap where a minimum-width wire on it would stand
closer to the strap than the layer's minimum spacing, and each track's length
is measured inside the L. The check fails above 25%. Its case
``tests/cases/straps_wide_m7.tcl`` widens every M7 stripe to 3 um.

Back-end results
----------------

The first full pass ran on the placed database of the frozen RTL, with 8
threads. Timing up to the detailed route is at the slow (SS) and fast (FF)
corners on placement or global-route estimates, and the final row is
extracted. The run records give the tool's lines and the diagnosis of each
step.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup, slow (ps)
     - Hold, slow (ps)
     - Hold, fast (ps)
     - Result
   * - placed (ideal clocks)
     -
     - +2.3
     - +22.0
     -
     - 52.4% of the L
   * - ``cts``
     - 2 min 26 s
     - -815.4 before repair
     - -54.6
     - -71.3
     - 1,008 gate copies, 54 clock pins over 60 ps at SS
   * - ``cts_repair``
     - 6 min 28 s
     - -13.4
     - +11.8
     - +5.0
     -
   * - ``global_route``
     - 11 min 33 s
     - -10.9 after repair
     - +15.5
     - +3.9
     - no overflow after 11 extra iterations, 49 hold buffers
   * - ``detail_route``
     - 1 h 24 min
     -
     -
     -
     - 720 markers after four passes
   * - ``final`` (extracted)
     - 2 min 38 s
     - -32.2
     - +16.7
     - -1.9
     - 94,948 cells, 56.9% of the L

The sign-off run on the GDS of this pass failed eight checks, each listed
with its figure in the open items:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause, as far as it is known
   * - slack
     - setup -32.2 ps (SS, 31 endpoints), hold -1.9 ps (FF, 8 endpoints)
     - clock-gate enables and scan inputs that the global-route repair left within a few ps of zero
   * - routing, drc, lvs
     - 564 router markers, 22 DRC markers in 6 rules, 40 shorts
     - detailed routing stopped after four passes; its markers are densest under the notch corner, and many shorts involve the ``fo_data`` pins on the notch's south edge
   * - ir
     - 3.48% on VDD, 3.43% on VSS
     - the 64x28 hash macros by the east edge, fed from the nearest M7 pin stripes
   * - clocks
     - pin slew 150.6 ps at TT, port register skew 55.1 ps
     - leaves of the gate copies after routing, and three port registers on late leaves
   * - electrical
     - signal slew up to 404 ps at 102 pins (SS)
     - long nets left after the global-route repair
   * - sdc
     - scan ports without a functional budget
     - the configuration gave the scan ports none; mended after the run

The other checks passed, among them the bench on both netlists from random
starts, equivalence, the RTL proof, crossings, structure, placement, macros,
grid, power (141.0 mW on the workload) and the corners.

The second full pass ran on the floorplan with the east group's passages,
the filter-output pins at four tracks, the fixed outline, macros two rows
apart in each column and the deduplicator's own grid, with clock-gate copies
of at most 20 um. Its final views were written from the routed database
(``FINAL_INPUT=detail_route``, commit 94f6c49), and the whole sign-off run in
both modes ended in SIGNOFF FAIL with these checks open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause, as far as it is known
   * - slack
     - setup -34.1 ps (SS, 102 endpoints), hold -1.2 ps (FF, 3 endpoints)
     - the enables of the payload gates, which now fan out to every copy of a gate, and scan inputs; the ECO stage that repairs them was not in this run
   * - clocks
     - port register skew 68.8 ps at SS, 50.8 ps at TT
     - registers on free leaves run one gate delay ahead of the gated ones
   * - electrical
     - signal slew up to 341.5 ps at 59 pins (FF)
     - ``scan_en`` into the test enables of the 3,154 gate copies

Routing (no router marker), DRC, LVS, static drop (1.39% on VDD, 1.11% on
VSS), clock pin slew and the outline passed in that run, as did every own
check of the same ``make signoff``.

The third full pass ran with the tree stage described above (no buffers
inside the tree, port registers toward the mean, local enable and scan
enable buffers, repair margins). Its final views were again written from the
routed database (commit 69ac8e3), and the sign-off run ended in SIGNOFF FAIL
with these checks open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause, as far as it is known
   * - slack
     - setup -19.0 ps (SS, 2 endpoints)
     - a completion-queue head path that the global-route repair left near zero; the ECO stage, not in this run, repairs it
   * - clocks
     - port register skew 62.1 ps at SS (6 of 964), clock pin slew 86.4 ps at TT (3 registers)
     - the scan chains' last flops, whose ``scan_out`` ports the tree stage does not trace, and registers on a branch net of the tree

Hold slack, signal slew, routing, DRC, LVS and static drop passed, as did
every own check of the same ``make signoff``.

The same pass then gained the ECO stage's two rounds (see Routing and the run
record ECO stage on the routed database), and ``make signoff
SIGNOFF_ARGS=--record`` on the layout of commit 1eb2c23, with the final views
from the second round's database, gave SIGNOFF PASS with 28 checks passed and
none open. Every own check of that ``make signoff`` passed and refused its
bad case.

.. list-table::
   :header-rows: 1

   * - Check
     - Routed database (69ac8e3)
     - After both ECO rounds (1eb2c23)
   * - setup slack
     - -19.0 ps (SS, 2 endpoints)
     - +12.8 ps (SS)
   * - hold slack
     - +0.9 ps (FF)
     - +4.4 ps (FF), +20.8 ps (SS)
   * - port register skew, against 47.2 ps
     - 62.1 ps at SS (6 of 964)
     - 29.6 ps at SS, 23.8 ps at TT, 22.7 ps at FF
   * - clock pin slew at TT, against 60 ps
     - 86.4 ps (3 registers)
     - 57.3 ps
   * - signal slew, against 320 ps
     - 315.3 ps
     - 307.8 ps (FF)
   * - static drop
     - 1.39% VDD, 1.11% VSS
     - 1.39% VDD, 1.11% VSS
   * - cell area, wire length
     - 16,889 um2, 932,428 um
     - 16,937 um2, 933,769 um

The tree stage still traces port registers without the scan ports, so the
last flop of each ``core_clk`` chain is balanced only by the ECO stage's first
round; tracing ``scan_out`` in ``flow/port_clocks.tcl`` would move that to
the tree, at the cost of a run from the tree stage on, which was not made.
