Pin metal (release 1.3)
=======================

The chip-level trial of release 1.2 (run record Chip-level read of the
abstract) merged the trial chip with the block's GDS and found 542 of the
943 signal pins open. The GDS of every earlier release draws each signal
port's 84 nm rectangle on the pin purpose only (M4 40/251, M5 50/251), and
the block's wire covers only the inner 18 to 68 nm of it, while the abstract
gives the whole rectangle. Release 1.3 draws each port's rectangle as metal
of its net. It is a metal-only stage on release 1.2's final database (``make
pin-metal``, ``eco/pin_metal.mk``), signed off by
``signoff/vti_pin_metal.toml``. Releases 1.0 to 1.2 keep their RTL, patch,
scripts and databases.

The stage
---------

``eco/pin_metal.tcl`` reads release 1.2's final database and adds, for each
signal port whose net has wire in the block, the port's rectangle on its
layer to that net's routed wire as a patch (``dbWireEncoder`` with
``addRect``). The DEF writes it as a ``RECT`` of the net's wiring, and the
GDS step streams it as drawn metal. The nets stay regular nets, so the
router's and sign-off's checks see the patches with the rest of each net's
wire. The four unread inputs ``qi_lod[0..3]`` have no wire in the block and
get no patch; a port without wire that ``tests/cases/abstract_unconnected_pins.txt``
does not list, or a listed port with wire, stops the stage. Release 1.0's
final rule then writes the database, DEF, netlist and reports (its filler
step finds no free site), and release 1.0's rules write the GDS, pictures
and views.

::

   pin_metal: 397 patches on M5 south
   pin_metal: 121 patches on M5 notch_south
   pin_metal: 120 patches on M4 notch_west
   pin_metal: 201 patches on M4 west
   pin_metal: 100 patches on M5 north
   pin_metal: 939 patches on 939 nets; 4 ports without wire: qi_lod[0], qi_lod[1], qi_lod[2], qi_lod[3]

The final DEF differs from release 1.2's in the wiring of those 939 nets
alone: each net's wiring ends in one more line, the patch (``RECT ( -12 -42
12 42 )`` on M5 or ``RECT ( -42 -12 42 12 )`` on M4, in database units), so
``diff`` replaces 939 lines by 1,878.
``scripts/window_changes.py`` compares the two GDS files: the top cell's
instances and every other cell are equal, and the top cell's own shapes
differ on two layers, inside the port rectangles only.

::

   window_changes: instances and cells equal; top-cell shapes differ on 2 layers, in 19 of the grid's 575 windows
   # 40/0: 321 pieces, 0.479520 um2
   # 50/0: 618 pieces, 0.433296 um2

The close-ups below (``make pin-metal-closeup``, ``eco/pin_metal_closeup.py``)
are 0.5 um squares of release 1.2's and release 1.3's GDS at five south
pins on M5: drawn metal red, pin shapes outlined black, the die's edge
blue. In release 1.2 the pins' outer 16 nm hold no metal (81.0% of the pin
shapes in the square drawn); in release 1.3 all of it is drawn.

.. image:: layout_pins_1.2.png
   :width: 45%

.. image:: layout_pins_1.3.png
   :width: 45%

Patches rather than special wires: a scratch trial before the stage, run by
hand outside the project on a copy of release 1.2's final database, drew the
same rectangles first as special wires of nets made special. Its GDS was the
same, but OpenROAD's ``check_drc`` then no longer saw those nets' routed
wire, and it does not see metal that coincides with a fixed port shape in
either form, so only the flow's KLayout deck and sign-off judge the patches.
The stage's DEF is byte for byte the DEF of that trial's patch version.

A new full build keeps clear of the gap at its source when its GDS step
draws each port's rectangle as metal, or when the detailed router's wire to
each port reaches the die's edge (physical design notes, section Pin metal
of release 1.3).

Sign-off of the stage
---------------------

