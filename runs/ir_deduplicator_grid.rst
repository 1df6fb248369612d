Static drop at the deduplicator's macros
========================================

The first full pass read 3.48% of static drop on VDD and 3.43% on VSS against
3%, with every supply fed over its 23 M7 pin stripes::

   Worstcase IR drop: 2.44e-02 V
   Percentage drop  : 3.48 %

The worst node lay at the four 64x28 hash macros against the east edge. The
current file of that run (``ir/VDD.current.csv``) shows where the current of
those macros went up to M6. The largest currents of the whole grid, 2.2 to
2.5 mA each, ran through six M5 to M6 connections at x = 233.2 and 238.6 um,
y = 44.6, 50.0 and 55.4 um::

   M5,233.2320,44.6370,M6,233.2320,44.6370,2.453e-03
   M5,233.2320,50.0370,M6,233.2320,50.0370,2.434e-03
   M5,238.6320,44.6370,M6,238.6320,44.6370,2.347e-03

Each 64x28 macro is 6 um tall and 14.6 um wide, so at the core's 5.4 um pitch
of M5 and M6 straps it met two or three M5 straps and at most one M6 strap of
each net. A V5 cut is 11.8 ohm in the sign-off rules, so each of these
connections dropped several millivolts on its own.

The five macros of the deduplicator now have a grid of their own, with M5
straps at 2.16 um and M6 straps at 2.7 um over each macro, connected to the
macros' M4 pins, to each other and to the M7 stripes. The grid has no halo,
because the hash macros stand 0.2 um apart and a halo took each macro's
straps off the next one: with a 2 um halo the M5 straps were cut short and two
macros were left unconnected (PSM-0069 in the floorplan check). Each hash
macro now meets two M6 straps and seven M5 straps of each net. The cache
macros keep the core's straps.

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop VDD
     - Drop VSS
     - Run
   * - core straps over every macro
     - 3.48%
     - 3.43%
     - first full pass, ``make signoff``
   * - own grid over the deduplicator's macros
     - see the run table
     - see the run table
     - second full pass, ``make signoff``
