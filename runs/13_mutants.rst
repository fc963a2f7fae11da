13: Mutant survivors of the whole sign-off
==========================================

Run 10 left eleven mutants alive: seven at the top (2, 15, 18 and 19 of the
draw over all modules, 91, 102 and 104 in control logic) and four in the
lane (2, 12, 25 and 30). Each was either caught by a new check, shown to
change no output, or is listed below as neither. The RTL was not changed.

The new checks form one run, ``+test=corners`` (``tb/frx_tb_corners.svh``),
added to the benches of both levels. It covers four situations that no other
run reached:

* The core clock is held low through the power-up reset and starts after
  the release. ``egress_valid`` must stay low (Resets and modes).
* The merge is stopped while every lane holds about 20 slots, and catches up
  from slot 0 with the lanes presenting each head as it is reached. Single
  cells that follow an idle slot, on each lane, must leave with their own
  length (Egress).
* Lane 3 runs 1.5 us ahead. P1 is held and its lookups meet Q1's start in
  lane 3's queue. P2, handed to the predictor next, finds E'+1 in lane 3's
  queue and its end E'+2 in no queue, so it must wait until E'+2 is due
  (Underrun predictor).
* Lanes 0 and 2 alone. A frame with the merge stopped makes both overrun at
  slot 1, so after the restart nothing is held behind slot 0. Lane 0 is then
  stopped, and lane 2 discards the slot 0 of its next frame and presents
  slot 1 with the gap flag. Once lane 0 is late, lane 2 must leave lockstep
  on its gap flag (Lockstep merge).

The run lasts 78 us of simulated time, about a second in either simulator.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - level, number
     - place
     - mutation
     - verdict
   * - top 2
     - ``frx_top_core.v:70``
     - ``head_gap_in[2]`` stuck at 0
     - caught by ``corners``: STATUS shows lane 2 still in lockstep after its
       slot 1 came with the gap flag
   * - top 15
     - ``frx_lane_buffer_write.v:91``
     - lane 2 ``slot_gap`` stuck at 0
     - equivalent (a)
   * - top 18
     - ``frx_top_egress.v:157``
     - ``abort_stage_valid`` never reset
     - caught by ``corners``: ``egress_valid`` high 5 cycles after the core
       clock starts, with an abort beat that no packet explains
   * - top 19
     - ``frx_lane_flush_rx.v:33``
     - lane 2 ``flush_ack`` inverted in its hold path while clearing
     - not caught, not equivalent (f)
   * - top 91
     - ``frx_lane_header_queue.v:210``
     - lane 3 ``lookup_start`` loaded in every cycle but the result cycle
     - caught by ``corners``: P2 started 3,665 ns ahead of its late end cell
   * - top 102
     - ``frx_lane_head_control.v:173``
     - lane 2 ``head_length`` loaded in every cycle but the present cycle
     - caught by ``corners``: a cell with L = 9 leaves as four beats
       without ``egress_end``
   * - top 104
     - ``frx_lane_header_prefetch.v:47``
     - lane 1 ``behind`` stuck at 0
     - equivalent (b)
   * - lane 2
     - ``frx_clock_gate.v:10``
     - clock of the gate of header queue entry 0 inverted
     - equivalent (c)
   * - lane 12
     - ``frx_lane_flush_rx.v:33``
     - the test for the clearing state in the logic of ``live`` matches the
       idle state
     - not caught, not equivalent (f)
   * - lane 25
     - ``frx_lane_word_align.v:134``
     - ``clear_alignment`` stuck at 0 in ``aligned_valid``
     - equivalent (d)
   * - lane 30
     - ``frx_lane_header_queue.v:142``
     - ``full`` compares the count with 48 instead of 32
     - equivalent (e)

(a) Top 15. ``slot_gap`` reaches only the gap bit of the slot status, which
in turn reaches only the lane's ``head_gap``. ``gap_pending`` is set only by
an overrun, which also clears ``armed``. ``armed`` is set again only by
``frame_start``, and the first slot written after it is slot 0, because the
delineator restarts its count at the marker and an early marker drops frame
lock. So the gap bit of a status entry is set only with slot number 0. At
the top, ``head_gap`` is read only in the merge's leave condition
``head_gap && !slot_zero``, which ignores it at slot 0. No top output can
change.

(b) Top 104. ``behind`` is true only while ``head_count`` leads
``prefetch_count`` by 1 to 31. Both counters are cleared together by reset
and while the lane is not running, and both step one committed slot at a
time. The head passes a slot with a cell only once the cell is staged from
its queue entry, and the entry exists only after the prefetch has pushed it
and stepped past the slot. Over slots without a cell the prefetch takes two
cycles a slot (scan, check) and the head at least two (load, wait), both
starting on the same commit. So the head never leads, ``behind`` is 0 in
every reachable state, and forcing it to 0 changes nothing.