The configuration includes the locked limits unchanged, uses release 1.1's
patched design and ``files.synth`` as release 1.2 does, and has a
``[frozen]`` table whose start is release 1.2's final database and which
keeps ports, pins, pin order, outline, netlist, placement, base layers and
the clock tree, with no exception. Its goals were committed with the stage
(commit a08124a), before its first run. The development run
(``runs/signoff_development_1.3.txt``, 03:10 to 03:50 UTC) passed 29
checks and failed only the record check, which had no row yet:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.2
     - Release 1.3, development run
   * - cells added, removed, moved, resized
     - 0 each
     - 0 each (against release 1.1)
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 939
     - 1 (against release 1.1)
     - 939, each with its port's patch alone
   * - clock pin slew at TT
     - at most 57.281 ps
     - 54.583 ps
     - 54.583 ps
   * - hold at FF
     - at least +4.41 ps
     - +5.32 ps
     - +5.32 ps
   * - setup at SS
     - none set
     - +11.598 ps
     - +11.598 ps
   * - frozen items
     - 0 changes
     - 0 changes
     - 0 changes in all 8
   * - routing, LVS, DRC of the default draw
     - none beyond a stock block's
     - passed
     - passed: 7 of 7, 7 of 7, 3 of 3 (115 of 575 windows)

The items of the slack, clocks, electrical, power and IR drop checks read
the same, item for item, as in release 1.2's recorded run (compared from
the two runs' ``report.json``), and every figure of the run's figures line
equals release 1.2's recorded one,
the wire length too (964,326.066 um in both reports): the patches, 939
rectangles of 84 x 24 nm, add nothing to that figure.

Own checks
----------

``make pin-metal-checks`` runs release 1.2's own checks on release 1.3's
database, and these:

* ``pin-metal-drawn`` (``scripts/port_boxes.tcl``,
  ``scripts/check_pin_metal.py``): every signal port's rectangle is covered
  in full by the GDS's pin shape and by drawn metal of its layer, but for
  the listed unread inputs. On the development build: 943 port rectangles,
  939 drawn in full (M4 321, M5 618), the four unread inputs not judged.
  Its bad case, release 1.2's GDS (``pin-metal-drawn-fails``), fails with
  ``939 port rectangles not drawn in full`` (south pins, for example, lack
  384 of their 2,016 nm2).
* ``pin-metal-windows``: the windows of sign-off's grid in which release
  1.3's GDS differs from release 1.2's (above). Its bad case compares
  release 1.0's GDS with release 1.1's, whose cells differ, and must stop on
  the instances (``pin-metal-windows-fails``).
* ``pin-metal-drc-rest``: the stand-in DRC of release 1.2's six windows
  that no draw had then reached, on release 1.3's GDS; it first fails if
  one of them differs from release 1.2. It passed in the recorded run (6
  windows, no marker of a judged rule) and has since left the own checks,
  as the draws reached those windows (below). Without it, ``make
  pin-metal-checks`` ran again on the recorded build at commit c90c817
  (06:33 to 06:57 UTC) and passed, each bad case refused.
* The hand-off set (``pin-metal-handoff``, release 1.2's rules on
  ``build/pin_metal/``) and its chip-level trial
  (``pin-metal-abstract-read``, ``pin-metal-abstract-drc`` and their bad
  cases).

On the development build (03:11 to 03:44 UTC) every one of them passed but
``scan-shift``, which stopped because the development build has no
release 1.0 netlist to remake release 1.1's chain file from; run again with
that file held (``make -o``), it passed, 24 chains. The merged chip-level
check now passes:

::

   abstract connect: 943 of 943 pins checked, 939 connected, 0 open, 0 short, 4 no block metal; 46 of 46 stripes checked
   abstract connect: passed
   57 windows, 0 markers of judged rules, 0 windows without a whole run

The block-alone runs of those 57 windows gave the same markers, rule by
rule and place by place, as release 1.2's runs on the recorded build (a
scratch comparison of the two runs' marker files, not part of the project).
Its bad cases were refused: one more chip M4 wire 16 nm from a block wire
(M4.S.1), and the chip's M5 wire to ``fb_valid`` 60 nm short (``open pin
fb_valid ... gap 0.044 um``). The chip-level read routed 943 of 943 signal
nets with no marker, as on release 1.2.

Recorded run and release run
----------------------------

