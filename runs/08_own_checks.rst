08: Own checks on the first final layouts
=========================================

The project's own checks ran on the first routed layouts of both levels
(lane with the 48-entry queue). Figures come from parasitics extracted
again per corner with the platform's rules, capacitance scaled by 1.12 for
the slow corner and 0.88 for the fast one.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
     - result
   * - flat timing, func, slow setup
     - -0.033 ns (total -0.237 ns, 9 ends)
     - 0
     - fail
   * - flat timing, func, fast hold
     - +0.002 ns
     - 0
     - pass
   * - flat timing, shift
     - setup +1.190 ns, hold +0.002 ns
     - 0
     - pass
   * - core_clk insertion and skew, flat (21,694 sinks)
     - 2.313 ns, 0.468 ns
     - 5.1 ns, 0.6 ns
     - pass
   * - rxclk0 to rxclk3, reg_clk insertion and skew
     - 0.846 / 0.198 ns, 0.510 / 0.023 ns
     - 2.7 ns, 0.5 ns
     - pass
   * - Gray buses, worst datapath and spread (all eight)
     - 0.445 ns, 0.060 ns
     - 4.0 ns, 1.0 ns
     - pass
   * - TopMetal2 spacing, closest wide pair
     - 15.0 um
     - 5 um
     - pass
   * - scan shift, every chain its exact length
     - 1,818 / 1,818 / 1,818 / 1,816 / 138 at the top, 686 / 2,872 a lane
     - 
     - pass
   * - no unknown control output after reset
     - four egress flags unknown at the top
     - none
     - fail

The nine failing ends run from the scan_en pin to the test enables of the
clock gates in one lane's header queue, a path that the lane's own budget
for scan_en does not leave room for at the top. It stands in
signoff/pending. The unknown egress flags came from the FIFO's output
register loading the flags of an entry never written while egress_valid
was low; the register now clears them while the FIFO is empty, and the
four-state check passes.
