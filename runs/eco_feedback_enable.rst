Feedback enable ECO (release 1.1)
=================================

Release 1.1 adds the per-select feedback enable (registers 0x004 and 0x005
of the interface specification) to release 1.0's final database as a
functional ECO. Release 1.0's RTL and scripts are unchanged, so ``make``
still builds release 1.0's database, and the ECO is a script on that
database. This record describes the stage as ``make signoff`` runs it and
the tries that shaped it.

Patch and cones
---------------

``eco/feedback_enable.patch`` changes ``regs``, ``agu``, ``vti`` and the
package (ID), and the bench, the reference model and its tests.
``make eco-src`` applies it to a copy under ``build/eco/src``, and
``make eco-synth`` synthesizes that copy with release 1.0's synthesis
settings (``build/eco/patched_synth.v``, the ECO's ``files.synth``).

Synthesis maps much of the block differently after any change: compared
cone by cone, 7,370 of the patched netlist's sinks differ in structure from
release 1.0's netlist. ``eco/cones.py`` therefore takes as changed the sinks
that the patch names (``u_regs.u_crossing.cross_ack_data``, the register
read path, and ``u_agu.cand_valid``, the candidates) and the new cells'
pins, and checks that no other sink reads a new register. Sign-off's
equivalence check then proves every other register unchanged. Each changed
cone is read back from the patched netlist to register, clock gate, macro
and port outputs; a net of the cone whose hash (cell, pin and the hashes of
its inputs) equals a net of release 1.0's netlist, and whose driver is still
in the layout, is taken from the database instead of being copied. Five
registers that synthesis names by number are paired in order, each pair
checked for the same cell and clock.

.. code-block:: text

   sinks changed: 71 (36 existing, 35 of new registers)
   new registers: 17
   cone gates in the new netlist: 2279
   gates copied: 1723
   nets reused from the database: 539
   boundary nets: 550
   gates of the old netlist left without a load: 1486

The 17 new cells are the eight staged enable flip-flops, their clock gate
``u_regs.u_enable_gate.u_icg`` (the plan gives every register group with an
enable its own gate), and the eight working enable flip-flops, which sit
behind the working descriptors' gate.

Edits, placement, clock and scan
--------------------------------

``eco/feedback_enable.tcl`` reads release 1.0's ``final.odb``. It writes the
525,274 fillers to a list and takes them out, creates the new registers as
scan flip-flops (SDFH in place of DFFHQN, as the scan stage does) and the
new clock gate, copies the 1,723 gates under the prefix ``eco_fe``, joins
the 36 changed pins to their new cones, and removes the 1,369 cells of the
old cones that then drive nothing. Each new cell starts at the mean place of
the cells that it connects, twelve passes in all. Each new flip-flop then
takes the driver of its clock leaf as its place, the logic is placed again
around them, and every cell of release 1.0 is locked while the new cells are
legalized with one free site on each side.

Clock pins hang on existing leaves. The gate's clock takes the nearest leaf
of the core clock's register tree (``clknet_leaf_276_core_clk``, 5.7 um).
The working copy's flip-flops take the nearest copy of the working
descriptors' gate (``u_regs.u_working_gate.gated_clk_4``, 0.6 to 2.9 um),
since each copy drives its registers without a tree. The staged copy's
flip-flops hang on their own new gate (1.6 to 4.4 um). A first placement
that left the flip-flops at the mean of their data cells put the working
copy 46 to 102 um from the nearest gate copy. None of the new registers is
a port register.

Each new flip-flop goes into the chain of the nearest flip-flop on the same
clock leaf (a working descriptor register of chain 10 for the working copy),
or else on any core clock leaf (chain 13 for the staged copy), right after
it, and takes that flip-flop's scan enable; the gate takes the test enable
of the nearest release 1.0 gate. The 24 chains each keep one clock, and the
stage writes the chain order with the 16 flip-flops in place for the shift
simulation.

Repair and routing
------------------

Every release 1.0 cell, and every net whose pins the edits left alone, is
held (dont-touch) while repair runs, so only the new cells and the nets that
touch them can change. Release 1.0's nets keep the extraction of its final
stage, and the new nets are estimated from placement.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Step (flow's own timing, SS and FF)
     - Setup at SS
     - Hold at FF
   * - first round, after the edits
     - +9.3 ps
     - +4.4 ps
   * - first round, after repair (margins 15 and 6 ps)
     - +12.8 ps (release 1.0's own path)
     - +4.4 ps
   * - first round, routed and extracted
     - -6.3 ps, 2 endpoints (``request_reg`` to ``cross_ack_data``)
     - +4.8 ps
   * - second round, after repair of the ECO's paths only
     - +18.7 ps on those paths
     - +23.3 ps on those paths
   * - final database, routed and extracted
     - +12.6 ps (release 1.0's own path)
     - +4.0 ps (release 1.0's own path)

The first round's repair worked on placement estimates. Routed, the read
path to ``cross_ack_data`` missed by 6.3 ps: an inverter of the patched
netlist drove 16.4 fF of routed wire at 251 ps of slew. Three tries that
repaired the new cones harder on estimates failed. A setup margin of 40 ps
stopped at release 1.0's own worst path (+12.8 ps, held) before it reached
the new ones (seen in the repair's log, not routed). The same margin with
every other endpoint out of timing left release 1.0's reset paths unmended
after the new cones loaded the synchronized reset (-32.5 ps at SS on clock
gate enables behind it, routed). That step followed by a repair of every
path at 15 ps missed by 16.2 ps at SS, routed: the upsized new cells loaded
``u_regs.u_crossing.request_reg[2]`` to 16.5 fF at 164 ps of slew. The
second round (``eco/feedback_enable_fix.tcl``) therefore repairs the routed
block on its own extraction, with only the paths through the ECO's cells in
timing and every release 1.0 net held; it resized cells and changed 17 nets.
A try that left release 1.0 paths in timing stopped (RSZ-0074) on a held
release net whose global routes the repair could not follow.

Both rounds route with release 1.0's router script. In the first run of the
first round the router stopped once at a pin without access point on a net
that the ECO did not touch (DRT-1231, ``issue_payload[32]``); that net is on
``eco/feedback_enable_taken_off.txt``, whose nets lose their wires before the
first attempt, so the round now routes in one attempt (iterations from 7,773
markers to 0). The second round routed in one attempt (196 markers to 0).
The fill stage puts back 519,721 of release 1.0's fillers where they stood;
5,553 lay under new cells, and 4,784 new fillers close the gaps.

Result
------

Sign-off of the ECO's configuration (``signoff/vti_feedback_enable.toml``)
on the development build passed every check but the record, which had no
row yet. The goals that hold release 1.0's thinnest margins were added to
the configuration after that run, from release 1.0's recorded figures. The
clean ``make signoff SIGNOFF_ARGS=--record`` built the same final database
(same ``final.def``) and gave SIGNOFF OPEN, 28 checks passed with only those
two goals open: setup +12.6 ps at SS, hold +4.02 ps at FF, clock pin slew
57.665 ps at TT, port register skew 29.7 ps, 0 router and DRC markers, LVS
and equivalence with the patched netlist passed, gate-level simulation of
all 12 runs passed, mutants 29 of 30 and 20 of 20 in control logic, coverage
99.7% and 99.5%. Every own check passed on the ECO's database and the
patched RTL. The frozen check passed with its exceptions, and the ECO's own
figures are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal, from the synthesized patch
     - Measured
   * - cells added
     - at most 3,480
     - 1,757
   * - cells moved
     - 0
     - 0
   * - cells removed
     - at most 2,972
     - 1,369
   * - nets rerouted
     - at most 5,730
     - 4,912

Two of release 1.0's margins moved the wrong way by under half a
picosecond, and both are open items of release 1.1: clock pin slew at TT
57.665 ps against 57.281 ps, on the same pin, and hold at FF +4.02 ps against
+4.41 ps, on the same path. The pin's leaf has the same wire as in release
1.0, but its coupling to ``_018526_``, a release 1.0 net that the router
moved beside it, rose from 0.009 fF to 0.131 fF (the sign-off extraction of
the first round's database). The hold path's capture clock, the tag macro's,
arrives 0.4 ps later for the same kind of reason. The router reroutes
release 1.0 nets near the changed ones, 4,912 nets in all for about 2,950
that the ECO changed. Holding release 1.0's wires as special wiring while
the changed nets route, and splicing the result back, was not tried.
