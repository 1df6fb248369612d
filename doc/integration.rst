Integration notes
=================

The virtual texture indirection unit (``vti``) is delivered to chip
integration as one flat hard block on ASAP7 with the metal stack cut at M7. It
is an L around the texture filter, which fills the north-east quarter of the
block's bounding box. Its ports sit on the block's edges next to the units
they serve, its supply pins are M7 stripes on which the chip's straps land,
and every view that integration needs is built from the final database by
``make views``. The function at the ports and the registers is specified in
the interface specification.

Outline and pin sides
---------------------

The outline is the bounding box W x H less its north-east quarter (W/2 x H/2).
It was fixed at RTL freeze at 244.188 x 225.180 um, so the notch is 122.094 x
112.590 um and the L covers 41,240 um2. The floorplan draws these numbers, and
the abstract carries the outline of the database that it was made from.

Pins stand two tracks (0.096 um) apart and 0.084 um deep, on M4 along the
vertical edges and on M5 along the horizontal ones. The filter output stands
four tracks (0.192 um) apart. Each interface starts at
the position in the table, counted from the lower or left end of its edge, and
runs along the edge in the order of its ports.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Ports
     - Edge
     - Position
   * - quad input (``qi_*``)
     - west, M4
     - centred on H/2
   * - ``fo_valid``, ``fo_data`` pixels 0 and 1
     - notch south edge, M5
     - from 0.5 um east of the notch corner
   * - ``fo_data`` pixels 2 and 3
     - notch west edge, M4
     - from 0.5 um north of the notch corner
   * - scan (``scan_en``, ``scan_in``, ``scan_out``)
     - south, M5
     - from 10 um
   * - L2 request and response (``l2_*``)
     - south, M5
     - from W/2 - 75 um
   * - ``core_clk``, ``core_rst_n``
     - south, M5
     - W/2 - 6 um, below the hub
   * - feedback (``fb_*``)
     - south, M5
     - from W - 28 um
   * - ``ring_clk``, ``ring_rst_n``, ring in and out
     - north, M5
     - from 6 um, at the north-west corner

No signal pin is on the east edge or on the north edge east of the ring, and
no signal or supply wire of the chip needs a layer above M7 to reach any pin.

Notch for the texture filter
----------------------------

The notch belongs to the texture filter. The block keeps every cell, wire
and strap out of it. In its own database the notch carries a
placement blockage and an obstruction on each of M1 to M7, which keep the
block's placer and router out. The abstract leaves the notch open on every
layer, so the filter and the chip's wiring may use all of it.

The filter output pins stand on the two inner edges of the notch. The filter
must take ``fo_valid`` and ``fo_data`` without back-pressure, since every
accepted quad produces exactly one ``fo_valid`` cycle.

Ports and budgets
-----------------

Each budget is the time that the neighbour takes outside the block, written
as the maximum input or output delay of the constraints. It counts from the
mean clock arrival at the block's registers, which the written SDC names as a
reference pin. Every minimum delay is 0, so the neighbour's shortest path,
counted the same way, must not be negative. The budgets assume a
BUFx4_ASAP7_75t_R driving every input, and the loads in the table on the
outputs.

.. list-table::
   :header-rows: 1
   :widths: 16 40 12 12 10 10

   * - Interface
     - Ports
     - Clock
     - Budget (ps)
     - Load (fF)
     - Neighbour
   * - quad input
     - ``qi_valid``, ``qi_u[95:0]``, ``qi_v[95:0]``, ``qi_lod[7:0]``, ``qi_pt_sel[2:0]`` (in), ``qi_ready`` (out)
     - ``core_clk``
     - 377
     - 4
     - shader address unit, adjacent
   * - filter output
     - ``fo_valid``, ``fo_data[239:0]`` (out)
     - ``core_clk``
     - 330
     - 4
     - texture filter, in the notch
   * - L2 request
     - ``l2_req_valid``, ``l2_req_addr[39:0]``, ``l2_req_id[4:0]`` (out), ``l2_req_ready`` (in)
     - ``core_clk``
     - 472
     - 18
     - L2 fabric
   * - L2 response
     - ``l2_rsp_valid``, ``l2_rsp_data[255:0]``, ``l2_rsp_id[4:0]`` (in), ``l2_rsp_ready`` (out)
     - ``core_clk``
     - 472
     - 18
     - L2 fabric
   * - feedback
     - ``fb_valid``, ``fb_page[33:0]`` (out), ``fb_ready`` (in)
     - ``core_clk``
     - 424
     - 9
     - page streaming engine
   * - register ring
     - ``ring_in_valid``, ``ring_in_data[47:0]`` (in), ``ring_out_valid``, ``ring_out_data[47:0]`` (out)
     - ``ring_clk``
     - 2,000
     - 18
     - next ring node
   * - scan chains 0 to 22
     - ``scan_in[22:0]`` (in), ``scan_out[22:0]`` (out)
     - ``core_clk``
     - 282.9
     - 18
     - tester or next block
   * - scan chain 23
     - ``scan_in[23]`` (in), ``scan_out[23]`` (out)
     - ``ring_clk``
     - 1,500
     - 18
     - tester or next block

