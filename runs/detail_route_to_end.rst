Detailed route to the router's own end
======================================

The first full pass stopped the router after its fourth pass and left 720
markers. The router now runs until it reaches zero markers or its last
iteration. On the floorplan with the east group's passages and the platform's
global-route adjustment (``make detail_route``, 8 threads) it took 54 minutes
and stopped at its 64th iteration with eight markers:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers, this pass
     - Markers, first pass
     - Time (min)
   * - 0
     - 51,037
     - 57,932
     - 13.2
   * - 1
     - 9,454
     - 12,329
     - 11.2
   * - 2
     - 8,266
     - 9,839
     - 11.0
   * - 3
     - 416
     - 720 (stopped)
     - 5.0
   * - 4
     - 35
     -
     - 0.7
   * - 5 and 6
     - 15, 9
     -
     - under 0.2
   * - 7 to 63
     - 8
     -
     - about 13 in all

The eight markers are all M4 spacing at one pin of a cache macro, where two
macros of a column abut::

   violation type: Metal Spacing
     srcs: inst:u_icache.g_bank\[1\].u_bank.u_entry.u_ram net:u_icache.g_bank\[1\].u_bank.tag_rdata\[0\]
     bbox = (75.3400, 158.2560) - (75.3640, 158.3040) on Layer M4

The pin is ``rd_out[0]``, 0.048 um above the macro's lower edge, and its
access wire meets the obstruction of the macro below at the edge of the
column. Each of the eight pairs of abutting macros gives one. The cause is in
the floorplan, so the macros of a column now stand two rows apart. Placed
and routed again (commit 94f6c49), the router reached zero markers at its
seventh iteration, in 38 minutes::

   Number of violations = 51152, 9648, 8355, 408, 30, 2, 2, 0
   [INFO DRT-0267] cpu time = 04:35:39, elapsed time = 00:38:04, memory = 15476.10 (MB), peak = 16854.27 (MB)

The sign-off run of that layout found no router marker, no DRC marker and a
clean LVS (``signoff_second_pass.txt``).

Peak memory of the router was 16.8 GB.
