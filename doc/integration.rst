Lowick-FRX integration notes
============================

``frx_top`` is the fabric receive and reassembly block, a hard block of
3,533.16 x 1,958.04 um in IHP SG13G2. It takes one 5 Gb/s PHY lane from
each of four switch planes on its south edge, puts each source's cells back
in sequence order and sends them out of its north edge on one 128-bit egress
stream. It runs ``core_clk`` at 150 MHz, and a chip that runs ``core_clk``
at 137.5 MHz, the clock of releases before 3.0, can take release 3.5 as it
stands; the project's flat timing checks both clocks. A register port on the west edge configures it. The block holds
four copies of the hardened lane partition ``frx_lane`` (852.48 x
1,081.08 um, instances ``u_lane0`` to ``u_lane3``) in a row along the
south edge, and 17 SRAMs: two 256x32 macros in each
lane, eight 256x32 macros for the reorder buffer and one 256x16 macro for
the pointer table. The ports and registers are given in the Lowick-FRX
interface description, and the behaviour, floorplan and budgets in the
Lowick-FRX specification.

Release 3.5 (run 45) is the current release, and its section below gives
what changed since release 3.4. Release 3.0 is release 2.1's function, now in the RTL, timed at 150 MHz on
new base layers, so every view of both levels is new. The figures of the
next section and of the hand-off views come from its release run (run 28).
Release 2.1 (run 23) is release 2.0 with one change made in metal alone, and
the sections after that give what changed in each earlier release. The
other layout, timing and IR figures in these notes come from run 15, the
sign-off of record of release 1.0, or from run 19 (release 1.1) where a
table or line names it, and the figures of the views from those runs'
hand-offs. Release 3.0's layouts are new, so their detailed figures differ
from those tables, and run 28's sign-off reports hold them.

Changes in release 3.5
----------------------

Release 3.5 mends two faults of the top's RTL and lays the top out again on
release 3.4's floorplan. The lane is release 3.4's layout, built again from
the same RTL and scripts into the same DEF and netlist. Ports, pins,
outlines, SRAMs, clocks and timing limits stay as they are.

What a chip sees (Lowick-FRX specification, Lockstep merge and Underrun
predictor, and the ``BUDGET`` register in the interface description):

* The merge passes a good head only once the tracker holds its source's
  entry, so a head whose source was not at the merge's turn in the cycle
  before waits one cycle there. A head that would lie beyond its source's
  window is then held from its first cycle, and one source at half load in
  reverse lane order no longer loses cells (bench run ``reorder_half``).
  The bench's rates are those of release 3.4.
* The underrun predictor counts a gap cell *d* slots from the head due in
  (*d* + 1) x 20 + 40 ``core_clk`` cycles, where release 3.4 counted
  (*d* + 1) x 20. A budget set for cells a given number of slots out must
  therefore be 40 cycles larger, and with the budget after reset cells up
  to 48 slots out count due. Every cell counted due now reaches the head
  within the budget in the bench's runs (``budget_serve``).

The top's route stage enters the lane pins' antenna areas for every layer,
as the sign-off reads them, which found and cured one long Metal4 wire to a
lane input in the new layout (run 45). Release 3.5 is signed off and
released (run 45), and a chip takes it in place of release 3.4.

.. list-table:: Release 3.5 against release 3.4 (runs 44 and 45)
   :header-rows: 1

   * - figure
     - release 3.4
     - release 3.5
   * - setup and hold of the top, sign-off
     - +0.240 ns, +0.080 ns
     - +0.195 ns, +0.107 ns
   * - flat setup and hold in ``func``, slow and fast corner, own timer
     - +0.033 ns, +0.065 ns; at 137.5 MHz +0.035 ns, +0.065 ns
     - +0.035 ns, +0.080 ns; at 137.5 MHz +0.035 ns, +0.080 ns
   * - ``core_clk`` insertion and skew, flat, slow corner
     - 2.766 to 3.248 ns, 0.482 ns
     - 2.650 to 3.084 ns, 0.434 ns
   * - power of the block and a lane, typical corner, bench workload
     - 97.35 mW, 14.30 mW
     - 97.34 mW, 14.30 mW
   * - the top's standard cells in the final layout, and their area
     - 51,832, 951,642 um2
     - 49,288, 927,951 um2
   * - minimum ``core_clk`` period of the top's Liberty view, slow corner
     - 6.633 ns
     - 6.612 ns

Changes in release 3.4
----------------------

Release 3.4 mends the loss of cells of one source that sends at its full
line rate with its cells reordered within each slot, and lays both levels
out again on release 3.3's floorplans. Ports, pins (release 1.1's table),
outlines, SRAMs, clocks, timing limits and the ``VSS`` foot strap of release
3.3 stay as they are.

What a chip sees (Lowick-FRX specification, Lockstep merge, Sequence
tracking, Front of window, Underrun predictor and Egress):

* One source at its full 16 Gb/s, each slot's cells in random or reverse
  lane order, leaves whole and in order at both clocks in the bench's runs
  (``reorder_source``), as 32 sources taking turns by slot did in release
  3.3.
* The underrun predictor judges only a packet's gap cells, the missing
  cells below a stored or lost one, counts a gap cell that is stored or
  waits at a lane head as due, and releases the start at *E* once every
  gap cell counts due, without waiting for lookups still in flight.
* The merge may wait up to 20 ``core_clk`` cycles at a head that would lie
  beyond its source's window while that source's *E* can move, so the lane
  buffers hold those cycles on top of the skew.

The top's flow gains a second, narrow pass of its routed ECO and the
lane's even SRAM read clock comes from one level above its leaf (Lowick-FRX
floorplan guide, Lane placement), which closes release 3.3's flat timing
and flat ``core_clk`` skew. The top's abstract keeps release 3.3's ``VSS``
foot strap, so it still differs from release 1.1's pin table by that
strap alone. Release 3.4 was signed off and released (run 44), and a chip
took it in place of release 3.1 until release 3.5.

.. list-table:: Release 3.4 against release 3.3 (runs 41 and 44)
   :header-rows: 1

   * - figure
     - release 3.3
     - release 3.4
   * - setup and hold of the lane, sign-off
     - +0.090 ns, +0.071 ns
     - +0.096 ns, +0.069 ns
   * - setup and hold of the top, sign-off
     - +0.060 ns, +0.057 ns
     - +0.240 ns, +0.080 ns
   * - flat setup and hold in ``func``, slow and fast corner, own timer
     - -0.110 ns, +0.075 ns
     - +0.033 ns, +0.065 ns; at 137.5 MHz +0.035 ns, +0.065 ns
   * - ``core_clk`` insertion and skew, flat, slow corner
     - 2.616 to 3.278 ns, 0.662 ns
     - 2.766 to 3.248 ns, 0.482 ns
   * - power of the block and a lane, typical corner, bench workload
     - 97.19 mW, 14.30 mW
     - 97.35 mW, 14.30 mW
   * - the top's standard cells in the final layout, and their area
     - 49,151, 917,538 um2
     - 51,832, 951,642 um2
   * - minimum ``core_clk`` period of the top's Liberty view, slow corner
     - 6.777 ns, over the period
     - 6.633 ns
   * - the lane's standalone constraints read back, func setup
     - +0.031 ns
     - +0.017 ns

Changes in release 3.3
----------------------

Release 3.3 mends six faults of release 3.2's RTL, on release 3.2's
floorplans and new base layers of both levels. Ports, pins (release 1.1's
table), outlines, SRAMs, clocks and timing limits are release 3.2's. The
top's ``VSS`` supply gains a 2.40 um strap at the foot of the strip below
the lanes (Supply connection), which your grid connects as any other.

What a chip sees of the mends (Lowick-FRX specification, Sequence tracking,
Front of window, Underrun predictor, Reorder buffer and Egress):

