11: Lane rejoin after a receive reset
=====================================

The bench run ``rejoin`` takes one lane out of lockstep by a receive reset in
full-load traffic and checks that it comes back into lockstep at ten skews
around the latest lane, among them those where the Lockstep merge section
of the Lowick-FRX specification warns that a lane can miss its slot 0. It
ran on commit ``ed32969``, whose RTL is that of the freeze, and it fails
there.

How the run works
-----------------

Every lane carries a cell in every slot. Packets are single cells, and each
lane has eight sources of its own, so a lost cell takes no other cell with
it. In each case ``rst_rxN_n`` is held low for 4 ``rxclkN`` cycles, the
minimum, from word 4 of slot 32. The lane's PHY goes on sending its cells to
slot 55, then idle words, and starts its next frame at the case's skew
against the latest of the other three lanes. The lane sends idle slots in
the four slots before the reset, so that its buffer holds no cell then.

The specification gives ``lane_up`` as flushed, aligned and frame-locked,
and the lane writes from the first marker after its flush. The run
therefore takes the lane-up bit of ``STATUS`` as the flush completing. It
reads ``STATUS`` about every 0.3 us and notes the frame in which the lane
comes up, which must be the one it returns in, and the frame whose slot 0
it rejoins at. Slot 0s are counted from the frame the lane came up in, or
from the next one for a lagging lane, because the merge has then moved to
that slot 0 before the lane was up. A case passes when:

* the lane rejoins at the first or second slot 0, and then stays up and in
  lockstep,
* it loses exactly its cells from slot 32 to slot 55 and those of the
  frames before the slot 0 it rejoined at, where the count stops at the
  second slot 0 for a lane that rejoins later or not at all,
* the other three lanes stay up and in lockstep, and the count of lanes
  leaving lockstep rises by one.

Losses are counted by the scoreboard, up to slot 23 four frames after the
reset. Every other cell of the run must arrive. After each case
the lane is reset again and brought back two slots ahead of the latest
lane, where it holds its slot 0 for the merge, and the run goes on once
``STATUS`` shows all four lanes in lockstep. At the end, the cells declared
lost (top counter 7) must equal the cells the scoreboard misses.

You run it with::

   make build/bench/rejoin.pass

It takes 3.2 s in the simulator, compile included, for 453 us of
simulated time, and 1.9 s in the sign-off's bench, where all twelve runs
take 5.7 s.

Results
-------

Skews are against the latest other lane, positive when the lane lags. The
measured skew differs from the set one by up to one ``rxclk`` period,
because the PHY starts its frame on the first edge after the set time.

.. list-table::
   :header-rows: 1

   * - case
     - lane
     - skew set (measured)
     - rejoined at
     - cells lost, expected
     - cells lost, actual
     - result
   * - 0
     - 0
     - 0 (+7.4 ns)
     - third slot 0
     - 88
     - 152
     - fail
   * - 1
     - 1
     - 1/4 slot leading (-24.2 ns)
     - not by the third
     - 88
     - 240
     - fail
   * - 2
     - 2
     - 1/2 slot leading (-61.1 ns)
     - not by the third
     - 88
     - 240
     - fail
   * - 3
     - 3
     - 3/4 slot leading (-90.9 ns)
     - second slot 0
     - 88
     - 88
     - pass
   * - 4
     - 0
     - 1/4 slot lagging (+32.2 ns)
     - not by the third
     - 152
     - 240
     - fail
   * - 5
     - 1
     - 1/2 slot lagging (+70.7 ns)
     - not by the third
     - 152
     - 240
     - fail
   * - 6
     - 2
     - 3/4 slot lagging (+102.0 ns)
     - not by the third
     - 152
     - 240
     - fail
   * - 7
     - 3
     - 1.5 us lagging (+1,502.9 ns)
     - not by the third
     - 152
     - 240
     - fail
   * - 8
     - 0
     - 2 slots leading (-252.7 ns)
     - first slot 0
     - 24
     - 24
     - pass
   * - 9
     - 1
     - 2 slots lagging (+257.8 ns)
     - not by the third
     - 152
     - 240
     - fail

