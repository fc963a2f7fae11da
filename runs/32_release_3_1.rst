32: Release 3.1
===============

Release 3.1 gates the clocks of the register banks of both levels, on new
base layers, with release 3.0's function, ports, pins and timing limits. It
was built in the project's own checkout, where the locked limits are
compared, with ``git status`` clean and ``build/`` pointing at an empty
folder, on commit ``d83bf53``, by three commands in turn: ``make signoff
SIGNOFF_FLAGS=--record``, ``make release`` and ``make handoff``. The
recorded figures and the redrawn layout pictures were committed between the
first and the second command (``44b5014``). Every sign-off step passed at
the first attempt.

``make signoff`` (63 minutes) built both levels from the RTL, passed the
floorplan check of both, and signed them off with the locked power goals::

   SIGNOFF PASS frx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS frx_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   own-checks: every check passed

Its goals check held both power goals::

   frx_lane power_mw 14.406 (at most 17.5)
   frx_top power_mw 95.603 (at most 115)

``make release`` (40 minutes) passed the release bars at both levels::

   SIGNOFF PASS frx_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS frx_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Release 3.1 against release 3.0 (runs 28 and 32)
   :header-rows: 1

   * - figure
     - release 3.0
     - release 3.1
   * - power of the block with its lanes, typical corner, bench workload
       (goal 115 mW)
     - 156.72 mW
     - 95.60 mW
   * - power of a lane (goal 17.5 mW)
     - 19.35 mW
     - 14.41 mW
   * - the top's own cells and SRAMs
     - 79.32 mW
     - 37.98 mW
   * - clock gates, top and lane
     - 0 and 40
     - 112 and 85
   * - setup and hold, top, sign-off
     - +0.251 ns, +0.054 ns
     - +0.231 ns, +0.067 ns
   * - setup and hold, lane, sign-off
     - +0.156 ns, +0.056 ns
     - +0.148 ns, +0.066 ns
   * - flat timing, func setup and hold (own check)
     - +0.114 ns, +0.018 ns
     - +0.068 ns, +0.058 ns
   * - flat timing, shift setup and hold (own check)
     - +1.359 ns, +0.018 ns
     - +1.277 ns, +0.056 ns
   * - ``core_clk`` insertion and skew, flat, slow corner
     - 1.960 to 2.296 ns, 0.336 ns
     - 2.620 to 3.020 ns, 0.401 ns
   * - ``rxclkN`` and ``reg_clk`` insertion, slow corner
     - 0.843 ns and 0.484 ns
     - 1.062 ns and 0.499 ns
   * - Gray buses, datapath and spread
     - 0.416 ns, 0.041 ns
     - 0.464 ns, 0.077 ns
   * - static IR drop, lane and top
     - 0.06%, 0.68%
     - 0.07%, 0.71%
   * - cells, synthesis and placed, lane and top
     - 9,560 and 35,285; 13,269 and 48,057
     - 8,659 and 29,541; 12,460 and 46,354
   * - spares, lane and top
     - 21 clusters (1.90%), 67 clusters (1.67%)
     - 20 clusters (1.93%), 66 clusters (1.71%)
   * - mutants caught, top and lane
     - 28 and 18, 27 and 20
     - 26 and 17, 27 and 20

The power falls by group as the plan expected, most in the flops and the
leaf buffers that clock them:

.. list-table:: Power by group at the typical corner, mW (``make handoff-power``)
   :header-rows: 1

   * - group
     - lane, 3.0
     - lane, 3.1
     - top's own, 3.0
     - top's own, 3.1
   * - clock tree buffers
     - 4.766
     - 3.012
     - 23.552
     - 13.876
   * - clock gates
     - 0.096
     - 0.191
     - 0
     - 0.360
   * - flops
     - 9.520
     - 6.248
     - 47.496
     - 17.659
   * - logic
     - 1.604
     - 1.592
     - 7.171
     - 6.063
   * - SRAMs
     - 3.362
     - 3.363
     - 1.104
     - 0.020
   * - total
     - 19.349
     - 14.406
     - 79.323
     - 37.978

The top's balancing delay buffers, 319 ``sg13g2_buf_4``, take 2.12 mW of
its clock tree.

The worst setup end of the top is a tracker path from a registered head
field, ``u_core.head_source_in[0]`` to ``u_core.u_tracker.j_expected[3]``
(+0.231 ns), and of the lane ``scan_en`` into the word aligner's scan input
(+0.148 ns). The top's worst hold end is the egress's store data into a
FIFO entry's scan input (+0.087 ns at the fast corner), both behind gates.

``make handoff`` (2 minutes) built release 3.1's views, and every check
passed (36 results). Its manifest first named release 3.0, from a stale
default of the hand-off's make file. That default was set to 3.1 and the
hand-off ran again on commit ``1d407cb``, with no change to any layout, and
its manifest names release 3.1 and that commit with a clean tree. Both
abstracts equal release 1.1's pin table. The standalone constraints of both
modes read back with the project's slack, none negative:

.. list-table:: Read-back of the standalone constraints, worst slack (ns)
   :header-rows: 1

   * - level, mode
     - slow setup
     - fast hold
   * - ``frx_top``, func
     - +0.066
     - +0.058
   * - ``frx_top``, shift
     - +5.217
     - +0.056
   * - ``frx_lane``, func
     - +0.069
     - +0.073
   * - ``frx_lane``, shift
     - +1.277
     - +0.042

The top's Liberty view gives ``core_clk`` a minimum period of 6.588 ns,
with an insertion of 2.607 to 2.995 ns. ``make own-checks-bad`` then ran on
the same build and caught each of its 17 bad inputs, among them the clock
tree with one gate's flops unclocked, the predictor with an 18-cycle slot
and the power tables on a misnamed clock buffer.

The kit's extra DRC rules ran after the hand-off on both levels, each with
an output folder of its own and with no other sign-off running::

   PASS  drc          3 of 3 items passed, 4394 s
   deck ran 862 KLayout rules; markers in .../signoff-extra/frx_top/drc (none)
   PASS  drc          3 of 3 items passed, 684 s
   deck ran 862 KLayout rules; markers in .../signoff-extra/frx_lane/drc (none)

The lane's run was first started with a deck option that only the top's
configuration has, and stopped at once with ``-D decks: [vars] has no such
entry``, so it ran again after the top's, as release 3.0's had run, without
that option.

``make ci`` (``.ci/run`` in a fresh clone of the release commit merged with
the documents, empty HOME) passed every part in 1243 s, with the release
run's ``make release`` sharing the machine, so the figure is not the CI's
own time.

Not checked in this run: the metal-only stage's trial (run 33, on the same
layouts), the lane's mutant 4 run (``make lane-mutant-4``, run beside it),
the protocol models (``make model``), which the change does not touch, and
an equivalence proof of any gated bank against release 3.0's RTL.
