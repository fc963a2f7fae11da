06: Lane to GDS and its first whole sign-off
============================================

The lane was taken from placement through the clock trees, routing, fill
and the GDS merge, and the views were written one corner per session. The
whole sign-off of the lane took about 16 minutes. Its layout checks pass:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow / typical / fast
     - +0.078 / +0.807 / +1.232 ns
   * - hold slack, worst (shift, fast)
     - +0.059 ns
   * - core_clk mean insertion, slow / fast
     - 1.090 / 0.461 ns
   * - rxclk mean insertion, slow / fast
     - 0.786 / 0.351 ns
   * - clock skew, clock-pin slew
     - 0.112 ns, 54 ps
   * - router and KLayout DRC markers
     - 0 and 0
   * - antenna violations, LVS opens and shorts
     - 0, 0 and 0
   * - cells placed, utilization
     - 15,097, 53.7%
   * - die
     - 852.48 x 1,205.82 um

The verdict was FAIL on items outside the layout. The bench could not
build because the lane's configuration lacked the table SRAM's model, two
crossing entries named nothing, and every pending row written before the
layout existed now fails as "nothing fails under the pending row". The
configuration has been corrected. A sign-off run with the corrected
configuration has not been made yet.

The slow-corner setup margin is small on one path family: scan_en and
test_mode are bounded into the receive flops by the 4.0 ns crossing limit,
and the input delay leaves about 0.7 ns for a tree of 688 flops. Earlier
netlists of the same day missed it by up to 0.163 ns.
