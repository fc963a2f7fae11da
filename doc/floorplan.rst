Floorplan
---------

The block is about 3,570 x 1,785 um. The four lane partitions stand in a row
along the south edge, lane 0 at the west end, each below the PHY that feeds
it. The top level's logic and its nine SRAMs fill the 645 um above the lanes.
Egress leaves on the north edge over the northeast corner, where ``core_clk``
also enters, and the register port is on the west edge.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - size (um)
     - how it follows
   * - lane partition
     - 870 x 1,140
     - width from one 256x32 macro (702.83 um), the PHY corridor (about
       140 um) and the core margins, height from the planned lane area of
       0.99 mm2 (Budgets)
   * - row of lanes
     - 3,570 x 1,140
     - four lanes and three channels of 30 um
   * - top region
     - 3,570 x 645
     - logic band, two SRAM rows and the channel between them
   * - block
     - 3,570 x 1,785
     - about 2:1, 6.37 mm2

The plain channels between lanes are at most 30 um wide. The outline is an
estimate until trial synthesis gives the cell area, and the die size follows
at RTL freeze.

SRAM macros
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (mm2)
     - placed
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 0.0963
     - two in each lane, eight in the top's reorder buffer
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 419.95 x 136.97
     - 0.0575
     - one, the slot pointer table

The sizes are those of the kit's LEF. In orientation N both ports have their
pins on the south edge of the macro, and in FS on the north edge.

All SRAMs are placed in orientation N or FS. The supply pins of these macros
are vertical Metal4 bars, and the grid joins them with horizontal Metal5
stripes. A rotation by 90 degrees would turn the pins parallel to the stripes,
so rotated orientations are not used. S and FN are not used either, because
they reverse the bit order along the pin edge, and two macros that face each
other across a channel could then not share a column of port registers bit
for bit.

Lane placement
~~~~~~~~~~~~~~

.. image:: images/frx_lane.png
   :width: 640
   :alt: Outline of the lane with its two buffer SRAMs and port sides

The picture shows the lane's final layout (run 38), drawn like the top's in
the README, with the pins of each port group as a coloured bar outside the
die.

Both buffer SRAMs stand against the lane's west side and face each other
across a band. The even SRAM is placed at the south edge in orientation FS,
with its pins north, and the odd SRAM in orientation N with its bottom at
365.32 um, with its pins south. The band between their halos holds 54 rows
(151.20 to 355.32 um, 204 um). It contains both SRAMs' port registers, their
read capture flops and the receive logic, which lies beside the PHY pins.
The PHY pins (``rx_data``, ``rx_k``, ``rxclk`` and ``rst_rx_n``) enter on the
south edge east of the SRAMs, so their wires cross no macro. The core side
lies north of the odd SRAM, and all other core-side pins, ``core_clk`` among
them, are on the north edge, facing the top's logic band.

The odd SRAM's place follows from the west-edge test pins. A macro beside a
pin leaves its wire only the 10 um halo to turn in, so the odd SRAM stands
between ``scan_in`` (y = 347.66 and 348.50 um) and ``scan_out`` (y = 538.34
and 543.38 um). Its lower halo edge lies on a row edge 6.8 um above
``scan_in``, and its upper halo edge at 512.29 um, 26 um below ``scan_out``.
Both SRAMs stand as far east as the PHY pins allow: their east edge is at
717.95 um and the first PHY pin at 717.98 um. The 10.3 um slot west of them
holds no cell, but carries wires, among them the band's ``scan_en`` wire.

Nothing crosses a macro north to south, so a net between the band and the
core north of the odd SRAM passes either the slot or the strip east of the
odd SRAM (about 130 um of rows). The counts after the clock tree are below
the 70% that the floorplan aims for (run 37).

.. list-table::
   :header-rows: 1

   * - exit
     - tracks
     - nets after the tree
   * - strip east of the odd SRAM (Metal2, Metal4)
     - about 481
     - 222 (46%)
   * - the band's east end (Metal3, Metal5)
     - about 842
     - 365 (43%)

Every ``B_DOUT`` bit is captured at its pin. Its loads stand in a column
above or below the pin, one flop a row in the rows nearest the halo, the
farthest D pin 46.4 um from its pin. Each bit feeds the eight capture
groups of the cell stage, and the even SRAM's bits 0 to 23 also feed the
header prefetch. The kit's fanout limit of 8 leaves those 24 bits with one
``sg13g2_buf_2`` for two capture group flops, and the header prefetch flop
stays on the pin. The own read capture check measures this on the final
layout (Lowick-FRX checks guide, section "Read capture").

