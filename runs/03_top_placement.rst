03: First top placement
=======================

The top was placed on the real netlist with the lanes as macros. The grid
passed check_power_grid for VDD and VSS once TopMetal1 pairs were drawn in
every Row 1 gap and lane channel and the SRAMs' Metal5 stripes were run out
to them. Setup did not close::

   u_core.u_merge.slot_k[2] -> u_core.u_predictor.all_due   -0.43 ns
   u_core.u_egress.u_fifo.count[4] -> ...                    -0.22 ns
   u_lane3/test_mode -> ...                                  -0.07 ns

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 3,505.44 x 1,973.16 um (1.78:1)
   * - utilization as the specification defines it, start and placed
     - 49.9%, 51.5%
   * - utilization as sign-off counts it (lanes as macros)
     - 78%
   * - setup WNS / TNS after stitching and legalizing
     - -0.433 ns / -0.754 ns
   * - scan chains
     - 4 x 1,804 flops (core_clk), 137 flops (reg_clk)

The worst path multiplied the slot distance by 18 and compared it with the
budget in the cycle after the slot counter changed. The predictor now
registers the distance first and compares in the next cycle, which adds one
cycle to each lookup and changes no decision. The outline is 1.78:1 and not
2:1, because the top's cells take about 0.74 mm2 against the 0.27 mm2 planned,
and the width is fixed by the lane row. The FIFO count path was not changed
and is to be read again after the clock tree.
