Cell ordering models
====================

The ordering rules of the top level are checked by two Murphi models, run
with the explicit state model checker rumur. The first model,
``model/frx_messages.m``, follows the messages between the lane heads, the
sequence tracker and egress, one whole message at a time. The second,
``model/frx_tracker.m``, steps the tracker pipeline one ``core_clk`` cycle at
a time with its flops, the early read of the judged source's entry, the
pointer table macro, the free list, the drain engine and the egress FIFO
port. The rules come from the Lowick-FRX
specification, sections "Sequence tracking", "Front of window", "Underrun
predictor", "Reorder buffer" and "Egress".

Running the models
------------------

From the repository root, with ``model/model.mk`` included by the
Makefile::

   make model

Each model is compiled by rumur to C, built with ``gcc -O2 -mcx16`` and run
on four threads into ``build/model/``. The target prints one line per model
with the verdict, the state count and the time, and fails unless every run
ends with "No error found". A run that has no answer within
``MODEL_SECONDS`` (300) fails.

The first version of the specification failed in both models. Its
counterexamples are listed below, and the specification took up the three
rules that remove them. Each rule stands behind a constant in the models'
"Rules" group, now true. Setting one to false shows its counterexample
again in the model that found it.

Deadlock is checked with rumur's ``stuck`` mode. Each model has a rule
"sources stop", after which the sender sends nothing more, and a rule
"quiet" that may only fire when nothing is held: no buffer slot owned, no
packet open, no abort beat waiting, the lanes and the FIFO empty. Every
other state must have a move, so a source whose cells stop must always
reach a quiet state, by gap timeouts and the discard rule alone. After
"sources stop" every move makes progress (cells leave, slots free, *E*
advances, a source is unsynchronized), so no livelock can hide behind this
check.

Message model
-------------

Each head cell taken by the merge is judged in one step, and each action of
the front of window is one step: drain, discard, a lost cell at *E*, a gap
timeout, a held start that times out or is stranded by a lost cell, and a
predictor release. The sender numbers its cells in order and picks the end
flag of each cell freely, so packets of any length occur. Each cell goes to
either lane, or fails its cell CRC (a lost report reaches the tracker) or
its header CRC (the cell vanishes). One cell can be copied to the other
lane as a duplicate, and the copy may fail its cell CRC. The merge takes
the head of either lane, which covers every skew between the lanes.

The rule "outage" stands for 4,096 cycles with no lane in lockstep. The
merge skips every queued head long before that, so the lanes are emptied,
and the sender breaks off its packet and sends nothing while the outage
lasts. The front of window then treats the source as timed out. A gap
timeout may also fire for a window that holds only lost cells, and a source
with nothing stored, no lost cell and no open packet is unsynchronized. The
outage ends once the source is unsynchronized and its abort beat has left,
and the sender's next start cell is then taken as a new synchronization.

Egress is checked as cells are issued into the FIFO, because the FIFO keeps
their order. For the source it checks that sequences rise and never repeat,
that a packet's cells follow one another from a start cell, that no cell
leaves outside a packet, and that an abort beat ends an open packet and
names the sequence after the last cell sent. The order check starts afresh
after an outage, because the sender's first start cell may then take the
sequence that the source's last abort beat named. The invariants check that
each buffer slot is free or owned by exactly one stored cell, that the
pointer table holds an entry for each stored cell and none other, that the
slot holds the cell named by the entry, that *W* and *X* never share a bit,
and that the tracker's open flag agrees with the egress checker.

Tracker model
-------------

One firing of the rule "cycle" is one ``core_clk`` cycle. In a cycle the
environment chooses the head cell that the merge passes from either lane or
none, whether the drain engine serves this source, ``egress_ready``, whether
a 16-cycle age tick ends, and whether the second source forwards a cell. A
good head is passed only while the merge bus is free, and a cell-error head
at any time, as in the merge. Within the cycle the model works from the
values at the start of the cycle, in this order:

#. The pointer table write of the last cycle goes to the macro port. A read
   of that entry in this cycle gets the old macro value, so it takes the
   value from the write register (the bypass of the specification).
#. The buffer read of a drained cell reads one beat. If the slot has a new
   owner, the model checks that the new owner has not yet overwritten it.
#. A table read issued in the last cycle returns its slot and frees it. A
   read for a drain starts the buffer read at once, and its beats take the
   FIFO port two and three cycles later. The model checks here that every
   beat of the cell will be written before it is read.
