Clock-gate leaves at global route
=================================

The tree with gate copies repaired to -10.2 ps of setup at the slow corner
and -2.9 ps of hold at the fast one on placement estimates. The same database
read far worse once it was globally routed, before any repair:

.. code-block:: text

   placement:     slow corner: setup -10.2 ps (tns -31.9 ps), hold 12.0 ps (tns 0.0 ps)
                  fast corner: setup 190.5 ps (tns 0.0 ps), hold -2.9 ps (tns -2.9 ps)
   global route:  slow corner: setup -210.3 ps (tns -17574.3 ps), hold -69.1 ps (tns -381.8 ps)
                  fast corner: setup 185.9 ps (tns 0.0 ps), hold -80.7 ps (tns -16797.9 ps)

The worst hold path shows why. A leaf buffer of the free clock drove four
gate copies with 44.7 fF, and the gate of the completion queue's head entry
read 103.8 ps from clock to gated clock at the fast corner, almost all of it
the leaf wire:

.. code-block:: text

     4   44.7   11.9   14.3  189.5 ^ clkbuf_leaf_208_core_clk/Y (BUFx12f_ASAP7_75t_L)
     1    3.2   13.3  103.8  293.3 ^ u_cq.u_head_entry_gate.u_icg_2/GCLK (ICGx4_ASAP7_75t_L)
                             -80.7   slack (VIOLATED)

The tree builder treats the 1,008 gate copies as macros, and clusters them
with its macro settings, which allow wide clusters. The placement estimate
prices the clock wires at M5's resistance, and the routed leaves are longer
and lower. Over all register clock pins the spread from 5% to 95% of the
arrivals grew from 50 ps to 70 ps between the two estimates, and the macro
clock pins from 90 ps to 155 ps.

Two trees were built from the same stitched database to remove the long
leaves. The first built no tree below the gates at all (the root nets alone
given to the builder), so that each ICGx4 drives its registers directly. It
broke the clock slew limit at 17,060 clock pins, with a worst of 125.5 ps at
the slow corner, and was not taken further. The second keeps the tree and
limits the gate clusters to four gates within 15 um, and was taken through
the same repair and global route as the stock tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock gate clusters
     - Gate clusters of 15 um
   * - clock pins over 60 ps after the tree, slow
     - 20 (worst 72.3 ps)
     - 54 (worst 72.3 ps)
   * - after tree repair, setup slow / hold fast (ps)
     - -10.2 / -2.9
     - -13.4 / +5.0
   * - global route, extra iterations to no overflow
     - 24
     - 11
   * - global route before repair, setup slow / hold fast (ps)
     - -260.5 / -25.8
     - -105.3 / -37.4
   * - hold buffers in the global-route repair
     - 233
     - 49
   * - after global-route repair, setup slow / hold fast (ps)
     - -8.7 / -1.8
     - -10.9 / +3.9

Both columns use the lowered M4 and M6 adjustment of the global route. The
second tree went on to detailed routing. The clock pins over 60 ps are slow
corner estimates, while sign-off's limit is read at the typical corner.
