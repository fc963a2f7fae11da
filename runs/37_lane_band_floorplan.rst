37: Lane floorplan with the read capture at the SRAM pins
=========================================================

Release 3.1's lane captured its SRAM read data up to 1.1 mm from the
``B_DOUT`` pins (run 34), because the even SRAM's pins faced a 60 um channel
whose one exit could not carry the capture flops' nets (run 25). These trial
layouts look for a lane floorplan in which every read bit is captured at its
pin, with the outline, pins, RTL and constraints of release 3.1. Each was
taken through the clock tree and global route, most through detailed route,
and the later ones through the routed ECO stage with extracted wires. Slacks
are the flow's own at the slow corner (the ECO stage's after extraction
where given), and exits are counted on the layout after the clock tree and
its repair.

Exits are counted as nets with pins on both sides: the strip east of the
upper SRAM (nets with pins south and north of it, against about 583 Metal2
and Metal4 tracks per 130 um less 55 under the strap vias) and the east end
of the region that a pin edge faces (nets with a pin in the region and one
outside it, against 3.75 tracks per um of height between the macros).

Candidates
----------

.. list-table::
   :header-rows: 1

   * - candidate
     - exits after the tree
     - global route
     - result
   * - 2, parted SRAMs: even SRAM at the south edge in FS, odd SRAM in N with
       its bottom at 365.32 um, both pin rows facing a 204 um band
     - strip 222 of 481 tracks (46%), band east end 365 of 842 (43%)
     - no overflow left, no router violation
     - chosen
   * - 1, stacked SRAMs in FS with a 144 um channel, the upper SRAM beside
       the ``scan_in`` pins
     - strip 193 of 481 (40%), channel east end 282 of 540 (52%)
     - no overflow left, no router violation; ``scan_in`` escapes in the
       west slot
     - not taken: its counts are as good, but the upper SRAM stands beside
       the scan pins (review finding W4) and its read capture rows lie on
       two sides of the upper SRAM

Both candidates route once the three fixes below are in. The parted layout
was taken because it meets the west-edge pins with room, keeps the PHY
wires out of the strip, and puts both SRAMs' capture rows, their port
registers and the receive logic into one band.

Trials on the parted layout
---------------------------

The first parted layout routed at once (strip 42%, band east end 40%) but
missed its ``scan_en`` budget into ``rxclk`` by 1.3 ns. Two causes were
found and fixed in turn.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup (ns)
     - note
   * - c2a
     - capture columns at the pins, SRAMs against the west edge
     - -1.343 (global route)
     - ``scan_en`` into ``rxclk`` through a chain of 14 buffers;
       ``core_clk`` flops 1.33 to 1.42 ns
   * - vA
     - SRAMs 10.3 um east, opening a west slot
     - -1.250
     - 
   * - t1, t3
     - receive flops fenced in the band's west part
     - -0.82, -2.20
     - global route overflow 2,885 and 2,054; strip 74% and 71%
   * - t2
     - tree builder's skew bound 0.35 ns
     - -1.302
     - no change to the insertion
   * - r1 to r3
     - receive flops fenced north of the odd SRAM, near the test pins
     - -0.66, -0.56, -0.99
     - the repair still builds chains
   * - d1
     - capture flops left to the placer (diagnostic)
     - +0.078
     - ``core_clk`` flops 1.14 to 1.26 ns: the capture columns cost the
       whole tree 0.3 ns of insertion
   * - e1 to e3
     - capture gates built on their own, hung from the tree
     - -1.12 to -1.14
     - main tree 1.12 to 1.23 ns, ``scan_en`` chains remain
   * - f1
     - and the capture flops on scan enable roots of their own
     - +0.091
     - capture flops at 2.0 ns, 0.75 ns after the rest, too much skew
   * - g1, g2
     - capture gates hung at level 1 and 2 from the clock pin
     - -0.52, -0.58
     - chains again on the receive branch
   * - i1, i2
     - receive flops on a scan enable root at the pin, even ``B_CLK`` two
       and one levels early
     - +0.067, +0.089 (global route)
     - read paths +0.56 and +0.46 ns (i1); extracted -0.244 ns
   * - main 2 to 6
     - route repair margin 0.3 ns, trunk down the west slot with a root at
       its south end, roots kept through placement
     - -0.13 to -0.86 (extracted)
     - repair's own trees for the roots were four levels of buffers
   * - main 7 to 10
     - two levels of inverters at the centres of groups of eight under each
       receive root, nets kept from buffering
     - -0.018 (extracted, both corners loaded)
     - chosen

The capture columns raised the ``core_clk`` insertion because each capture
group's 64 flops now lie along both pin rows, 700 um long, and the tree
builder balanced every other branch to those deep subtrees. The port
budgets follow the mean clock arrival, so ``scan_en`` arrived 0.3 ns later
at the lane. Building the eight capture gates on their own and hanging them
from the root buffer's output (level 1 of the even SRAM's branch) returned
the other flops to 1.22 to 1.31 ns, with the capture flops at about 1.43 ns.

The other cause was the shape of the ``scan_en`` tree. With the capture
flops on it, setup repair strung chains of 10 to 20 inverters toward the
receive flops. The capture flops, the receive logic in the band and the
receive flops north of the odd SRAM now each hang from a root of their own.
The band's root stands at the south end of the west slot, fed by a buffer at
its north end, so that the wire runs straight down the west edge. Under the
two receive roots, two levels of inverters at the centres of groups of eight
replace repair's tree.

Chosen layout, flow figures
---------------------------

::

   Read capture: 536 flops and 24 buffers fixed at their pins, farthest input 46.4 um from its pin
   Read capture gates hang from clknet_0_core_clk, level 1 of 7 on the even SRAM's branch
   receive_scan_root_net_band: 334 loads behind 42 inverters under 6
   receive_scan_root_net_pin: 352 loads behind 44 inverters under 6
   spare plan: 21 clusters reach every register, 18 after capacity and thinning
   Timing slow setup: worst slack -0.018 ns, total negative -0.146 ns, 15 ends failing
   Timing fast hold: worst slack 0.045 ns, total negative 0.000 ns, 0 ends failing

The flow's last stage times both corners in one session. Timed at the slow
corner alone with its extracted wires, the worst ``scan_en`` path into
``rxclk`` has +0.02 ns. Sign-off's figures are in the release record.

The spare plan gave 23 clusters on this floorplan (a cover of 21 and two
splits for capacity). It now also tries a cover from no centre and drops
centres that others can stand for, which gives 18 clusters (1.67% of the
lane's cells, every register within 191.6 um of a complete cluster).

Not done: candidate 1 was taken through detailed route only, without the
ECO stage or sign-off.