#. The drain engine decides from the entry at the start of the cycle
   whether it drains beside the decision below. It may do so only when the
   judged head can neither forward nor move *E*: a duplicate, an old cell,
   or a cell inside the window but not at *E*.
#. The decision judges the head cell passed in the last cycle. It starts
   from the entry read when the head was passed, not from the tracker's
   flops, and writes the whole entry back, as the RTL does. It stores the
   cell (lowest free slot, table write in the next cycle, beat *b* written
   2 + *b* cycles after the pop, set by ``WRITE_DELAY``) or forwards it
   (beats at the FIFO port two and three cycles later). It forwards only
   while no earlier issue holds the port in the cycles of its beats.
#. The drain engine acts. Beside a decision it may only drain, and the
   decision's write takes the drain in: *E* advances by one, and *W*, *X*
   and the start and end flags shift by one after the decision's store. In
   a cycle without a decision it may also free, declare lost cells or issue
   an abort beat. A drain or a free reads the table entry at *E*, and *E*
   advances at once. The table read pipeline holds one read. The engine
   leaves a cell at *E* alone until its beat 0 is written, except to clear
   the discard flag at a start or to free a held start with a lost cell in
   its range. A drain issues only when no earlier issue holds the FIFO port
   in the cycle of its first beat. While the merge passes a head, a drain
   or an abort beat issues only if a buffer slot is free, because the head
   judged in the next cycle then finds the port taken and is stored rather
   than forwarded.
#. The gap age, the FIFO port, the FIFO fill and egress advance.
#. The merge passes the chosen head, and its source's entry is read for the
   next cycle's decision. Every write of this cycle to the entry, from the
   decision or the drain engine, is bypassed into the read.
#. The macro write and the slot fill counters advance.

The tracker model adds these checks to those of the message model: no two
beats reach the FIFO port in one cycle, the FIFO never overflows, an abort
beat is issued only with FIFO room, no beat is read before it is written or
after a new owner has overwritten it, the buffer reads of two drains never
overlap, each table read returns the slot of the cell at *E*, each stored
cell is found either in the macro or in the write register, and each
decision starts from an entry equal to the tracker's flops (the RTL
assertion).

Sizes
-----

.. list-table:: Model sizes
   :header-rows: 1

   * - item
     - design
     - message model
     - tracker model
   * - sources
     - 32
     - 1, and a second that competes
     - 1, and a second that competes
   * - lanes and cells queued in each
     - 4, up to 31 slots
     - 2, 1
     - 2, 1
   * - sequence bits, window
     - 12, 8
     - 3, 2
     - 3, 2
   * - reorder buffer slots
     - 128
     - 3
     - 2
   * - beats per cell, egress FIFO
     - 4, 16 beats
     - 1 entry, 2 entries
     - 2, 4 beats
   * - gap timeout
     - register, ticks of 16 cycles
     - a step, enabled while the age counts
     - 1 tick, a tick may end in any cycle
   * - lost cells, duplicates
     - any
     - 2, 1
     - 1, 0

With 3-bit sequences and a window of 2, *d* of 0 and 1 are in the window,
*d* of 2 and 3 are far ahead and *d* of 4 to 7 are old, as *d* of 2,048 to
4,095 are in the design. The second source only takes and gives back buffer
slots and FIFO room in the message model, and forwards cells over the merge
bus and the FIFO port in the tracker model. Sources share nothing else, so
this covers every way in which another source's traffic meets this one.

To keep the 3-bit sequence from wrapping, the sender waits while a cell of
its own in a lane or in the read pipeline is more than three (four for the
pipeline) sequences behind its next, while *E* is more than four behind,
or while an open packet on egress is more than five behind. In the design
the lockstep merge and its 496-word discard keep cells far closer than
2,048 sequences. Both models renumber the source after every cell sent, so
that the sender's next sequence is always 0. The state therefore holds each
sequence as its distance behind the sender, and counterexample traces show
sequences 7, 6, 5 for the cells sent last, next to last and so on.

What the models leave out
-------------------------

* The lockstep merge itself (slot numbers, lanes leaving and joining) and
  the lane buffers. The merge takes any lane's head at any time, which
  includes every order that lockstep gives.
* The predictor's lookups and budget. A held start may be released at any
  time unless a lost cell lies in its range.
