44: Release 3.4
===============

Release 3.4 is the RTL of run 43's mend (one source at full load,
reordered within each slot) on release 3.3's floorplans, with two flow
changes: the lane's even SRAM read clock from one level above its leaf
(``464eac7``), and a second, narrow pass of the routed ECO (``1684090``).

The run used a checkout of its own (a worktree of the project) with a
clean tree and ``build/`` a link to an empty folder at ``1aff84e``. Three
earlier starts of the release stopped: at ``755f48f`` the top's floorplan
check found 51.2% starting utilization (run 43), at ``8ce27f8`` the
sign-off's bench failed the predictor run (run 43), and the first whole
run at ``1aff84e`` signed off both levels (SIGNOFF PASS, top +0.218 ns)
but its flat timing missed by 0.028 ns on one end, below. The checkout
then moved to ``1684090`` and to ``3a96cf9``, and make redid every stage
whose inputs' content changed: the routed ECO of both levels and what
follows it. The lane's ECO changed no cell in either run, so the lane's
views stayed the same and the top's stages before its ECO were not redone.
The records below are on ``3a96cf9``.

The flat miss at ``1aff84e``
----------------------------

The own flat check read -0.028 ns on ``u_core.u_tracker.j_starts[1]``, a
45-stage path from ``j_stored[2]`` that ends in an ``a22oi_1`` and an
``o21ai_1`` (drive 1 alone in the kit). The routed ECO's own timing after
its reroute read the same end at the same -0.028 ns: the ECO had sized up
1,938 and then 589 weak drivers and buffered 41 weak cells, and routed the
8,309 nets that these changes touched afresh, which cost that end its
margin of 0.05 ns and more. A probe of the database showed the recovery
paths of the core reset tree, the first group of the flat report, at
+0.528 ns, so the reset tree was not the cause.

A trial on a copy of the build ran a second pass with the first's reach
(sizing within 0.5 ns of the margin): it changed 607 cells, and after the
new routes 7 ends missed by up to 0.111 ns. The pass of ``1684090`` sizes
and buffers only on paths within the margin itself: 8 cells sized up, one
``o21ai_1`` buffered, 37 cells and 77 nets changed in all, and the top's
setup by the flow's timing came to +0.033 ns (hold at the fast corner
+0.065 ns).

Sign-off of record
------------------

``make signoff SIGNOFF_FLAGS=--record``::

   SIGNOFF PASS frx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=14.296 ... setup_slack_ns=0.095729 hold_slack_ns=0.068618
   SIGNOFF PASS frx_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... synth_cells=33790 ... power_mw=97.348 ... setup_slack_ns=0.23966 hold_slack_ns=0.079634

The lock was compared. The mutant checks caught 27 of 30 and 18 of 20 at
the top (survivors 2, 4, 16 and control 94, 98) and 27 of 30 and 20 of 20
at the lane (survivors 4, 24, 29). Static IR drop: lane 0.051% (``VDD``)
and 0.040% (``VSS``), top 0.068% and 0.053%.

The project's own checks that followed all passed::

   Flat timing of frx_top, mode func
   corner check    worst (ns)   total (ns)  failing result
   slow   setup         0.033        0.000        0 PASS
   slow   hold          0.197        0.000        0 PASS
   fast   setup         1.913        0.000        0 PASS
   fast   hold          0.065        0.000        0 PASS

   clock     corner  min (ns)  max (ns) skew (ns) max ins (ns) max skew (ns)  result
   core_clk  slow      2.766     3.248     0.482         5.1         0.6  PASS

Flat timing in ``func`` at 137.5 MHz (``flat-timing-137``) passes with
+0.035 ns setup, on the lanes' ``u_delineate.word_data[8]`` to
``u_crc_check.cell_crc[19]``, an ``rxclk`` path, and +0.065 ns hold.
Flat timing in ``shift`` passes (+1.417 and +0.065 ns). The ``rxclk`` and
``reg_clk`` trees have 0.184 and 0.030 ns skew, the Gray buses 0.442 ns
(spread 0.050 ns), the TopMetal2 spacing is 5.100 um at the closest (the
foot strap), and scan shift on both levels, the unknown outputs after
reset, the floorplan and spare checks (lane 17 clusters, 1.68%, 193.3 um;
top 61 clusters, 1.41%, 197.5 um; starting utilization 51.1% and 50.9%)
and the read capture (43.2 um at most) pass.

Release bars and hand-off
-------------------------

``make release`` passed both levels (frx_lane 30, frx_top 31 checks).
``make -k handoff`` wrote release 3.4's views, and 34 of its 35 results
passed, among them the top's ``func`` constraints read back at +0.033 ns,
the lane's at +0.017 ns and the top's slow Liberty view with a minimum
``core_clk`` period of 6.633 ns. The top's abstract differs from release
1.1's pin table by release 3.3's ``VSS`` foot strap (TopMetal2, 4.8 7.56
3528 9.96), an intended change, as in release 3.3's hand-off, so no
manifest was written. A hand-off at ``3a96cf9``, which took that strap as
a declared change of the table, passed all 36; that change was then
reverted (``f36f774``) as work outside this release, and the hand-off
above ran at ``f36f774``.

``make handoff-power`` passed against release 3.1: lane 14.296 mW (-0.8%),
block 97.348 mW (+1.8%), the top's combinational power up 16.6%.

``make power-reorder`` on the same layouts, with the bench's reorder run as
the workload (estimates): lane 10.885 mW, block 72.073 mW summed from the
top's own 28.534 mW and four lanes, the top's SRAMs 0.459 mW.

The kit's extra DRC rules ran on the top after the sign-off of record, with
an output folder of their own, beside the release bars and the hand-off,
and found no marker::

   PASS  drc          3 of 3 items passed, 2472 s
   deck ran 862 KLayout rules; markers in .../signoff-extra/frx_top/drc (none)

The lane's sign-off of record runs its extra rules in its own DRC check
(862 rules, no marker).
