27: The metal-only stage on release 3.0's spares
===============================================

The metal-only ECO stage was written for release 2.0's spares, whose flops
had every input on a tie-low. On the new base a spare flop is already
clocked and stitched, its reset sits on a tie-high, the nand2 and o21ai
spares hold an input high, and each cluster has a drive-4 buffer. The stage
now rewires only a used flop's data and reset, judges each tied input
against its own tie level, and takes the buffer as its repeater before
inverting pairs. It was tried on a routed top of the new base (before the
tracker change, so the base missed setup by 0.436 ns elsewhere) with a
trial change that stands in the test cases: ``STATUS`` bit 11 as a sticky
flag set when a lane that was up goes down.

.. list-table::
   :header-rows: 1

   * - figure
     - reach 400 um
     - reach 300 um
   * - spares used, of 585 unused
     - 15
     - 17
   * - repeater stages
     - 0
     - 2 (``sg13g2_buf_4``)
   * - nets routed again
     - 37
     - 41
   * - setup, hold through the patch
     - +0.32, +0.35 ns
     - +0.40, +0.28 ns
   * - cells added, removed, resized, moved; antenna violations
     - 0; 0
     - 0; 0

The new flop took ``top_spare_c01_sdfrbpq_0``, which kept its clock leaf
and chain position. The own checks on the changed top passed but for flat
timing, which failed on the base's own paths (1,885 ends against 1,880 on
the base). Both bad inputs stop as they must::

   patch: 18002 inputs compared, 1 changed, 1 new registers, 65 registers gone
   FAIL: registers of the layout are gone from the new netlist: top_spare_c00_sdfrbpq_0, ...
   Error: metal_stage.tcl, 653 no unused repeater spare within 50.0 um of 658.6 1132.1 on the way
          from top_spare_c01_sdfrbpq_0_scan_q to top_spare_c00_a21oi_0

Not run: sign-off of the trial, its equivalence proof and its full bench
(``registers`` and ``rxclk_stop`` ran and pass), the stage that places new
cells, and the stage's inverting-repeater and tie-connection branches,
which the trial did not reach.