* Counters, cell lengths and ``egress_bytes``. Every cell takes all its
  beats, and the abort beat takes one.
* Resets. Every run starts with all sources unsynchronized.
* In the message model, every cycle-level limit: one decision per cycle,
  table latency, the FIFO port and beats in flight.
* In the message model, an outage that ends before the source is
  unsynchronized or before its abort beat has left, and cells sent during
  an outage. A shorter stop of the merge is ordinary operation in the model.
* In the tracker model, duplicates and a second lost cell, three buffer
  slots, four beats per cell and the 16-cycle tick period, which were cut
  to finish within five minutes. A good head is passed only while the merge
  bus is free, so a skip during the beats of a pop is not modelled. Egress
  takes a beat only from a FIFO that held it at the start of the cycle,
  which delays egress by one cycle and so can only add pressure on the
  FIFO. The second source's heads are not read early, and its forward
  takes the decision of a cycle in which this source has none and passes
  no head. The released flag and the gap age are not part of the early
  read, because the decision reads neither. The drain engine reads the
  tracker's flops directly, while the RTL holds its source's entry in
  registers. That copy is not modelled, and an RTL assertion checks it
  against the table in every cycle of every bench run.
* In the tracker model, the outage and the engine's way from source to
  source. The engine may serve this source in any cycle, and a drain beside
  a decision of the second source is the same as one in a cycle without a
  decision. ``WRITE_DELAY`` is 2, so every beat is written before a drain
  can read it even without the wait for beat 0, and the model does not
  check the RTL's own margin. A delay of 3, at which the wait is needed,
  did not fit in five minutes.
* A good cell whose *X* bit is set is dropped as a duplicate in both
  models, so *W* and *X* never share a bit there, while in the RTL they can.

Rules decided for the models
----------------------------

The specification leaves these points open. The models use the choice
given, and the RTL and the testbench must use the same or record another.

.. list-table:: Decided rules
   :header-rows: 1

   * - case
     - rule used
   * - a good cell whose *X* bit is set
     - judged as if the bit were clear (stored, or forwarded at *d* = 0), and
       the report only counted
   * - a lost report for a cell already stored, at *E* too, or already
       reported
     - only counted
   * - a start cell at *d* = 0 while discarding
     - the discard flag is cleared first, so the cell can be forwarded at
       once
   * - a held start with a lost cell in its range
     - never released, by the state or by the predictor, and freed as
       stranded by the front of window
   * - a gap timeout with nothing stored or lost
     - exactly one cell, *E*, is declared lost
   * - a lost report far ahead with *W* empty
     - cells *E* to the reported sequence are declared lost, passing lost
       cells like missing ones, and *E* moves past it
   * - a lost report far ahead with *W* not empty
     - the missing and lost cells in front of the first stored one are
       declared lost, and the reported cell's *X* bit is set if it lies
       within the window
   * - the gap age of a start at *E*
     - counts only while the start is not released, so a released start
       that waits for FIFO room never times out
   * - the pointer table write
     - registered, so it reaches the macro in the cycle after the decision,
       which is where the bypass is needed
   * - a drain
     - issued once beat 0 of the cell is written. *E* advances and the
       table entry is read when the drain is issued. The slot is freed when
       the entry returns, and the buffer read starts then
   * - the merge bus
     - a second cell is popped only after the beats of the last one have
       left the bus
   * - the drain's FIFO check
     - as written, room for its own beats against the fill at the start of
       the cycle

Results
-------

The table gives the runs of ``make model`` on this machine, four threads,
with other jobs running beside them.

.. list-table:: Results with the adopted rules (``make model``)
   :header-rows: 1

   * - model
     - verdict
     - states
     - time
   * - message
     - no error found
     - 16,704,000
     - 226 s
   * - tracker
     - no error found
     - 6,973,530
     - 186 s

With the rules of the first version, the message model failed after 1,555
states (an abort beat issued into a full egress FIFO) and the tracker model
after 333 (two beats at the FIFO port in one cycle), each in under a second.

The runs below were made by hand with rumur and the same compiler options,
with some constants changed, to find which counterexample each adopted
rule removes. The first error found is given. With four threads the first
error and its state count can differ from run to run.

