18: ECO 1, the STATUS drop flag
================================

ECO 1 adds ``STATUS`` bit 9, ``DROP_SEEN``, to the routed release 1.0 top
(Interface, Register map). The RTL change is one flop in the top counters
and a new fan-in for bit 9 of the status port's read data. It was made as a
patch to a copy of the RTL and a scripted stage on the routed database, as
doc/eco.rst describes, and signed off with its own configuration. This
record covers the three layouts that it took, in the build folder that held
release 1.0's layout.

The patch
---------

The patched RTL synthesized to 32,768 cells, 507 fewer than release 1.0's
netlist, because synthesis restructures globally. The gate names no longer
match, so the patch was found by simulation rather than by comparing
netlists line by line. ``patch_cones.py`` compared 17,988 register and port
inputs of the routed netlist and the new netlist over 16,384 random states::

   register inputs changed: 1
     u_status_port.access_data[9]$_DFFE_PP_/D
   new registers: 1
     u_counters.drop_seen$_DFFE_PP0P_ (sg13g2_dfrbpq_1)
   logic cells in the patch: 10
   cells in the patch: 11

The goals of ``frx_top_eco1`` come from this. The patch adds 11 cells, and
one buffer more wherever every copy of a net that it reads is at the
fanout limit (one such net here), so ``cells_added`` is at most 12. The old
fan-in of bit 9 that no other logic shares is six cells, so
``cells_removed`` is at most 6. No start cell may move. The stage routes 44
nets again, the nets of the new cells and those that lost a pin. The router
also moves a few neighbouring wires where the new ones pass, which sign-off
counts as well, so ``nets_rerouted`` is at most 60.

First layout: a false match and two full nets
---------------------------------------------

The first patch matched nets by their values over 4,096 states with even
odds alone. Sign-off failed two checks::

   FAIL  equiv        5 of 6 items passed
           fail registers: 1 of 7460 registers' next states differ from the synthesised netlist: u_counters.drop_seen
   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst _48287_/Y 9 (at most 8), rebuffer16006/Y 9 (at most 8)

The patch had taken ``_22476_`` for ``u_counters.event_q[6]``. That net is
the counter's enable, the event and a counter that is not saturated. It
differs from the event only when all 16 count bits are 1, which no state
with even odds reached. The stage had also joined the nearest copy of two
nets that already drove 8 loads.

Fixes:

* The states now come in eight blocks in which a one has a chance of 1/2,
  1/4, 3/4, 1/16, 15/16, 1/64 or 63/64, 16,384 in all, and a matched net
  must also read the same registers and ports. The event's only matches
  are now its buffered copies.
* A net is taken at the nearest copy with room under the fanout limit. Where
  every copy is full, the nearest one hands its two nearest loads to a new
  buffer.
* The match now holds only ``scan_en`` at 0, as the equivalence check does,
  and no longer ``test_mode``. That dropped the reset synchronizer's own
  output from the reset net's copies, since it reaches the flops only
  through the test mode multiplexer.

Second layout: the scan enable
------------------------------

The second layout passed equivalence, but one fanout miss was left::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer11693/X 9 (at most 8)

The new flop had taken its scan enable from the chain flop that it was
stitched ahead of, whose ``scan_en`` copy was full. The scan enable now
comes from the nearest copy of ``scan_en`` with room, like every other
net.

Third layout
------------

From the stage's log::

   Split net16220 at its fanout limit: eco1_split_0 takes 2 of its loads
   Clocked u_counters.drop_seen$_DFFE_PP0P_ from leaf clknet_leaf_58_clock_tap1_net (7 sinks before, 89.8 um away)
   Stitched u_counters.drop_seen$_DFFE_PP0P_ ahead of u_counters.counter\[13\].count\[8\]$_DFFE_PP0P_ (7.1 um away), scan data from u_counters.counter\[13\].count\[10\], scan enable from net11590
   Rewired u_status_port.access_data[9]$_DFFE_PP_/D from _21810_ to eco1_net_4
   Cells swept: 6
   Antenna violations after the patch: 0
   Patch: 12 cells added, 6 swept, 0 start cells moved, 44 nets routed again

The router left no violation. The release's setup and hold ECO then found
nothing to repair (``Hold ends below 0.03 ns at the fast corner: 0``, no
setup end below its 0.05 ns margin), so it changed no cell. The new flop
went into ``core_clk`` chain 1, which now holds 1,830 flops.

The whole sign-off of ``frx_top_eco1`` gave 31 checks passed and failed
only ``record``, since runs/signoff.csv had no row for it yet::

   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 6 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed

Mutant 20 of this draw holds ``drop_seen`` at 1, and the bit-9 check of the
``deskew`` run catches it. The survivors are top 15 and 104, both shown
equivalent in run 13.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 16)
     - ECO 1
   * - cells added, removed, resized, moved
     - 
     - 12, 6, 0, 0
   * - nets routed again (sign-off's count)
     - 
     - 54
   * - setup, slow corner (sign-off)
     - +0.244 ns
     - +0.244 ns
   * - hold, fast corner (sign-off)
     - +0.056 ns
     - +0.056 ns
   * - flat setup and hold, func (own check)
     - +0.057, +0.042 ns
     - +0.057, +0.042 ns
   * - flat setup and hold, shift (own check)
     - +1.491, +0.042 ns
     - +1.491, +0.042 ns
   * - core_clk insertion and skew, flat, slow corner
     - 2.253 ns, 0.349 ns
     - 2.256 ns, 0.351 ns
   * - power at the typical corner, with the lanes
     - 145.30 mW
     - 145.31 mW
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

Every own check passed on the ECO's top (``make eco1-own-checks``). The
new logic lies off the critical paths, so the worst slacks did not move.
The leaf that clocks the new flop went from 7 to 8 sinks, which adds 3 ps
to the latest ``core_clk`` arrival.

Not checked here: the kit's extra DRC rules, which run 19 records, and the
equivalence of a patch found on a release database other than this one.
The sign-off's lane report and ``levels`` check needed the lane's sign-off
to run again in this build folder, because the folder had been copied from
release 1.0's and its lane report named the old path.