* Reordered traffic at full load leaves at the line's rate. Drains now
  issue beside decisions that neither forward nor move *E*, so a head at
  *E* can be stored and drained later instead of forwarded, and the engine
  goes straight to the next source with work.
* A far-ahead cell passes lost reports as it passes missing cells, and a
  lost report for a cell already stored is only counted.
* The predictor counts hits only from lanes in lockstep, and releases a
  packet whose missing cells all wait at the heads of lanes in lockstep
  without lookups.
* After 4,096 ``core_clk`` cycles with no lane in lockstep, every source
  restarts: open packets end with an abort beat, stored cells are freed and
  a source resumes at its next start cell. Top counter 8 does not count
  these.
* Lane counter 7 counts a good cell whose pop meets the receive reset's
  flush.

Release 3.3 is signed off at both levels but not released, since the
project's flat timing misses setup by 0.110 ns and its flat ``core_clk``
skew is 0.662 ns against 0.6 (run 41), so a chip took release 3.1 until release 3.4.

.. list-table:: Release 3.3 against release 3.2 (runs 38 and 41)
   :header-rows: 1

   * - figure
     - release 3.2
     - release 3.3
   * - setup and hold of the lane, sign-off
     - +0.046 ns, +0.071 ns
     - +0.090 ns, +0.071 ns
   * - setup and hold of the top, sign-off
     - +0.006 ns, +0.058 ns
     - +0.060 ns, +0.057 ns
   * - ``core_clk`` insertion and skew, flat, slow corner
     - 2.558 to 3.142 ns, 0.585 ns
     - 2.616 to 3.278 ns, 0.662 ns
   * - power of the block and a lane, typical corner, bench workload
     - 95.81 mW, 14.36 mW
     - 97.19 mW, 14.30 mW
   * - static drop of the top on ``VSS``
     - 1.30%
     - 0.06%
   * - spare clusters, top and lane
     - 60 and 18
     - 61 and 17
   * - minimum ``core_clk`` period of the top's Liberty view, slow corner
     - 6.855 ns, over the period
     - 6.777 ns, over the period
   * - the lane's standalone constraints read back, func setup
     - -0.018 ns
     - +0.031 ns

Changes in release 3.2
----------------------

Release 3.2 is release 3.1 with a new lane floorplan, on new base layers of
both levels. The lane's function, RTL, clock gates, ports, pins (release
1.1's table), outline and SRAMs are release 3.1's, and so are the top's RTL
and ports, so nothing at the ports changes and a chip could take it in
place of release 3.1. Every mask layer is new. Release 3.2 is signed off at
both levels but not released, since the project's flat timing still misses
setup by 0.188 ns (run 38), so a chip took release 3.1 until release 3.4.

Both lane SRAMs now face a band between them, the even SRAM at the south
edge in FS and the odd SRAM in N above the band, and every ``B_DOUT`` bit is
captured by flops within 50 um of its pin (Lowick-FRX floorplan guide, Lane
placement). The receive logic lies in the band beside the PHY pins.

.. list-table:: Release 3.2 against release 3.1 (runs 32 and 38)
   :header-rows: 1

   * - figure
     - release 3.1
     - release 3.2
   * - lane read paths at sign-off's slow corner, even and odd SRAM
     - +0.159 ns, +0.214 ns
     - +0.617 ns, +0.528 ns
   * - setup and hold of the lane, sign-off
     - +0.148 ns, +0.066 ns
     - +0.046 ns, +0.071 ns
   * - setup and hold of the top, sign-off
     - +0.231 ns, +0.067 ns
     - +0.006 ns, +0.058 ns
   * - ``core_clk`` insertion of the lane's slow view
     - 0.948 to 1.074 ns
     - 0.926 to 1.339 ns
   * - ``core_clk`` insertion and skew, flat, slow corner
     - 2.620 to 3.020 ns, 0.401 ns
     - 2.558 to 3.142 ns, 0.585 ns
   * - power of the block and a lane, typical corner, bench workload
     - 95.60 mW, 14.41 mW
     - 95.81 mW, 14.36 mW
   * - spare clusters, top and lane
     - 66 and 20
     - 60 and 18
   * - minimum ``core_clk`` period of the top's Liberty view, slow corner
     - 6.588 ns
     - 6.855 ns, over the period
   * - the lane's standalone constraints read back, func setup
     - +0.069 ns
     - -0.018 ns

What changes in the lane's timing views:

* The read capture flops hang from their own branch of ``core_clk`` and
  arrive last, about 0.23 ns after the lane's other flops, so the slow
  view's insertion spans 0.926 to 1.339 ns. A chip that balances
  ``core_clk`` against the block takes the wider span from the views.
* ``scan_en`` reaches the receive flops through trees of their own, and its
  setup arc into ``rxclk`` in the lane's view allows for the longer way
  past the odd SRAM. The top drives each lane's ``scan_en`` pin from a
  buffer of its own.
* The read paths no longer bound the lane at the slow corner.

The lane has 18 spare clusters (20 in release 3.1) and the top 60 (66),
from a spare plan that drops clusters that others can stand for. The top's
scan chains are stitched one clock net after another (run 36), so a test
program takes the chains from release 3.2's hand-off.

Changes in release 3.1
----------------------

Release 3.1 is release 3.0 with the clocks of its register banks gated, on
new base layers of both levels. Its function, ports, pins (release 1.1's
table), outline, floorplan, SRAMs, spare clusters, clocks and timing limits
are release 3.0's, so a chip takes it in place of release 3.0 with no change
at the ports. Every mask layer is new.

.. list-table:: Release 3.1 against release 3.0 (runs 28 and 32)
   :header-rows: 1

   * - figure
     - release 3.0
     - release 3.1
   * - power at the typical corner on the bench workload (estimate), block
       with its lanes
     - 156.72 mW
     - 95.60 mW
   * - the top's own cells and SRAMs, and a lane
     - 79.32 mW and 19.35 mW
     - 37.98 mW and 14.41 mW
   * - clock gates, top and lane
     - none and 40
     - 112 and 85
   * - setup and hold of the top, sign-off
     - +0.251 ns, +0.054 ns
     - +0.231 ns, +0.067 ns
   * - setup and hold of the lane, sign-off
     - +0.156 ns, +0.056 ns
     - +0.148 ns, +0.066 ns
   * - ``core_clk`` insertion and skew, flat, slow corner
     - 2.296 ns, 0.336 ns
     - 3.020 ns, 0.401 ns
   * - ``core_clk`` insertion of the top's Liberty view, slow corner
     - 1.939 to 2.276 ns
     - 2.607 to 2.995 ns
   * - minimum ``core_clk`` period in the top's Liberty view, slow corner
     - 6.492 ns
     - 6.588 ns
   * - ``rxclkN`` insertion, slow corner
     - 0.843 ns
     - 1.062 ns
   * - cells placed, top and lane
     - 48,057 and 13,269
     - 46,354 and 12,460
   * - scan chains of the top, ``core_clk`` 0 to 3 and ``reg_clk`` 4
     - 1,896, 1,896, 1,896, 1,894 and 141
     - 1,901, 1,901, 1,901, 1,898 and 141
   * - lane chains, ``rxclk`` and ``core_clk``
     - 695 and 2,274
     - 692 and 2,276
   * - static IR drop of the top (estimate)
     - 0.68%
     - 0.71%

The gates are the kit's latch-based integrated gate with a test enable
(Lowick-FRX specification, Clock gating). Their test enable is ``scan_en``
or ``test_mode``, so every flop is clocked in ``shift`` and in scan
capture. The chains hold every flop, the spare flops included, but their
lengths differ from release 3.0's: the top has 20 more flops (the delayed
pops that open the lane beat gates) and one spare cluster less, and the
lane one spare cluster less. A test program takes the chain lengths above.