.. list-table:: Runs with single rules
   :header-rows: 1

   * - model
     - constants changed
     - first error
     - states
   * - message
     - ``ABORT_WAITS``
     - deadlock (counterexample 3)
     - 211,234
   * - tracker
     - ``ABORT_WAITS``
     - two beats at the FIFO port in one cycle, from forwards of the two
       sources
     - 512
   * - tracker
     - ``ISSUE_ORDERED``
     - an abort beat issued without FIFO room (counterexample 1)
     - 912
   * - tracker
     - ``ABORT_WAITS``, ``STRANDED_AT_FRONT``
     - two beats at the FIFO port in one cycle, from forwards of the two
       sources
     - 284
   * - tracker
     - every adopted rule, ``BYPASS`` off
     - a free reads the table entry of a cell in the cycle of its write and
       gets no slot
     - 31,662
   * - tracker
     - every adopted rule, ``BYPASS_EVERY_WRITE`` off
     - early entry differs from the table (counterexample 5)
     - 555
   * - tracker
     - every adopted rule, ``BYPASS_EVERY_WRITE`` and
       ``CHECK_EARLY_ENTRY`` off
     - the open packet disagrees with egress (counterexample 5)
     - 510

The ``BYPASS`` run shows that the bypass register of the specification is
still needed, although a drain waits for beat 0 of its cell: a held start
with a lost cell in its range is freed in the cycle after it is stored,
when its entry is still being written. The last two show that the early
read must bypass the drain engine's writes too, and that without the
assertion a stale entry still breaks the egress order. Before the early
read was modelled, the tracker model passed with 5,257,214 states in 126 s.

The runs below undo one rule of the RTL at a time in a copy of a model.

.. list-table:: Runs with one RTL rule undone
   :header-rows: 1

   * - model
     - rule undone
     - first error
     - states
   * - message
     - a far-ahead cell stops at the first lost cell as well as at the
       first stored one
     - none
     - 17,544,576
   * - tracker
     - the same
     - none
     - 7,026,746
   * - message
     - a lost report at *E* declares a stored cell lost
     - a stored cell left behind the window
     - 12,335
   * - tracker
     - the drain does not wait for beat 0, with ``WRITE_DELAY`` of 3
     - a beat read before it is written
     - 33,491
   * - tracker
     - the decision overwrites a drain beside it instead of taking it in
     - early entry differs from the table
     - 18,875
   * - tracker
     - a drain or abort beat issues in a pass cycle with no buffer slot free
     - none
     - 7,158,262
   * - message
     - an outage unsynchronizes a source that holds cells
     - a buffer slot held by an unsynchronized source
     - 627
   * - message
     - the outage leaves queued heads in the lanes
     - a start cell inside an open packet
     - 10,293

The old far-ahead rule gives no error in either model, because it only drops
the far-ahead cell as beyond the window, which loses the cell but keeps the
order. The tracker model has no duplicates, so a lost report never meets a
stored cell there. Without a free buffer slot, the head judged after a
drain in a pass cycle can be dropped as buffer full, which the checks allow
as a loss. In the last run a cell that was queued before the outage
reaches the tracker after the sender has broken off its packet, which the
merge prevents by skipping every queued head.

Counterexamples
---------------

Each counterexample below is written for the testbench at the design's
sizes, with ``GAP_TIMEOUT`` = 1 and the default ``BUDGET``.

1. Abort beat into a full FIFO (message and tracker models, as written).
   Hold ``egress_ready`` low. Source 1 sends sequence 0 as a start cell
   with L = 0. Source 2 sends sequences 0, 1 and 2 in order, each with
   L = 0. All four cells are forwarded and fill the 16-beat FIFO. Source 1
   then sends nothing. When its gap times out, its packet is open, so the
   tracker must write an abort beat naming sequence 1, and the FIFO has no
   room. The same happens when source 1's next cell arrives far ahead
   (sequence 9) instead of the timeout. Expected with the adopted rule: no
   beat is lost. When ``egress_ready`` rises, egress carries source 1's
   cell 0, source 2's cells 0 to 2, and then the abort beat of source 1
   naming sequence 1.

2. Abort beat between the beats of a cell (tracker model, as written). The
   abort beat of one source and the beats of another source's forwarded
   cell reach the one FIFO write port in the same cycle, and the abort
   would land between two beats of the cell. With ``egress_ready`` high,
   source 2 sends a start cell (L = 0) that is forwarded, and in the cycle
   after its pop source 1's gap times out with an open packet (or a far
   ahead cell of source 1 is judged). The specification gives no rule for
   a forward, a drain and an abort that share the port. Expected with the
   adopted rule: the abort beat leaves after the last beat of source 2's
   cell, and every cell on egress is whole.