The scan ports are given 30% of their clock's period in the functional mode.
In shift mode every data port has a budget of 3,000 ps, 30% of the 10 ns
shift period, and ``scan_en`` is bounded at 3,300 ps from its pin with no hold
check. ``scan_en`` must be low in functional operation. The reset pins are
asynchronous and bounded at 943 ps from the pin to the first stage of their
synchronizers, with no hold check. The clock, reset and scan enable ports
carry the load of the nearest port group (4 fF on the clocks and resets, 18 fF
on ``scan_en``).

The L2 fabric must answer every read within 512 ``core_clk`` cycles of its
transfer. This is a requirement on the integration. After a core reset the
block issues no read and drops every response for that time, so that a late
response to a read from before the reset is never taken for a new read with
the same ID.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - ``core_clk``
     - ``core_clk``, south below the hub
     - 943 ps (1.06 GHz)
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``, north-west
     - 5 ns (200 MHz)
     - 10 ns

The two clocks are asynchronous. Every crossing between them passes a
two-flop synchronizer with its data held while the request or acknowledge
toggle crosses, so each direction is bounded at 943 ps with
``set_max_delay -ignore_clock_latency`` and has no hold check. The chip needs
no timing relation between the clocks. Setup uncertainty is 3% of each
period (300 ps in shift mode) and hold uncertainty 8 ps. Cells and nets are
derated by 5% early and late, and the macros by 10%.

The functional mode (``func``) holds ``scan_en`` at 0. The shift mode
(``shift``) runs both clocks at 10 ns and bounds ``scan_en`` at 3,300 ps from
the port, with no hold check, because it changes only between shift and
capture sequences. ``flow/vti.sdc`` holds both modes and selects one by
``SIGNOFF_MODE``. The hand-off SDC of each mode is resolved from it (see
Views).

The clock latency of each clock at the block's pins is the
``min_clock_tree_path`` and ``max_clock_tree_path`` of its clock pin in the
Liberty models. The figures for the release are those of the release run's
models, and the chip's tree must be balanced to them.

Resets
------

Both reset pins are active low and asynchronous, and each is synchronized in
its own clock domain. Their minimum lengths, the time for which both clocks
must run around a reset, the clock ratios that the lengths cover, and what
each reset does alone are given in the interface specification, section
Resets.

Power
-----

The block's supply pins are the VDD and VSS stripes on M7. They run
vertically across each arm of the L inside the core, which stands 0.54 um
inside the die, and one VDD and one VSS stripe, each 0.544 um wide and 0.224
um apart, stand in every 10.8 um of the width. The chip's straps land on these
stripes. Since the chip has no layer above M7 either, its M7 straps must run
in line with the stripes and lie on them, no wider than 0.544 um, so that they
stay inside the openings that the abstract leaves in its M7 obstruction. The
block's M6 straps and its vias between M6 and M7 are its own, and the chip
adds no via inside the block.

Under the stripes the block has horizontal M6 straps, vertical M5 straps that
also cross the macros' M4 supply pins, and M1 and M2 rails. Straps take at
most a quarter of the M6 and of the M7 tracks (``make check-straps``).

