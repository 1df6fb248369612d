Chip-level read of the abstract
===============================

Until release 1.2 no chip-level tool had read the block's abstract. The
chip-level read (``scripts/abstract_chip_read.tcl``) reads it in OpenROAD on
the reduced-stack platform, as chip integration would. It links the small
chip top ``tests/cases/abstract_chip_top.v``, which holds ``vti`` once and a
stand-in of the texture filter, in a die of 285.12 x 267.84 um. The block
stands at (17.28, 17.28) um, so that its pins stay on the chip's tracks. The
stand-in is a LEF block written at run time, 120.96 x 112.32 um, with one
pin facing each filter output pin and an obstruction on M1 to M7. It fills
the notch less a channel of about 8 um along both inner edges and reaches
past the block's bounding box to the north and east. All 943 signal pins of
``vti`` are connected: 702 to die pins on the block's edges (the 24 scan
outputs to the north edge, so that their nets must run round the L) and 241
to the stand-in. The chip's M7 straps lie on the block's 23 VDD and 23 VSS
stripes, as wide as the stripes and in line with them, and join M6 rails in
the die's margins by V6 cuts outside the block. Routing is on M2 to M7 with
two threads.

.. code-block:: sh

   make hidden-cut-abstract-read          # release 1.2's hand-off abstract
   make hidden-cut-abstract-read-fails    # its bad case
   make abstract-read ABSTRACT=build/vti/views/vti.lef ABSTRACT_OUT=...   # any other abstract

The flow's abstract
-------------------

The flow's abstract of every release (``build/vti/views/``,
``build/eco/views/`` and ``build/hidden_cut/views/`` of the recorded build
in the fresh clone) stops the detailed router 3.4 s into the run:

.. code-block:: text

   abstract read: vti is 244.188 x 225.180 um with 945 pins
   abstract read: the bounding boxes overlap over 11942.4 um2
   abstract read: 23 of 23 VDD stripes lie under a chip strap along their whole length
   abstract read: 23 of 23 VSS stripes lie under a chip strap along their whole length
   abstract read: global_route ends with 50 congested gcells
   [ERROR DRT-0073] No access point for u_vti/core_clk (vti).
   FAIL abstract read: detailed_route stopped with DRT-0073 (see the log for the pin)

The router names the first pin without an access point and stops, so the
number of such pins is not known. The flow's abstract opens its obstruction
by the layer's minimum spacing round each pin, 24 nm on M4 and M5 and 32 nm
on M7. The technology LEF's spacing table asks 72 nm between a wide shape
and any other on M4 to M7, and the router takes an obstruction as wide, so
no wire can reach a pin that the obstruction boxes in closer. Global routing
shows the same cause: its 50 congested gcells lie along the notch's south
edge (y 129.39 to 129.96 um), where the obstruction leaves the filter output
pins no vertical capacity. The block's own layout is clean, because inside
the block each pin continues into the block's wire.

Copies of the abstract with only the openings changed, written by a scratch
script that is not in the project, stopped the same way with 48 nm
openings on M4 and M5 and routed every net with 72 nm. The filter stand-in
behaved alike: with minimum-spacing openings the router stopped at
``u_filter/fo_data[100]``.

Hand-off abstract of release 1.2
--------------------------------

``eco/hidden_cut_abstract.tcl`` opens each pin by its layer's spacing to a
wide shape, read from the technology (72 nm on M4, M5 and M7), and keeps in
the obstruction the block's metal of any other net that lies in an
opening (physical design notes, section Hand-off abstract of release 1.2).
On release 1.2's database (development build, 22:35 UTC on 27 December):

.. code-block:: text

   abstract: M4 opened by 0.072 um around 325 pin shapes, 3.69 um2 less obstruction
   abstract: M4 metal of 16 nets in other pins' openings kept as obstruction
   abstract: M4 metal of 0 nets left open where it continues its own pin inside another pin's opening
   abstract: M5 opened by 0.072 um around 618 pin shapes, 5.86 um2 less obstruction
   abstract: M5 metal of 6 nets in other pins' openings kept as obstruction
   abstract: M5 metal of 0 nets left open where it continues its own pin inside another pin's opening
   abstract: M7 opened by 0.072 um around 115 pin shapes, 622.06 um2 less obstruction
   abstract: M7 metal of 0 nets in other pins' openings kept as obstruction
   abstract: M7 metal of 0 nets left open where it continues its own pin inside another pin's opening