3. Stored cell stranded at *E* (message model, once the abort beat waits).
   Source 1 sends sequence 0 as a single-cell packet (start, L = 8) on
   lane 0, sequence 1 as a start cell with L = 0 whose header fails its
   CRC-8, and sequence 2 with L = 0 on lane 1. Cell 0 is forwarded and
   cell 2 is stored at *d* = 1. The gap timeout declares cell 1 lost. No
   packet is open, so no abort beat is written and the discard flag stays
   clear. Cell 2 is now at *E*, stored, not a start, with no packet open
   and no discard. No rule of the front of window applies and the gap age
   does not count, so its slot is held for ever. The same happens when
   cell 1 fails its cell CRC instead (a lost report). Expected with the
   adopted rule: cell 2 is freed as stranded (top counter 10 counts 1),
   egress carries only cell 0, and source 1's next start cell is forwarded
   as usual.

4. Two issues in one cycle overrun the FIFO (tracker model, once the abort
   beat waits). Hold ``egress_ready`` low until the FIFO holds 12 beats with
   none in flight. Source 1 sends sequence 1 and then sequence 0 (a start
   cell) on another lane, so that cell 0 is forwarded and cell 1 is
   stored and drained. In the cycle in which the drain engine issues
   cell 1, source 2's in-order cell is forwarded. Both checks see 12
   beats and room for 4, and 20 beats arrive for 16 places. An abort beat
   issued beside a forward overruns the same way. Expected with the
   adopted rule: the drain waits, every beat reaches egress once, and
   each source's cells leave whole and in order.

5. Gap timeout in the cycle of the next head's early read (tracker model,
   once the decision starts from the early read, with a bypass of only a
   decision on the same source). Set ``GAP_TIMEOUT`` to 0. Source 9 sends
   sequence 40 as a start cell with L = 0, which is forwarded, so its
   packet is open and *E* is 41. Sequence 41, which ends the packet, is
   late. Set ``GAP_TIMEOUT`` to 1 in the cycle in which the drain engine
   reaches source 9 after the gap age has passed 1, and let the merge pass
   cell 41 in that cycle. The drain engine declares 41 lost, sets the
   discard flag and leaves an abort beat naming 41. The early read took the
   entry from before that write, so the decision sees *E* = 41 with the
   packet open and forwards cell 41, and the abort beat naming 41 follows
   it outside any packet. Expected with the adopted rule: cell 41 is
   dropped as old, and egress carries cell 40 and the abort beat naming 41.
   The case ``tests/cases/tracker_bypass_timeout.case`` replays it on the
   tracker RTL (``make tracker-cases``), and two more cases do the same
   for a stranded cell freed at *E* and a lost cell at *E*.

Adopted rules
-------------

Each rule below is the smallest change found that removes its
counterexample, and the specification now states it.

.. list-table:: Adopted rules
   :header-rows: 1

   * - constant
     - rule
     - counterexample
   * - ``ABORT_WAITS``
     - When cells are declared lost while a packet is open, the packet is
       closed and the discard flag is set at once, and the abort beat, with
       the first lost sequence, waits in a per-source register. The front
       of window issues it once the FIFO has room for one beat beyond every
       beat in flight. Until then the source forwards and drains nothing.
     - 1
   * - ``ISSUE_ORDERED``
     - Forwards, drains and abort beats reserve the FIFO write port for
       every beat they issue. A forward whose beats would meet a reserved
       cycle is stored instead, and a drain or abort beat waits. Each
       credit check counts every beat issued earlier in the same cycle, and
       the drain checks room for its beats and every beat in flight, as a
       forward does.
     - 2, 4
   * - ``BYPASS_EVERY_WRITE``
     - The decision starts from the judged source's entry, read in the cycle
       in which the merge passes the head. Every write to that entry in that
       cycle is bypassed into the read: the decision's, the drain engine's
       and an abort issue's.
     - 5
   * - ``STRANDED_AT_FRONT``
     - A stored cell at *E* that is not a start, with no packet open and
       no discard, is freed as stranded, *E* advances and the discard flag
       is set, as the decision already does for such a head cell. Setting
       the discard flag whenever cells are declared lost, open packet or
       not, would serve as well.
     - 3