The clock trees balance the flops behind the gates with the rest, so a
gated flop sees ``core_clk`` at the same time as the others. The insertion
at the flops is about 0.7 ns longer than release 3.0's, because the gated
branches are a subtree deeper and the other branches are delayed to meet
them. A chip that balances ``core_clk`` against the block takes the longer
insertion from the top's Liberty view, as before. ``reg_clk`` and the
``rxclkN`` trees keep their limits, with the lanes' slot status gated on
``rxclkN``.

The power figures are estimates on the bench's workload, with activity from
a simulation without cell delays. In that workload every cell reaches the
egress in order, so the reorder buffer stores none, and a traffic mix with
more reordering moves more data through the gated banks. ``make
handoff-power`` gives both levels' power by group and register bank
against release 3.0, and ``make power-reorder`` gives an estimate for
reordering traffic from the bench's reorder run (Supply connection).

Changes in release 3.0
----------------------

Release 3.0 runs ``core_clk`` at 150 MHz (6.6667 ns). Its function is
release 2.1's: ``STATUS`` bit 10, ``EGRESS_HELD``, is now part of the RTL
and behaves as in release 2.1, and every other register, port and counter
behaves as before. The pins, the outline and the abstract are those of
release 1.1's pin table, and the hand-off compares both abstracts with it.
``rxclkN``, ``reg_clk``, shift and every port budget in ns are unchanged.
Every mask layer is new, since both levels were built again from the RTL.

.. list-table:: Release 3.0 against release 2.1 (runs 23 and 28)
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - ``core_clk`` period of the constraints and views
     - 7.2727 ns
     - 6.6667 ns
   * - minimum ``core_clk`` period in the top's Liberty view, slow corner
     - 
     - 6.492 ns
   * - setup and hold of the top, sign-off
     - +0.412 ns, +0.054 ns
     - +0.251 ns, +0.054 ns
   * - setup and hold of the lane, sign-off
     - +0.027 ns, +0.066 ns
     - +0.156 ns, +0.056 ns
   * - ``core_clk`` insertion and skew, flat, slow corner
     - 2.382 ns, 0.426 ns
     - 2.296 ns, 0.336 ns
   * - cells placed, top and lane
     - 45,850 and 13,214
     - 48,057 and 13,269
   * - spare cells, top and lane
     - 65 clusters (715 cells, 18 used) and 21 clusters (231 cells)
     - 67 clusters (804 cells) and 21 clusters (252 cells), none used
   * - ``core_clk`` scan chains 0 to 3 of the top, ``reg_clk`` chain 4
     - 1,829, 1,829, 1,830, 1,830 and 140
     - 1,896, 1,896, 1,896, 1,894 and 141
   * - lane chains, ``rxclk`` and ``core_clk``
     - 686 and 2,262
     - 695 and 2,274
   * - power at the typical corner on the bench workload (estimate)
     - 146.70 mW with the lanes, 71.17 mW own, 18.88 mW a lane
     - 156.72 mW with the lanes, 79.32 mW own, 19.35 mW a lane
   * - static IR drop of the top (estimate)
     - 0.82%
     - 0.68%

Every spare flop is now a sink of its domain's clock tree and a member of
its scan chain, with its reset held off and its data tied low, and each
cluster holds a ``sg13g2_buf_4`` as a repeater (Lowick-FRX specification,
Spare cells). A test program for the scan chains must take the new lengths,
which count the spare flops. A later change made on the spares leaves them
as they are.

A chip that runs ``core_clk`` at 137.5 MHz takes release 3.0 as it stands.
Every bench test passes with ``core_clk`` at 7.2727 ns (``make bench`` in
continuous integration on commit ``13ec00d``), and every ``core_clk`` path
has 0.606 ns more than at 150 MHz. The standalone constraints and the
Liberty views are written for 6.6667 ns, so such a chip times the block
with its own ``core_clk`` period and keeps the port budgets in ns as they
are. The counts of ``core_clk`` cycles that stand for a time are given at
both clocks in the Lowick-FRX specification (Cycle counts at both clocks).
At 137.5 MHz the lockstep timeout is 2.00 us, the gap timeout after reset
14.9 us and the predictor budget after reset 7.45 us. The predictor's slot
time of 20 cycles is then 145 ns against a slot's 128 ns, so a cell counted
due arrives with more margin within the budget than at 150 MHz. The egress
carries at most 17.6 Gb/s at 137.5 MHz. Power at that clock was not run.

Changes in release 2.1
----------------------

Release 2.1 adds ``STATUS`` bit 10, ``EGRESS_HELD``: it reads 1 once a
``core_clk`` cycle has ended with ``egress_valid`` high and ``egress_ready``
low since the later of the last core reset and the last counter clear. A
read shows such a beat from the second ``core_clk`` cycle after it. Bits 0
to 9 and every other register, port and counter behave as in release 2.0.

The change was made on release 2.0's routed top by rewiring spare cells, so
the base layers (front-end layers and contacts) are release 2.0's and only
metal and via masks change. The lane, its views and its spares are release
2.0's. The top's pins, outline and abstract are unchanged, and the hand-off
compares the abstract with release 1.1's pin table as before.

.. list-table:: Release 2.1 against release 2.0 (run 23)
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - mask layers that differ from release 2.0's GDS
     - 
     - Metal1 to Metal5, TopMetal1 and the vias between them (Via1 to
       Via4, TopVia1); no front-end layer, contact or TopMetal2
   * - cells of the top, placed
     - 45,850
     - 45,850 (none added, removed, resized or moved)
   * - top spares used, of 520 unused (2 flops, 6 gates, 10 repeaters)
     - 0
     - 18, in 12 of the 65 clusters; 502 left
   * - ``core_clk`` scan chains 0 to 4
     - 1,829, 1,829, 1,829, 1,829, 140
     - 1,829, 1,829, 1,830, 1,830, 140
   * - ``core_clk`` insertion and skew, slow corner
     - 2.333 ns, 0.376 ns
     - 2.382 ns, 0.426 ns
   * - setup and hold of the top, sign-off
     - +0.413 ns, +0.054 ns
     - +0.412 ns, +0.054 ns
   * - power at the typical corner (estimate)
     - 146.662 mW with the lanes, 71.135 mW own
     - 146.697 mW with the lanes, 71.171 mW own (+0.036 mW)

The two chains are each one flop longer because each of the change's two
flops joined the chain of the ``core_clk`` leaf that clocks it, ahead of a
flop on that leaf. A test program for the scan chains must take the new
lengths. The inventory file ``frx_top_spares.txt`` in the hand-off folder
lists the used spares with the nets on their pins, and
``frx_top_mask_layers.txt`` the layers that differ.

Changes in release 2.0
----------------------

Release 2.0 changes the base layers. Both levels were rebuilt from the RTL
with spare cells, so every view of both levels is new and replaces release
1.1's. The function is release 1.1's, because ``STATUS`` bit 9
(``DROP_SEEN``) is now part of the RTL and behaves as the next section
gives. The pins and outlines did not change. The hand-off compares both
abstracts with release 1.1's pin table, so each level takes the same place
in your floorplan as before.

The spares are there for later metal-only changes (Lowick-FRX
specification, Spare cells). The inventory files in the hand-off folder list
them by cluster, kind, location and use.