The static IR drop limit is 3% per rail. The drops of the chip's grid and the
block's grid add, so at the chip the limit is shared out between the two
levels. The block's own drop is read by the sign-off run with every
supply fed at its M7 pins. The recorded sign-off run on the layout of
commit 1eb2c23 read 1.39% on VDD and 1.11% on VSS, worst at a hash macro of
the deduplicator by the east edge, so a chip grid may add up to about 1.6%.
The first full sign-off run (run record "First full sign-off run") read
3.48% and 3.43%, before the grid at the east end was reworked. The drop rests
on the macros' Liberty power, which is typical-only, so it is an estimate.

Views
-----

``make views`` builds every view from the final database
``build/vti/final.odb`` into ``build/vti/views/``, and ``make signoff`` runs it
too. Nothing under ``build/`` is committed. A step is redone when the
content of its script, of the constraints it reads or of the final database
changes, as the flow's stages are. Each OpenROAD session runs on
``VIEWS_THREADS`` threads (3 unless set), one session at a time, and writes
its log beside the database (``build/vti/views_*.log``). A view is written
under a temporary name and renamed only when its session has passed its own
checks, so a failed step never leaves a view that looks complete.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - View
     - File
     - Made by
   * - layout
     - ``vti.gds``
     - ``ln -f build/vti/final.gds build/vti/views/vti.gds``, of the GDS that ``make gds`` streams
   * - routed database
     - ``vti.odb``
     - ``ln -f build/vti/final.odb build/vti/views/vti.odb``
   * - abstract
     - ``vti.lef``
     - ``flow/views_abstract.tcl``
   * - netlist
     - ``vti.v``
     - ``flow/views_abstract.tcl``
   * - timing models
     - ``vti_SS.lib``, ``vti_TT.lib``, ``vti_FF.lib``
     - ``flow/views_model.tcl``, once for each corner
   * - parasitics
     - ``vti_SS.spef``, ``vti_TT.spef``, ``vti_FF.spef``
     - ``flow/views_model.tcl``, in the same session as the model
   * - constraints
     - ``vti_func.sdc``, ``vti_shift.sdc``
     - ``flow/views_sdc.tcl``, once for each mode

The scripts take their inputs from the environment. From the checkout's
root, make runs them as follows (the model with ``CORNER`` set to SS, TT and
FF in turn, the constraints with ``MODE`` set to func and shift):

.. code-block:: sh

   export PLATFORM_DIR=build/platform/asap7_m7 BUILD=build/vti VIEWS=build/vti/views THREADS=3
   openroad -no_init -no_splash -exit flow/views_abstract.tcl
   CORNER=SS openroad -no_init -no_splash -exit flow/views_model.tcl
   MODE=func openroad -no_init -no_splash -exit flow/views_sdc.tcl

The GDS and the database are hard links, so the views hold no second copy.
The GDS holds no shape on V7, M8, V8, M9 or V9 (``make check-layers``). The
fakeram macros have no layout in the kit and stay empty cells in the GDS.

Abstract
~~~~~~~~

``write_abstract_lef -bloat_occupied_layers`` writes the macro, its size, the
signal pins and the VDD and VSS pins with their M7 stripes. Its obstruction
covers the whole bounding box on every layer that the block uses, the notch
included, so the script replaces it. LEF gives a macro only a rectangular
``SIZE``, which is the bounding box, and the kit's technology LEF has no
OVERLAP layer, so the obstructions are the only place where the L can stand.
On M1, M2, M3 and M6, which carry no pin, the obstruction is one ``POLYGON``
with the die's six corners. On M4, M5 and M7 it is a set of rectangles that
fills the same L less an opening of one minimum spacing around every pin, so
that the chip's wires reach the signal pins from outside and its straps can
lie on the supply stripes. No layer is obstructed in the notch, and no layer
above M7 is named. The filter is placed in the notch, so its bounding box
overlaps the block's.

The script then reads the abstract back with OpenROAD's LEF reader and fails
unless the macro has the die's size, every port comes back as a pin of the
same direction and use with exactly the port's shapes, every obstruction lies
on M1 to M7 inside the L, each of M1 to M7 is obstructed, and the text names
no layer above M7. It prints the share of the L that each layer's obstruction
covers and the number of stripes of each supply.

