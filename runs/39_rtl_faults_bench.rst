39: Bench runs for six faults of the RTL
========================================

Six functional faults were found in the RTL by simulation: reordered cells
of one source lost at line rate, a lost report that blocks the far-ahead
jump, a cell-error copy of a stored cell that leaks a buffer slot, the
predictor counting a cell due from a lane whose heads are skipped, sources
that stay synchronized through a long outage of every lane, and a pop that
meets the flush after a receive reset without being counted. Seven runs
were added to the bench, one for each fault and two for the first. They
stand in ``tb/frx_tb_window_cases.svh`` and, for the last fault, in
``tb/frx_tb_reset_cases.svh``.

The sign-off already takes its twelve runs, so the seven are listed in
``MAKE_ONLY_TESTS`` and run under ``make bench`` at both clocks. Each takes
35 to 106 us of simulated time and 0.7 to 2.3 s in the simulator. The
sign-off's design and bench checks compile them with Verilator, but run
none of them.

The runs
--------

.. list-table::
   :header-rows: 1

   * - run
     - input
     - what must hold
   * - ``reorder_slot``
     - One source is synchronized at *n* - 1 and sends six slots of four
       cells *n* + 4\ *i* to *n* + 4\ *i* + 3 in reverse lane order, in
       packets of one to four cells, with *n* = 4,091 so that the sequence
       wraps. A second source sends on every slot of a frame in random lane
       order, and a third on every second slot of two frames in reverse
       order.
     - Every cell leaves, and none of top counters 3 to 10 rises during a
       case.
   * - ``reorder_load``
     - 32 sources take turns by slot for five frames, each slot's four cells
       in random lane order.
     - Egress carries 15.9 Gb/s or more over three frames, every cell leaves,
       nothing is dropped, lost or aborted, and every stored cell is
       drained.
   * - ``lost_ahead``
     - Eight sources each send a single-cell *q*, the start *q* + 1 with a
       header error and *q* + 3 with a cell error, and two frames later an
       intact packet *q* + *j*, *q* + *j* + 1 with *j* from 10 to 39.
     - Both cells of each packet leave, top counter 7 counts the 188 cells
       from *E* to *q* + *j* - 1, and nothing is dropped, stranded or timed
       out.
   * - ``lost_stored``
     - In five rounds every source sends the end *q* + 2, the start *q*,
       which is held, a cell-error copy of *q* (and of *q* + 2 on odd
       sources) and *q* + 1 thirty slots later. The gap timeout is 0.
     - Every packet leaves whole, each of the 240 reports is only counted,
       and nothing is declared lost, stranded or refused for room.
   * - ``lookup_skipped``
     - Lane 0 leads by 150 words and is disabled. Six starts *q* + 1, 40
       slots apart, are held with *q* + 3 stored, and *q* + 2 is sent on
       lane 0 alone 9 to 14 slots after the start. The gap timeout is 40.
     - No start leaves and no abort beat comes. Each case frees two cells
       as stranded and declares one lost, and the source's next single-cell
       packet leaves.
   * - ``lane_outage``
     - Four sources hold an open packet, nothing, a held start with a stored
       end, and a lost report. Every receive reset is then low for 70 us
       with the gap timeout off. Each source then sends a start 2,100 to
       2,179 cells ahead, its end and a single-cell packet.
     - The new packets leave and one abort beat ends the open packet. The
       counters show no duplicate and no gap timeout, two stranded cells
       and four cells declared lost.
   * - ``flush_pop``
     - Lanes 0 to 2, which lead lane 3, take a receive reset in each of
       eight frames. It is timed from the egress of the cell one slot before
       the slot whose pop it is to meet, 12 to 16.6 cycles ahead of that
       slot's expected egress in steps of a fifth of a cycle.
     - Each lane's good cells counted in a frame equal its cells that left,
       and the lanes' good cells equal the top's judged ones.

The reference model gained one rule. After an outage of every lane longer
than 4,096 ``core_clk`` cycles, a source without an open packet may resume
at any start cell (``restart_sources``). No other rule of the model changed,
because it judges egress order and the fate of each cell, and the other
mends leave both as they were. No expectation of an existing run changed.

You run them with, for example::

   make BUILD=build build/bench/reorder_slot.pass build/bench/clock_137/reorder_slot.pass

Results
-------

The bench of commit ``b401442`` ran on three RTLs. Before the mend, the
runs of faults 1 to 5 took the RTL of ``fac596c``, and ``flush_pop`` that of
``90d2f56``, the commit before the lane counted every registered pop. After
it, all seven ran on ``b401442`` itself, whose RTL is that of ``7ab149c`` on
main. Every run used the simulator's seed 1 and the bench's traffic seed 1.

.. list-table::
   :header-rows: 1

   * - run
     - clock (MHz)
     - before
     - after
   * - ``reorder_slot``
     - 150
     - fails, 10 of 26, 29 of 257 and 96 of 266 cells leave
     - fails, 24 of 26, 257 of 257 and 266 of 266 leave
   * - ``reorder_slot``
     - 137.5
     - fails, 12 of 26, 38 of 257 and 79 of 266
     - fails, 22 of 26, 118 of 257 and 266 of 266
   * - ``reorder_load``
     - 150
     - passes, 15.986 Gb/s and nothing lost
     - passes, 16.028 Gb/s
   * - ``reorder_load``
     - 137.5
     - fails, 15.341 Gb/s
     - passes, 16.028 Gb/s
   * - ``lost_ahead``
     - 150, 137.5
     - fails, none of the 16 cells leaves, 12 and 11 are dropped beyond the
       window, 77 and 99 are declared lost
     - passes, 16 of 16 leave and 188 are declared lost
   * - ``lost_stored``
     - 150, 137.5
     - fails, 32 of 512 cells leave, 160 are declared lost, 320 stranded,
       and 64 refused for room in the last round
     - passes, 512 of 512 leave, 478 and 479 stored and drained
   * - ``lookup_skipped``
     - 150, 137.5
     - fails, 4 starts leave and 4 abort beats follow
     - passes, 12 stranded, 6 declared lost and no abort beat
   * - ``lane_outage``
     - 150, 137.5
     - fails, no abort beat, 12 duplicates and none of the new cells leaves
     - passes, 12 of 12 leave and one abort beat comes 4,316 cycles after
       the last cell of the open packet
   * - ``flush_pop``
     - 150
     - fails, 15 of 24 cases count one cell less, and the lanes count 79
       good cells against the top's 94
     - passes, 94 against 94
   * - ``flush_pop``
     - 137.5
     - fails, 14 of 24 cases, 79 against 93
     - passes, 93 against 93