(c) Lane 2. With its clock inverted, entry 0 is loaded at the falling edge
of its push cycle instead of the next rising edge, with the same data,
because the pushed fields come from flops. The only difference is what a flop
sees of entry 0 at the rising edge that ends the push cycle. A push goes to
a free entry, so the lookup compare, which is gated by ``entry_valid``, does
not use it. The oldest entry is used only while the queue is not empty, and
then it is valid and not being pushed. The second entry is entry 0 in a push
cycle only when the queue holds one entry, and then ``second_valid``,
registered with it, is 0. The lookup fields are registered only for entries
matched a cycle earlier, which were valid then. A valid entry can be pushed
in the next cycle only if the queue held 32 entries, and (e) shows that it
holds at most 31 when a push is decided. No lane output changes.

(d) Lane 25. ``aligned_valid`` now stays high for one more ``rxclk`` cycle
after a marker loss. ``clear_alignment`` is the registered loss event, which
has already cleared ``frame_locked`` and set ``wait_realign``. In the extra
cycle the delineator accepts no marker (``wait_realign``), flags no loss and
passes no word (both need frame lock), and ``wait_realign`` still clears long
before the aligner can relock on four commas. On the core side
``aligned_valid`` enters only ``lane_up``, together with ``frame_locked``,
which fell one cycle earlier, so ``lane_up`` falls at the same edge.

(e) Lane 30. ``full`` is read only by the prefetch in its check state. There
the prefetch stands at a committed slot, and the queue holds one entry for
each cell slot from the head up to the slot before it. At most 32 slots are
committed ahead of the head, so the queue holds at most 31 entries and
``full`` is 0 whenever it is read, with either constant.

A temporary monitor on a copy of the RTL, outside the repository, saw none
of these invariants broken in the twelve runs: the gap bit came only with
slot 0 (17 times), ``behind`` was never true, and ``full`` was never true in
the check state.

(f) Top 19 and lane 12 change only when the flush handshake completes.
Mutant 19 raises the acknowledge one ``rxclk`` cycle before the synchronized
read pointer reads zero, as it would have in 18 of the runs' flushes, so
the handshake ends a cycle earlier. Mutant 12 sets the live flag one cycle
after the receive side returns to idle instead of with the acknowledge, so
the writer starts a cycle later, and the core side flushes once more when it
sees the acknowledge fall before the live flag rises. At the ports either
can only move the first frame that the lane writes after a flush by one,
when a marker falls in that cycle. The specification fixes neither that
frame nor the length of the handshake, and the rules that the mutants break
are internal to the lane. The sign-off's rules keep the bench out of the
design, and the frozen RTL has no assertion on the handshake, so no check
that follows the documents at the ports can tell these mutants from the
design. Run 17 has since fixed that frame in the specification, and
the ``corners`` run now catches both mutants.

Figures
-------

Both checks ran on commit ``a56036e``, with the same draw as run 10, and gave
the same figures on ``1a60229``::

   signoff run signoff/frx_top.toml --only mutants --out build/signoff-mutants-top -j 3
   signoff run signoff/frx_lane.toml --only mutants --out build/signoff-mutants-lane -j 3

.. list-table::
   :header-rows: 1

   * - mutants caught
     - run 10
     - this run
     - bar
   * - top, all modules
     - 26 of 30
     - 28 of 30
     - 26
   * - top, control logic
     - 17 of 20
     - 19 of 20
     - 14
   * - lane, all modules
     - 26 of 30
     - 26 of 30
     - 26
   * - lane, control logic
     - 20 of 20
     - 20 of 20
     - 14

Of the seven survivors at the top, the run catches four, and the other
three are explained above. The lane's four survivors are unchanged, and
three of them change no output.

.. list-table:: Other checks, on ``1a60229`` unless named
   :header-rows: 1

   * - check
     - result
   * - ``make bench``, twelve runs in the simulator, ``a56036e``
     - pass, 9 s
   * - sign-off design and bench, top, ``a56036e``
     - pass, twelve runs in 30 s
   * - sign-off gatesim, top, on run 10's netlists
     - pass, 24 of 24
   * - sign-off coverage, top
     - pass, lines 98.8%, branches 97.8%, with the predictor's branch for a
       queued start now reached
   * - sign-off design and bench, lane
     - pass, eleven runs through the top
   * - sign-off gatesim, lane, on run 10's netlists
     - pass, 22 of 22
   * - sign-off coverage, lane
     - pass, lines 98.5%, branches 98.4%

Gate-level simulation and coverage ran with ``--only gatesim,coverage`` (the
lane also with design and bench) and ``-D`` pointing ``synth``, ``layout``
and ``lane`` at run 10's build.

Not checked
-----------

No whole sign-off was run. Gate-level simulation used the netlists of
run 10, which were built from the same RTL. The equivalence arguments are
reasoning on the RTL, backed by the monitor above, and not formal proofs.
The sign-off's own prover left each of them undecided within its time
limit. Mutants 19 (top) and 12 (lane) remain survivors.