Three parts of the clock and scan trees follow from the capture columns.
Each capture group's 64 flops lie along both pin rows, so its gated subtree
is deeper than any other, and balanced with the rest it made the whole
``core_clk`` tree 0.3 ns later. The eight capture gates are therefore built
on their own and hang from the root buffer's output through one buffer, and
their flops arrive about 0.1 ns after the latest other ``core_clk`` flop.
The even SRAM's ``B_CLK`` is driven by a buffer of its own beside the pin,
fed from one level above its leaf, so that it comes at about the leaf's
time; fed from two levels it came 0.2 ns early and was the earliest
``core_clk`` sink of the block. The odd SRAM's ``B_CLK`` stays on its leaf. The ``scan_en`` stage budget into
``rxclk`` leaves about 0.7 ns from the pin, so the receive flops get
``scan_en`` trees of their own: the band's from a root at the north end of
the west slot, whose wire runs down the slot to the band, the rest from a
root at the pin, each with two levels of inverters below it that keep their
drive of 16 and 8. The core flops, the read capture roots and the spare
flops hang from a third root at the pin, so the pin drives only the three
roots.

Top-level placement
~~~~~~~~~~~~~~~~~~~

.. list-table:: Top region, south to north
   :header-rows: 1

   * - band
     - height (um)
     - contents
   * - logic band
     - about 250
     - merge, sequence tracker, predictor, reorder control, the registers at
       the west end beside the register port, and the pointer table SRAM at
       the east end
   * - Row 1
     - 137
     - bank 0 of the reorder buffer, four macros in FS, pins north
   * - channel
     - 70
     - port registers of both banks and the read capture flops
   * - Row 2
     - 137
     - bank 1, four macros in N, pins south
   * - clearance
     - about 50
     - macro halos and the space between Row 2 and the north edge

Rows 1 and 2 span x = 0 to about 2,900 um, which is four macros of 702.83 um
and three gaps of about 30 um. The macros of the two rows stand at the same x
positions, so the gaps line up. The northeast corner, about 670 x 395 um above
the band, is free of SRAMs. It holds the egress FIFO, the output register and
the egress pins, and ``core_clk`` enters there. Read data from both banks runs
east along the channel to it.

The merge writes the reorder buffer from the band, so its write bus (128 data
bits with address and enables) must cross Row 1 to reach the channel. The
macros block Metal1 to Metal4 and carry the Metal5 power stripes, so the bus
crosses on TopMetal1, the only vertical layer left over them. For this reason
TopMetal1 carries no power over the Row 1 macros, only in the gaps between
them.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - power
   * - ``frx_lane``
     - Metal1 to Metal5
     - Metal1 rails, Metal5 over the SRAMs, TopMetal1 straps and pins
   * - ``frx_top``
     - Metal1 to TopMetal1
     - Metal1 rails, Metal5 over the SRAMs, TopMetal1 straps, TopMetal2
       straps and pins

The top routes no signal over a lane. It reaches the lane's pins on the
north edge from the band, and the test pins on the west edge through the
channel west of each lane. Lane 0 therefore needs a channel of its own along
the block's west edge, which the lane width from trial synthesis must leave
room for.

Clocks
------

``core_clk`` enters at the northeast corner, far from the lane read sides and
from most of the SRAMs. A balanced trunk of sized buffers on TopMetal1 and
Metal5 carries it west along the band and the channel to taps for the egress
stage, the SRAM clock pins of both rows and of the pointer table, the band's
logic and the four lane ``core_clk`` pins on the lane north edges. Below its pin
each lane has its own tree. The four lanes are copies, so their
internal insertion is the same, and the top tree reaches each lane pin earlier
than the top's sinks by that amount. Skew is therefore balanced flat, across
the top and all four partitions together.

Each ``rxclkN`` enters lane N on the south edge in the PHY corridor and drives
only that lane's receive side and the write ports of its SRAMs. ``reg_clk``
enters on the west edge and drives only the register block at the band's
west end.

