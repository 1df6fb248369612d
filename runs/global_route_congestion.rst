Global-route overflow beside the east cache group
=================================================

The global route of the repaired tree (gate copies, chains by clock leaf, 8
threads) needed far more of its extra iterations than the first pass had. A
probe of the same database, stopped after three extra iterations with the
overflow allowed, shows where the router is short of tracks:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              802528        358284           44.64%             2 /  0 / 110
   M3             1153723        598002           51.83%             0 /  1 /  5
   M4              895251        300703           33.59%             3 /  0 / 182
   M5              943568        201222           21.33%             1 /  1 /  4
   M6              661635        123588           18.68%             4 /  0 / 513
   M7              669340         24287            3.63%             0 /  0 /  0
   Total          5126045       1606086           31.33%            10 /  2 / 814

Every one of the 721 congested cells lies between x = 120 and 160 um and
y = 20 and 120 um, over and beside the west column of the east cache group
(banks 4 to 7). Nearly all are horizontal, with a capacity of six tracks and
one or two too many. The column blocks M1 to M4, so a net from the hub to the
bank channel between the two columns can cross it only on M6, whose capacity
over the column is what the M6 straps leave. Clock leaves of the completion
queue's payload gates and the bank return lanes are among the nets in those
cells, and the router took their double-spacing rule off to make room
(GRT-0273).

The cause is in the floorplan: the east group's channel is fed across one of
its own columns. M6 is otherwise almost empty (18.7% in use), so the
global-route capacity adjustment was lowered to 0.10 on M6 and 0.15 on M4,
and left at 0.25 on the other layers. The same database then routed without
overflow after 24 extra iterations, in 7 minutes, and the stage's repair left
the slow corner at -8.7 ps. The run with 0.25 on every layer was stopped at
its 61st extra iteration, when the router took a clock net's rule off and
began its iterations again. The floorplan fix, turning the east group so that
its channel opens towards the hub or widening the gap between its columns,
needs the placement again and is left for the next pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustment
     - Extra iterations
     - Setup, slow (ps)
     - Hold, fast (ps)
   * - first pass, older netlist
     - 0.25 on every layer
     - 18
     - -467.5
     - -202.2
   * - earlier tree of this netlist, repair stopped
     - 0.25 on every layer
     - 30
     - -210.3 before repair
     - -80.7 before repair
   * - this tree
     - 0.25 on every layer
     - stopped after 61, overflow left
     - not reached
     - not reached
   * - this tree
     - 0.10 on M6, 0.15 on M4, 0.25 elsewhere
     - 24
     - -260.5 before repair, -8.7 after
     - -25.8 before repair, -1.8 after
   * - tree with gate clusters of 15 um, run to detailed routing
     - 0.10 on M6, 0.15 on M4, 0.25 elsewhere
     - 11
     - -105.3 before repair, -10.9 after
     - -37.4 before repair, +3.9 after

Figures are global-route estimates at the slow (SS) and fast (FF) corners.
The tree of the last row is described with the clock-gate leaves, and its
routed result is in the run table.
