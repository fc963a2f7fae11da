43: One source at full load
==========================

One source that sends four cells in every slot, each slot's cells in a
random or reversed lane order, dropped cells beyond its 8-cell window at
both clocks on release 3.3's RTL. The bench run ``reorder_source``
(``2bf72b1``) sends the short case at four slot offsets, six frames in
random lane order and six in reverse lane order, with the lanes skewed by
0, 122, 183 and 117 words. The mend is in the commits from ``5bf049a`` to
``2399b71``; the specification's Lockstep merge, Sequence tracking, Front
of window and Underrun predictor give its rules.

Release 3.3's RTL
-----------------

``reorder_source`` on ``2bf72b1``, seed 1:

.. list-table::
   :header-rows: 1

   * - part
     - 150 MHz
     - 137.5 MHz
   * - short case, four offsets
     - 24 of 25 cells leave in each, the last one dropped beyond the window
     - the same
   * - six frames, random lane order
     - 1 dropped beyond the window, 15.778 Gb/s
     - 945 dropped, 9.783 Gb/s
   * - six frames, reverse lane order
     - 1,107 dropped, 373 of 1,507 cells leave
     - 1,193 dropped, 272 of 1,507 leave

A trace of the first short case at 137.5 MHz (a scratch monitor, not kept)
showed the hold of the issue: the start at *E* waited 12 cycles while the
predictor looked up cells that were at lane heads or stored meanwhile, and
its lookups of the range's last cells, one slot ahead on the latest lane,
found nothing.

Steps on a scratch copy of the RTL
----------------------------------

Each step was run on ``reorder_source`` at both clocks and on every other
bench run. A scratch change that released every start at once, with no
predictor, lost nothing at either clock: the holds alone lose the cells.

#. A stored start cell ending the range of the packet before it cured the
   short case but let a start leave ahead of a cell 30 slots late in the
   predictor run (packets 9 to 15) and in the corners run: a stored cell
   above a missing one is the sign that the missing one is late, whichever
   packet it is in. Not kept.
#. The predictor judges the gap cells alone, counts heads in every cycle of
   its judgment (heads that start or end a packet close the range), counts
   stored cells, and releases once every gap cell is due; the engine hands
   the first stored start ahead of *E* to the predictor, and a release marks
   the start until it leaves *E*. The short cases and the random order then
   lost nothing at either clock, and the reverse order nothing at 150 MHz
   but 192 cells at 137.5 MHz. Over 1,950 cycles of that run the write port
   stood idle 147 cycles while *E*'s cell had not come, 119 while a start
   waited at *E* (holds of 3 to 14 cycles, each ending when the slot's cell
   of the latest lane came), 13 while the engine stood at another source
   and 6 for a cell stored less than four cycles before, against a spare of
   1.6 cycles a slot at 137.5 MHz.
#. Drains that reserve the port for their cell's own beats, kept in the
   tracker, brought the reverse order to 2 cells lost; a merge that holds a
   head beyond the window for up to 20 cycles while *E* can move brought it
   to none. The backpressure run, whose egress stalls, lost its expected
   drops until the hold also asked for FIFO room.

A probe of the new rules then found a start released ahead of *E* that
left when *E* reached it although a later store had given it gap cells
that the judgment never saw, so the packet ran dry and ended in an abort
beat (release 3.3 freed that start at the gap timeout). A store that could
add a gap cell then cleared the mark (``2e28ec1``), and the bench run
``release_ahead`` places the case: one abort beat before that commit, none
after, at both clocks. The run stays in the bench.

The beats cost 512 flops and wider rows in the tracker, and the trial
layouts below missed the flat skew with its entries as the latest sinks.
Without them, and with the hold also taking a start at *E* that leaves at
once (``2399b71``), ``reorder_source`` passed with seeds 1 to 10 at both
clocks, ``reorder_load`` with seeds 1 to 4 (15.965 to 16.028 Gb/s), and
the registers run's sweep of clears passed at 137.5 MHz again, which the
beats' faster drains had moved onto a slot where it failed.

