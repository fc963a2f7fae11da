02: First lane placement
========================

The lane was placed at full size from the depth-32 netlist. Its outline
follows the counted cell area, scan flops included, at 52% utilization:
852.48 x 1,088.64 um, one SRAM wide plus the 140 um PHY corridor.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization at the start (after the scan swap)
     - 51.8%
   * - utilization after placement
     - 53.0%
   * - cells placed
     - 13,901
   * - setup WNS after global placement
     - +0.307 ns
   * - setup WNS after stitching and legalizing
     - +0.288 ns
   * - scan chains
     - 686 flops (rxclk), 2,289 flops (core_clk)

The placer's estimate said the design will route. The worst spot, at the
west edge beside the upper SRAM, asked for 119% of its capacity, and 1% of
the die was over 100%. The floorplan check passed every item, and failed as
intended on its planted bad case. Hold was not timed.
