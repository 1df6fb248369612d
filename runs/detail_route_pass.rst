Detailed route of the first full pass
=====================================

The database with clock-gate clusters of 15 um, after its global route and
repair, was routed on M2 to M7 with 8 threads. A first run, allowed ten
passes, was stopped during its fourth pass, which had covered a fifth of the
die in five minutes with the count unchanged while it shared the cores with
the second run. Ten passes at that rate would have left no time for the
sign-off run. The second run, from the same database, stopped after its
fourth pass (``-droute_end_iter 3``, iterations 0 to 3), and the fourth pass
did most of the work:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 57932.
   [INFO DRT-0199]   Number of violations = 12329.
   [INFO DRT-0199]   Number of violations = 9839.
   [INFO DRT-0199]   Number of violations = 720.
   [INFO DRT-0267] cpu time = 10:49:13, elapsed time = 01:24:19, memory = 15861.91 (MB), peak = 17432.41 (MB)

.. list-table::
   :header-rows: 1

   * - Pass
     - Time (min)
     - Violations after it
   * - 1
     - 21.8
     - 57,932
   * - 2
     - 27.3
     - 12,329
   * - 3
     - 22.9
     - 9,839
   * - 4
     - 12.4
     - 720

Of the 720 markers left, 288 are on M2, 237 on M3 and 140 on M4. By kind
they are end-of-line keep-out (218), metal spacing (198), shorts (84),
markers for a recheck (81), corner spacing (73), end-of-line spacing (41),
cut spacing (22) and cut shorts (3). The densest 20 um square, with 136 of
them, lies at x = 120 to 140 um and y = 100 to 120 um, under the notch
corner and beside the west column of the east cache group, where the global
route was short of tracks. check_antennas finds nothing, because the
technology LEF states no antenna rules.

The markers stand in the routed database that the sign-off run reads. More
passes, which the fourth pass's rate suggests would clear most of them, and
the floorplan fix beside the east cache group are left for the next pass.
Extracted timing of the filled database, from the final stage's own report:

.. code-block:: text

   slow corner: setup -32.2 ps (tns -270.1 ps), hold 16.7 ps (tns 0.0 ps)
   fast corner: setup 175.6 ps (tns 0.0 ps), hold -1.9 ps (tns -9.2 ps)
   clock slew: 34835 pins, worst 154.9 ps at u_cq.g_slot[1].lanes[109]$_DFF_P_/CLK, 118 over 60 ps
   Design area 23264 um^2 43% utilization.

The clock slew is read at the slow corner, against the sign-off limit of
60 ps that applies at the typical one.