.. list-table:: Clock tree targets
   :header-rows: 1

   * - clock
     - insertion limit (ns)
     - skew limit (ns)
     - planned insertion (ns)
     - planned skew (ns)
   * - ``core_clk``, top and all four lanes
     - 5.1
     - 0.6
     - 3.5 to 4
     - within 0.6, measured flat
   * - ``rxclkN``, within lane N
     - 2.7
     - 0.5
     - under 1.5
     - under 0.3
   * - ``reg_clk``
     - 2.7
     - 0.5
     - under 1.5
     - under 0.3

The read data of these SRAMs arrives 5.2 to 5.5 ns after the clock pin at the
slow corner, which leaves little of the ``core_clk`` period (Budgets). Each
SRAM clock pin is therefore balanced to the flops that capture its read data,
so that skew takes nothing from that path. The egress and register port
registers are kept near the mean insertion of their clock, because their port
budgets count from it.

Budgets
-------

Clock periods
~~~~~~~~~~~~~

Setup uncertainty is 3% of each period, and hold uncertainty is 0.05 ns for
all clocks. The receive clocks are timed at their fastest, 125 MHz plus
100 ppm. In ``shift`` all clocks run at 25 MHz. ``core_clk`` is timed at
150 MHz. At 137.5 MHz every ``core_clk`` setup check gains about 0.59 ns
(0.606 ns of period less 0.018 ns of uncertainty), and hold does not depend
on the period, so the budgets below give both clocks where they differ.

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period (ns)
     - setup uncertainty (ns)
   * - ``core_clk``
     - 150 MHz
     - 6.6667
     - 0.200
   * - ``core_clk`` of a 137.5 MHz chip
     - 137.5 MHz
     - 7.2727
     - 0.218
   * - ``rxclkN``
     - 125.0125 MHz
     - 7.9992
     - 0.240
   * - ``reg_clk``
     - 40 MHz
     - 25
     - 0.75
   * - all clocks in ``shift``
     - 25 MHz
     - 40
     - 1.2

Paths inside one cycle
~~~~~~~~~~~~~~~~~~~~~~

**SRAM read.** Of all ``core_clk`` paths, the SRAM read leaves the least
time.

.. list-table:: SRAM read to capture flop, slow corner
   :header-rows: 1

   * - item
     - at 150 MHz (ns)
     - at 137.5 MHz (ns)
   * - ``core_clk`` period
     - 6.67
     - 7.27
   * - setup uncertainty
     - -0.20
     - -0.22
   * - clock to read data
     - -5.2 to -5.5
     - -5.2 to -5.5
   * - capture flop setup
     - about -0.25
     - about -0.25
   * - left for wire
     - about 0.7 to 1.0
     - about 1.3 to 1.6

Sign-off's 5% late derate on the macro's delay takes about 0.28 ns more.
Each read capture flop is therefore placed within 100 um of its SRAM
pins, with no logic in front of it.

**Sequence tracker loop.** The lookup of a source's entry, the compare with
*E*, the decision and the table write close in one cycle. The period less
uncertainty, clock to output and setup leaves about 5.7 ns at 150 MHz
(6.3 ns at 137.5 MHz). About 4 ns of logic is planned, which keeps about
1.7 ns (2 ns) for the wires across the 32-entry table, the derate and local
skew.

**Lane to top.** All lane-to-top signals are registered at both ends, so a
path holds only wire and buffers. The farthest pair, the pins of lane 0 or
lane 3 and the middle of the band, are about 1,350 um apart east to west and
150 um north to south, so up to 1,500 um of wire must fit in one cycle. With
the whole 0.6 ns ``core_clk`` skew taken against it, about 5.1 ns remain for
that wire at 150 MHz (5.7 ns at 137.5 MHz). The lookup port takes three
cycles and is registered at both ends, so no path runs through a lane.

The lane's own constraints split each lane-to-top cycle at the lane pin, so
that wire must fit in the top's share. The top takes 60% of the ``core_clk``
period outside the lane, from its register to an input pin and from an output
pin to its register, and the lane keeps 40% between the pin and its own
register. The lane's scan ports in ``func`` take a quarter of their chain
clock's period outside.