Pins stand 96 nm apart, so the openings of neighbouring pins meet, and each
pin's own wire beyond its end lies in its own opening only. A chip wire
cannot reach that wire without coming closer than the spacing to the pin
or to the wide obstruction behind it. The chip-level read of this abstract
passes in 27 s:

.. code-block:: text

   abstract read: detailed_route left 0 violations, 0 markers in route_drc.rpt
   abstract read: 0 of 702 die pins without access point
   abstract read: 943 of 943 signal nets routed in one piece to every terminal
   abstract read: the scan output nets run 308.3 to 316.3 um
   abstract read: passed

``check-views`` passes on the hand-off set. The runs on the recorded build
are in ``abstract_read_release_1.2.txt``.

Merged layout
-------------

The router's clean result says that the abstract can be routed, not that
the chip's wires meet the block's layout. ``make hidden-cut-abstract-drc``
(``scripts/abstract_merge_drc.tcl`` and ``scripts/abstract_merge_drc.py``)
writes the routed trial chip's DEF, streams it with KLayout with the
block's GDS under ``u_vti`` and the filter stand-in empty, and cuts 57
windows of 10 um across the block's boundary: 3 on the west edge, 3 on the
notch's west edge, 23 on the south edge, 12 on the notch's south edge and
12 on the north edge, which hold all 943 signal pins and every stripe end,
and 4 at the stripes' middles. The flow's deck runs on each window twice,
with and without the chip's shapes, so that a marker can be told from the
block's own, and markers of the rules that the block's sign-off draws list
as a stock block's are counted and not judged. A connectivity step then
asks, for every signal pin and every stripe, whether the chip's metal of
that net touches the block's drawn metal on the pin's layer.

It fails. The block's GDS draws each signal port's rectangle on the pin
purpose only (M4 40/251, M5 50/251), and the block's own wire covers only
the inner part of the 84 nm rectangle, while the abstract, like the port,
gives the whole rectangle:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Drawn metal in the rectangle
     - Connected in the trial
     - Open (gap)
   * - south (M5)
     - 397
     - inner 68 nm
     - 397, end to end
     - 0
   * - north (M5)
     - 100
     - inner 42 nm
     - 0
     - 100 (30 nm)
   * - notch south (M5)
     - 121
     - inner 22 nm
     - 0
     - 121 (35 nm)
   * - west (M4)
     - 205
     - inner 24 nm
     - 0
     - 201 (48 nm), 4 with no metal (``qi_lod[0..3]``)
   * - notch west (M4)
     - 120
     - inner 18 nm
     - 0
     - 120 (48 nm)

The chip router ends its wires on the undrawn outer part, so 542 of the 943
pins are open in the merged layout. The deck sees the 221 north and
notch-south ones as M5.S.2 (442 distinct markers, two edges each, all
from the chip; the windows' counts add up to 480, since neighbouring
windows overlap) and cannot see the others, whose gaps are legal spacings. No other
judged marker comes from the chip, and the straps connect every stripe in
all 110 windows that the stripes cross. The four pins of ``qi_lod[0..3]``,
inputs that the block never reads, have no metal in the block and are
listed in ``tests/cases/abstract_unconnected_pins.txt``. The same holds for
releases 1.0 and 1.1, whose GDS draws the ports the same way.

