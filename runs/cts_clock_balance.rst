Clock balance, port registers and gate-copy nets
================================================

The second full pass left three classes open that all trace back to the
tree stage. Its worst setup path launched from a gated register clocked at
403 ps and ended at a gate copy's enable whose clock arrived at 266 ps (SS,
extracted). Two of the launch branch's buffers were not the tree builder's
but ``repair_clock_nets``'s, which buffered ten clock nets longer than 50 um
after the tree was built::

   wire17119/Y (BUFx6f_ASAP7_75t_SL)   0.1451
   wire17120/Y (BUFx6f_ASAP7_75t_SL)   0.2509
   u_icache.u_return.g_lane[2].hit_q$_DFF_P_/CLK   0.4026
   ...
   load_slew17230/Y (BUFx4f_ASAP7_75t_SL)   delay 0.1513
   u_cq.g_slot[2].u_payload_gate.u_icg_20/CLK   0.2663 (capture, after one period)
   slack (VIOLATED)   -0.0341

The tree builder does not balance again after that, so those branches ran up
to 70 ps late. The same path also crossed 100 ps of wire on the enable net,
which fans out to the 71 copies of one slot's payload gate. Port registers
on leaves without a gate were clocked one gate delay before the mean
(``u_cq.cq_out_valid`` at 260 ps against 329 ps), and ``scan_en`` reached 61
gate SE pins from one BUFx24 across a queue slot, 338 ps of slew at SS.

Fixes, all in the tree stage (``flow/cts.tcl``, ``flow/port_clocks.tcl``):

* Clock nets are still buffered beyond 50 um after the tree, but only the
  buffers between a clock port and the root are kept. The ten inside the
  tree are taken out again.
* Each macro's clock buffer stands halfway between the macro and its leaf
  buffer, not beside the macro, which had put the long wire on the
  leaf's feed net.
* The 920 port registers of ``core_clk`` are found by tracing from the
  inputs and to the outputs. Each leaf whose port registers arrive more than
  12 ps before the mean gets a clock buffer of its own, in up to four rounds.
* Gate copies on one scan enable net share a BUFx4f for each 12 copies
  within 20 um, and copies on one enable net one for each 8.
* The repair after the tree keeps a setup margin of 20 ps, and the repair at
  global route 25 ps of setup and 10 ps of hold, for the step to routed wires.

.. code-block:: text

   clock gates: 571 scan enable buffers
   clock gates: 1383 enable buffers
   clock tree: 2 buffers ahead of the roots kept, 10 inside the tree removed
   port registers: 920 on core_clk
   port registers: mean 357.1 ps over 23040 registers, worst 52.1 ps from it, 16 leaves early
   port registers: mean 357.2 ps over 23040 registers, worst 22.1 ps from it, 6 leaves early
   port registers: mean 357.2 ps over 23040 registers, worst 18.7 ps from it, 0 leaves early

Two variants were taken to global route side by side, with and without the
enable buffers. Without them the global-route repair ended at -10.4 ps setup
and -27.0 ps hold (one endpoint, ``u_qfe.e0_u_q[42]``), with them at +2.0 ps
and -4.8 ps, so the enable buffers were kept.

.. list-table::
   :header-rows: 1

   * - Stage (placement or global-route estimates)
     - Second pass
     - This run
   * - tree: setup skew of ``core_clk`` (report_clock_skew)
     - 169.9 ps
     - 134.8 ps
   * - tree: hold skew of ``core_clk``
     - -214.4 ps
     - -148.7 ps
   * - tree: worst port register from the mean, SS
     - not read
     - 18.7 ps
   * - tree repair: setup SS, hold FF
     - -1.7 ps, +2.9 ps
     - +1.0 ps, +4.4 ps
   * - global route before repair: setup SS
     - -110.8 ps
     - -93.8 ps
   * - global route after repair: setup SS, hold FF
     - -9.0 ps, -3.5 ps
     - +2.0 ps, -4.8 ps
   * - area after global route
     - 23,296 um2 (routed)
     - 23,575 um2

The flow's clock-slew report at the tree stage, which also reads the tree's
own buffer inputs at the slow corner, now reads 141.8 ps at a macro buffer's
input (72.8 ps before), 234 pins over 60 ps against 200, all at the
cache banks' feed net and the root. Sign-off reads register and macro clock
pins only, at the typical corner, so the routed figure decides.

Routed, the third full pass (layout of commit 69ac8e3, final views from the
routed database, ``make signoff``) gave:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Second pass
     - Third pass
   * - setup, SS
     - -34.1 ps, 102 endpoints
     - -19.0 ps, 2 endpoints (``u_cq.head[18]`` to ``u_cq.head_entry[60]``)
   * - hold, FF
     - -1.2 ps, 3 endpoints
     - +0.9 ps
   * - signal slew, worst
     - 341.5 ps at FF, 59 pins over
     - 315.3 ps at FF, none over
   * - port register skew, SS
     - 68.8 ps, 20 of 962
     - 62.1 ps, 6 of 964
   * - port register skew, TT
     - 50.8 ps, 1 of 962
     - 46.9 ps, none over
   * - clock pin slew, TT
     - passes
     - 86.4 ps, 3 of 23,218
   * - clock skew (sign-off figure)
     - 130.4 ps
     - 94.1 ps

The worst port register is still ``u_cq.cq_out_valid``, 62.1 ps before the
mean at SS. It is the last flop of a scan chain and drives ``scan_out[5]``,
which is timed in functional mode too, and the tree stage's trace from the
ports leaves the scan ports out (920 registers against sign-off's 964), so it
was never moved. Three registers, the worst ``u_regs.frame_clear_req``, hang
on a branch net of the register tree, which the removed buffers had split;
the flow's own clock-slew report had shown them on placement estimates
(89.6 ps at SS for that register) without failing the stage. Both are handed
to the ECO stage, which counts the chains' last flops as port registers and
gives such registers a local buffer, but that stage has not finished on this
layout (see the ECO run record). The tree stage's trace should include the
scan ports in the next pass.