The first release run of these rules (``755f48f``) stopped at the top's
floorplan check: its starting utilization was 51.2%, more than one point
over the 50% target, since the mend had added 15,210 um2 of cells (cell
area 1,462,703 um2 against release 3.3's 1,447,493 um2). With the merge's
hold in place, ``reorder_source`` passed with seeds 1 to 10 at both clocks
with the judgment of a start ahead of *E* turned off, so ``cf51c40``
removed it: the engine hands the predictor only a held start at *E*, a
release sets the source's released flag as in release 3.3, and the marks'
96 position flops and the clearing store go. ``release_ahead`` passes as a
regression run.

The second release run (``8ce27f8``) was stopped when the sign-off's bench,
in its two-state simulator, failed the predictor run: source 3's start at
sequence 27 left only 6.7 ns ahead of the deadline that the bench checks.
The engine's turn there followed the predictor's idle flag of the cycle
before (``7db2217``, made to keep the predictor's state off the engine's
move, a timing path), so a held start could wait one more visit of the
engine.
``1aff84e`` takes the flag of the same cycle again, as in release 3.3, and
sign-off's bench then passed 20 of 20 runs (``signoff run --only bench``).
Run 44's layouts of ``1aff84e`` and later meet timing without the
registered flag. ``make bench`` on ``1aff84e`` passes every run at both
clocks: ``reorder_source`` leaves 16.007 Gb/s at 150 MHz and 15.965 Gb/s
at 137.5 MHz in random lane order over three frames, with all 1,507 cells
of the reverse order and all 25 of each short case, and ``reorder_load``
16.028 Gb/s at both.

Trial layouts
-------------

Each trial built both levels in a checkout of its own. The setup and hold
figures are sign-off's slack check of the top (``signoff run --only
slack``); skew and flat setup are the project's own checks at the slow
corner, where run.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - setup (ns)
     - hold (ns)
     - flat skew, flat setup (ns)
     - worst path
   * - ``aaae17d``
     - the mend with beats
     - -0.030
     - +0.057
     - 
     - ``u_tracker.release_select[18]`` to ``drain_row[35]``
   * - ``66cf827``
     - the decision's write select a flop a source
     - -0.302
     - +0.057
     - 
     - ``u_tracker.judge_write[1]`` to ``lost[14]``, chains of drive-1
       buffers
   * - ``3c99c26``
     - that select back; the routed ECO sizes nothing down
     - -0.116
     - +0.061
     - 
     - ``drain_row[31]`` into ``u_predictor.remaining[6]``
   * - ``e1bec41``
     - the handoff registered, the turn on the idle flag before
     - -0.192 (core_clk -0.015)
     - +0.019
     - 
     - ``scan_en`` to ``u_regs.transfer_budget[7]``, placed 2.4 mm east
   * - ``76807b5``
     - the register file in a region beside its port
     - +0.057
     - +0.095
     - 0.722, -0.497
     - flat: ``scan_en`` into the lanes' receive flops
   * - ``2503c99``
     - the top's scan_en loads on a root of their own; the beats on their
       own gate; ECO sizing within 0.5 ns, again after its repair, which
       aims past the lanes' scan enables
     - +0.009
     - +0.062
     - 0.725, -0.207
     - flat: ``u_merge.turn`` to ``u_predictor.lookup_sequence[8]``
   * - ``202bf34``
     - the entry over two gates
     - 
     - 
     - 
     - global route overflowed by up to 203% beside the tracker; flow setup
       -4.8 ns after the ECO, not signed off
   * - ``2399b71``
     - drains of four beats again, the hold at a released start, the
       judgment ahead of *E* still in
     - +0.229
     - +0.092
     - 0.486, +0.028
     - none below the margins; 137.5 MHz and 150 MHz met flat

Run 44 builds release 3.4 from ``1aff84e`` on, and signs off ``3a96cf9``.
