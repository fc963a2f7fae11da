45: Release 3.5
===============

Release 3.5 mends two faults of the top's RTL and lays the top out again on
release 3.4's floorplan. The lane's RTL and scripts did not change, and its
final DEF and netlist are the same files as release 3.4's.

A head passed unheld in its first cycle at the merge's turn
-----------------------------------------------------------

The merge's hold of a good head that would lie beyond its source's window
was worked out from the tracker's entry registers, which hold the entry
read in the cycle before. When the merge's turn had no head in that cycle,
they held another source's entry, the hold was 0, and the merge passed the
head in its first cycle at the turn. One source at half load, four cells in
every second slot in reverse lane order, then lost cells: a head judged at
d = 8 was dropped one cycle before *E* would have moved. Release 3.3's RTL
did not show it, because the merge did not hold heads there.

The mend (``c93bfef``) passes a good head only in a cycle in which the
tracker holds its source's entry (``head_read``), so a head whose source was
not at the turn in the cycle before waits one cycle. The bench run
``reorder_half`` (``0108ad4``) sends one source in that pattern for a frame
of packets whose starts fall one lane later in three slots in a row, then
a frame of random packets, at six lane skew sets that are reached by
holding back the receive clocks. On release 3.4's RTL, with the run's
files copied in:

.. list-table::
   :header-rows: 1

   * - skews (words)
     - release 3.4, 150 MHz
     - release 3.5, 150 MHz
   * - 110 88 126 166
     - 239 of 241 cells leave, 1 dropped beyond the window
     - 241 of 241
   * - 26 107 30 158
     - 237 of 241, 2 dropped beyond the window
     - 241 of 241
   * - 0 60 120 180
     - 246 of 248, 1 dropped beyond the window
     - 248 of 248
   * - 183 120 60 0, 90 0 183 45, 5 170 95 140
     - all leave
     - all leave

At 137.5 MHz every set passes on both RTLs: the merge there runs behind the
line, so heads wait at the turn, and a sweep of lane 3's skew at that
clock found no case that reaches d = 8. The run therefore fails before the
mend at 150 MHz alone.

The predictor counted cells due that reach the head after the budget
--------------------------------------------------------------------

The count ((*s* - *k*) mod 64 + 1) x 20 cycles took slot *k* as served
within one slot time of the read. The merge can step to *k* while the
latest lane still stages its good cell of *k*, since an idle slot shows as
soon as its status is known, and it then passes at most one good head every
4 cycles. The mend (``c93bfef``) adds 40 cycles to every count, for a cell
found by a lookup and for one at a lane's head. With the budget after reset,
cells up to 48 slots from the head now count due (50 before).

The bench run ``budget_serve`` (``e3609f0``) places eight held starts at a
budget of 40, each with its gap cell one slot from the head and an idle
slot before it in the latest lane, then four frames of packets of 2 to 8
cells at 40% to 90% load with cells displaced, 1.5% header errors and 1.5%
cell errors, and the budget rewritten every 16 slots to values from 40 to
260 cycles:

.. list-table::
   :header-rows: 1

   * - RTL
     - 150 MHz
     - 137.5 MHz
   * - release 3.4
     - the RTL assertion fires 32 times, in all eight placed cases
     - 34 times
   * - release 3.5
     - no assertion; 11 of 24 held starts seen released by the predictor
     - the same

The predictor's own bench and cases follow the new count (``2828917``); on a
predictor with an 18-cycle slot at 150 MHz, cells 44, 45 and 53 slots from
the head still arrive after the budget, so ``make predictor-cases-bad``
keeps its fault.

A scratch monitor, not kept, measured the margin of the new count over 40
runs of ``budget_serve``'s random traffic at each clock (lane skews drawn
from 0 to 183 words): at 150 MHz 788 counts, the smallest margin 24 cycles
(a head count at distance 0); at 137.5 MHz 769 counts, 27 cycles (a lookup
at distance 1). ``make bench`` passes all 67 runs, with the rates of release
3.4: ``reorder_source`` 16.007 and 15.965 Gb/s, ``reorder_load`` 16.028
Gb/s.

An antenna of the new top layout
--------------------------------

The first whole sign-off of the new top (at ``ccec380``) failed its antenna
check on one net, lane 1's ``scan_in[1]``::

   FAIL  antenna      0 of 1 items passed, 83 s
           fail nets: 1 nets break an antenna rule: net16213 on Metal4 at
           u_lane1/scan_in[1] (ratio 1485.95, at most 200.00)

The pin sits on the lane's west edge, in the 20.16 um channel between two
lanes where no cell fits, so its guard diode stands 363 um away below the
lanes. The router joined the diode through a Metal5 jog, which left 806 um
of Metal4 on the pin without it. The router's own check passed the net,
because the route stage entered the lane's gate areas on the abstract's
layer alone (Metal5 for this input). Entered for every layer, as the
sign-off reads them, the router's check on the same routed top found
exactly that net, and ``6a78c3c`` makes the route stage do so. The next
layout's global route then put metal jumpers on 148 nets against 147, and
the sign-off's antenna check passed.

Sign-off of record
------------------

The run used a checkout of its own with a clean tree and ``build/`` a link
to an empty folder at ``ccec380``. Its first whole sign-off there failed
the antenna check above, and the checkout then moved to ``6a78c3c``, where
make redid the top's routing and all that follows it, and to ``34d79aa``
(the new top picture), where it redid nothing in the layouts. The lane's
stages ran once; its DEF and netlist equal release 3.4's. The records
below are on ``34d79aa``.

