First full sign-off run
=======================

``make signoff SIGNOFF_ARGS=--record`` ran on the routed database of the
first full pass (commit e06e8bb, with the GDS written under the output name
that commit 155fb3b gives it) with 8 cores. It built the final stage and
the GDS, ran every own check beside the sign-off run, and took 38 minutes for
the sign-off run. Every own check passed and refused its bad case. The
sign-off run ended as follows:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 444 s
   FAIL  electrical   7 of 13 items passed, 588 s
   FAIL  slack        33 of 36 items passed, 592 s
   FAIL  ir           0 of 2 items passed, 818 s
   FAIL  drc          3 of 9 items passed, 1081 s
   FAIL  clocks       13 of 16 items passed, 1579 s
   FAIL  sdc          19 of 21 items passed, 1583 s
   FAIL  routing      5 of 31 items passed, 2070 s
   SIGNOFF FAIL vti (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical, sdc;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack at the sign-off run equals the final stage's own extracted report
(-32.2 ps setup at SS, -1.9 ps hold at FF), so the flow's corners and
parasitics agree with the sign-off's. The worst setup path runs from a cache
return hit register to the enable of a completion queue payload gate, and
the worst hold path into a scan input of the same queue.

Detailed routing stopped after four passes with markers left, and the DRC
markers and LVS shorts are most likely among them, though their places were
not compared one by one. Many of the router's markers lie beside the west
column of the east cache group, and many LVS shorts involve the ``fo_data``
pins on the notch's south edge. The IR drop is highest at the 64x28 hash macros by the east edge. The
clock pin slew and the port register skew come from a few late leaves.

sdc failed because the configuration gave the scan ports no budget in the
functional mode, while the constraints give them 30% of the period. The
configuration now states that budget, and ``signoff run --only sdc`` on the
same layout passes.

Every failing check is listed in ``signoff/pending`` with its figure. The
next pass needs more detailed-routing passes, the east group's channel opened
towards the hub, the pins on the notch edge spread, the fixed outline, and
denser straps at the east edge, followed by repair on the routed database.
