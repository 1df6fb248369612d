Own checks
==========

The machine's ``signoff`` command judges function, logic, layout, decks and
timing. The project's own scripts cover what it does not measure. One of
them stood in while the command's DRC draws had not reached every window,
and is retired now that they have (section Stand-in DRC check).

Where they run
--------------

``make signoff`` runs each own check on release 1.0, again on release 1.1
(``make eco-checks``, on the patched RTL for ``check-xprop`` and ``formal``),
on release 1.2's database (``make hidden-cut-checks``, whose RTL is
release 1.1's), and on release 1.3's (``make pin-metal-checks``, which runs
release 1.2's checks and the chip-level trial on ``build/pin_metal/``). It runs every own check even when one before it fails, and
fails at the end if any of them failed.

Each check has a bad case that it must refuse, in ``tests/cases/`` unless the
table says otherwise. A bad case that passes fails the target.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Target
     - Judges
     - Bad case
   * - ``check-xprop``
     - Icarus four-state run of the RTL, no control output unknown after reset
     - the ring reset never asserted
   * - ``scan-shift``
     - a pattern shifted through every chain of the final netlist, chains
       inverting at each SDFH
     - one chain with a broken link
   * - ``check-slvt``
     - SLVT at most 32% of the cells
     - 4 SLVT cells in 10
   * - ``check-floorplan``
     - utilization over the L, keep-outs, macro orientation and facing, pin
       sides, supplies, routing layers of the technology and the flow's
       settings, 24 scan chains each on one clock and ending off a
       synchronizer's first stage
     - a rotated macro, an unconnected tap, 4,000 um2 of extra cells,
       detailed routing set to M8, the platform's top routing layer removed,
       a broken chain link, a ring register at the end of a core chain, a
       synchronizer's first stage at the end of the ring chain
   * - ``check-layers``
     - no shape on V7, M8, V8, M9 or V9 in the GDS, and shapes on every layer
       M1 to M7
     - one M8 wire and one V7 cut
   * - ``check-straps``
     - supply straps take at most a quarter of the M6 and M7 tracks
     - M7 stripes widened to 3 um
   * - ``check-views``
     - every hand-off view present and not empty, each model at its own
       corner, SDCs that source no file, an abstract holding the L with no
       layer above M7
     - the views without the TT model, linked by the target
   * - ``formal``
     - SBY proofs that the walk term of the feedback funnel's pop decides
       nothing and that the counters wrap at 2^32
     - RTL copies where the recent-miss set takes keys during the walk, and
       where a counter stops at 2^32 - 4
   * - ``hidden-cut`` (its last step)
     - no router shape of release 1.2 within the deck's spacing of a cell cut
       or of cell layout that the abstracts leave out
       (``eco/hidden_cut_query.tcl``)
     - release 1.1's final database (``hidden-cut-clear-fails``)
   * - ``hidden-cut-handoff``, ``pin-metal-handoff`` (their last step)
     - ``check-views`` on release 1.2's and release 1.3's hand-off sets
     - as ``check-views``
   * - ``hidden-cut-abstract-read``, ``pin-metal-abstract-read``
     - a chip-level OpenROAD session reads release 1.2's (release 1.3's)
       hand-off abstract
       with a stand-in of the filter in the notch: no layer above M7, no pin
       under the obstruction, no shape of the filter on the block's, the
       chip's M7 straps on every stripe and no wider, every signal net
       routed in one piece with no marker of the detailed router
       (``scripts/abstract_chip_read.tcl``)
     - the abstract with ``qi_u[0]`` under an M4 obstruction
       (``hidden-cut-abstract-read-fails``)
   * - ``hidden-cut-abstract-drc``
     - the routed trial chip streamed with the block's GDS: the flow's deck
       on 57 windows across the block's boundary, no judged marker from the
       chip's shapes, and the chip's metal of every signal pin and supply
       stripe touching the block's drawn metal
       (``scripts/abstract_merge_drc.py``); fails on release 1.2, a listed
       miss, and passes on release 1.3 (``pin-metal-abstract-drc``)
     - one more chip M4 wire 16 nm from a block wire
       (``hidden-cut-abstract-drc-fails``), and a chip wire to ``fb_valid``
       60 nm short (``hidden-cut-abstract-connect-fails``)
   * - ``pin-metal-drawn``
     - every signal port's rectangle of the final database covered in full
       by the GDS's pin shape and by drawn metal of its layer, but for the
       unread inputs of ``tests/cases/abstract_unconnected_pins.txt``
       (``scripts/port_boxes.tcl``, ``scripts/check_pin_metal.py``)
     - release 1.2's GDS, which draws the ports on the pin purpose only
       (``pin-metal-drawn-fails``)
   * - ``pin-metal-windows``
     - the top cells' instances and every other cell of release 1.2's and
       release 1.3's GDS equal, and the windows of sign-off's grid in which
       the top cells' shapes differ named (``scripts/window_changes.py``)
     - release 1.0's and release 1.1's GDS, whose instances differ
       (``pin-metal-windows-fails``)
   * - ``hidden-cut-drc-rest``, ``pin-metal-drc-rest`` (retired, see
       below)
     - the flow's KLayout deck on each window of
       ``eco/hidden_cut_drc_rest.txt``, no marker of a rule that sign-off
       judges (``scripts/drc_rest.py``); on release 1.3's GDS after a check
       that none of those windows differs from release 1.2's
     - release 1.1's window with the V1.S.2 marker
       (``hidden-cut-drc-rest-fails``)

The design is one flat level, so there is no timing across a hierarchy to
check.

Stand-in DRC check
------------------

Sign-off's DRC runs the flow's KLayout deck on a draw of the die's 10 um
windows, a fifth of them a run, and ``--seed`` draws others. Its draws reach
windows by their content, and windows with no logic cell (under the macros
and along the edges) come up far less often than the others, so after 169
runs on release 1.2, 6 windows of the L were still not reached. While they
were, the tool's item stood in ``signoff/pending``, and ``make
hidden-cut-drc-rest`` stood in for those windows only: it cut each window of
``eco/hidden_cut_drc_rest.txt`` out of release 1.2's GDS, ran the flow's
KLayout deck on it and failed on any marker of a rule that sign-off judges.
It passed on the 6 windows on both builds (``runs/drc_rest_release_1.2.txt``),
and ``make pin-metal-drc-rest`` passed on them in release 1.3's GDS in the
recorded run of release 1.3. The list is written by ``scripts/drc_windows.py``
from the draws' run folders: every window of the L that holds layout and
that no draw reached.

Seeds chosen by screening then drew those 6 windows in full sign-off runs,
all clean (run record Hidden cut ECO (release 1.2), section DRC draws), so
the list is now empty and the tool's item is closed. Both targets fail on
an empty list, as a check that cannot run must, so they are no longer
among the own checks; they serve again if a list of windows is written.
