28: Release 3.0
===============

Release 3.0 runs ``core_clk`` at 150 MHz in both levels, on new base layers,
with ECO 2 in the RTL and the changes of run 26. It was built in the
project's own checkout, where the locked limits are compared, with
``git status`` clean and ``build/`` pointing at an empty folder, on commit
``13ec00d``, by three commands in turn: ``make signoff
SIGNOFF_FLAGS=--record``, ``make release`` and ``make handoff``. The
recorded figures and the redrawn layout pictures were committed between the
first and the second command (``577014b``). Every step passed at the first
attempt.

An earlier start of the same run on the same commit was cut off with its
machine during the layout, before any sign-off, and nothing of it was kept.
This run started again from an empty folder.

``make signoff`` (61 minutes) built both levels from the RTL, passed the
floorplan check of both, and signed them off::

   SIGNOFF PASS frx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS frx_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   own-checks: every check passed

``make release`` (33 minutes) passed the release bars at both levels::

   SIGNOFF PASS frx_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS frx_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` (3 minutes) built release 3.0's views, and every check
passed (36 results). Its manifest names release 3.0 and commit ``577014b``
with a clean tree. Both abstracts equal release 1.1's pin table. The
standalone constraints of both modes read back with the project's slack,
none negative:

.. list-table:: Read-back of the standalone constraints, worst slack (ns)
   :header-rows: 1

   * - level, mode
     - slow setup
     - fast hold
   * - ``frx_top``, func
     - +0.175
     - +0.055
   * - ``frx_top``, shift
     - +4.934
     - +0.043
   * - ``frx_lane``, func
     - +0.114
     - +0.039
   * - ``frx_lane``, shift
     - +1.359
     - +0.039

The top's Liberty view gives ``core_clk`` a minimum period of 6.492 ns, with
an insertion of 1.939 to 2.276 ns. ``make own-checks-bad`` then ran on the
same build and caught each of its 15 bad inputs, among them the Liberty
view held to a shorter period than the design's and the lane's constraints
held to a least slack of 10 ns.

The kit's extra DRC rules ran after the hand-off on both levels, each with
an output folder of its own and with no other sign-off running::

   PASS  drc          3 of 3 items passed, 643 s
   deck ran 862 KLayout rules; markers in .../signoff-extra/frx_lane/drc (none)
   PASS  drc          3 of 3 items passed, 4216 s
   deck ran 862 KLayout rules; markers in .../signoff-extra/frx_top/drc (none)

The top's run took twice as long as release 2.1's (2119 s), nearly all of
it in one of the extra decks, which runs on one core. The sign-off and
release reports of both levels kept their times (08:46, 09:10, 09:24 and
09:48 UTC), so the extra runs emptied none of them.

The capture flops' miss (below) was then listed in ``signoff/pending`` as
the project's own row, and the lane's release bars ran again with it, with
an output folder of their own (``SIGNOFF PASS frx_lane: 30 passed``), so
sign-off does not read the row as an open item.

The lane's worst setup path at sign-off is the even SRAM's read into the
header prefetch, through two inverters of the placer's repair::

   0.9516 ^ u_buffer_even.u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
   6.5489 ^ u_buffer_even.u_macro/B_DOUT[3] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   6.9443 ^ u_header_prefetch.header[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   0.1556   slack (MET)

The capture flops are therefore not within 50 um of their pins (run 25), and
the read paths close with +0.156 ns.

Release 2.1 against release 3.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run 23)
     - release 3.0 (run 28)
   * - ``core_clk`` period
     - 7.2727 ns
     - 6.6667 ns
   * - setup and hold of the top at sign-off (ns)
     - +0.412, +0.054
     - +0.251, +0.054
   * - setup and hold of the lane at sign-off (ns)
     - +0.027, +0.066
     - +0.156, +0.056
   * - flat timing, func setup and hold (ns)
     - +0.148, +0.057
     - +0.114, +0.018
   * - flat timing, shift setup and hold (ns)
     - +1.499, +0.043
     - +1.359, +0.018
   * - the lane's standalone func setup, own timer (ns)
     - -0.047
     - +0.114
   * - ``core_clk`` insertion and skew, flat, slow (ns)
     - 1.957 to 2.382, 0.426
     - 1.960 to 2.296, 0.336
   * - ``rxclkN`` and ``reg_clk`` insertion and skew, slow (ns)
     - 0.903 and 0.165, 0.497 and 0.022
     - 0.843 and 0.106, 0.484 and 0.021
   * - Gray buses, datapath and spread (ns)
     - 0.454, 0.081
     - 0.416, 0.041
   * - cells, synthesis and placed, top
     - 32,768 and 45,850
     - 35,285 and 48,057
   * - cells, synthesis and placed, lane
     - 9,549 and 13,214
     - 9,560 and 13,269
   * - spare cells, top (clusters, cells, share, reach)
     - 65, 715, 1.57%, 190.9 um (18 used)
     - 67, 804, 1.67%, 196.7 um
   * - spare cells, lane
     - 21, 231, 1.65%, 191.4 um
     - 21, 252, 1.90%, 191.4 um
   * - scan chains of the top
     - 1,829, 1,829, 1,830, 1,830, 140
     - 1,896, 1,896, 1,896, 1,894, 141
   * - scan chains of the lane
     - 686, 2,262
     - 695, 2,274
   * - static IR drop, lane and top (estimate)
     - 0.05%, 0.82%
     - 0.06%, 0.68%
   * - power at the typical corner, block, top's own, lane (estimate)
     - 146.697, 71.171, 18.88 mW
     - 156.719, 79.32, 19.35 mW
   * - unused spares' leakage with their ties, block (estimate)
     - 257.7 nW
     - 314.9 nW
   * - mutants, top and lane (all, control)
     - 29 and 19, 27 and 20
     - 28 and 18, 27 and 20

Power rose by 10.0 mW (6.8%) at the block against the clock's 9.1%. The
top's own cells and SRAMs took 8.15 mW more and each lane 0.47 mW. The spare
flops are now clocked, so their clock pin power is part of both figures.

The top's new mutant survivors, 2, 94 and 98 of this run's draw, are all in
the tracker logic that run 26 changed. The bench is locked, so the tracker's
own unit bench took them after this run. Two new cases catch mutants 2 and
94 (``make tracker-mutants``): a release that comes in a cycle with a
decision, and a release whose row read marks a cell that is no start. Mutant
98 lets source 11's gap age count only while a stored head that is no start
waits with no packet open and no discard. That state is entered and left
only with a change of E, which clears the age, and while it lasts the drain
engine frees the cell before it reads the timeout, so no input sequence can
show the mutant. A run of the tracker beside the mutant under random heads
(``make tracker-equivalent``, four seeds of a million cycles) kept every
output and every other flop equal in every cycle. Induction and bounded
proofs of the same did not finish, so the verdict rests on the argument and
that run. Survivor 15 and the lane's 2, 25 and 30 are those shown equivalent
in run 13.

Not run
-------

The predictor's due-cell assertion ran in every bench run at both periods
and never fired, but no run brings a cell near the budget (design review,
Release 3.0, U3). Power and flat timing at 137.5 MHz were not run; the bench
ran every test at 7.2727 ns. Density was not checked by the DRC runs.
