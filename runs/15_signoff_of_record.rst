15: Sign-off of record
======================

``make signoff SIGNOFF_FLAGS=--record`` ran in the project's own checkout,
where the locked limits are compared, on commit ``9d707db`` (the own
checks at its end on ``a19aa37``, which only moved their shared
procedures to a file of their own). The layout is the rebuild of the RTL
of commit ``f9e0594`` that run 14 describes: the merge and register fixes
after the freeze, the corner extraction and the ECO stage at both levels.
Both levels give SIGNOFF PASS and every own check passes, so the design is
signed off at both levels with nothing in ``signoff/pending``. The figures
went to runs/signoff.csv.

The verdict lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 434 s
   PASS  drc          3 of 3 items passed, 482 s
   SIGNOFF PASS frx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        48 of 48 items passed, 217 s
   PASS  lvs          12 of 12 items passed, 633 s
   PASS  drc          3 of 3 items passed, 672 s
   PASS  mutants      2 of 2 items passed, 826 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS frx_top: 30 passed; not applicable: frozen, rebuilt, faults, record

   Own checks
     flat-timing PASS
     clock-tree PASS
     gray-report PASS
     tm2-spacing PASS
     scan-shift PASS
     xcheck PASS
   own-checks: every check passed

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - ``frx_lane``
     - ``frx_top``
   * - setup slack, func, slow / typical / fast
     - +0.113 / +0.857 / +1.283 ns
     - +0.244 / +1.512 / +2.196 ns
   * - setup slack, shift, slow
     - +1.521 ns
     - +5.810 ns
   * - hold slack, fast, func / shift
     - +0.080 / +0.070 ns
     - +0.056 / +0.056 ns
   * - DRC markers, router violations, LVS
     - 0, 0, clean
     - 0 (main deck), 0, clean
   * - static IR drop (estimate, ideal supplies)
     - 0.05%
     - 0.73% (8.8 mV)
   * - mutants caught, all / control
     - 26 of 30 / 20 of 20
     - 28 of 30 / 19 of 20
   * - line and branch coverage
     - 98.5% / 98.4%
     - 98.8% / 97.8%
   * - cells after synthesis, placed
     - 9,549, 12,809
     - 33,275, 46,093
   * - die, utilization as sign-off counts it
     - 852.48 x 1,081.08 um, 53.6%
     - 3,533.16 x 1,958.04 um, 78.1%

Both outlines are those of run 10, within the locked goals of 930,000 and
6,950,000 um2 (921,599 and 6,918,069 um2).

.. list-table:: Own checks on the same layout
   :header-rows: 1

   * - check
     - figure
     - limit
   * - flat timing, func, slow setup / fast hold
     - +0.057 / +0.042 ns
     - 0
   * - flat timing, shift, slow setup / fast hold
     - +1.491 / +0.042 ns
     - 0
   * - core_clk insertion and skew, flat, slow
     - 1.904 to 2.253 ns, 0.349 ns
     - 5.1 ns, 0.6 ns
   * - rxclkN and reg_clk insertion and skew, slow
     - at most 1.023 ns, 0.278 ns; 0.468 ns, 0.020 ns
     - 2.7 ns, 0.5 ns
   * - Gray buses, worst datapath and spread, both corners
     - 0.512 ns, 0.140 ns
     - 4.0 ns, 1.0 ns
   * - TopMetal2 lines wider than 5 um
     - 78 lines, 15.000 um closest
     - 5 um
   * - scan shift, unknown outputs after reset
     - every chain exact at both levels, none unknown
     - 

The mutant survivors are those of run 13, whose record gives a test or a
reasoning for each: at the top 15, 19 and 104, in the lane 2, 12, 25 and
30. Two of them, top 19 and lane 12, are neither caught nor shown
equivalent; they shift the lane's flush handshake by one receive clock,
which no document fixes and no port shows.

Not run: the kit's extra DRC rules at the top (``[decks] extra_rules =
false``, with the reason in the configuration); they run at the lane.
