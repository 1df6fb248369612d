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
