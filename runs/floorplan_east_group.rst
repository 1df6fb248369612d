East cache group opened towards the hub
=======================================

The first full pass needed lowered global-route adjustments (0.15 on M4 and
0.10 on M6) to clear the overflow beside the west column of the east cache
group, and its detailed router then met 57,932 markers in the first pass,
because global routing had promised tracks that were not there. The
filter-output pins of pixels 0 and 1 stood at two-track pitch in 11.6 um of
the notch's south edge, straight above that column, and the LVS shorts and
the V4 and V5 cut-spacing markers of the sign-off run lay among them
(``fo_data[93]``, ``fo_data[116]``).

Causes and changes, all in the floorplan script:

- The hub lies west of the east group, so every net into its channel crossed
  the group's west column on M6. Each column is now split between banks by a
  10 um passage that leads from the hub into the channel, and the group stands
  26 um east of the notch corner.
- The filter-output pins stand four tracks (0.192 um) apart, 23 um along each
  inner edge of the notch from its corner. Neither run has a macro column
  beside it. The west group moved 4 um north to clear the run of pixels 2 and
  3, and its channel still opens south onto the hub.
- The outline is drawn at the numbers fixed at RTL freeze (244.188 x 225.180
  um) in place of sizing from the netlist.
- Global routing is back at the platform's adjustment of 0.25 on every layer.

Global route of the new floorplan (commit d8e4966 flow, clock-gate copies
without trees of their own), ``make global_route``, 8 threads::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              802513        365371           45.53%             0 /  0 /  0
   M3             1164300        599508           51.49%             0 /  0 /  0
   M4              900474        292247           32.45%             0 /  0 /  0
   M5              948565        185678           19.57%             0 /  0 /  0
   M6              666786         95194           14.28%             0 /  0 /  0
   M7              673937         21029            3.12%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:02:33

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Adjustment
     - Extra iterations
     - Overflow left
     - M6 demand
     - Setup, slow, before repair (ps)
     - Hold, fast, before repair (ps)
   * - first pass, group 10 um from the notch corner, unbroken columns
     - 0.25 on every layer
     - stopped after 61
     - 814 (probe after 3 iterations)
     - 123,588
     - not reached
     - not reached
   * - first pass, same floorplan
     - 0.10 on M6, 0.15 on M4, 0.25 elsewhere
     - 11
     - 0
     - not read
     - -105.3
     - -37.4
   * - group with passages, pins at four tracks, fixed outline
     - 0.25 on every layer
     - 11
     - 0
     - 95,194
     - -45.1
     - -33.1

The placed layout before the tree is ``runs/layout_placed.png``. Detailed
routing of this database is in the run table.