Some lines of the log::

   [tb] rejoin 1: lane 1 1/4 slot leading (-24.2 ns against lane 3), up in
        frame 8, rejoined not by the third slot 0, cells lost 240 expected 88,
        215 slots skipped: FAIL
   [tb] rejoin 1: lane 1 up and out of lockstep after slot 0 of frames 8, 9, 10
   BENCH FAIL: rejoin 1: lane 1 1/4 slot leading did not rejoin at the first
        or second slot 0 after its flush (frame 8 or 9) (t=100312500)
   [tb] rejoin 8: lane 0 2 slots leading (-252.7 ns against lane 1), up in
        frame 43, rejoined at the first slot 0 (frame 43), cells lost 24
        expected 24, 0 slots skipped: pass
   [tb] rejoin: cells declared lost 1944, cells the scoreboard misses 1944
   [tb] rejoin: 2 of 10 cases pass, cases 0, 1, 2, 4, 5, 6, 7, 9 fail

In every failing case the lane came up at its first marker and stayed up,
its slots were skipped (212 to 215 of them), the other lanes stayed in
lockstep, no cell of another lane was lost, and no lane counted a CRC
error, overrun or discard. The failures are therefore the rejoin alone.
The sign-off's bench gives the same verdicts, with up to two slots skipped
more or fewer, and so do traffic seeds 2 to 4.

Cause
-----

Internal signals of the merge were printed at each move to slot 0 while
debugging. At full load the merge moves to slot 0 about 310 to 380 ns after
the latest lane's marker. A lane out of lockstep has each head skipped in
the first cycle that the merge sees it, so it shows a head in one cycle of
each slot, and the merge waits only for a lane that shows one (slot 0 or 48
and up, no command in flight) in the cycle of the move. What the lane did
at the move in each failing case:

.. list-table::
   :header-rows: 1

   * - cases
     - last head before the move
     - at the move
     - next head after the move
   * - 1 and 4 (1/4 slot leading and lagging)
     - slot 63, 22 to 29 ns before
     - its skip still in flight
     - slot 0, 109 ns after
   * - 2 (1/2 slot leading)
     - slot 63, 58 to 65 ns before
     - no head
     - slot 0, 73 to 80 ns after
   * - 0 (level), frame 4
     - slot 62, 124 ns before
     - no head
     - slot 63, one cycle after
   * - 5 and 6 (1/2 and 3/4 slot lagging)
     - slot 62, 73 to 87 ns before
     - no head
     - slot 63, 36 to 51 ns after
   * - 9 (2 slots lagging)
     - slot 61, 44 ns before
     - no head
     - slot 62, 80 to 87 ns after
   * - 7 (1.5 us lagging)
     - slot 51, long before
     - no head
     - slot 52, long after

The slot 0 that follows then arrives while *k* is below 32 and the lane is
not marked as joining, so it is skipped. The phase repeats in every frame.
In the first frame after coming up, every lane had shown no head yet. In
case 0 the slot 63 head came in the very cycle of the move in frame 5, and
the lane rejoined there. At 3/4 of a slot leading, the first slot 0 came
one cycle after the move, and in the next frame it reached the merge at
*k* = 61, was held, and joined at the move. Two slots leading is held the
same way at once.

The lagging cases are a fault of their own. The Lockstep merge section
excuses a lane whose last head is still being skipped and lanes within a
slot of each other, and states that a lane lagging by less than 2.0 us
rejoins at the next frame. In the RTL the same one-cycle window applies to
a lagging lane at any lag, so it rejoins only where the phase happens to
fit. A copy of the run with lags of 256 to 408 ns in 8 ns steps rejoined in
3 of 20 cases (at 263 ns at the second slot 0, at 310 and 319 ns at the
first, each with the expected losses), which also shows that the checks
pass for a lagging lane that does rejoin.

Checks seen to fail
-------------------

Apart from the current RTL, a copy of the run was given bad inputs: a
reset held for 1,200 cycles, lane 3 disabled for 1 us after it rejoined, a
corrupted lane 0 cell after case 8's rejoin, a reset of lane 2 during case
8, and a recovery at zero skew. Each check fired on its own input: up at
the wrong frame, down again and out of lockstep again, one cell lost
beyond the outage, another lane leaving and two lanes leaving lockstep, the
recovery, and the lost-cell total (2,528 declared against 1,808). The
lost-cell total also failed once while the bench counted losses before the
last cells had left.

Not checked
-----------

* Cells in the lane buffer at the moment of the reset, since the four slots
  before it are idle.
* Packets of several cells across the outage, and aborts.
* ``egress_ready`` low, and more than one lane out at a time.
* Lags between two slots and 1.5 us other than the sweep above, and skews
  near the 2.0 us limit.