The openings of this abstract are too narrow for a router. The technology
LEF asks 72 nm between a wide shape and any other on M4 to M7, a router
takes an obstruction as wide, and the openings are 24 nm on M4 and M5 and
32 nm on M7, so OpenROAD's detailed router finds no access point on the
pins (``DRT-0073``) and routes nothing. The hand-off set that ``make
handoff`` writes to ``build/vti/handoff/`` links the views but for the
abstract, which is opened to the wide-metal spacing (physical design notes,
section Hand-off abstract), and the chip should be built with that set.

Netlist
~~~~~~~

``vti.v`` is the routed netlist, written by ``write_verilog`` without the
filler and tap cells, which have no signal pins. It has no supply pins. The
GDS and the database hold every cell.

Timing models and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each model is written in an OpenROAD session that reads exactly one corner's
Liberty (``asap7sc7p5t_*_{LVT,RVT,SLVT}_CORNER_nldm_*`` from the platform's
``lib/NLDM`` folder, the first file of each set) and the macros' single view.
With several corners loaded, ``write_timing_model`` can give the fast model
the slow corner's clock-to-output. The session extracts the routed wires with
the reduced platform's ``rcx_patterns.rules``, writes ``vti_CORNER.spef`` and
reads it back. The kit has one set of extraction rules, so the three SPEF
files hold the same parasitics.

The constraints are a run-time copy of ``flow/vti.sdc``
(``build/vti/views_model_CORNER.sdc``) in which ``set_driving_cell`` applies to
``[all_inputs -no_clocks]`` instead of ``[all_inputs]``.
``write_timing_model`` would otherwise count the clock port's driving cell
into every arc. The session reads it in the functional mode with
``clock_tree_built`` set, writes the constraints as the timer holds them to
``build/vti/views_model_CORNER.resolved.sdc``, and fails if a clock port still
has a driving cell there or if ``qi_valid`` has none. It then writes the model
with ``write_timing_model -library_name vti_CORNER -cell_name vti``. The
models are of the functional mode only. They carry the constraints' derates,
and their setup, hold and clock-to-output arcs count from the clock pins, with
the tree's latency in the clock pin's ``min_clock_tree_path`` and
``max_clock_tree_path``.

Constraints
~~~~~~~~~~~

Each mode's SDC is written in a session that reads the SS, TT and FF Liberty
as three corners with the SPEF of each, then ``flow/vti.sdc`` with
``SIGNOFF_MODE`` set to the mode and ``clock_tree_built`` set, and writes it
back with ``write_sdc -no_timestamp``. The port delays then name the reference
register that ``at_mean_arrival`` picked, nearest the mean clock arrival over
all three corners, and the clocks are propagated. The written SDC stands
alone. It sources no file, and the session fails if a ``source`` command or a
path under ``/opt/`` appears in it. The comments that give the reason for each
exception are not carried over, so ``flow/vti.sdc`` stays the reference for
those reasons.

Checks
~~~~~~

``make check-views`` (``scripts/check_views.py``) fails unless every view is
present and not empty, the GDS opens with a stream header, the netlist with
``module vti``, the abstract holds the macro, a six-corner obstruction
polygon, VDD and VSS pins on M7 alone and no layer above M7, each model is
the library ``vti_CORNER`` at the kit's nominal voltage and temperature of its
corner, the mean clock-to-output falls from SS to TT to FF, each SPEF belongs
to ``vti``, and each SDC creates both clocks at the mode's periods and sources
no file. ``make check-views-fails`` runs the same check on a copy of the views
without ``vti_TT.lib``, which it must refuse with that one failure.

Estimates
---------

The 21 fakeram macros have a typical view only, which the constraints use at
every corner with a 10% derate. Every figure that rests on that view is an
estimate. These are the setup and hold slack of paths that start or end at a
macro pin, any arc of the timing models whose path passes a macro, the
latency of the macros' clock branches, and the power of the macros. The
static IR drop rests on the macro powers that the requirements assume (2.5 mW
for each 128x64, 1.0 mW for each 64x28 and 2.0 mW for the 256x34), so it is
an estimate too. The sign-off run marks the slack and power figures that
involve the macros in its notes.

Reduced stack
-------------

