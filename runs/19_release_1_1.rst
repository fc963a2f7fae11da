19: Release 1.1
===============

Release 1.1 is release 1.0 with ECO 1 (run 18). It was built from commit
``9d0679d`` in the project's own checkout, where the locked limits are
compared, with ``git status`` clean and ``build/`` pointing at an empty
folder. Three commands ran in turn: ``make signoff SIGNOFF_FLAGS=--record``
(synthesis, both release layouts, ECO 1's layout, the whole sign-off of
``frx_lane``, ``frx_top`` and ``frx_top_eco1``, and the own checks on both
tops), ``make release`` (the release bars of ``frx_lane`` and
``frx_top_eco1``) and ``make handoff`` (the views of release 1.1). The
recorded figures of ``frx_top_eco1`` were committed between the first and
the second command (commit ``9239147``), and those of the two release levels
came out unchanged. Every step passed. ``make signoff`` took 46 minutes.

Verdicts
--------

``make signoff``::

   SIGNOFF PASS frx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS frx_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS frx_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   own-checks: every check passed
   own-checks: every check passed

``make release`` (``signoff run --release``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS frx_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 207 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS frx_top_eco1: 32 passed; not applicable: rebuilt, faults

``make handoff``::

   handoff: every view is in build/handoff, started 2026-12-25T15:53:38Z, ended 2026-12-25T15:54:54Z

The ECO's ``[frozen]`` check allowed its listed exceptions and no more
(``placement: frozen.except allows 6 changes``, ``clock_tree:
frozen.except allows 1 changes``, and no exception that matches nothing).

The hand-off built every view of release 1.1 from ECO 1's top and release
1.0's lane in 76 seconds, and every check of the views passed. The top's
abstract keeps release 1.0's outline, 367 pins (direction, use, layers and
shapes) and 7 obstruction shapes, against one written in the same way from
the rebuilt release 1.0 top, whose DEF is run 16's to the byte. The top's
Liberty is at worst 9.4 ps (slow), 11.3 ps (typical) and 12.6 ps (fast)
optimistic, each on the setup of the ``scan_in`` pins, within the bounds of
10, 15 and 15 ps. ``make handoff-power`` read 145.3 mW at the typical corner
for the top with its lanes, 71.23 mW of it in the top's own cells and
SRAMs, and 18.52 mW a lane, from the workload run of the sign-off above.

The kit's extra DRC rules
-------------------------

The top's sign-off runs the kit's main deck alone (590 rules), because the
extra rules had not finished on the top after 45 minutes. They ran once on
ECO 1's top, as a run of its own of the ``drc`` check with every rule of the
kit's decks (``signoff run signoff/frx_top_eco1.toml -D decks=extra --only
drc``), on the layout of run 18's third attempt::

   PASS  drc          3 of 3 items passed, 2459 s
   SIGNOFF PARTIAL frx_top_eco1 (not signed off): 1 passed; not run: ...

It ran 862 rules and found no marker. That layout's DEF is the release's to
the byte, and its GDS differs from the release's only in the time stamps of
its structures (2,598 bytes, all in date fields). A first attempt in
parallel with a sign-off of the lane stopped after 163 s, because the
lane's sign-off had emptied the report folder that the top's ``drc`` check
reads for the lane. Density was not checked, as in every ``drc`` run here.

Before and after ECO 1
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``frx_top`` (release 1.0 rebuilt)
     - ``frx_top_eco1``
   * - synthesized cells
     - 33,275
     - 32,768
   * - cells added, removed, resized, moved
     - 
     - 12, 6, 0, 0 (goals 12, 6, any, 0)
   * - nets routed again
     - 
     - 54 (goal 60)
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
     - 2.253, 0.349 ns
     - 2.256, 0.351 ns
   * - scan chain 1
     - 1,829 flops
     - 1,830 flops
   * - power at the typical corner, with the lanes
     - 145.30 mW
     - 145.31 mW
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - line and branch coverage
     - 98.8%, 97.8%
     - 98.8%, 97.8%

The lane's figures did not change: setup +0.113 ns, hold +0.070 ns,
18.52 mW, mutants 27 of 30 and 20 of 20. Its survivors 2, 25 and 30 and the
top's 15 and 104 are shown equivalent in run 13. Mutants top 19 and lane 12,
which release 1.0 left open, are caught since run 17.

Not run: the extra DRC rules in the release run itself (they ran on the
same layout, above), and density.