* Gate-level simulation.

With this run in the bench, the sign-off's bench check fails (19 of 20
items), and so does the sign-off step of CI, until the merge is fixed. The
mutant check, which needs every run to pass with no mutant on, was not
run. The bench now has twelve runs, the sign-off's maximum.

After the fix
-------------

Commit ``954fd62`` gives the merge one flag per lane out of lockstep, set
when the last head it skipped there had a slot number of 48 or more, and
waits at slot 0 for a lane that shows no head but has its flag set. The
same run then passes every case::

   rejoin 0: lane 0 level (7.4 ns against lane 3), up in frame 3, rejoined at the second slot 0 (frame 4), cells lost 88 expected 88, 64 slots skipped: pass
   rejoin 4: lane 0 1/4 slot lagging (32.2 ns against lane 1), up in frame 23, rejoined at the first slot 0 (frame 24), cells lost 88 expected 88, 64 slots skipped: pass
   rejoin 7: lane 3 1.5 us lagging (1502.9 ns against lane 1), up in frame 38, rejoined at the first slot 0 (frame 39), cells lost 88 expected 88, 64 slots skipped: pass
   rejoin: cells declared lost 816, cells the scoreboard misses 816
   rejoin: 10 of 10 cases pass

Leading lanes rejoin at the second slot 0 and lagging lanes at the first;
no case loses more than its outage. ``rejoin`` is one of the sign-off's
twelve runs from commit ``bf27b0d`` on.


Lanes far behind and lanes that go away
---------------------------------------

Commit ``f9e0594`` narrowed the wait at slot 0 to lanes that show slot 51
or more, let the late flag serve one move only, and stopped the wait for a
lane that goes down or is disabled. Five cases after the ten above check
this at the ports and registers alone. Each has a spare frame before it, in
which the run reads the lane counters and, before cases 10 and 12, stops
receive clocks to set the lanes' skew. A case lane sends 16 idle slots
before its reset instead of 4, because in case 10 it leads the latest lane
by 1.5 us and its buffer holds that much.

.. list-table::
   :header-rows: 1

   * - case
     - lane
     - set-up
     - expected
   * - 10
     - 0
     - ``rxclk3`` is stopped so that lane 3 lags the others by 1.5 us. Lane 0
       returns 1.4 us behind lane 3.
     - rejoins at the first slot 0 after coming up
   * - 11
     - 1
     - The same spread. Lane 1 returns 1.9 us behind lane 3.
     - is not waited for and stays out of lockstep
   * - 12
     - 2
     - The lanes are level again. Lane 2 returns 0.5 us behind, and its
       ``rxclk2`` stops with no reset at slot 60 of the latest lane, before
       its slot 0.
     - holds the merge at one move to slot 0 at most
   * - 13
     - 0
     - Lane 0 returns 1.0 us behind. ``rst_rx0_n`` falls 0.5 us after the
       latest lane's marker, while the merge waits for lane 0, and stays low.
     - the wait ends when the lane goes down
   * - 14
     - 1
     - Lane 1 returns 1.0 us behind, is disabled through ``CTRL`` 0.6 us
       after the latest lane's marker, and is enabled again a frame later.
     - the wait ends at the disable, and the lane rejoins one frame later

The run records every gap in ``egress_valid`` with ``egress_ready`` high,
and takes the longest one that starts from 1 us before to 3 us after the
latest lane's marker as the gap of that move to slot 0. Each case checks
the moves of the four frames after its reset against these bounds:

.. list-table::
   :header-rows: 1

   * - move
     - bound (``core_clk`` cycles)
     - reason
   * - no lane out of lockstep waited for
     - 18
     - the latest lane in lockstep presents a slot every 17.6 cycles
   * - a lane rejoining within range (cases 10 and 14)
     - 247
     - its slot 0 comes within 229 cycles of the move, plus one slot time
   * - a lane that never comes (case 12)
     - 293
     - the 275-cycle wait plus one slot time
   * - reset while waited for (case 13)
     - time from marker to reset, plus 8 and 18
     - the merge cannot move before the latest lane's marker, and sees
       ``lane_up`` low within 8 cycles
   * - disable while waited for (case 14)
     - time from marker to the write's acknowledge, plus 14 and 18
     - the configuration transfer reaches the core within 14 cycles