The reduced-stack set-up scripts are part of the hand-off, because the chip
must be built on the same derived platform as the block. ``make platform``
builds it under ``build/platform/asap7_m7`` from the installed kit's ASAP7
platform, which it never changes. Files that name no layer above M7 are
linked, and the others are written anew.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Kit file
     - Removed in the derived platform
   * - technology LEF
     - the layers V7, M8, V8, M9, V9 and Pad, the fixed vias VIA78, VIA89 and VIA9Pad, and the via rules M8_M7, M9_M8 and Pad_M9 (M1 to M7 and V1 to V6 also get the kit's resistances from ``setRC.tcl``)
   * - ``openRoad/make_tracks.tcl``
     - the routing tracks of M8, M9 and Pad
   * - ``setRC.tcl``
     - the RC entries of V7 and V8
   * - ``rcx_patterns.rules``
     - the extraction tables of every metal above M7 and the UNDER tables of M7 (LayerCount 7)
   * - ``KLayout/asap7.lyt``, ``asap7.lyp``
     - the layer map, connections and display entries of V7 to V9, M8, M9 and Pad

Integration runs the two scripts from the checkout's root, as ``make
platform`` does:

.. code-block:: sh

   python3 scripts/platform_m7.py $FLOW_HOME/platforms/asap7 build/platform/asap7_m7
   PLATFORM_DIR=build/platform/asap7_m7 openroad -no_init -no_splash -exit scripts/platform_check.tcl

``scripts/platform_m7.py`` stops with an error if any file that it wrote, or
any linked Tcl or make file, still names a removed layer, via or via rule.
``scripts/platform_check.tcl`` reads the derived technology and cell LEFs in
OpenROAD and fails if a layer, via or via rule above M7 remains or if the top
routing layer is not M7. The derived extraction rules must always go with the
derived technology LEF, because the rules' tables are indexed by the layer
count. The physical design notes give the comparison on a test design that
shows the error of mixing them.

Release 2.0
-----------

Release 2.0 is a new run of the flow on the RTL with the per-select
feedback enable of release 1.1 and the mends of three faults that releases
1.0 to 1.3 carry (run record Faults at the ports (release 2.0)):

* A frame clear never completes while ``fb_ready`` is low and the feedback
  request FIFO is full. A page streaming engine that takes requests only at
  a frame boundary deadlocks the texture pipe with those releases.
* A frame clear written during the walks and the response drain after a
  core reset lets one quad in with the descriptors from before the clear.
* The sustained miss rate falls short of ``MQ_ENTRIES`` over the round trip
  and about 20 cycles at L2 round trips under about 70 cycles.

For integration it changes no port, pin place, clock, mode, budget or
register address. The interface specification gives what a clear does with
a key that waits at the funnel head (dropped and counted in 0x086 while the
clear waits), the rule for ``qi_ready`` during a clear written after a core
reset, and the fill booking, whose cost in acceptance slots is unchanged.
``ID`` stays 0x56544902. The views and the hand-off set are built from
``build/vti/final.odb`` as described above.

Release 1.1
-----------

Release 1.1 adds the per-select feedback enable of the interface
specification as a functional ECO on release 1.0's final database. For
integration it changes the register map and nothing at the block's edge:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``ID`` (0x000)
     - 0x56544901
     - 0x56544902
   * - 0x004, 0x005
     - not listed, read 0
     - ``FEEDBACK_ENABLE``, staged and working, 0xFF after a core reset
   * - feedback requests
     - every lookup that meets the mip condition is a candidate
     - only lookups whose page-table select is enabled in the working copy
   * - ports, pin places, outline, clocks, modes, budgets, latency, throughput
     - as above
     - unchanged

A driver that never writes 0x004 sees release 1.0's behaviour except for the
``ID`` value. Every release 1.0 cell keeps its place and the clock tree its
cells, so the abstract's pins and obstructions are those of release 1.0.

``make signoff`` builds release 1.1 after release 1.0 and writes its views
from ``build/eco/final.odb`` into ``build/eco/views/`` with the same scripts
and names as above (``vti.gds``, ``vti.lef``, ``vti.v``, ``vti_SS.lib`` and
the rest). Integration takes the views of the release that it builds with.

Release 1.2
-----------

Release 1.2 changes wiring only, on release 1.1's final database. One via of
the clock leaf ``clknet_leaf_635_core_clk`` stood 20.6 nm corner to corner
from a V1 cut of an ICGx8DC clock gate's CLK pin, where the deck asks for
23 nm (V1.S.2), and that leaf is routed again. Ports, pin shapes and places,
the outline, the netlist, every cell's place, fill and the clock tree's
cells are those of release 1.1, so the abstract, the netlist, the SDC and the
register map are unchanged, and timing differs only by that leaf's wire.
``make signoff`` builds release 1.2 after release 1.1 and writes its views
from ``build/hidden_cut/final.odb`` into ``build/hidden_cut/views/``, with
the same names as above.

Release 1.2's hand-off set is ``build/hidden_cut/handoff/`` (``make
hidden-cut-handoff``). It links those views but for the abstract, which
``eco/hidden_cut_abstract.tcl`` writes from the flow's abstract and the
database. Pins, size and the obstruction on M1, M2, M3 and M6 are the flow's.
On M4, M5 and M7 each pin is opened by 72 nm, the spacing that the
technology asks next to a wide shape, and the block's metal of any other
net in an opening stays obstructed (16 nets' metal on M4, 6 on M5, none on
M7). The M7 openings still hold the chip's straps in line with the stripes
and no wider than 0.544 um. ``make hidden-cut-abstract-read`` reads this
abstract in a chip-level OpenROAD session with a stand-in of the filter in
the notch and the chip's M7 straps on the stripes, and routes all 943
signal pins with no marker of the detailed router; the flow's abstract
stops that router (run record Chip-level read of the abstract).