.. list-table:: Release 2.0 (run 21)
   :header-rows: 1

   * - figure
     - ``frx_lane``
     - ``frx_top``
   * - cells, synthesized and placed
     - 9,549 and 13,214
     - 32,768 and 45,850
   * - spare clusters
     - 21
     - 65
   * - spare cells, ties included
     - 231 (1.65% of the standard cells)
     - 715 (1.57%)
   * - spare area
     - 3,201 um2 (1.10%)
     - 9,907 um2 (1.21%)
   * - farthest register from a cluster
     - 191.4 um
     - 190.9 um
   * - starting utilization on release 1.1's die
     - 51.9%
     - 49.8%
   * - power at the typical corner (estimate)
     - 18.88 mW (18.52 mW in release 1.1)
     - 146.7 mW with the lanes, 71.14 mW own (145.3 and 71.23 mW)
   * - spares' leakage at the typical corner (estimate)
     - 36.7 nW
     - 113.6 nW, 260.4 nW with the four lanes

Changes in release 1.1
----------------------

Release 1.1 is release 1.0 with ECO 1, which was made on the routed top.
The lane is unchanged, so its layout and views are those of release 1.0.
The ECO adds one bit to ``STATUS``:

.. list-table:: New status bit
   :header-rows: 1

   * - register
     - bit
     - name
     - set by
     - cleared by
   * - ``STATUS`` (0x05)
     - 9
     - ``DROP_SEEN``
     - any event of top counters 3 to 7 (duplicates, cells beyond the
       window, cells before their source was synchronized, cells dropped
       at a full reorder buffer, cells declared lost)
     - ``rst_core_n``, and a write of 1 to bit 0 of ``COUNTER_CLEAR``

The bit stays set until it is cleared, and a clear in the same
``core_clk`` cycle as an event wins. Bits 15:10 of ``STATUS`` still read 0,
and like the other bits ``DROP_SEEN`` reads 0 while the core side is in
reset.

Every view of the top is written again from the ECO's routed top: the GDS
with the lanes merged in, both netlists, the SPEF and Liberty at each
corner, the abstract, the standalone constraints of both modes, the Gray
report and the pin table. Replace all of release 1.0's top views with them.
The top's pins, outline and obstructions are those of release 1.0, which
the hand-off checks, so the block takes the same place in your floorplan
and its pin table is unchanged.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff``.

.. list-table:: Views (the hand-off of run 15)
   :header-rows: 1

   * - view
     - files
     - contents
   * - GDS
     - ``frx_top.gds``, ``frx_lane.gds``
     - Every cell is drawn in. The top's file holds the four lanes, both
       SRAM masters, 62 standard cell masters and 30 vias, and the lane's
       file one SRAM master, 53 standard cell masters and 16 vias. No cell
       is left as a reference to the kit's layouts, so you merge nothing
       from the PDK.
   * - netlists with scan
     - ``frx_top.v``, ``frx_lane.v``
     - The routed netlists with the scan chains stitched, 7,456 scan flops
       in the top (7,455 in release 1.0) and 2,948 in a lane. The top instantiates ``frx_lane``
       four times as a cell.
   * - netlists with supplies
     - ``frx_top_pg.v``, ``frx_lane_pg.v``
     - The same netlists with ``VDD`` and ``VSS`` connected on every
       instance (150,240 in the top, 150,229 in release 1.0, and 47,706 in
       a lane).
   * - SPEF
     - ``frx_top.slow.spef``, ``frx_top.typ.spef``, ``frx_top.fast.spef``
       and the same three for ``frx_lane``
     - Extracted from each level's final DEF, with the capacitance scaled
       by 1.12 at the slow corner, 1.0 at typical and 0.88 at fast. The
       top's files hold the top's own nets, and the lane's files serve each
       lane instance.
   * - LEF abstracts
     - ``frx_top.lef``, ``frx_lane.lef``
     - The outline and 367 pins of the top (267 of the lane), the supplies
       included. The obstructions cover the whole outline on every layer
       from Metal1 to TopMetal2 at the top, and from Metal1 to TopMetal1 in
       the lane.
   * - Liberty
     - ``frx_top_slow.lib``, ``frx_top_typ.lib``, ``frx_top_fast.lib`` and
       the same three for ``frx_lane``
     - One cell a file, in ``func``, at slow (1.08 V, 125 C), typical
       (1.20 V, 25 C) and fast (1.32 V, -40 C). The top's files time each
       lane through the lane's own view.
   * - constraints
     - ``frx_top_func.sdc``, ``frx_top_shift.sdc``, ``frx_lane_func.sdc``,
       ``frx_lane_shift.sdc``
     - Each level's constraints of each mode as one standalone file, which
       needs neither the project's helper nor a mode variable. The driving
       cells name no library, so a session at any one corner can read it.
   * - Gray report
     - ``gray_report.txt``
     - Datapath delay and bit spread of the eight Gray pointer buses at the
       slow and fast corners, timed flat on the hand-off netlists and SPEF.
   * - pin table
     - ``frx_top_pins.rst``
     - The top's pins by group, with edge, layer and span.
   * - spare cells
     - ``frx_top_spares.txt``, ``frx_lane_spares.txt``
     - Each level's spare and tie cells by cluster, with master, placement
       and state, and the totals by kind (Spare cells).
   * - manifest
     - ``manifest.txt``
     - The release, every file with its size, SHA-256 and the step that
       wrote it, the commit, the layout databases that the views were made
       from and the database behind each netlist and abstract, the pin
       table that the abstracts were compared with, and the GDS cells drawn
       in or left as references.

``make handoff`` takes the lane and the top from the folders that the
variables below name. Each must hold the level's ``final.def`` and
``final.gds``, and the lane's folder also its ``views`` folder with the
abstract and the Liberty files. Every view of a level is written from its
``final.def``. With the defaults, the views are those of release 3.0, both
levels of this checkout as built, which the target first brings up to date
with synthesis and both layouts. A folder that is not the checkout's own is
taken as it stands. For a later change made in metal alone on release
3.0's routed top, name the change in ``RELEASE_ECO`` and its release in
``RELEASE_NAME``, and the target also brings the change's layout up to
date.

.. list-table:: Variables of ``make handoff``
   :header-rows: 1

   * - variable
     - default
     - names
   * - ``RELEASE_ECO``
     - empty
     - a change in metal alone on the base top, which also sets the top's
       folder and its sign-off run (``frx_top_NAME``)
   * - ``RELEASE_NAME``
     - ``3.0``
     - the release of the own layout, with or without a change
   * - ``HANDOFF_FROM``
     - ``build/flow``
     - the folder that holds ``frx_lane`` and the base ``frx_top``
   * - ``HANDOFF_LANE``
     - ``$(HANDOFF_FROM)/frx_lane``
     - the lane's routed layout
   * - ``HANDOFF_BASE``
     - ``$(HANDOFF_FROM)/frx_top``
     - release 3.0's routed top, which a change starts from
   * - ``HANDOFF_ECO_FROM``
     - ``build/$(RELEASE_ECO)/flow``
     - the folder that holds the changed ``frx_top``
   * - ``HANDOFF_TOP``
     - ``$(HANDOFF_BASE)``, or ``$(HANDOFF_ECO_FROM)/frx_top`` with a
       change
     - the top to hand off
   * - ``HANDOFF_PINS``
     - ``flow/handoff/release_1_1_pins.csv``
     - the pin table of the release whose pins and outlines both levels
       must keep
   * - ``HANDOFF_RELEASE``
     - ``$(RELEASE_NAME)`` for the own layout
     - the release that the manifest names, which you must give for any
       other set of folders

The hand-off also lists the top's scan chains against the base top's
(``frx_top_scan_chains.txt``). For a release made on the routed top it
lists the GDS layers whose shapes differ from the base top's
(``frx_top_mask_layers.txt``), which are the masks the change needs, and
the manifest names the base top's databases. Only metal and via layers may
differ.

The target writes the views, checks them and fails if any check fails. The
reports are in ``build/handoff/reports``.