.. list-table:: Lane pin budgets in ``func``
   :header-rows: 1

   * - ports
     - share of the period
     - at 150 MHz
     - at 137.5 MHz
   * - core-side inputs and outputs, outside the lane
     - 60%
     - 4.00 ns
     - 4.36 ns
   * - core-side inputs and outputs, inside the lane
     - 40%
     - 2.67 ns
     - 2.91 ns
   * - ``scan_in[1]``, ``scan_out[1]``, ``scan_en``, ``test_mode``, outside
     - 25% of ``core_clk``
     - 1.67 ns
     - 1.82 ns
   * - ``scan_in[0]``, ``scan_out[0]``, outside
     - 25% of ``rxclk``
     - 2.00 ns
     - 2.00 ns

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - delay outside (ns)
     - timed from
     - left inside
   * - ``rxN_data``, ``rxN_k``
     - 0 to 3.2 after ``rxclkN``
     - ``rxclkN`` at the pin
     - 4.56 ns plus the rx insertion for setup, and at least the insertion
       plus 0.05 ns of delay for hold
   * - ``egress_*`` outputs
     - 0 to 3.6
     - mean ``core_clk`` arrival
     - 2.87 ns for clock to output and the pin wire (3.45 ns at 137.5 MHz)
   * - ``egress_ready``
     - 0 to 3.6
     - mean ``core_clk`` arrival
     - about 2.8 ns to the output register enables (3.4 ns at 137.5 MHz)
   * - ``reg_*``
     - 0 to 10
     - mean ``reg_clk`` arrival
     - 14.25 ns
   * - ``scan_*``, ``test_mode`` in ``func``
     - a quarter of the chain clock's period: 1.67 (1.82 at 137.5 MHz) for
       ``core_clk``, 2.0 for ``rxclkN``, 6.25 for ``reg_clk``
     - mean arrival of the chain's clock
     - the rest of the period
   * - ``scan_*``, ``test_mode`` in ``shift``
     - 0 to 10, a quarter of the period
     - mean arrival of the chain's clock
     - about 28.8 ns

The PHY abuts the block and launches its data on the same clock that enters
here, so its inputs are timed against ``rxclkN`` at the pin and not against
the mean clock arrival inside. The lane's rx insertion then delays capture
against the data. That helps setup, but because the minimum input delay is 0,
each of the 36 inputs of a lane (32 data bits and 4 K flags) needs hold
buffers of about the insertion, under 1.5 ns as planned.

The egress outputs come straight from registers beside the pins in the
northeast corner. The output register loads whenever ``egress_valid`` is low
or ``egress_ready`` is high, straight from the pin, so ``egress_ready`` must
reach the enables of all 137 output register bits and the FIFO read within
about 2.8 ns at 150 MHz (3.4 ns at 137.5 MHz). The register port is registered at the band's west end, beside
its pins.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

The eight Gray pointer buses (the write and the read pointer of each lane, 10
bits each) cross between ``rxclkN`` and ``core_clk``. Each bit's datapath is
limited to 4.0 ns and the spread of arrival between the bits of one bus to
1.0 ns, at both corners. A pointer register changes by at most one count per
cycle of its clock, at least 6.67 ns apart, so with both limits met the
synchronizer samples either the old count or the new one. The launch flop
and the first synchronizer stage of each bit are placed within 50 um of each
other to keep both figures small.

Rates and buffering
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - how it follows
   * - slot time
     - 128 ns, 19.2 ``core_clk`` cycles (17.6 at 137.5 MHz)
     - 16 words of 8 ns
   * - cells offered at full load
     - 15.98 Gb/s
     - four lanes of 3.996 Gb/s
   * - egress capacity
     - 19.2 Gb/s (17.6 Gb/s at 137.5 MHz)
     - 128 bits per ``core_clk`` cycle
   * - spare egress cycles
     - 3.2 per slot time (1.6 at 137.5 MHz)
     - the slot time less four cells of four beats
   * - lane buffer
     - 512 words, 32 slots, 4.1 us
     - 512 words of 8 ns
   * - plane skew
     - 1.5 us, 188 words
     - 1.5 us in words of 8 ns
   * - lockstep timeout
     - 275 ``core_clk`` cycles, 1.83 us and 229 words (2.00 us and 250 words
       at 137.5 MHz)
     - the skew with 0.33 us of margin (0.5 us)
   * - discard threshold
     - 496 words, 31 slots
     - one slot short of the buffer
   * - predictor slot time
     - 20 cycles
     - no less than the slot time at either clock