The block's GDS draws each signal port's rectangle on the pin purpose only
(M4 40/251, M5 50/251), and the block's wire covers only the inner part of
it, while the abstract gives the whole 84 nm rectangle. A chip wire that
ends on the outer part is therefore open, and on the north edges it also
breaks M5.S.2. Until each port's rectangle is drawn as metal, a chip wire
must run into the block's outline as far as the drawn metal:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Drawn metal from the edge
   * - south
     - M5
     - 16 nm in, to the rectangle's inner end
   * - north
     - M5
     - 42 nm in
   * - notch's south edge
     - M5
     - 62 nm in
   * - west
     - M4
     - 60 nm in
   * - notch's west edge
     - M4
     - 66 nm in

The pins of ``qi_lod[0..3]`` have no metal in the block, since the block
never reads those inputs. The chip-level trial of ``make
hidden-cut-abstract-drc`` found 542 of the 943 pins open this way; the
holds for releases 1.0 and 1.1 too. Release 1.3 removes it, and the flow
of release 2.0 draws the rectangles as metal in its pin metal stage.

Release 1.3
-----------

Release 1.3 changes the GDS only where the ports are. On release 1.2's
final database it draws each signal port's rectangle as metal of the
port's net, so that a chip wire that ends anywhere on a pin meets the
block's metal (939 rectangles, 618 on M5 and 321 on M4; ``qi_lod[0..3]``
keep none). Ports, pin shapes and places, the outline, the netlist, every
cell's place, fill and the clock tree are those of release 1.2, and so are
the abstract, the netlist view, the SDC and the register map. Sign-off's
slack, clock, electrical, power and IR drop items read the same as release
1.2's, item for item (run record Pin metal (release 1.3)). The edge-by-edge
guidance of release 1.2 above does not apply to release 1.3.

``make signoff`` builds release 1.3 after release 1.2 and writes its views
from ``build/pin_metal/final.odb`` into ``build/pin_metal/views/``, and its
hand-off set into ``build/pin_metal/handoff/`` (``make pin-metal-handoff``)
with the abstract opened as for release 1.2. In the chip-level trial merged
with release 1.3's GDS (``make pin-metal-abstract-drc``) the chip's wires
of all 939 pins with block metal touch it, with no open pin, no short and
no marker of a judged rule in the 57 windows, and every supply stripe
connects.

For chip integration's DRC over the whole die: release 1.3's GDS differs
from release 1.2's in 19 of the die's windows of sign-off's grid
(``make pin-metal-windows``). Sign-off's draws on release 1.3 reached all
19, all clean, and the other windows hold the same shapes as in release
1.2, whose draws reached every window (Open items).

Open items
----------

