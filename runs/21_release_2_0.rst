21: Release 2.0
===============

Release 2.0 is release 1.1's function with ECO 1 in the RTL, on new base
layers with spare cells in both levels (run 20). It was built in the
project's own checkout, where the locked limits are compared, with ``git
status`` clean and ``build/`` pointing at an empty folder, by three commands
in turn: ``make signoff SIGNOFF_FLAGS=--record``, ``make release`` and
``make handoff``. The recorded figures were committed between the first and
the second command.

First attempt: pins moved
-------------------------

The first release run built commit ``89b0b66``. ``make signoff`` and ``make
release`` passed at both levels, and ``make handoff`` failed the new compare
of the top's abstract with release 1.1's pin table::

   FAIL pin egress_data[34] layers: release 1.1 Metal4, abstract Metal2
   FAIL pin egress_data[35] shapes: release 1.1 Metal2 RECT 2969.18 1957.32 2969.38 1958.04,
        abstract Metal2 RECT 3159.26 1957.32 3159.46 1958.04
   ...
   RESULT FAIL (197 differences)

The die was release 1.1's, but the pin placer orders the pins within each
region by the netlist, and ECO 1's RTL synthesizes differently from release
1.0's. The lane's abstract matched. The top's floorplan now places each of
its 365 signal pins from release 1.1's pin table (commit ``a22141b``), and
its pins then equalled release 1.1's final DEF pin for pin. The release run
was repeated from an empty build folder.

Second attempt: an optimistic Liberty view
------------------------------------------

The second release run built commit ``a22141b``. ``make signoff`` (27
minutes) and ``make release`` passed at both levels, and the pins compared
equal, but the hand-off's check of the top's Liberty against the routed top
failed at every corner::

   FAIL scan_in setup against core_clk: the Liberty is optimistic by 13.9 ps at scan_in[2] fall
   (typical 21.6 ps, fast 20.0 ps; bounds 10, 15 and 15 ps)

``scan_in[2]`` ran 1.5 mm on one wire from its west pin to its first buffer,
and the view lumps that wire at the pin. The port buffer pass of the top's
routing stage took any buffer as the port's buffer, however far off. It now
also puts a buffer beside the pin of every input whose first cell lies over
80 um away (36 inputs), commit ``c9970bc``. On a copy of the second
attempt's build, rerun from the routing stage, the three Liberty checks
passed with scan_in setup at most 1.4 ps optimistic, the pins compared
equal, and sign-off's slack, electrical, antenna, structure and equivalence
checks and the flat check passed. The release run was repeated from an
empty build folder.

Third attempt
-------------

The third release run built commit ``c9970bc``. Every step passed.
``make signoff`` took 24 minutes. It also redraws the pictures
in ``doc/images``, which are generated files and were committed with the
record.

``make signoff``::

   SIGNOFF PASS frx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS frx_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   own-checks: every check passed

``make release`` (``signoff run --release``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS frx_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS frx_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff``::

   pin names         367                 367                 PASS   (frx_top against release 1.1's table)
   pin shapes        367 pins            0 differ            PASS
   pin names         267                267                PASS    (frx_lane)
   pin shapes        267 pins           0 differ           PASS
   scan_in setup against core_clk: Liberty at most 0.9, 1.4 and 1.2 ps optimistic (slow, typ, fast)
   handoff: every view is in build/handoff, started 2026-12-25T22:43:10Z, ended 2026-12-25T22:44:21Z

The manifest names release 2.0, commit ``5ae032c`` (the recorded figures on
top of ``c9970bc``) with a clean tree, and 103 files, the spare inventory of
each level among them. ``make own-checks-bad`` then ran on the same build
and caught every bad input.

The kit's extra DRC rules ran after the hand-off on the top with an output
folder of their own, and with no other sign-off running, so that no record
of the release run was emptied::

   PASS  drc          3 of 3 items passed, 2071 s
   deck ran 862 KLayout rules; markers in .../signoff-extra/frx_top/drc (none)

The sign-off reports of both levels kept their times (22:07 and 22:18 UTC),
so the extra run emptied none of them.

Release 1.1 against release 2.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 19)
     - release 2.0 (run 21)
   * - synthesized cells, lane and top
     - 9,549 and 32,768 (ECO 1's copy); 33,275 release 1.0's
     - 9,549 and 32,768
   * - placed standard cells, lane and top
     - 12,809 and 46,099
     - 13,214 and 45,850
   * - spare clusters and cells
     - none
     - lane 21 and 231 (1.65%), top 65 and 715 (1.57%)
   * - setup at sign-off, lane and top (ns)
     - +0.113, +0.244
     - +0.027, +0.413
   * - hold at sign-off, lane and top (ns)
     - +0.070, +0.056
     - +0.066, +0.054
   * - flat timing, func setup and hold (ns)
     - +0.057, +0.042
     - +0.148, +0.057
   * - flat timing, shift setup and hold (ns)
     - +1.491, +0.042
     - +1.499, +0.043
   * - ``core_clk`` insertion and skew, slow (ns)
     - 1.904 to 2.256, 0.351
     - 1.957 to 2.333, 0.376
   * - ``rxclkN`` insertion and skew, slow (ns)
     - up to 1.023, 0.278
     - up to 0.903, 0.165
   * - Gray buses, datapath and spread (ns)
     - 0.512, 0.140
     - 0.454, 0.081
   * - static IR drop, lane and top (estimate)
     - 0.05%, 0.73%
     - 0.05%, 0.82%
   * - power at the typical corner, lane and top with lanes (estimate)
     - 18.52 mW, 145.3 mW
     - 18.88 mW, 146.7 mW (71.14 mW in the top's own cells and SRAMs)
   * - spares' leakage, typical corner (estimate)
     - 
     - lane 36.7 nW, top 113.6 nW, 260.4 nW for the block, tie cells included (0.9% of each level's leakage)
   * - utilization as placed, lane and top (sign-off's count)
     - 53.6% and 78.1%
     - 54.1% and 78.2%
   * - mutants, top and lane (all, control)
     - 29 and 19, 27 and 20
     - 29 and 19, 27 and 20

Not run
-------

The spares were placed and checked, not used: no metal-only change was made
on them in this run. The flush-frame case ran on every lane in the bench's
corners run, as part of the sign-off's bench.
