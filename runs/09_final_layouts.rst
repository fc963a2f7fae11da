09: Both levels to GDS and their whole sign-off
===============================================

With the header queue back at 32 entries, the lane shrank to 852.48 x
1,081.08 um, and both levels were rebuilt from synthesis to GDS in 3 min 47 s
(the layout tool on 6 threads). The lane's whole sign-off is OPEN on its mutant bar
alone. The top's first whole sign-off passed every layout, timing, power,
DRC and LVS check; what failed was the pending rows written before the
layout existed, 148 ports that meet a lane pin with no buffer, the reset
crossing into the lanes, and the mutant bar.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup slack, slow / typical / fast
     - +0.115 / +0.858 / +1.287 ns
     - +0.136 / +1.503 / +2.207 ns
   * - hold slack, worst
     - +0.070 ns (shift, fast)
     - +0.035 ns (fast)
   * - own registers' core_clk latency, skew
     - 1.049 ns, 0.145 ns
     - 2.267 ns, 0.192 ns
   * - clock-pin slew at typical
     - 50 ps
     - 58 ps
   * - router and KLayout DRC markers
     - 0, 0
     - 0, 0 (main deck)
   * - static IR drop
     - 0.05% (0.62 mV)
     - 0.06% (0.72 mV)
   * - power at the workload
     - 18.5 mW
     - 144.7 mW
   * - cells placed
     - 12,809
     - 44,012
   * - logic cells (all levels)
     - 8,998
     - 66,887
   * - die
     - 852.48 x 1,081.08 um
     - 3,505.44 x 1,969.38 um

The kit's extra DRC rules ran on one core each and had not finished the
top after 45 minutes, so the top runs the main deck alone, as a release of a
block of over 10,000 cells does. The IR drop is fed over every supply pin on
the top metal; the chip's real feed points are not known here, so the
figure shows the grid's own resistance only.

The top flow now buffers every switching port, also those that meet only a
lane pin, and the reset crossing into the lanes has an entry of its own.