``make signoff SIGNOFF_FLAGS=--record``::

   SIGNOFF PASS frx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=14.295 ... setup_slack_ns=0.095729 hold_slack_ns=0.068618
   SIGNOFF PASS frx_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... synth_cells=33736 ... power_mw=97.335 ... setup_slack_ns=0.19536 hold_slack_ns=0.10713

The lock was compared. The mutant checks caught 27 of 30 and 17 of 20 at
the top (survivors 2, 4 and 16, control 94, 98 and 99) and 27 of 30 and 20
of 20 at the lane (survivors 4, 24 and 29). Control mutant 99 holds the
merge's hold at 0; ``tests/cases/tracker_mutant_99.patch`` (``eeb9ec5``)
puts it into ``make tracker-mutants``, where ``tracker_head_hold`` catches
it, and a scratch run of ``reorder_source`` and ``reorder_half`` with it
failed (9 and 13 errors). Static IR drop: lane 0.051% (``VDD``) and 0.040%
(``VSS``), top 0.052% and 0.054%.

The project's own checks that followed all passed::

   Flat timing of frx_top, mode func
   corner check    worst (ns)   total (ns)  failing result
   slow   setup         0.035        0.000        0 PASS
   slow   hold          0.197        0.000        0 PASS
   fast   setup         1.982        0.000        0 PASS
   fast   hold          0.080        0.000        0 PASS

   clock     corner  min (ns)  max (ns) skew (ns) max ins (ns) max skew (ns)  result
   core_clk  slow      2.650     3.084     0.434         5.1         0.6  PASS

The worst flat setup end is a lane's ``rxclk`` path from
``u_delineate.word_data[8]`` to ``u_crc_check.cell_crc[19]``, which
release 3.4 also had at +0.035 ns; the worst ``core_clk`` end is
``u_tracker.drain_row[23]`` at +0.055 ns. Flat timing in ``func`` at
137.5 MHz passes with +0.035 ns setup on the same ``rxclk`` path and
+0.080 ns hold, and in ``shift`` with +1.417 and +0.080 ns. The ``rxclk``
and ``reg_clk`` trees have 0.184 and 0.036 ns skew, the Gray buses 0.442 ns
(spread 0.050 ns), the TopMetal2 spacing is 5.100 um at the closest (the
foot strap), and scan shift on both levels, the unknown outputs after
reset, the floorplan and spare checks (lane 17 clusters, 1.68%, 193.3 um;
top 60 clusters, 1.46%, 194.4 um; starting utilization 51.1% and 50.9%)
and the read capture (43.2 um at most) pass.

The routed ECO of the top sized up 1,434 and then 626 weak drivers and
buffered 36 weak cells in its first pass, which left 7 ends at up to
-0.030 ns on the new wires; its second pass changed 41 cells and routed 83
nets again, and the flow's timing then read +0.055 ns.

Release bars and hand-off
-------------------------

``make release`` passed both levels (frx_lane 30, frx_top 31 checks).
``make -k handoff`` wrote release 3.5's views, and 34 of its 35 results
passed, among them the top's ``func`` constraints read back at +0.055 ns,
the lane's at +0.017 ns and the top's slow Liberty view with a minimum
``core_clk`` period of 6.612 ns. The top's abstract differs from release
1.1's pin table by release 3.3's ``VSS`` foot strap (TopMetal2, 4.8 7.56
3528 9.96), an intended change, as in the hand-offs of releases 3.3 and
3.4, so no manifest was written.

``make handoff-power`` passed against release 3.1: lane 14.295 mW (-0.8%),
block 97.335 mW (+1.8%).

``make power-reorder`` on the same layouts, with the bench's reorder run as
the workload (estimates): lane 10.880 mW, block 71.988 mW summed from the
top's own 28.467 mW and four lanes, the top's SRAMs 0.459 mW.

The kit's extra DRC rules ran on the top after the release bars, with an
output folder of their own, and found no marker::

   PASS  drc          3 of 3 items passed, 2436 s
   deck ran 862 KLayout rules; markers in .../signoff-extra35/frx_top/drc (none)

The lane's sign-off of record runs its extra rules in its own DRC check
(862 rules, no marker).


Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.4 (run 44)
     - release 3.5 (run 45)
   * - top setup and hold, sign-off
     - +0.240 ns, +0.080 ns
     - +0.195 ns, +0.107 ns
   * - flat ``func`` setup and hold, 150 MHz
     - +0.033 ns, +0.065 ns
     - +0.035 ns, +0.080 ns
   * - flat ``core_clk`` skew, slow corner
     - 0.482 ns
     - 0.434 ns
   * - top's standard cells, final
     - 51,832
     - 49,288
   * - block and lane power, typical, bench workload
     - 97.35 mW, 14.30 mW
     - 97.34 mW, 14.30 mW
   * - mutants caught at the top, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 17 of 20

Not run or not checked
----------------------

* ``reorder_half`` does not fail on release 3.4's RTL at 137.5 MHz.
* The scan_en stage bound of the top's flow was not probed on this
  layout.
* The bench runs of fault 2 prove releases only from the ports; the
  scratch probe that counted 22 releases at 150 MHz was not kept.