For release 1.0, ``signoff/pending`` was empty: the sign-off run on the layout of commit
1eb2c23 (``make signoff SIGNOFF_ARGS=--record``, final views from the second
ECO round's database) gave SIGNOFF PASS with every check in both modes and at
every corner passed. The views of that build are the ones described above,
and they are the views of release 1.0.

Release 1.1 is signed off: ``make signoff SIGNOFF_ARGS=--record`` at commit
4646a03 gave SIGNOFF PASS on both configurations with every own check passed
(record in commit 46044e0), and ``signoff run
signoff/vti_feedback_enable.toml --release`` on that build gave
SIGNOFF PASS, 30 checks passed with the record within its tolerance, nothing open (``runs/signoff_release_1.1.txt``). Its thinnest margins
are hold at FF, +5.32 ps against release 1.0's +4.41 ps, and clock pin slew
at TT, 54.587 ps against release 1.0's 57.281 ps (limit 60 ps). The views of
release 1.1 are those of the database that ``make signoff`` builds from
commit 4646a03 on (the fifth attempt of the run record Feedback enable ECO
(release 1.1)); the ECO's clock gate for the staged enable is an ICGx4,
like every clock gate of release 1.0, and the ECO's third routing step
rerouted six signal nets beside a clock leaf and, at its repair markers,
eight clock nets, the core clock's root among them, without changing the
tree's cells. DRC runs with other draws of windows found one V1 spacing
marker (V1.S.2 at 121.23, 67.33 um) that both releases carry and that the
recorded runs did not draw. Release 1.2 removes it.

Release 1.2 is recorded: ``make signoff SIGNOFF_ARGS=--record`` in a fresh
clone with an empty build folder at commit 58b76c7 gave SIGNOFF PASS on the
three configurations with every own check passed, and release 1.0's and
release 1.1's final DEF came out byte for byte identical to their recorded
builds' (``runs/signoff_record_1.2.txt``), and ``signoff run
signoff/vti_hidden_cut.toml --release`` on that build gave SIGNOFF PASS, 30
checks passed (``runs/signoff_release_1.2.txt``). For chip integration's DRC over the whole die: sign-off's draws on
release 1.2 (175 runs, all clean) reached all 443 windows of 9.77 x 9.79 um
that touch the L. The last 6, under the SRAM macros and along the die's
edges, were reached by seeds chosen by screening: runs started only until
their window files were written showed which seeds draw them, and those
seeds then ran in full (run record Hidden cut ECO (release 1.2), section
DRC draws).

Release 1.3 is recorded: ``make pin-metal-signoff SIGNOFF_ARGS=--record``
in the same fresh clone at commit 459b122, on the recorded build of releases
1.0 to 1.2, gave SIGNOFF PASS with every own check passed
(``runs/signoff_record_1.3.txt``, record commit 5d29a5b), and ``signoff
run signoff/vti_pin_metal.toml --release`` on that build at commit b52cdf7
gave SIGNOFF PASS, 30 checks passed with the record within its tolerance
(``runs/signoff_release_1.3.txt``). Release 1.3 is the release for chip
integration to build with; its hand-off set is ``build/pin_metal/handoff/``.
For DRC over the whole die, release 1.3 changes 19 windows, which its own
draws reached, all clean; every other window holds release 1.2's shapes,
which release 1.2's draws cover (run record Pin metal (release 1.3),
section DRC draws).

Release 1.2's hand-off abstract has been read by one chip-level tool,
OpenROAD, in a trial chip with a stand-in of the filter (run record
Chip-level read of the abstract). The chip's M7 straps on the stripes and
the routes to every signal pin passed there. Merged with the block's GDS,
the straps connect every stripe, but 542 pins are open (above). Chip-level
timing, the IR drop of a chip grid and DRC or LVS of the whole merged
layout were not run. The
abstract's ``SIZE`` is the bounding box, so OpenROAD's ``place_macro`` takes
the filter in the notch only with ``-allow_overlap``, and
``check_placement`` does not compare blocks at all; the trial compares the
two macros' shapes layer by layer instead. Release 1.0 is commit 9ed8582 (layout of commit 1eb2c23): ``signoff run
signoff/vti.toml --release`` on that build gave SIGNOFF PASS with nothing
open; its summary is in ``runs/signoff_release_1.0.txt``.