``make pin-metal-signoff SIGNOFF_ARGS=--record`` ran in the fresh clone
that holds the recorded build of releases 1.0 to 1.2 (its ``make signoff``
at 58b76c7), checked out at 459b122, from 03:50 to 04:36 UTC. Every earlier
stage was found up to date, so release 1.3's stage, its final step, views
and hand-off set ran on release 1.2's recorded database. The sign-off run
gave SIGNOFF PASS, 29 checks passed, and wrote the record's figures to
``runs/signoff.csv`` (commit 5d29a5b); every own check of ``make
pin-metal-checks`` passed, each bad case refused
(``runs/signoff_record_1.3.txt``). The recorded build's final DEF is byte
for byte the development build's, and its GDS has the same records, dates
aside (``scripts/gds_compare.py``).

``signoff run signoff/vti_pin_metal.toml -j 8 --release`` then ran on that
build at commit b52cdf7, which adds the pending rows, from 04:36 to 05:17
UTC: SIGNOFF PASS, 30 checks passed, the record check 20 of 20 within its
tolerance, its figures line the recorded run's
(``runs/signoff_release_1.3.txt``). The pending rows name no check, so none
made the verdict open. A CI dry run of b52cdf7 (``.ci/run`` in a fresh
clone with its own empty build folder, ``env -i`` with an empty home and
the system path) ended with status 0 in 18.5 minutes beside the release run
and DRC lanes.

DRC draws
---------

Sign-off's draw for a seed depends on the windows' content, and release
1.3 adds no logic cell, so a seed draws the same windows on both releases.
On release 1.3 (development build, ``signoff run signoff/vti_pin_metal.toml
-j 2 --only drc --seed N``, lanes of two threads from 03:11 UTC) seeds 48,
82 and 165 drew the very window lists of their runs on release 1.2, and
seeds 31 and 4 too but for the two and the one windows that
``scripts/drc_windows.py`` could not name in release 1.2's run folders.
These five seeds were chosen before they ran as the fewest of release 1.2's
169 draws whose windows hold all 19 windows that release 1.3 changes (a
greedy cover, by a scratch script not in the project). They drew every
one of the 19, and all passed:

::

   window 0 0: seed 4           window 6 0: seed 31
   window 0 10: seeds 31, 4     window 7 0: seeds 48, 165
   window 0 11: seeds 48, 31    window 11 0: seed 48
   window 0 12: 31, 82, 165, 4  window 12 11: seeds 48, 31
   window 0 22: seed 82         window 12 12: seed 31
   window 1 0: seed 31          window 12 13: seed 82
   window 1 22: 31, 82, 4       window 13 11: 48, 165, 4
   window 4 0: seed 48          window 14 11: 48, 82, 165
   window 5 0: 48, 82, 165      window 15 11: seeds 48, 165
                                window 22 0: seed 165

Seeds 169 to 174 then ran on release 1.3 in the same lanes, all clean,
and reached none of the six windows that release 1.2's 169 draws had left.
The other 424 windows of the L hold the same shapes in both releases
(``make pin-metal-windows``), so release 1.2's clean draws of them stand
for release 1.3. Those six are among them, and release 1.2's draws of
screened seeds reached them, all clean (run record Hidden cut ECO (release
1.2), section DRC draws). Counted together, the draws on release 1.3 and
release 1.2's draws of unchanged windows reach all 443 windows of the L
(``runs/drc_seeds_release_1.3.txt``, which gives every draw and its
result).

Seen and left alone
-------------------

* In both builds the views step streamed ``final.gds`` once more from the
  unchanged final database, 9 and 13 minutes after the stage had streamed
  it, while the sign-off run that had started after the stage was still
  going. Both streams have the same records, dates aside. Asked for
  ``final.gds`` alone afterwards, make found it up to date in the
  development build's folder, and ``make -d`` showed the database older
  than the GDS; the cause was not found. Release 1.2's recorded build
  shows the same pattern of file dates.
* The stage's ``pin-metal-drawn`` runs again in ``make pin-metal-checks``,
  which builds ``pin-metal-final`` first; the second run finds the same.
* The merged chip-level trial remains the only place where a chip's wire
  meets the block's drawn pins; chip-level timing, a chip grid's IR drop and
  DRC or LVS of the whole merged layout were not run.
