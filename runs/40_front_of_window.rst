40: The front-of-window engine at line rate
==========================================

Reordered cells of one source were dropped beyond the window at line rate,
because the drain engine reached a source only through a scan of one source
per idle cycle, handed held starts to the predictor only there, and drained
only in cycles without a decision or merge pass. The engine was rebuilt in
``frx_top_tracker`` over five commits (``92c8788``, ``7ab149c``,
``2c97a6f``, ``dd88156`` and the predictor's head path in ``92c8788``); the
specification's Front of window, Underrun predictor, Reorder buffer and
Egress sections give the rules as they now stand.

Bench trials
------------

A scratch bench task, kept outside the repository, sent five frames from
the bench's traffic generator (packets of 1 to 16 cells, lane skew of 0, 5,
11 and 17 words, first 32 slots in lane order to synchronize) and measured
egress over three frames as the workload run does. Seed 1 at each clock,
RTL of ``90d2f56`` (before) and ``dd88156`` (after), cells dropped beyond
the window in brackets:

.. list-table:: Egress rate (Gb/s) of the scratch trials
   :header-rows: 1

   * - traffic
     - 150 MHz before
     - 150 MHz after
     - 137.5 MHz before
     - 137.5 MHz after
   * - 32 sources by slot, random lane order
     - 16.03
     - 16.01
     - 15.07
     - 16.01
   * - 32 sources by slot, reverse lane order
     - 16.01
     - 15.99
     - 14.76
     - 16.01
   * - one source, every second slot, reverse order
     - 0.35 (441)
     - 7.99 (0)
     - 1.69 (368)
     - 7.99 (0)
   * - one source, every second slot, random order
     - 3.02 (228)
     - 7.99 (0)
     - 1.00 (448)
     - 7.99 (0)
   * - one source, every slot, random order
     - 1.98 (985)
     - 15.80 (2)
     - 0.96 (1,064)
     - 2.94 (874)
   * - one source, every slot, reverse order
     - 0.96 (1,006)
     - 9.62 (449)
     - 0.27 (1,117)
     - 1.71 (949)

The bench's own runs (run 39) pass after ``dd88156``: ``reorder_load`` at
16.03 Gb/s at both clocks, and ``reorder_slot``'s six slots of one source,
its frame of one source on every slot and its two frames at half load, at
both clocks.

One source at full load over several frames still overflows its window
(the last two rows). A monitor of the engine showed why. In reverse lane
order the last cell of a slot reaches the merge last, so *E* waits for it,
and the three cells behind it are drained while the next slot's heads are
judged. The first head of each slot then stands 6 cells ahead of *E*, one
short of the window's end. A start held for a cell of the next slot waits
about 10 cycles for the predictor, or until that cell is judged, and the
port has nothing else to send for a lone source, so the next head falls
beyond the window. Once a cell is dropped, its packet waits for the gap
timeout and further cells are dropped behind it. With 32 sources the engine
always has another source to drain. Not done: a predictor that evaluates a
start before *E* reaches it, which this needs.

Timing of the new engine
------------------------

The top's sign-off slack check (``--only slack``) on trial layouts of the
main build found the engine's move on the critical path, -0.144 ns from
``u_tracker.stored[93]`` through the work flags and the source pick to
``drain_row[45]``, and then the predictor's head path, -0.097 ns from
``u_merge.slot_k[1]`` to ``u_predictor.quick``. The gap expiry flags, the
work flags and the heads' due flags are now registered, each at most one
cycle late and never early.

The lane's ``scan_en`` paths into ``rxclk`` flops missed by 0.053 ns on the
same RTL (the lane's RTL change counts kinds only). Three trials of the
lane's trees, each through the routed ECO stage and the slack check:

.. list-table::
   :header-rows: 1

   * - trial
     - lane setup (ns)
     - worst path
   * - release 3.2's trees, new RTL
     - -0.053
     - two inverters of the core side's tree before the receive trunk
   * - core loads on a root of their own at the pin
     - -0.098
     - the same two inverters, placed by timing-driven placement
   * - and the pin net kept from placement on, spare and capture roots on
       the core root
     - -0.042
     - trunk and band root in series, 0.31 ns
   * - and the band root at the slot's north end, no trunk
     - -0.021
     - upper inverter sized down to drive 8, 0.32 ns
   * - and the trees' inverters kept at their sizes
     - +0.090
     - 

The lane's hold is +0.071 ns in the last trial.
