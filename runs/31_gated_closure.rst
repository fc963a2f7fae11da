31: Both levels gated, closure and the faults it found
======================================================

The gated RTL of both levels (Lowick-FRX specification, Clock gating) went
through the layout flow four times before the release run. Each run was
judged at the clock tree and by sign-off's slack, clocks and power checks on
its routed layout, each with an output folder of its own.

.. list-table:: Runs of the gated RTL
   :header-rows: 1

   * - run
     - what changed
     - result
   * - a
     - tracker, egress, reorder, core and lane gates, no gate on the
       counters or the register file
     - top's own 40.21 mW, lane 14.41 mW; sign-off setup +0.186 ns, hold
       +0.056 ns
   * - b
     - the counter, status port and configuration gates, and three gates
       in the register file on ``reg_clk``
     - ``reg_clk`` skew 0.586 ns against 0.5 at the clock tree stage
   * - c
     - the register file's three gates taken out
     - ``reg_clk`` skew 0.007 ns at the tree stage; sign-off setup +0.127
       ns, hold +0.056 ns, clock and electrical checks pass; sign-off's
       bench fails 8 of 20 runs
   * - d
     - the free map's and abort stages' gates open in reset, the FIFO's
       entries as registers of their own
     - sign-off's bench 20 of 20, mutants 26 of 30 and 17 of 20; own
       checks pass, flat func setup +0.068 ns and hold +0.058 ns,
       ``core_clk`` 2.620 to 3.020 ns, skew 0.401 ns

In run a the SRAMs' own power fell from 1.10 to 0.02 mW. The reorder buffer
SRAMs' write data pins had followed the egress's store data register,
which loaded the merged beat in every cycle, and now holds between stores.
The workload stores no cell, since every cell reaches the egress in order.

The register file's gates sat on ``reg_clk``, whose tree is built from its
pin with no taps to balance a gated branch against, so their flops came
0.59 ns after the rest. At 40 MHz the 69 flops save about 0.1 mW, and the
gates were taken out rather than given a balancing stage of their own.

Sign-off's bench runs in a two-state simulator from random start values,
where a reset that starts low has no falling edge and a flop with an
asynchronous reset clears only at a clock edge. The reorder's free map, a
reset flop behind a gate that stayed shut in reset, kept its random value,
and stored cells were lost in 8 of the 20 runs. The project's own bench had
passed, since it starts from unknown values that the reset clears. Every
gate in front of reset flops now also opens in reset.

The mutant check then caught 25 of 30 with no proof tried, because the
FIFO's entries were one array written under 16 gated clocks, which stays a
memory that the prover cannot model. With each entry a register of its own
the prover ran again, and run d passed. The survivors of release 3.1's
draw are listed in the README with the test or the argument for each.
