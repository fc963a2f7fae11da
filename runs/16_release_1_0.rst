16: Release 1.0
===============

Release 1.0 was built from commit ``6b4319a`` in the project's own
checkout, where the locked limits are compared, with ``git status`` clean
and ``build/`` pointing at an empty folder. Three commands ran in turn:
``make signoff SIGNOFF_FLAGS=--record`` (synthesis, both layouts, the whole
sign-off of both levels and the own checks), ``make release`` (the release
bars of both levels) and ``make handoff``. Every step passed. The rebuilt
layouts are those of run 15 to the bit: every recorded figure came out the
same, so runs/signoff.csv did not change, and neither did the pictures.

Verdicts
--------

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

   handoff: every view is in build/handoff, started 2026-12-25T12:08:45Z, ended 2026-12-25T12:10:11Z

The figures of the release are those of run 15: setup +0.113 ns (lane)
and +0.244 ns (top) at the slow corner, hold +0.070 and +0.056 ns at the
fast corner, flat timing +0.057 and +0.042 ns (func) and +1.491 and
+0.042 ns (shift), DRC 0, LVS clean, static IR drop 0.05% and 0.73%
(estimates), mutants 26 of 30 and 20 of 20 (lane), 28 of 30 and 19 of 20
(top).

Hand-off
--------

The manifest names commit ``6b4319a`` with a clean tree and the SHA-256 of
each layout database it was made from. Its views:

.. list-table::
   :header-rows: 1

   * - view
     - ``frx_top``
     - ``frx_lane``
   * - GDS, every cell drawn in
     - 83,611,530 bytes
     - 18,644,522 bytes
   * - netlist with scan, with supply pins
     - 10,026,683, 13,909,118 bytes
     - 3,072,673, 4,294,583 bytes
   * - SPEF slow, typical, fast
     - 55.8, 55.8, 55.8 MB
     - 14.3, 14.3, 14.3 MB
   * - LEF abstract
     - 212,396 bytes
     - 135,184 bytes
   * - Liberty slow, typical, fast
     - 1,201,340, 1,204,748, 1,217,372 bytes
     - 800,429, 803,242, 859,446 bytes
   * - constraints func, shift
     - 147,513, 148,770 bytes
     - 110,448, 116,309 bytes

Each standalone constraint file, written by the timer after it read the
project's constraints, was read back on the routed design in a fresh
session. Clocks, the count of unconstrained endpoints and the worst slacks
agree in all four cases to the picosecond:

.. list-table::
   :header-rows: 1

   * - level, mode
     - unconstrained endpoints
     - slow setup / hold (ns)
     - fast setup / hold (ns)
   * - ``frx_top``, func
     - 8, the lanes' reset pins
     - +0.0574 / +0.1989
     - +2.1096 / +0.0424
   * - ``frx_top``, shift
     - 0
     - +5.7967 / +0.1989
     - +6.5356 / +0.0424
   * - ``frx_lane``, func
     - 0
     - +0.0505 / +0.1834
     - +1.2344 / +0.0623
   * - ``frx_lane``, shift
     - 0
     - +1.4908 / +0.1834
     - +3.0556 / +0.0455

The eight unconstrained endpoints of the top in func are the lanes'
``rst_core_n`` and ``rst_rx_n`` pins. A lane's Liberty times only the
release of its reset pins, so their asserting edge has no arc, and no
constraint file can change that; the flat check times those paths.

The top's slow Liberty against the routed top, each group's tightest port
(negative where the Liberty is optimistic; the group fails below -10 ps):

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - check
     - Liberty, routed (ns)
     - difference (ps)
   * - ``rxN_data``, ``rxN_k``
     - ``rxclkN``
     - setup, hold
     - 1.564, 1.569; -0.818, -0.823
     - -4.4, +4.6
   * - ``egress_data``
     - ``core_clk``
     - clock to output, late and early
     - 3.839, 3.836; 2.422, 2.423
     - -0.4, -1.5
   * - ``egress_ready``
     - ``core_clk``
     - setup, hold
     - 1.061, 1.062; 1.097, 1.095
     - -1.5, +2.0
   * - register port inputs
     - ``reg_clk``
     - setup, hold
     - 0.167, 0.170; 0.057, 0.052
     - -4.4, +4.1
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - clock to output, late and early
     - 1.459, 1.452; 1.159, 1.155
     - +6.5, -5.0
   * - core scan inputs
     - ``core_clk``
     - setup, hold
     - 2.221, 2.226; 1.284, 1.286
     - -9.4, -2.1
   * - core scan outputs
     - ``core_clk``
     - clock to output, late and early
     - 6.515, 6.510; 2.948, 2.953
     - +0.1, -1.3
   * - ``scan_en``
     - ``core_clk``
     - setup, hold
     - 2.671, 2.670; 1.474, 1.473
     - +0.1, +0.3

The typical and fast Liberty files are checked for content, but not
compared with the routed top.

The Gray report of the hand-off, made by the project's script from the
routed lanes in the top, names the same commit and gives all eight buses
at both corners within their limits (4.0 ns, 1.0 ns); the worst are the
read pointers at the slow corner::

   Commit 6b4319a272f7ba2392d8a7f97740f855b5019dd6, tree clean
   bus              corner worst bit  datapath (ns)  spread (ns)  result
   u_lane0 write    slow          8          0.400        0.030  PASS
   u_lane0 read     slow          7          0.512        0.140  PASS
   u_lane0 read     fast          7          0.202        0.046  PASS

Open and not run
----------------

Nothing is pending at either level. The kit's extra DRC rules were not run
at the top (``[decks] extra_rules = false``, with its reason in the
configuration); they run at the lane. Two mutants, top 19 and lane 12, are
neither caught nor shown equivalent (run 13).
