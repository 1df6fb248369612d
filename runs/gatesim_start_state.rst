Netlist simulation from random starts
=====================================

The sign-off's netlist simulation runs every bench run on the synthesized and
the placed netlist from three random starts and from all ones. Its first run
on the placed database failed test=ring on both netlists, from every start,
while the bench passed on the RTL and both netlists were proved equal to the
RTL (equiv and rtl passed):

.. code-block:: text

   FAIL  gatesim      20 of 22 items passed, 257 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR ring_read_value
                at 1990.000 ns: register 048 reads 00000000, expected ea281a99 under mask ffffffff

Register 0x048 is the working base of table 6, which no run writes before
the first frame clear, so the design's reset value of zero is right. The
expected value changed with the start (ffffffff from all ones, ea281a99,
cd4184fe and f6d3b713 from the seeds), and the RTL run failed the same way
when given the same start. The bench's own copy of the descriptors was
cleared by its core reset task, which the power-on reset does not call, so
it kept the simulator's start fill. The bench now clears its model at
power-on as at every core reset.

Random starts on the RTL then showed a second fault. From some seeds a ring
slot that left the block at the first ring edge, before the ring reset had
acted, was taken by the bench's ring master as the answer to the first
read, and every later answer was one behind. The interface specification
defines no output before a reset has acted, so the ring master now takes the
block's slots only from the fourth ring edge of the power-on reset, while the
port checker still sees every slot.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - netlist simulation, synthesized and placed netlists
     - 20 of 22
     - 22 of 22
   * - RTL, 11 runs from zero, all ones and 8 random starts
     - 51 of 110
     - 110 of 110
   * - RTL, ring and reset runs, 32 further seeds
     - not run
     - 96 of 96

No RTL file changed, and the first full pass called for no other RTL
change. Both bench fixes are in commit ebf52f2. The RTL runs from random
starts were made with the bench's own Verilator build outside the sign-off
command.
