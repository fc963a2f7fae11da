Lowick-FRX integration notes
============================

``frx_top`` is a hard block of about 3,570 x 1,785 um in IHP SG13G2. It holds
four copies of the hardened lane partition ``frx_lane`` (``u_lane0`` to
``u_lane3``), takes one PHY lane per switch plane on its south edge, sends one
128-bit egress stream from its north edge and is configured through a
register port on its west edge. Its ports and registers are given in the
Lowick-FRX interface description, and its behaviour, floorplan and budgets in
the Lowick-FRX specification.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - view
     - covers
   * - GDS
     - ``frx_top`` with the four lanes merged in
   * - netlists
     - ``frx_top`` and ``frx_lane`` as routed, with the scan chains stitched
   * - constraints
     - ``frx_top`` in ``func`` and in ``shift``
   * - abstract LEF
     - ``frx_lane``
   * - Liberty
     - ``frx_lane``, at the slow (1.08 V, 125 C) and fast corners
   * - SPEF
     - each level, at the slow and fast corners
   * - Gray skew report
     - datapath delay and bit spread of each of the eight Gray pointer buses,
       at both corners

Clocks and resets
-----------------

The clocks are asynchronous to one another.

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - from
     - enters
   * - ``rxclk0`` to ``rxclk3``
     - 125 MHz +/-100 ppm
     - PHY N
     - south edge, at lane N
   * - ``core_clk``
     - 137.5 MHz
     - chip clock generator
     - northeast corner
   * - ``reg_clk``
     - 40 MHz
     - host bridge
     - west edge

Each reset is asserted asynchronously and released through a synchronizer
inside the block, so you can release it at any point of its clock. Each reset
can be applied alone, and the block recovers as the specification's Resets
table describes. A reset must be held low for at least its minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_rx0_n`` to ``rst_rx3_n``
     - 4 ``rxclkN`` cycles (32 ns)
   * - ``rst_core_n``
     - 4 ``reg_clk`` cycles (100 ns)
   * - ``rst_reg_n``
     - 4 ``reg_clk`` cycles (100 ns)

While ``test_mode`` is 1 the synchronizers are bypassed and each domain
follows its reset pin directly.

Port budgets
------------

The constraints assume a ``sg13g2_buf_4`` driving each input and a load of
30 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
     - timed from
   * - ``rxN_data``, ``rxN_k``
     - ``rxclkN``
     - 0 to 3.2
     -
     - ``rxclkN`` at the block's pin
   * - ``egress_ready``, ``egress_*`` outputs
     - ``core_clk``
     - 0 to 3.6
     - 0 to 3.6
     - mean ``core_clk`` arrival at the block's registers
   * - ``reg_*``
     - ``reg_clk``
     - 0 to 10
     - 0 to 10
     - mean ``reg_clk`` arrival at the block's registers
   * - ``scan_*``, ``test_mode`` in ``shift``
     - the chain's clock at 25 MHz
     - 0 to 10
     - 0 to 10
     - mean clock arrival at the block's registers

The PHY must abut the block and launch its data on the clock it drives into
``rxclkN``, because the inputs are timed against that clock at the pin. For
the egress and register ports the budgets count from the mean clock arrival
at the block's port registers. Balance the chip registers on these
interfaces to the block's clock insertion, which you can read from the
netlist and SPEF.

Scan
----

The block has 13 scan chains, one for each clock domain of each level, on
``scan_in[12:0]`` and ``scan_out[12:0]`` as the interface description lists
them. Connect each pair to the chip's test controller. The chain lengths are
fixed at stitching and can be read from the netlist.

.. list-table::
   :header-rows: 1

   * - use
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - as above
   * - shift
     - 1
     - 1
     - all clocks at 25 MHz

Note that ``rxclk0`` to ``rxclk3`` must also run at 25 MHz in shift, so the
chip must be able to replace the recovered PHY clocks with its test clock.
Hold all reset pins high while shifting, because with ``test_mode`` at 1 a
low reset pin clears its domain at once. With ``test_mode`` at 1 and
``scan_en`` at 0 the clock gates stay open and the resets still follow their
pins.

Power
-----

The block has two supply nets, ``VDD`` (1.2 V) and ``VSS``. Its supply pins
are the horizontal TopMetal2 straps that cross the whole block from the west
edge to the east edge. Connect the chip's grid to them at both edges. Route no
chip wiring across the block, because its TopMetal2 carries the block's grid
and every layer below it is in use.

The 3% static drop limit is used up inside the block, 1.5% in each lane and
1.5% in the top, counted from the TopMetal2 pins. The drop of the chip
grid to those pins comes on top of it. Where a chip TopMetal2 line wider than
5 um runs beside one of the block's straps for more than 50 um, keep the two
at least 5 um apart.

Floorplan
---------

The outline is about 3,570 x 1,785 um and is fixed at RTL freeze. The lanes
stand in a row along the south edge, lane 0 at the west end, so each PHY
should sit below its lane.

.. list-table:: Pin sides
   :header-rows: 1

   * - edge
     - ports
   * - south, at lane N
     - ``rxN_data``, ``rxN_k``, ``rxclkN``, ``rst_rxN_n``
   * - north, over the northeast corner
     - ``egress_*``
   * - northeast corner
     - ``core_clk``, ``rst_core_n``
   * - west, above lane 0
     - ``reg_*``, ``reg_clk``, ``rst_reg_n``, ``scan_*``, ``test_mode``

``core_clk`` enters at the northeast corner, next to the egress stage, so
bring the chip clock to that corner.

Open items
----------

The release notes in the README list what is not yet signed off.
