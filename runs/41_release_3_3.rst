41: Release 3.3
===============

Release 3.3 is the RTL with the six mends of runs 39 and 40 on release
3.2's floorplans, with three flow changes that its layouts needed: the
lane's ``scan_en`` roots at the pin (run 40), a ``VSS`` strap at the foot of
the top's strip below the lanes, and a routed ECO that sizes up and buffers
weak cells on paths within 0.35 ns of its margin.

The run used a checkout of its own (a worktree of the project),
with a clean tree and ``build/`` a link to an empty folder at ``5b995d7``.
``make layout`` built both levels there. The top's first sign-off then
missed setup by 0.117 ns (an ``o21ai_1`` driving 119 fF to
``u_tracker.lost[83]``) and its IR check on ``VSS`` by 1.59% at the port
buffers of lane 1's PHY inputs, and a second by 0.031 ns (``nand2_1`` cells
on the merge's early read). Commits ``6642b79``, ``32d1966`` and ``618cb4c``
mended the flow for these, and the gate-level runs needed the bench's
``scan_en`` step skipped where the chains are stitched (``bfdc235``). The
checkout moved to each commit in turn, and make redid every stage whose
inputs' content changed: the top from its floorplan (its settings changed),
and the routed ECO of both levels. The runs below are on ``bfdc235``.

Sign-off of record
------------------

``make signoff SIGNOFF_FLAGS=--record`` (about 45 minutes with the
layouts up to date)::

   SIGNOFF PASS frx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=14.301 ... setup_slack_ns=0.090377 hold_slack_ns=0.070757
   SIGNOFF PASS frx_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... power_mw=97.189 ... setup_slack_ns=0.060254 hold_slack_ns=0.056683

The lock was compared. The mutant checks caught 26 of 30 and 18 of 20 at the
top (survivors 2, 4, 13, 16 and control 94, 98) and 27 of 30 and 20 of 20 at
the lane (survivors 4, 24, 29). Static IR drop: lane 0.054% (``VDD``) and
0.039% (``VSS``), top 0.078% and 0.056%.

The project's own checks that followed::

   Flat timing of frx_top, mode func
   slow   setup        -0.110       -0.179        4 FAIL
   slow   hold          0.185        0.000        0 PASS
   fast   setup         1.952        0.000        0 PASS
   fast   hold          0.075        0.000        0 PASS
   func slow setup frx_top             4 ends, worst -0.110 ns at u_core.u_tracker.drain_row[30]$_DFFE_PP0P_/D

   clock     corner  min (ns)  max (ns) skew (ns) max ins (ns) max skew (ns)  result
   core_clk  slow      2.616     3.278     0.662         5.1         0.6  FAIL

Flat timing in ``shift`` passes (+1.527 and +0.046 ns). The failing ``func``
path runs from ``u_tracker.need[2]`` through a chain of four inverters of
drive 1 and 2, each about 0.4 ns in the kit's stricter Liberty. The skew runs
from lane 1's even SRAM read clock, early by design, to a flop of lane 2's
cell stage. Every other own check passes: ``rxclk`` and ``reg_clk`` trees
(0.188 and 0.023 ns skew), the Gray buses (0.432 ns, spread 0.070 ns), the
TopMetal2 spacing (5.100 um closest, the foot strap), scan shift on both
levels, the unknown outputs after reset, the floorplan and spare checks of
both levels (lane 17 clusters, 1.68%, 193.3 um; top 61 clusters, 1.49%,
196.3 um) and the read capture (43.2 um at most).

Release bars and hand-off
-------------------------

``make release`` passed both levels (frx_lane 30, frx_top 31 checks).
``make -k handoff`` wrote release 3.3's views, and 32 of its results
passed. Three failed:

* the top's ``func`` constraints read back at -0.110 ns on four ends, as
  the project's own timer reads them (the flat check's paths);
* the top's slow Liberty view gives a minimum ``core_clk`` period of 6.777
  ns, over 6.6667 ns;
* the top's abstract differs from release 1.1's pin table by the new
  ``VSS`` foot strap (TopMetal2, 4.8 7.56 3528 9.96).

``make handoff-power`` passed against release 3.1: lane 14.301 mW (-0.7%),
block 97.189 mW (+1.7%), the top's combinational power up 12.6% with the
tracker's new engine. ``make own-checks-bad`` caught every bad input but the
Liberty period's, whose check needs the real view to pass first.

``make power-reorder`` on the same layouts, with the bench's reorder run as
the workload (estimates): lane 10.885 mW, block 71.944 mW summed from the
top's own 28.403 mW and four lanes, the top's SRAMs 0.459 mW.

The kit's extra DRC rules ran on the top after the hand-off, with an output
folder of its own, beside other jobs for its first half, and found no
marker::

   PASS  drc          3 of 3 items passed, 6793 s
   deck ran 862 KLayout rules; markers in .../signoff-extra/frx_top/drc (none)

The lane's sign-off of record runs its extra rules in its own DRC check
(862 rules, no marker).
