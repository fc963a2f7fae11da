36: The top's hold repair by class, and chains stitched by clock net
====================================================================

Release 3.1's top (run 32) carries 3,888 hold cells, 3,082 buffers and 806
delay cells, against 345 in a lane. The hold repair put 2,301 of them in
after the clock tree and 1,587 after global route. ``make
top-hold-classes`` counts them on the stage DEFs. Each hold cell is classed
by the pins at the end of its chain of buffers, delay cells and inverters
in the final layout, and each scan link by whether its two flops share a
leaf buffer, a clock gate or a column tap. It stops with ``FAIL setup`` on
a truncated DEF or a cell whose LEF is missing, and did so on both when it
was tried.

.. list-table:: Hold cells of release 3.1's top by stage and end class
   :header-rows: 1

   * - stage
     - scan inputs alone
     - functional ends
     - both
     - total
   * - after the clock tree (6_cts)
     - 1,567
     - 708
     - 26
     - 2,301
   * - after global route (7_route)
     - 708
     - 868
     - 11
     - 1,587
   * - final top
     - 2,275
     - 1,576
     - 37
     - 3,888

The functional ends are 1,082 flop ``D`` pins, 397 SRAM pins, 96 output
ports and one gate input. The scan links make most of the repair, and
almost all of it sits on links that join two branches of the clock tree::

   Scan links: 7742, and the hold cells on them
     same leaf buffer                   2091 links      2 hold cells
     other leaf, same gate or tap        770 links      0 hold cells
     other gate or tap                  4876 links   2304 hold cells
     from a port or other cell             5 links      3 hold cells

A scan link has no logic between ``Q`` and ``SCD``, so any skew between
its two flops beyond the flop's own delay must be padded to the repair's
0.1 ns margin. Links between leaves of one gate took no hold cell, while
the clock tree stage balances gates and taps against each other only to
within half a delay buffer (0.07 ns). The stitching stage ordered each
clock's flops in a serpentine over 40 um bands, which passes the flops of
whatever gate lies under the band. The egress FIFO's 16 entries, each
behind a gate of its own, share one region of the die, and the links into
the egress and tracker flops carried 1,947 of the 2,309 hold cells on scan
links.

The top's stitching now takes the flops of one clock net (a gate's output
or the clock port) nearest first, and moves to the net of the nearest flop
left only when that net has none left. Each clock's order is split over
its chains as before, so the five chains keep their ports, domains and
lengths (1,901, 1,901, 1,901, 1,898 and 141 flops). ``scan_order`` in the
top's settings selects it, and ``location`` gives release 3.1's order. The
lane's stitching and the shared scan procedures are unchanged. The chains
hold other flops in another order than release 3.1's, so a test program
must take them from the new netlist.

The top was rebuilt with ``make top-eco`` from release 3.1's netlist and
the lane views of run 32. Because the settings changed, the make started
at the floorplan, and the floorplan, scan, power grid and placement DEFs
came out equal to release 3.1's, so the two layouts differ from the
stitching stage on. The whole make took 262 s, and a second run gave the
same final DEF.

.. list-table:: Release 3.1's top against the top stitched by clock net
   :header-rows: 1

   * - figure
     - release 3.1
     - by clock net
   * - hold cells in the final top, buffers and delay cells
     - 3,888 (3,082 and 806)
     - 1,763 (1,279 and 484)
   * - on scan inputs alone, on functional ends, on both
     - 2,275, 1,576, 37
     - 51, 1,704, 8
   * - inserted after the clock tree, of them on scan inputs alone
     - 2,301, 1,567
     - 761, 32
   * - inserted after global route, of them on scan inputs alone
     - 1,587, 708
     - 1,002, 19
   * - area of the hold cells
     - 35,152 um2
     - 17,190 um2
   * - scan links between different gates or taps, and their hold cells
     - 4,876 and 2,304
     - 171 and 46
   * - scan links on one leaf buffer
     - 2,091
     - 5,711
   * - scan link length at the stitching stage, total and 99th percentile
     - 152 mm, 52 um
     - 287 mm, 400 um
   * - routed wire
     - 3,743 mm
     - 3,834 mm
   * - setup and hold after the clock tree (6_cts)
     - -0.320 ns (13 ends), +0.097 ns
     - -0.337 ns (3 ends), +0.098 ns
   * - setup and hold after routing, global route estimate (7_route)
     - +0.244 ns, +0.100 ns
     - +0.025 ns, +0.102 ns
   * - setup and hold, extracted, before the ECO (8_final)
     - -0.473 ns (5 ends), +0.004 ns
     - -0.777 ns (9 ends), +0.003 ns
   * - setup and hold at the end of the flow (9_eco)
     - +0.047 ns, +0.058 ns
     - -0.170 ns (26 ends), +0.071 ns
   * - setup and hold, sign-off's slack check
     - +0.231 ns, +0.067 ns (run 32)
     - +0.076 ns, +0.066 ns
   * - time of the clock tree, routing and ECO stages
     - 81.4 s, 33.8 s, 66.1 s
     - 53.1 s, 29.1 s, 51.2 s