Case 12 passes with at most one move over 18 cycles. Every case also checks
its losses as above (all of the lane's cells from its reset where it does
not rejoin), that the other lanes stay up and in lockstep, that the count
of lanes leaving lockstep rises by one, and that no lane counts an overrun
or a discard from the spare frame before the case to the one after it.
Cases 10 and 11 check that the lanes in lockstep are 1.5 us apart within
two ``rxclk`` periods.

The five cases pass on ``f9e0594``::

   rejoin 10: lane 0 1.4 us lagging, lanes 1.5 us apart (1405.5 ns against lane 3, others 1502.3 ns apart), up in frame 54, rejoined at the slot 0 of frame 55, cells lost 88 expected 88, 64 slots skipped: pass
   rejoin 11: lane 1 1.9 us lagging, lanes 1.5 us apart (1902.0 ns against lane 3, others 1500.4 ns apart), up in frame 60, stayed out of lockstep, cells lost 240 expected 240, 198 slots skipped: pass
   rejoin 12: longest egress gaps at slot 0 of frames 66 to 69: 9 (limit 293), 270 (limit 293), 9 (limit 293), 9 (limit 293) cycles
   rejoin 13: longest egress gaps at slot 0 of frames 72 to 75: 9 (limit 18), 24 (limit 95), 9 (limit 18), 9 (limit 18) cycles
   rejoin: 15 of 15 cases pass

The same run with the merge of ``954fd62`` (threshold 48, the flag kept
across moves, no end to the wait for a lane that goes down), built outside
the repository, fails cases 11 to 14:

.. list-table::
   :header-rows: 1

   * - case
     - gaps at the four moves, ``f9e0594``
     - gaps at the four moves, ``954fd62``
     - verdict on ``954fd62``
   * - 10
     - 9, 210, 0, 0
     - 9, 210, 0, 0
     - pass
   * - 11
     - 9, 9, 9, 9
     - 9, 270, 270, 270
     - fail, gap over 18 at three moves
   * - 12
     - 9, 270, 9, 9
     - 9, 270, 270, 269
     - fail, held at three moves
   * - 13
     - 9, 24 (limit 95), 9, 9
     - 9, 284 (limit 95), 8, 9
     - fail, gap
   * - 14
     - 9, 53 (limit 136), 10, 151
     - 9, 272 (limit 136), 10, 151
     - fail, gap

Case 10 passes on both, since both wait for a lane 1.4 us behind. Its
checks, and the others that the old merge does not trip, were seen to fail
on these inputs:

.. list-table::
   :header-rows: 1

   * - input
     - what failed
   * - ``954fd62``, lanes 1.76 us apart and case 10's lane 1.86 us behind
     - In case 10 the gap was 273 cycles (limit 247), lane 1 left, five
       lanes left in all and the lanes counted 6 overruns. In case 11 the
       lane rejoined at frame 62 and 3 more overruns followed. 288 cells of
       the other lanes were lost.
   * - ``954fd62``, lanes level in case 11
     - Case 11 rejoined at frame 61 after a 259-cycle gap and lost 88 cells
       against 240, with the lanes 2.4 ns apart.
   * - ``f9e0594`` waiting only for slot 60 or more
     - Cases 10 and 14 (and 7) did not rejoin, and lost 240 cells each.
   * - ``f9e0594`` with a 330-cycle wait
     - Case 12 held for a 325-cycle gap (limit 293).
   * - case 13 without its reset
     - Case 13 rejoined at frame 73 and stayed up, with a 149-cycle gap
       (limit 95) and 88 cells lost against 240.

The discard half of the overflow check, and the check that the lane comes
up at its first marker, did not fire on any of these inputs.

The run now simulates 701 us. On a shared machine it took 4.4 to 5.8 s in
the simulator, compile included, and 4.0 to 6.3 s in the sign-off's bench,
where all twelve runs took 9.8 to 13.6 s. ``make bench`` and the sign-off's
bench check (20 of 20 items) pass.

Not checked:

* Whether the merge was waiting at the moment of the reset or the disable,
  which the ports do not show. The old merge's 275-cycle holds in cases 13
  and 14 show that it was.
* Lanes from 1.5 to 1.6 us behind. With internal signals printed, a lane
  returning 1.60 us behind level lanes was still waited for and one at
  1.62 us was not. With the lanes 1.5 us apart and a lane 1.56 us behind,
  the leading lane held 411 words, which is above the 375 that the Lockstep
  merge section gives and below the discard threshold of 496.
