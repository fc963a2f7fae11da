10: Final layouts, hold ECO and whole sign-off
==============================================

Between run 09 and this run the top gained a buffer at every switching
port, with the lanes raised 37.8 um so that three rows below them hold the
PHY pins' buffers, a second hold repair behind those buffers, and a hold ECO
stage on the routed database. The predictor now closes a packet's range at
a queued start or end cell, and the bench catches 26 of 30 mutants at both
levels.

The first route after the port buffers stopped in global routing, on
congestion too high to route.
The PHY pins enter on the south edge inside the lanes' outlines, so the new
buffers had no rows near their pins and were pulled into the 20 um
channels. With rows under the lanes the top routed with 0 violations.
Sign-off then read hold short on two lane scan inputs::

   fail hold/func/fast_1p32V_m40C: -0.011184 ns (at least 0),
        scan_in[5] to u_lane0/scan_in[0]; 2 of 22887 endpoints miss

The flow's own extraction passed those paths. The ECO stage extracts the
routed top, puts a delay cell in front of each fast-corner hold end below
0.03 ns (two cells here) and routes only the touched nets, after which
sign-off's slack check passes.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, slow / typical / fast
     - +0.115 / +0.858 / +1.287 ns
     - +0.112 / +1.465 / +2.177 ns
   * - hold slack, fast
     - +0.070 ns
     - +0.060 ns
   * - DRC markers, router violations, LVS
     - 0, 0, clean
     - 0 (main deck), 0, clean
   * - static IR drop
     - 0.05%
     - 0.73% (8.8 mV)
   * - mutants caught, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 17 of 20
   * - die
     - 852.48 x 1,081.08 um
     - 3,533.16 x 1,958.04 um

.. list-table:: Own checks on the same layouts
   :header-rows: 1

   * - check
     - figure
     - limit
     - result
   * - flat setup, func, slow
     - -0.069 ns (3 ends, at u_core.u_tracker.release_flag)
     - 0
     - fail
   * - flat hold, fast
     - +0.033 ns
     - 0
     - pass
   * - core_clk insertion and skew, flat, slow / fast
     - 2.345 / 0.468 ns, 1.061 / 0.200 ns
     - 5.1 ns, 0.6 ns
     - pass
   * - rxclkN insertion and skew, slow
     - 1.021 ns, 0.278 ns
     - 2.7 ns, 0.5 ns
     - pass
   * - Gray buses, worst datapath and spread
     - 0.512 ns, 0.140 ns (read pointers, slow)
     - 4.0 ns, 1.0 ns
     - pass
   * - TopMetal2, scan shift, unknown outputs
     - 15.0 um closest, every chain exact, none unknown
     - 
     - pass

The flat miss sits on a path that the top's own sign-off times at +0.112 ns
or better. A second flat run on the sign-off's own netlists and parasitics
gave the same -0.069 ns, so the extraction is not the cause. The path runs
from a flop on clock tap 2 to one on tap 1, and in the flat view tap 2's
leaf is 0.37 ns later than tap 1's, where the top alone, with the lanes as
Liberty pins, sees a smaller difference. It stands in signoff/pending.

An excerpt of the Gray bus report (all eight buses, both corners)::

   bus              corner worst bit  datapath (ns)  spread (ns)  result
   u_lane0 write    slow          8          0.400        0.030  PASS
   u_lane0 write    fast          9          0.170        0.010  PASS
   u_lane0 read     slow          7          0.512        0.140  PASS
   u_lane0 read     fast          7          0.202        0.046  PASS

The other three lanes read the same to the picosecond, since they are
copies with the same surroundings.