A lane in lockstep holds at most about 250 words and the slot being read
(229 words at 150 MHz, where the timeout is shorter).
While a lane up to 1.6 us behind rejoins at slot 0 (Lockstep merge), the
leading lane holds more: 411 words with the lanes 1.5 us apart and the
rejoining lane 1.56 us behind, still below the 496-word discard threshold.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The planned cell counts and areas below are estimates. Trial synthesis
replaces them, and the utilization is measured at floorplan on the
scan-replaced netlist by the floorplan check script. The SRAM areas are those
of the kit's LEF. The top counts its cells and SRAMs over its core less the
lane outlines. Sign-off counts the lanes as macros of the top, so for the
same layout it reads about 80%.

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - measured
   * - lane scan flops
     - about 2,900 at 63.5 um2, 0.184 mm2
     - 2,952 (run 21)
   * - other lane cells
     - about 12,000 at 11 to 12 um2, 0.13 to 0.14 mm2
     - 6,597 synthesized (run 21)
   * - lane cells in total
     - about 15,000
     - 9,549 synthesized, 13,214 placed with the spares (run 21)
   * - lane SRAMs
     - 2 x 256x32, 0.193 mm2
     - from the kit's LEF
   * - lane utilization
     - 52% of 0.99 mm2
     - 51.9% of 0.905 mm2 at the start (run 21)
   * - top cells
     - about 16,000, about 0.27 mm2
     - 32,768 synthesized, 45,850 placed with the spares (run 21)
   * - top SRAMs
     - 8 x 256x32 and 1 x 256x16, 0.828 mm2
     - from the kit's LEF
   * - top utilization
     - 50% of about 2.2 mm2
     - 49.8% at the start (run 21)
   * - top utilization as sign-off counts it
     - about 80%
     - 78.2% as placed (run 21)

From release 2.0 both dies are fixed at release 1.1's outlines in the flow
settings, so that the pins and outlines stay where chip integration placed
them, and the starting utilization follows from the netlist.

The top's 2.2 mm2 is the 6.37 mm2 block less the four lane outlines
(3.97 mm2), the channels and the core margin. At 50% its cells and SRAMs take
about 1.1 mm2, and sign-off's figure follows as (3.97 + 1.1) / 6.37.

``HEADER_QUEUE_DEPTH`` moves the lane's size most. An entry holds 31 bits and
a valid flag, about 0.002 mm2 of scan flops with its lookup compare, so the
planned 32 entries take about 1,000 of the lane's 2,900 flops. Depths of 16 to
48 are accepted once trial synthesis gives the area, and every 16 entries move
the lane utilization by about 3.5 points. Throughput does not depend on the
depth, because the queue only looks ahead for the predictor and a full queue
delays prefetch, not data.

Power
-----

Both levels share the nets ``VDD`` (1.2 V) and ``VSS``. Each SRAM's
``VDD!`` and ``VDDARRAY!`` pins are joined to ``VDD`` and its ``VSS!`` pins to
``VSS``.

In a lane the grid has Metal1 rails along the cell rows, TopMetal1 straps
running north to south across the whole lane, and Metal5 stripes over both
SRAMs that join their Metal4 supply pins and meet the TopMetal1 straps above.
The TopMetal1 straps are the lane's supply pins.

The top level's grid has these parts:

* Metal1 rails in the band, the channel and the northeast corner.
* TopMetal1 straps, north to south, over the band, the channel, the northeast
  corner and the gaps between the Row 1 macros, which line up with those of
  Row 2. No TopMetal1 strap crosses a Row 1 macro, where TopMetal1 carries the
  merge write bus.
* Metal5 stripes over each top SRAM, run out sideways to the nearest
  TopMetal1 strap.
* TopMetal2 straps, east to west, across the whole block, lanes included.
  They join the lanes' TopMetal1 pins and the top's TopMetal1 straps, and they
  are the block's supply pins.

Metal1, Metal5 and TopMetal2 all run east to west, so TopMetal1 is the layer
that ties them together, and each top rail must lie under a TopMetal1 strap.
TopMetal2 lines wider than 5 um must keep 5 um apart wherever they run side by
side for more than 50 um. This applies to the power straps too, and sets their
pitch.

The 3% static drop limit on each rail is shared between the levels, because
a cell in a lane sees the lane's drop on top of the top's. Each lane is
allowed 1.5% (18 mV) from its TopMetal1 pins, and the top 1.5% from its
TopMetal2 pins to its cells and to the lane pins.
