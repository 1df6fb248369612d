Clock-gate copies by span
=========================

The first full pass failed the clock pin slew limit at 50 register clock
pins (150.6 ps at the typical corner against 60 ps) and lost setup at a
completion-queue payload gate's enable. Both came from gate copies whose
registers lay far apart. One copy of ``u_cq.g_slot[1]``'s payload gate drove
14 registers through one leaf buffer, from x = 118 um to x = 178 um::

   clkbuf_1_0__f_u_cq.g_slot[1].payload_clock_16/Y   BUFx16f   fanout 14   slew at the far pin 154.9 ps (slow corner)

The tree builder balanced each copy's own tree against the free registers,
so the copy of the failing enable path was clocked at 236 ps, 125 ps before
the registers' mean, and the enable had that much less of the cycle.

Copies are now also split until no copy's registers span more than 20 um.
The first try kept the tree builder's own tree under every copy:

.. code-block:: text

   clock gates: 2969 copies, at most 24 registers and 20 um each
   Design area 26019 um^2 48% utilization.

That was 63% over the L, against 23,223 um2 for the first pass. A root and a
leaf buffer under each of 3,154 copies took about 2,000 um2 (16,804 buffers
against 10,196). In the second try only ``core_clk`` and ``ring_clk`` are named
to the tree builder (``-clk_nets``), so each copy drives its registers
directly, and the 230 copies of more than 12 registers are ICGx8DC, whose
Liberty gives 44 ps of slew into 23 fF at the slow corner.

.. list-table::
   :header-rows: 1

   * - Tree
     - Gates and copies
     - Area after repair (um2)
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Register clock pins over 60 ps, slow
   * - first pass, 24 registers a copy, trees under the copies
     - 1,017
     - 23,223
     - -13.4
     - 5.0
     - not read
   * - 24 registers and 20 um a copy, trees under the copies
     - 3,154
     - 26,019
     - -6.7
     - 3.4
     - not read
   * - 24 registers and 20 um a copy, no trees under the copies
     - 3,154
     - 23,259
     - -15.0
     - -29.8 (one input port register)
     - 13 of 23,218

Figures are placement estimates after the tree stage's repair
(``make cts_repair``), those of the second row from the repair's own last
lines, since its log was written over. Clock slew at the slow corner was read with the flow's
clock-slew report over register clock pins. The main tree's own buffer inputs
read up to 93.9 ps at the slow corner, on the branch that feeds the free
registers. Sign-off reads register clock pins only, at the typical corner.
The routed result is in the run table, and the final stage's slew report gives
the figure on extracted parasitics.