The pin table holds the outline, every pin's name, direction, use, layer
and shapes, and the obstructions of both levels as release 1.1's hand-off
abstracts give them. It is written by ``flow/handoff/release_pins.py``, and
its first lines name the abstracts and their SHA-256. Regenerate it only
for a release that is allowed to move pins, from that release's hand-off
folder::

   python3 flow/handoff/release_pins.py --release 1.1 --origin "run 19, built from commit 9d0679d" \
       --out flow/handoff/release_1_1_pins.csv frx_top=HANDOFF/frx_top.lef frx_lane=HANDOFF/frx_lane.lef

.. list-table:: Checks of the views (the hand-off of run 15)
   :header-rows: 1

   * - check
     - what is compared
     - result
   * - constraint read-back, each level and mode
     - The standalone file, read on the routed level in a fresh session,
       against the project's constraints: clocks by name, period and
       source, unconstrained endpoints, and worst setup and hold slack at
       the slow and fast corners to the picosecond.
     - All four files agree. Only the reset pins of the lane instances
       stay unconstrained at the top in ``func`` (8 endpoints), which is
       allowed because the lane's Liberty times only their release.
   * - top Liberty against the routed top
     - Setup, hold and clock to output of each port group at each corner,
       in a session of its own, once from the Liberty cell alone and once
       from the routed top with its parasitics. A group fails where the
       Liberty is more than 10 ps optimistic at the slow corner or 15 ps
       at typical and fast, or a port has no arc.
     - Every group passes at each corner. The Liberty is at most 9.4, 11.3
       and 12.6 ps optimistic at slow, typical and fast, each time on
       ``scan_in`` against ``core_clk`` (setup).
   * - abstracts against release 1.1
     - The outline, every pin's name, direction, use, layers and shapes to
       the nanometre, and the obstructions of ``frx_top.lef`` and
       ``frx_lane.lef``, against the pin table of release 1.1. Any
       difference fails with the pin named.
     - Not yet run on release 2.0. Release 1.1's own abstracts pass with
       367 and 267 pins, and a copy with one pin moved one track fails.
   * - spare cells
     - Each level's final DEF against the spare settings of its flow
       (Spare cells).
     - Not yet run on release 2.0.
   * - GDS cells
     - Every cell is drawn in, and each lane in the top's GDS matches the
       lane's GDS.
     - Pass, 4 lane instances.
   * - contents
     - Pins, outline, supply layer and obstructions of the abstract, ports
       and scan flops of the netlists, supply connections, SPEF units,
       Liberty cells and the clocks of the constraints.
     - Pass, both levels.
   * - manifest
     - Every expected file is present and not empty.
     - Pass, 101 files in release 1.1 (run 19), 79 in release 1.0.

The typical and fast Liberty comparisons and the abstract comparison were
first run on the release 1.0 build (run 16), whose layout is run 15's to
the bit. There every group but one is at most 5.0 ps optimistic at each
corner. The exception is the setup of the ``core_clk`` scan inputs, whose
pins on the west edge drive long nets to the lanes' chains. The Liberty's
error on them grows from 9.4 ps at the slow corner to 12.6 ps at the fast
one, so the bound is 15 ps at typical and fast. The fast corner leaves
2.1 ns of setup slack in ``func``, far above that error.

.. list-table:: Worst slack of the standalone constraints (the hand-off of run 15)
   :header-rows: 1

   * - level and mode
     - setup, slow (ns)
     - hold, slow (ns)
     - setup, fast (ns)
     - hold, fast (ns)
   * - ``frx_top``, ``func``
     - 0.0574
     - 0.1989
     - 2.1096
     - 0.0424
   * - ``frx_top``, ``shift``
     - 5.7967
     - 0.1989
     - 6.5356
     - 0.0424
   * - ``frx_lane``, ``func``
     - 0.0505
     - 0.1834
     - 1.2344
     - 0.0623
   * - ``frx_lane``, ``shift``
     - 1.4908
     - 0.1834
     - 3.0556
     - 0.0455

The top's figures treat each lane as its Liberty cell. Timed flat, with the
lane netlists in place, run 15 reads a worst slack of 0.057 ns for setup at
the slow corner and 0.042 ns for hold at the fast corner in ``func``, and
1.491 ns and 0.042 ns in ``shift``.

Outline and pins
----------------

The origin is the southwest corner of the outline. The lanes are placed in
orientation N at y = 37.80 um, with their west edges at x = 24.96, 897.60,
1,770.24 and 2,642.88 um, so they repeat every 872.64 um with 20.16 um
channels between them. Each lane's PHY pins lie on the south edge within
that lane's width, so place PHY N below lane N.

The table below is generated by ``scripts/pin_table.py`` from the top's
final DEF and is included here as ``make handoff`` writes it. A span runs
from the first pin's edge to the last pin's edge along the block's edge.
For the supplies it gives the centre lines of the first and last strap
(Supply connection).

.. include:: frx_top_pins.rst

Every signal pin is 0.20 um wide. The pins of each group sit together:

* South edge: the PHY group of lane N (``rxN_data``, ``rxN_k``, ``rxclkN``,
  ``rst_rxN_n``) on Metal2 and Metal4 within 30 um, starting at
  x = 742.94 um for lane 0 and 872.64 um further east for each next lane.
* North edge: the egress stream on Metal2 and Metal4 between x = 2,920.22
  and 3,218.98 um, and ``core_clk`` (Metal4) with ``rst_core_n`` (Metal2)
  at x = 3,453.98 um, 79 um from the northeast corner.
* West edge: the register port, ``reg_clk``, ``rst_reg_n``, the scan ports
  and ``test_mode``, all on Metal3 between y = 1,128.86 and 1,556.62 um.

Routing layers and keep-outs
----------------------------