``make top-hold-classes`` on the new top::

   stage      class        buffers  delay cells   total
   ----------------------------------------------------
   6_cts      scan              26            6      32
   6_cts      functional       260          461     721
   6_cts      both               0            8       8
   7_route    scan              19            0      19
   7_route    functional       974            9     983
   all                        1279          484    1763

   Scan links: 7742, and the hold cells on them
     same leaf buffer                   5711 links      4 hold cells
     other leaf, same gate or tap       1855 links      3 hold cells
     other gate or tap                   171 links     46 hold cells
     from a port or other cell             5 links      2 hold cells

The functional cells rise by 128, most of them on flop ``D`` pins (1,200
against 1,082).

The flow's own setup slack at its end is worse. The ECO stage's report::

   Timing slow setup: worst slack -0.170 ns, total negative -0.719 ns, 26 ends failing
   Timing fast hold: worst slack 0.071 ns, total negative 0.000 ns, 0 ends failing

Of the 26 ends, the worst are ``scan_en`` into ``u_lane3/scan_en`` (-0.170
ns) and ``u_lane2/scan_en`` (-0.07 ns) under the stage's 5.965 ns bound on
``core_clk`` to ``rxclkN`` crossings. Twenty-one are ``scan_en`` into the
``SCE`` pins of the register file's ``reg_clk`` flops (-0.03 to -0.01 ns),
and three are tracker ends, the age gate enable of ``source_clock[7]``
(-0.045 ns) and two flop ``D`` pins. The ``scan_en`` tree reached
``u_lane3`` through 11 stages against 7. A rebuild with release 3.1's serpentine on 36 um bands,
whose links join different gates as often (4,781 links), missed the same
lane pins by 0.096 ns at the end of the flow with 3,701 hold cells, so
these paths move by a tenth of a nanosecond with any change of the chains.
The longer links add wire to the functional ``Q`` nets that carry them.
Before repair at the clock tree stage, 2,408 ends missed setup against
1,920.

Sign-off's slack check (``signoff run signoff/frx_top.toml --only slack``,
224 s) passed on the new top, with the lane timed by its Liberty views::

   PASS  slack        48 of 48 items passed, 224 s
   figures: period_ns=6.6667 setup_slack_ns=0.076433 hold_slack_ns=0.06553

Its worst setup end is the same age gate enable, from
``u_core.u_tracker.scan_select[7]``. A trial that shortened each net's
stretch by reversing runs of it (2-opt), fed to the stitching stage as an
order written outside the flow, gave 254 mm of links, 1,666 hold cells (54
on scan inputs alone) and -0.178 ns at the end of the flow. It was not
kept.

The floorplan check passed on the stitched top (``make
check-floorplan-top``), with every chain on its domain and no chain ending
on a synchronizer's first stage, and ``make floorplan`` passed on the final
layouts of both levels. ``make scan-shift`` passed on both levels' final
netlists, 13 chains of the top in 2,404 shifts.

Not checked in this run: the whole sign-off beyond the slack check, the
own flat timing, clock tree and Gray checks, the bench, an equivalence
proof, the GDS merge with its DRC, power and the hand-off. The lane was not
rebuilt. The ``scan_en`` paths into the lanes are left open. They miss in
the flow's own timing with either order, pass at sign-off, and their tree
is not part of this change.