Cutting the abstract's pins back to the drawn metal was tried on a copy:
the notch-south pins then keep 22 nm of their 24 nm width in depth, and the
detailed router finds no access point on ``fo_data[0]`` (``DRT-0073``). So
the fix belongs in the layout: each port's rectangle drawn as metal of its
net, which changes release 1.2's GDS and needs a new sign-off run and new
DRC draws, so it is release 1.3 and not a change of release 1.2; for
release 1.2 the item stands in ``signoff/pending`` as
``abstract_pin_metal_release_1.2``. A prototype run
by hand outside the project, on a copy of release 1.2's final database
(scripts not committed), added each port's rectangle as a patch of its
net's routed wire (939 shapes, ``qi_lod[0..3]`` left out), streamed the GDS
with the flow's command, and ran this check's steps on it: 939 pins
connected, 0 open, no judged marker, and the block alone gave the same
markers as the released GDS in all 57 windows. OpenROAD's own DRC check did
not see the added metal at all, since it coincides with the fixed port
shapes, so only the KLayout deck judged it. Release 1.3 is that change,
made a stage of the project on release 1.2's database, with its own
sign-off run and DRC draws; the same read and merged check pass on it (run
record Pin metal (release 1.3)). For release 1.2 a chip wire must reach the
drawn part of each pin. The run on the recorded build is in
``abstract_read_release_1.2.txt``.

Placement of the filter in the notch
------------------------------------

``place_macro`` refuses the filter in the notch without ``-allow_overlap``
(``MPL-0041 Couldn't place u_filter. Found overlap with other macros:
u_vti``), because it compares the bounding boxes that LEF ``SIZE`` gives.
With ``-allow_overlap`` it takes the filter anywhere, over an arm of the L
too. ``check_placement`` passed with the filter in the notch and again with
the filter laid over the west arm, so it does not compare blocks. The
script therefore compares the shapes: on each of M1 to M7 the filter's
obstruction and pins meet none of the block's. A trial with the filter
moved 17.28 um south, into the south arm, was refused with collisions on
every layer.

Supply
------

``pdngen`` cannot draw these straps. An instance grid over ``u_vti`` with M7
stripes on the block's stripes gave no shape (PDN-0232), and with
``-skip_trim`` every strap was removed as floating (PDN-0200), since
``pdngen`` counts only vias as connections and the chip adds no via inside
the block. The straps are therefore written as special wires.
``check_power_grid`` reports every shape of VDD and of VSS connected, and
it said so too with one VDD strap left out, because the block's supply pin
is one terminal to it, so the script counts the stripes itself. Every stripe
lies under a strap along its whole length, no strap is wider than its stripe
or meets the M7 obstruction, and the chip has no via inside the block. A
trial without the strap on the VDD stripe at x 257.916 um failed with ``the
VDD stripe at x 257.916 has no strap along its length``.

Bad case and what was not checked
---------------------------------

The bad case is a copy of the abstract, written at run time, with one more
M4 obstruction rectangle over the opening of ``qi_u[0]``. The script refuses
it before placement:

.. code-block:: text

   FAIL abstract read: pin qi_u[0] is covered by the obstruction on M4

A copy with ``qi_u[0]`` moved onto M8 was refused too (``the abstract names
layer M8``, ``pin qi_u[0] has no shape``). Timing at the chip level (the
Liberty models and SDC), the IR drop of a chip grid, and DRC or LVS of a
whole merged chip layout were not run; the merged check covers 57 windows
along the block's boundary only. The filter
stand-in is not the real filter. The count of routed nets checks that each
net's wire is one piece touching every terminal, but leaves the router's
patch shapes out. Releases 1.0 and 1.1 keep the flow's abstract, which this
read refuses.

The merged check has two bad cases. ``hidden-cut-abstract-drc-fails`` adds a
chip M4 wire on ``qi_u[0]``'s net 16 nm from the block's wire of ``qi_u[1]``
and must fail on M4.S.1 alone (two markers, the violation's two edges).
``hidden-cut-abstract-connect-fails`` ends the chip's M5 wire to
``fb_valid`` 60 nm short; on that pin's window the chip's own DEF must pass
and the shortened one must fail on that pin alone (``open pin fb_valid ...
gap 0.060 um``). The supply part of the connectivity step failed as it
should in a scratch run with one strap taken out, but has no bad case in
the Makefile, and the step's class of shorts has not been seen to fail. The
south pins connect end to end only, with no overlap. The connectivity step
finds a pin's block metal by shape on the pin's layer, so a chip wire that
reached the pin through a via alone would be reported open.