.. list-table:: Layers used (run 15)
   :header-rows: 1

   * - level
     - signals
     - supply
   * - ``frx_lane``
     - Metal2 to Metal5
     - Metal1 rails, Metal5 stripes over the SRAMs, TopMetal1 straps (the
       lane's supply pins)
   * - ``frx_top``
     - Metal2 to TopMetal1
     - Metal1 rails, Metal5 stripes over the SRAMs, TopMetal1 straps,
       TopMetal2 straps (the block's supply pins)

The top's abstract obstructs every layer from Metal1 to TopMetal2 over the
whole outline, and TopMetal2 is the kit's top metal, so the chip can't
route over any part of the block. Route your wiring around the block, and
reach the signal pins at the block's edges and the supply straps at their
ends.

TopMetal2 lines 5 um wide or more must keep 5 um apart wherever they run
side by side for more than 50 um (the kit's rule TM2.bR). The block's own
straps are 15.0 um apart at the closest (run 15). The northernmost strap
ends 7.98 um inside the north edge and the southernmost 15.06 um inside the
south edge, so a wide chip line along either edge meets the rule if it
stays outside the outline.

Supply connection
-----------------

The block has two supply nets, ``VDD`` (1.2 V) and ``VSS``. Its supply
pins are horizontal TopMetal2 straps that cross the whole block, lanes
included. Below them they join the top's TopMetal1 straps and each lane's
TopMetal1 supply pins.

.. list-table:: Supply straps (run 15, the foot strap from run 41)
   :header-rows: 1

   * - item
     - ``VDD``
     - ``VSS``
   * - layer
     - TopMetal2
     - TopMetal2
   * - straps
     - 39
     - 39, and one at the foot of the strip below the lanes
   * - width
     - 10.00 um
     - 10.00 um, the foot strap 2.40 um
   * - pitch
     - 50 um
     - 50 um
   * - centre lines
     - y = 20.06 to 1,920.06 um
     - y = 45.06 to 1,945.06 um, the foot strap y = 8.76 um
   * - span
     - x = 4.80 to 3,528.00 um
     - x = 4.80 to 3,528.00 um

``VDD`` and ``VSS`` alternate every 25 um, 15 um apart edge to edge. The
foot strap feeds the ``VSS`` straps of the strip below the lanes, which
the first ``VDD`` strap covers, and keeps 5.10 um from it.
Connect your grid to every strap. No layer lies above TopMetal2, so you
feed each strap from its west end, its east end or both, in TopMetal2.

The static drop limit of 3% (36 mV) on each rail is shared by the two
levels, because a cell in a lane sees the lane's drop on top of the top's.
The top takes 1.5% from its TopMetal2 pins to its cells and to the lane
pins, and each lane 1.5% from its own TopMetal1 pins. Your grid's drop to
the block's TopMetal2 pins is outside the 3%, so budget it in your own
supply plan.

.. list-table:: Static IR drop, estimate with ideal supplies (run 28)
   :header-rows: 1

   * - level
     - limit
     - ``VDD``
     - ``VSS``
     - supplies held ideal at
   * - ``frx_top``
     - 1.5%
     - 0.062% (0.741 mV)
     - 0.684% (8.21 mV)
     - each of the 39 TopMetal2 straps of the net, along its whole length
   * - ``frx_lane``
     - 1.5%
     - 0.060% (0.719 mV)
     - 0.041% (0.494 mV)
     - each of the 14 TopMetal1 straps of the net in the lane

The drops are estimates. They take every supply pin as an ideal source
along its whole length, because the chip's feed points are not known inside
the block, so they show the block's own grid only. The drop along each
TopMetal2 strap from your feed points is not in them. The sum of the two
levels, an upper bound on what a lane cell sees, is 0.12% on ``VDD`` and
0.73% on ``VSS``. The top's worst ``VSS`` drop lies at a PHY input buffer
in the rows below lane 1.

The block takes about 156.7 mW at the typical corner (release 3.0 at
150 MHz, run 28), of which each lane takes 19.35 mW and the top's own
cells and SRAMs 79.32 mW (release 2.1 at 137.5 MHz: 146.7, 18.88 and
71.17 mW). This is
an estimate on the bench's workload test, with activity from a simulation
without cell delays, so glitch power is left out. The power splits by
group as follows.

.. list-table:: Power by group at the typical corner, release 3.0 (run 28), mW
   :header-rows: 1

   * - group
     - lane
     - top's own cells
     - block with four lanes
   * - clock tree buffers
     - 4.766
     - 23.552
     - 42.617
   * - clock gates
     - 0.096
     - 0
     - 0.385
   * - flops
     - 9.520
     - 47.496
     - 85.575
   * - logic
     - 1.604
     - 7.171
     - 13.589
   * - SRAMs
     - 3.362
     - 1.104
     - 14.553
   * - total
     - 19.349
     - 79.323
     - 156.719

``make handoff-power`` gives this table for the sign-off folders of both
levels (``HANDOFF_SIGNOFF``, by default ``build/signoff``) beside release
3.0's, with the largest register banks of each level and every bank of
clock gates. A flop or clock gate is placed in a bank by its instance path
with indices and the ``_reg`` suffix taken off (for example
``u_core.u_egress.u_fifo.entry_data``). Clock tree buffers are known by
name (``clkbuf_`` or ``clock_`` at the start or ``_clock`` at the end),
fillers, decaps and antenna diodes are counted with the logic, as sign-off
counts them, and the top counts each lane at the lane's own figure.
Release 3.0's figures are kept in ``flow/handoff/power_release_3_0.tsv``,
which ``make power-reference`` wrote from its sign-off of record, so you
need no build of release 3.0. The target fails unless every group agrees
with the sign-off report's figure to 1 nW, and on a missing file, report
section or unreadable line. ``make power-table POWER_SIGNOFF=FOLDER``
gives the same tables for one level's sign-off folder, such as that of a
run of the power check alone.

In the bench's workload every cell reaches the egress in order, so the
reorder buffer stores nothing. For an estimate with reordering traffic,
``make power-reorder`` runs sign-off's power check of both levels again on
the layouts in ``build/flow`` (or ``LANE_BUILD`` and ``TOP_BUILD``), with the
bench's reorder run (``test=reorder``) as the workload, and prints the
figures beside the power goals and the sign-off figures in
``build/signoff``. It writes copies of the two sign-off configurations to
``build/power-reorder/config`` that differ only in the workload and in the
lane report that the top reads, which is the lane's reorder run. Where the
lane's report comes from a run of the power check alone, the top's check
counts each lane at its Liberty power, which is 0 mW, and says so in a note ("the power of frx_lane is only what Liberty and
power.macro_mw state"), so the block's figure is the top's own cells and
SRAMs with each lane at the lane run's figure. The target fails where either
check fails or leaves no report, with the check's failed items, and where
the top's total can't be split into its own cells and its lanes.

.. list-table:: Power at the typical corner on two bench runs, release 3.1 (runs 32 and 35), estimates
   :header-rows: 1

   * - figure
     - goal
     - workload (``test=workload``, sign-off)
     - reorder run (``test=reorder``)
   * - block with its four lanes
     - at most 115 mW
     - 95.60 mW
     - 70.84 mW
   * - a lane
     - at most 17.5 mW
     - 14.41 mW
     - 10.96 mW
   * - the top's own cells and SRAMs
     -
     - 37.98 mW
     - 27.02 mW
   * - the top's SRAMs
     -
     - 0.02 mW
     - 0.45 mW
   * - cells carried, and stored in the reorder buffer
     -
     - 1,420 and 0
     - 215 and 145
   * - simulated time
     -
     - 59.2 us
     - 36.0 us

The reorder run stores 145 cells and sends 140 of them from the reorder
buffer, which raises the top's SRAMs from 0.02 to 0.45 mW. It carries a
quarter of the workload's cells per microsecond, so every other group draws
less than in the workload, and the figures do not bound reordering at full
load. The goals are judged on the workload alone.

``make handoff-power-figures`` prints both levels' figures from the same
sign-off folder, with the report, sign-off version and layout that each
comes from. For a change on the routed top it gives the top before
(sign-off run ``frx_top``) and after (``frx_top_NAME``) and the difference,
which must come from the same workload and corner.

The same target adds the leakage of the spare cells at the typical corner,
for each level and for the block with its four lanes. It counts the unused
spares and the tie cells of each level in the final DEF that
``HANDOFF_LANE`` and ``HANDOFF_TOP`` name, which must be the layout that
the sign-off read, and multiplies each master's count by its
``cell_leakage_power`` in the kit's typical Liberty. That attribute is the
cell's default leakage and not the leakage of the state in which the tied
inputs hold it, so the figure is an estimate. The target fails where a
level holds no spare.

Clocks
------

The clocks are asynchronous to one another. In ``shift`` every clock runs
at 25 MHz (Scan and test).

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - frequency
     - enters
     - drives
   * - ``core_clk``
     - 150 MHz (6.6667 ns)
     - north edge, x = 3,453.98 um, Metal4
     - the top and the core side of every lane
   * - ``rxclk0`` to ``rxclk3``
     - 125 MHz +/-100 ppm, timed at 7.9992 ns
     - south edge, x = 748.70 um for lane 0 and 872.64 um further east for
       each next lane, Metal4
     - the receive side of lane N and the write ports of its SRAMs
   * - ``reg_clk``
     - 40 MHz (25 ns)
     - west edge, y = 1,218.74 um, Metal3
     - the register block at the west end of the top

A chip may run ``core_clk`` at 137.5 MHz (7.2727 ns) instead. The
Lowick-FRX specification (Cycle counts at both clocks) gives each
``core_clk`` count that stands for a time at both clocks.

``core_clk`` is balanced flat across the top and all four lanes. Inside
each lane the tree adds 0.938 to 1.031 ns below the lane's ``core_clk`` pin
(slow corner, late, with derates), and the top's tree reaches the lane pins
that much ahead of the top's own registers.

The table gives the insertion from each clock pin to the registers and its
skew, as the Liberty's clock pins give them and as the flat clock tree
check measures them. The Liberty figures are those of the rising edge. At
the slow corner they are read at the clock slew of the routed top
(0.055 ns for ``core_clk``, 0.09 ns for the others), and at the fast corner
from the fast file at the same slew. The flat check times the netlists of
both levels together, with the ``sg13g2_buf_4`` that the constraints put in
front of each input, over all 19,301 register and SRAM clock pins and
without derates.

.. list-table:: Clock insertion and skew at the block's pins (run 15 and the hand-off of run 15)
   :header-rows: 1

   * - clock
     - from
     - insertion, slow (ns)
     - skew, slow (ns)
     - insertion, fast (ns)
     - skew, fast (ns)
   * - ``core_clk``
     - Liberty
     - 1.886 to 2.228
     - 0.342
     - 0.857 to 1.018
     - 0.161
   * - ``core_clk``
     - flat check
     - 1.904 to 2.253
     - 0.349
     - 0.854 to 1.013
     - 0.158
   * - ``rxclkN``
     - Liberty
     - 0.688 to 0.967
     - 0.273 to 0.274
     - 0.318 to 0.444
     - 0.122
   * - ``rxclkN``
     - flat check
     - 0.742 to 1.023
     - 0.278
     - 0.316 to 0.441
     - 0.122 to 0.123
   * - ``reg_clk``
     - Liberty
     - 0.400 to 0.416
     - 0.016
     - 0.193 to 0.206
     - 0.013
   * - ``reg_clk``
     - flat check
     - 0.447 to 0.468
     - 0.020
     - 0.189 to 0.203
     - 0.014

The ``rxclkN`` rows span all four lanes, whose figures differ by at most
6 ps. The limits are 5.1 ns insertion and 0.6 ns skew for ``core_clk``, and
2.7 ns and 0.5 ns for the others (Lowick-FRX specification, Clocks).

.. list-table:: Other clock pin figures of the Liberty (the hand-off of run 15)
   :header-rows: 1

   * - clock
     - pin capacitance, slow (pF)
     - high pulse, slow / fast (ns)
     - minimum period, slow / fast (ns)
   * - ``core_clk``
     - 0.0191
     - 0.665 / 0.266
     - 7.215 / 3.113
   * - ``rxclkN``
     - 0.0468 to 0.0477
     - 0.499 to 0.500 / 0.164 to 0.165
     - 
   * - ``reg_clk``
     - 0.0429
     - 0.208 / 0.080
     - 4.592 / 2.276

The minimum period of ``core_clk`` at the slow corner is the clock period
less the block's worst setup slack. Run 15's figure held release 1.0 to
137.5 MHz. Release 3.0's top Liberty gives 6.492 ns at the slow corner
(the hand-off of run 28), so run ``core_clk`` no faster than 150 MHz.

Resets
------

Every reset is active low, asserted asynchronously and released through a
two-flop synchronizer of its own domain, in each lane too. You can
therefore release a reset at any point of its clock, and the domain leaves
reset two edges of that clock later. The clock must run for the release to
take effect. Each reset can be applied alone, and the block recovers as the
Lowick-FRX specification describes (Resets and modes).

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - released on
   * - ``rst_rx0_n`` to ``rst_rx3_n``
     - 4 ``rxclkN`` cycles (32 ns)
     - lane N's receive side: alignment, delineation, CRC, write side and
       live flag
     - ``rxclkN``, in lane N
   * - ``rst_core_n``
     - 4 ``reg_clk`` cycles (100 ns), so that the register side sees it
     - the core side of all lanes and the top: merge, tracker, reorder
       control, egress and counters
     - ``core_clk``, in the top and in each lane
   * - ``rst_reg_n``
     - 4 ``reg_clk`` cycles (100 ns)
     - the registers, to their defaults, and the register side of both
       handshakes
     - ``reg_clk``

While ``test_mode`` is 1 the synchronizers are bypassed, and each domain
follows its reset pin directly.

Timing with the block's views
-----------------------------

For a chip timing run you can read the top's Liberty and abstract, or the
netlists of both levels with their SPEF. The top's Liberty at each corner
describes the routed top in ``func`` as one cell. It was written from the
block's constraints without input drivers, so your own drivers count once,
and it times the lanes through their own views.

.. list-table:: Arcs of the top's Liberty (the hand-off of run 15)
   :header-rows: 1

   * - pins
     - arcs
   * - ``rxN_data``, ``rxN_k``
     - setup and hold against ``rxclkN`` at its pin
   * - ``egress_ready``, ``scan_en``, ``scan_in`` of the ``core_clk``
       chains (bits 0 to 3, 6, 8, 10 and 12)
     - setup and hold against ``core_clk``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``scan_in[4]``
     - setup and hold against ``reg_clk``
   * - ``scan_in`` of the ``rxclkN`` chains (bits 5, 7, 9 and 11)
     - setup and hold against ``rxclkN``
   * - every output
     - late and early clock to output from the clock that launches it
   * - ``rst_rxN_n``, ``rst_core_n``, ``rst_reg_n``
     - a release check against the domain's clock
   * - ``core_clk``, ``rxclkN``, ``reg_clk``
     - load, minimum and maximum insertion, minimum pulse width, and for
       ``core_clk`` and ``reg_clk`` a minimum period
   * - ``test_mode``
     - load only

``scan_en`` also carries setup and hold arcs against ``reg_clk`` and each
``rxclkN``, which are discussed below.

.. list-table:: Port arcs of the functional ports, slow corner (the hand-off of run 15)
   :header-rows: 1

   * - ports
     - clock
     - setup / hold (ns)
     - clock to output, early to late (ns)
   * - ``rxN_data``, ``rxN_k``
     - ``rxclkN``
     - 1.570 / -0.818
     - 
   * - ``egress_ready``
     - ``core_clk``
     - 1.061 / 1.097
     - 
   * - ``egress_data``
     - ``core_clk``
     - 
     - 2.422 to 3.839
   * - ``egress_valid``
     - ``core_clk``
     - 
     - 2.675 to 3.026
   * - ``egress_start``, ``egress_end``, ``egress_bytes``,
       ``egress_error``
     - ``core_clk``
     - 
     - 2.415 to 2.966
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 0.167 / 0.057
     - 
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 
     - 1.159 to 1.459
   * - ``scan_en``
     - ``core_clk``
     - 2.671 / 1.474
     - 

Each figure is the worst port of its group, counted from the clock at the
block's pin. Note that in run 15's view ``egress_ready`` must hold for
1.097 ns after ``core_clk`` at the pin, because the block's own insertion
delays its capture. From release 3.0 the pin drives a buffer tree of its
own, so take its arcs from release 3.0's Liberty. Balance the chip registers
that drive and capture the egress and register ports to the block's
insertion, so that their clocks arrive near the block's registers and not at
its pins. The mean arrival at the top's port registers is 2.133 ns for
``core_clk`` and 0.458 ns for ``reg_clk`` at the slow corner, and 0.960 ns
and 0.197 ns at the fast corner (run 15).

The Liberty leaves the following out, and your timing run must add it:

* **Clock uncertainty.** No arc holds any. Apply your own, at least the
  block's: setup 0.200 ns for ``core_clk`` (0.218 ns at 137.5 MHz),
  0.240 ns for ``rxclkN`` and 0.75 ns for ``reg_clk`` (3% of each period),
  and hold 0.05 ns.
* **Derates.** The setup and hold arcs include the block's 5% derates
  (0.95 early, 1.05 late), but the clock to output and insertion arcs do
  not. Apply 5% derates in your run, because without them the Liberty
  reads up to 0.18 ns optimistic on ``egress_data`` and 0.31 ns on the
  ``core_clk`` scan outputs.
* **Port budgets and their reference points.** The block was built to the
  budgets of the Lowick-FRX specification (Budgets, Ports). The PHY inputs
  count from ``rxclkN`` at the pin, and the egress and register ports from
  the mean clock arrival at the block's registers. The Liberty replaces
  these budgets by arcs at the clock pins, so meet the arcs. The PHY must
  abut the block and launch its data on the clock that it drives into
  ``rxclkN``.
* **Path exceptions.** None are in the Liberty. The block bounds the
  crossings from ``core_clk`` into ``reg_clk`` and into each ``rxclkN`` to
  7.0 ns, with clock latency ignored and no hold check. In the Liberty
  these become plain setup and hold arcs on ``scan_en`` against
  ``reg_clk`` and ``rxclkN``. Cut them, or bound them to 7.0 ns as the
  block does, because ``scan_en`` is static in functional use and crosses
  into clocks that are asynchronous to it.
* **Reset assertion.** The resets carry only a release check, and their
  falling edges have no arc. Hold each reset low at the pin for at least
  its minimum length (Resets). The block bounds each reset from its pin to
  7.0 ns with no hold check, for the case of ``test_mode`` at 1, where the
  pin clears its domain directly. Because every release
  in ``func`` passes a synchronizer, you may also cut the release arcs of
  a reset that is asynchronous to the block's clocks.
* **Test mode and shift.** ``test_mode`` has no arc, so hold it at 0 with
  case analysis in ``func``. The Liberty covers ``func`` only. Time
  ``shift`` with the netlists and SPEF and the standalone ``shift``
  constraints, in which every port has a quarter of the 40 ns period
  (10 ns) outside, counted from the mean arrival of its clock at the
  block's registers.

If you time the block flat, read the standalone ``func`` constraints of the
top and add the lanes' own bound of 4.0 ns from ``rxclkN`` to ``core_clk``
in each lane instance (Lowick-FRX specification, Clock-domain crossings).
The top's constraints bound only the crossings that start at the top's
registers or pins, and without this bound the Gray pointer paths would be
timed as synchronous paths between unrelated clocks. The Gray report gives
those paths at most 0.512 ns of datapath and 0.140 ns of spread against
limits of 4.0 ns and 1.0 ns (the hand-off of run 15).

Scan and test
-------------

The block has 13 scan chains, each holding one clock domain of one level.
Connect each ``scan_in`` and ``scan_out`` pair to the chip's test
controller.

.. list-table:: Scan chains (release 3.0, run 28)
   :header-rows: 1

   * - bits
     - level
     - clock
     - flops each
   * - 0 to 2
     - top
     - ``core_clk``
     - 1,896
   * - 3
     - top
     - ``core_clk``
     - 1,894
   * - 4
     - top
     - ``reg_clk``
     - 141
   * - 5 + 2N
     - lane N
     - ``rxclkN``
     - 695
   * - 6 + 2N
     - lane N
     - ``core_clk``
     - 2,274

No chain inverts its data. The longest chain holds 2,274 flops, so a full
load takes 2,274 shifts (91.0 us at 25 MHz). In run 28's shift check every
chain returned its pattern after exactly its length. The reset synchronizer
flops are in no chain.

From release 3.0 every spare flop, used or not, is a member of its domain's
chain (Lowick-FRX specification, Spare cells), and the lengths above count
them. A later change made on the spares leaves every length as it is.

.. list-table:: Test controls
   :header-rows: 1

   * - use
     - ``test_mode``
     - ``scan_en``
     - clocks
     - resets
   * - functional
     - 0
     - 0
     - as in Clocks
     - through the synchronizers
   * - shift
     - 1
     - 1
     - all at 25 MHz
     - follow their pins, held high

The clock gates take ``scan_en`` or ``test_mode`` as their test enable, so
every gate stays open while ``test_mode`` is 1. With ``test_mode`` at 1 and
``scan_en`` at 0 (capture), the resets still follow their pins. ``rxclk0``
to ``rxclk3`` must also run at 25 MHz in shift, so the chip must be able to
replace the recovered PHY clocks with its test clock. Hold every reset pin
high while shifting, because with ``test_mode`` at 1 a low reset pin clears
its domain at once.

Spare cells
-----------

Both levels hold clusters of spare cells for later metal-only changes. Each
cluster contains one scan flop (``sg13g2_sdfrbpq_1``), one buffer
(``sg13g2_buf_4``) and gates of the kinds ``nand2``, ``nor2``, ``inv``,
``a21oi``, ``o21ai``, ``a22oi`` and ``mux2`` (the ``sg13g2_*_1`` masters).
Every tied input is held by a tie cell of its own cluster, which drives at
most 8 inputs. The inputs of the ``nand2`` and the ``o21ai`` and the flop's
``RESET_B`` are held high by an ``sg13g2_tiehi``, and every other gate and
buffer input and the flop's ``D`` are held low by ``sg13g2_tielo`` cells.
The number of each kind is set by ``spare_kinds`` in the level's flow
settings, and each inventory states it in its first lines.

Each spare flop is a working member of the scan logic from the base on. Its
``CLK`` is a sink of the clock tree of the domain around its cluster, its
``SCE`` is on ``scan_en``, and its ``SCD`` and ``Q`` are in that domain's
chain. With ``D`` tied low it loads 0 on every functional clock edge, and in
shift it shifts like any other flop.

A spare is named ``PREFIX_cNN_KIND_I``, where the prefix is ``lane_spare``
in the lane and ``top_spare`` in the top, ``NN`` is the cluster from 00,
``KIND`` the master without ``sg13g2_`` and the drive suffix, and ``I``
counts the cells of one kind in the cluster from 0 (for example
``top_spare_c07_nand2_0`` or ``top_spare_c07_buf_0``). The tie cells are
``PREFIX_cNN_tielo_I`` and ``PREFIX_cNN_tiehi_0``, and the tie nets
``PREFIX_cNN_tie_I`` count the ``sg13g2_tielo`` nets first, so the
``sg13g2_tiehi`` drives the last of them.

``frx_top_spares.txt`` and ``frx_lane_spares.txt`` list every spare with its
cluster, kind, master, placement point (the lower-left corner of the placed
cell in um) and orientation, and whether it is used. A spare is unused while
each tied input sits on a tie net of its own cluster at its level and its
output (``Y``, ``X`` or ``Q``) drives nothing, where a flop's ``Q`` counts
only beyond its chain. Otherwise it is listed as used, with the pins that
make it so. The files also list every spare flop's clock, scan and output
nets, the tie cells with their nets and loads, the totals by kind, and the
number of clusters. ``make handoff`` fails where a level has no spare, a
spare's name can't be read, a cluster's cells differ from the level's flow
settings (with as few tie cells of each level as its inputs need at 8
each), a level has fewer clusters than its settings ask for, a tie net
drives more than 8 inputs, a used spare's output drives nothing or an
unused spare's output drives a load, or a spare flop's ``CLK``, ``SCE`` or
``SCD`` sits on a tie net.

SRAM BIST
---------

The block has no BIST ports. Each of the 17 SRAMs has both ports' BIST
inputs tied inactive by tie cells inside the block: ``A_BIST_EN``,
``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN`` and their
``B_`` counterparts low, and ``*_BIST_ADDR``, ``*_BIST_DIN`` and
``*_BIST_BM`` at zero. ``A_DLY`` and ``B_DLY`` are tied high. Port A only
writes (``A_REN`` low, ``A_BM`` all ones) and port B only reads (``B_WEN``
low, ``B_DIN`` and ``B_BM`` at zero). The chip's memory test can't reach
the arrays, and the scan chains hold no SRAM.