``make bench`` on ``ea570c9``, which merges main's later documents and unit
benches with the same RTL, ran 59 runs (the twelve of the sign-off, the
eight earlier runs of ``make`` alone and these seven, at both clocks, and
five random starts) in 141 s with ``make -j2``. Every run passed but
``reorder_slot`` at both clocks.

The sign-off's design and bench checks (``--only design,bench``) passed
with the RTL of ``fac596c`` and these runs compiled in. On ``b401442`` the
bench check fails, because the ``predictor`` run fails in Verilator
(below).

What still fails
----------------

``reorder_slot`` fails on the mended RTL in its first case at both clocks,
and in its second at 137.5 MHz. One source at full load still overflows its
window, as the RTL's commit message says. A temporary monitor outside the
repository printed each decision of source 3 at 150 MHz, with the bench's
cycle count and the time in ps. Sequence 14 is *n* + 19, and *E* = 6 is
*n* + 11::

   [probe] 438 t=2923041 judge src 3 seq 14 E 6 W 00011111 d 8 beyond 1

Cells *n* + 11 to *n* + 15 were stored and waiting. Heads are judged every 4
cycles and drains issue at most every 4. The drain of *n* + 3 came 13 cycles
after the one before it (cycles 379 and 392), while three heads of the next
slot were judged inside the window, and *E* never caught up. The gap at
*n* + 19 was then declared lost at the gap timeout of 512 cycles, and
*n* + 20, which followed it in its packet, was freed as stranded, so 24 of
the 26 cells left. At 137.5 MHz the first case drops *n* + 19 at cycle 402
(*E* = *n* + 10, *d* = 9) and *n* + 23 at cycle 420 (*E* = *n* + 15,
*d* = 8). The second case, source 9 on every slot, drops its first cell at
cycle 1,460 (10,620.8 ns), sequence 28 with *E* = 20, and 123 in all. The
third case, at half load, loses nothing at either clock.

The sign-off's ``predictor`` run, which passes in the simulator, fails in
Verilator on the mended RTL::

   BENCH FAIL: source 3 seq 27 (E+1 L 8): start left only 146.7 ns ahead of E+1 (t=88762500)

This is packet 3 of the range-end cases. Its start, *E* = 27, is held
behind the stored *E* + 3, and its end *E* + 1 waits in the queue of lane 0,
which leads by 1.5 us, ten slots ahead, with a budget of 216 cycles. The
run requires the start to leave at least two slot times (256 ns) ahead of
*E* + 1, as it does when the start is released once *E* + 1 is due within
the budget. The shortest such lead was 819.9 ns in Verilator on ``fac596c``
and 353.3 ns in the simulator on ``b401442`` (819.9 ns with traffic seed 4).
The start was therefore released close to the time *E* + 1 reached its
lane's head, and not when it first came due. The run's expectation is
unchanged, and ``run.test=predictor.log.cmd`` in the sign-off's bench folder
repeats it.

After the engine's last changes
-------------------------------

The engine's three further changes of ``2c97a6f`` (a drain four cycles after
a store, held starts handed to the predictor in its turn, registered work
flags) and the predictor's registered due flags of ``dd88156`` remove both
failures. ``make -j10 bench`` on ``dd88156`` passed every run at both clocks,
``reorder_slot`` among them::

   [tb] source 3: 26 of 26 cells left
   [tb] source 9: 257 of 257 cells left
   [tb] source 14: 266 of 266 cells left

``predictor`` passed in the simulator at both clocks, and the sign-off's
bench check (Verilator, ``make ci-bench``) passed its twelve runs on
``2c97a6f``.

Not checked
-----------

* None of the seven runs has run in Verilator or at gate level, since the
  sign-off runs only its twelve. Coverage and mutants were not run again.
* ``reorder_load`` passes at 150 MHz on the RTL before the mend too. Trial
  runs of a copy whose packet lengths, lane skew and number of frames could
  be set kept up at that clock with packets of at most 1, 2, 4, 8 or 16
  cells, with lane skews up to 180 words, with traffic seeds 2 to 7, and
  over twelve frames. Only 137.5 MHz shows the fault, and over twelve frames
  there 666 cells never left.
* ``lookup_skipped`` meets the lane 0 queue only when a lookup falls in the
  14 cycles or so that a skipped head stays queued. Before the mend it
  released 4 of its 6 starts at a lead of 150 words at both clocks, 2 or 3
  at 155 words and 2 at 160 words, so a change of the lookup timing can let
  it pass on a faulty RTL. Lanes disabled at random during traffic were not
  run.
* ``flush_pop`` checks pops only. A skip that meets the flush is counted by
  the same mend but has no run.
* ``lane_outage`` runs one outage of 70 us. Outages of about 4,096 cycles,
  and the merge disabled for that long, were not run.
* Only the bench's traffic seed 1 was run for the table.
