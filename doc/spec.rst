Lowick-FRX specification
========================

Lowick-FRX is the fabric receive and reassembly block of a line-card fabric
interface chip. It takes one 5 Gb/s lane from each of four switch planes,
aligns and checks the cells on each lane, deskews the planes, puts each
source's cells back in sequence order and sends them out on one 128-bit
egress stream. Each source's packets leave complete and in order, or end
with an abort beat.

The block is built in IHP SG13G2 as a top level, ``frx_top``, holding four
copies of one hardened lane partition, ``frx_lane`` (instances ``u_lane0`` to
``u_lane3``). ``core_clk`` runs at 150 MHz. A chip whose ``core_clk`` runs
at 137.5 MHz, the clock of releases before 3.0, takes the same design (Cycle
counts at both clocks).

The ports and registers that you see from outside are given in the Lowick-FRX
interface description.

The RTL is frozen. The benches reach the sign-off's coverage bar on both
levels, and any later RTL change names the report, review or failing test
that calls for it. This document gives the behaviour behind them, the
floorplan, the clocking and the budgets.

Line format
-----------

Words and bytes
~~~~~~~~~~~~~~~

Each PHY delivers one 32-bit decoded word per ``rxclkN`` cycle with four K
flags. Byte *i* of a word is ``data[8i+7:8i]`` and ``k[i]`` is its K flag.
Byte 0 is the first byte on the line. The PHY does not align words, so the
first byte of a line word can sit in any of the four byte positions.

.. list-table:: Control words
   :header-rows: 1

   * - word
     - byte 0
     - bytes 1 to 3
   * - idle
     - K28.5 (0xBC, K flag set)
     - D21.5 (0xB5), K flags clear
   * - alignment marker
     - K28.3 (0x7C, K flag set)
     - D21.5 (0xB5), K flags clear

A comma is byte 0xBC or 0x7C with its K flag set. Cell words carry no K flag.

Frames and slots
~~~~~~~~~~~~~~~~

A frame is one alignment marker word followed by 64 slots of 16 words, so a
frame lasts 1,025 words (8.2 us at 125 MHz). The marker is sent on all four
planes in the same word. Slots are numbered 0 to 63 within their frame. A
slot holds either one cell (16 words, 64 bytes) or 16 idle words. A slot
whose first word is an idle word is an idle slot.

Cells
~~~~~

A cell is 64 bytes: an 8-byte header and 56 bytes of payload. Cell byte *n*
is byte *n* mod 4 of slot word *n* div 4.

.. list-table:: Cell header
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 2
     - ``h = {byte2, byte1, byte0}``: ``h[23]`` start, ``h[22:17]`` last-cell
       length L, ``h[16:12]`` source, ``h[11:0]`` sequence
   * - 3 to 6
     - CRC-32 over the 56 payload bytes, byte 3 holding bits 7:0
   * - 7
     - CRC-8 over bytes 0 to 6

Start marks a packet's first cell. L is 0 for a cell that does not end its
packet, and 1 to 56 (the payload bytes used) for the packet's last cell. A
cell can be both first and last. L values of 57 to 63 are treated as 56.
Sequence numbers count cells per source modulo 4,096.

CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07), an initial value of 0x00,
no reflection and no final inversion. Bytes 0 to 6 enter in order, each most
significant bit first.

CRC-32 is the Ethernet CRC: polynomial 0x04C11DB7, initial value 0xFFFFFFFF,
each byte entered least significant bit first, result reflected and inverted.
Bytes 8 to 63 enter in order. The check value of the ASCII string
"123456789" is 0xCBF43926. Bytes 3 to 6 hold the result least significant
byte first.

Line rates
~~~~~~~~~~

At full load every slot carries a cell, so each lane offers 125 MHz x 32 bit x
1024/1025 = 3.996 Gb/s of cells and the block 15.98 Gb/s. One slot lasts
16 x 8 ns = 128 ns, which is 19.2 ``core_clk`` cycles at 150 MHz and 17.6 at
137.5 MHz. The egress carries one 128-bit beat per ``core_clk`` cycle,
19.2 Gb/s at 150 MHz and 17.6 Gb/s at 137.5 MHz. A full cell of four beats
from each of the four lanes therefore leaves 3.2 spare cycles per slot time at
150 MHz, and 1.6 at 137.5 MHz.

Lane partition
--------------

Receive side (``rxclk``)
~~~~~~~~~~~~~~~~~~~~~~~~

**Word alignment.** The aligner looks for commas in each byte position of the
raw word stream. After four consecutive commas at one position, each in a
different word, it locks to that position. Once locked it rotates the stream
so that the comma position becomes byte 0: the aligned word is bytes *p* to
*p*\ +3 of the previous and current raw words taken as one 8-byte stream, the
previous word first. It loses lock when a comma is seen at another position
four times in a row. These four commas do not start a new lock, and the
aligner locks again after four more commas at one position. Loss of lock is
reported to the core side.

**Frame and slot delineation.** A marker word in byte 0 while aligned starts
a frame. The delineator then counts 64 slots of 16 words, and expects the
next marker exactly 1,024 words after the last marker word. The frame is
locked from the first marker on. A marker that is missing or early counts as
a marker-lock loss, drops frame lock and clears word alignment. A loss of
word alignment also ends frame lock, without counting a marker-lock loss, and
the first marker after the aligner locks again starts a frame. Any marker
restarts the slot count.

**CRC checks.** The CRC unit computes CRC-8 over header bytes 0 to 6 and
CRC-32 over the 14 payload words, 32 bits a cycle. A cell word with any K
flag set fails the cell CRC. Each slot ends with a status:

.. list-table:: Slot status
   :header-rows: 1

   * - kind
     - code
     - meaning
   * - idle
     - 0
     - the slot's first word is an idle word
   * - good
     - 1
     - CRC-8 and CRC-32 passed
   * - header error
     - 2
     - CRC-8 failed; nothing in the header can be trusted
   * - cell error
     - 3
     - CRC-8 passed and CRC-32 failed

The status also holds the slot number (0 to 63) and a gap flag, set on the
first slot written after slots were lost to an overrun.

**Buffer write.** Every slot of a locked frame, idle or not, is written into
the lane buffer, so the buffer is a delay line of slots. The marker word is
not written. The buffer holds 512 words, 32 slots, in two
``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros: even words in one and odd words in
the other, at address (word count / 2) mod 256. Port A writes on ``rxclk``.
The slot status goes into a 32-entry flop array at the end of the slot,
indexed by the slot's buffer position.

Before writing a slot, the writer checks for room for all 16 words against
the synchronized read pointer. If there is no room, the slot is not written,
the overrun is flagged and the writer writes nothing more until the next
marker.

Pointers and flush
~~~~~~~~~~~~~~~~~~

Both pointers count words modulo 1,024 and cross in 10-bit Gray code, each
through a two-flop synchronizer. A Gray pointer register changes by at most
one count per clock cycle, so exactly one bit changes at a time.

* The write pointer that crosses is the count of words whose slot status is
  already in the status array. It lags the write position by the CRC pipeline
  and is stepped by one word per ``rxclk`` cycle toward the committed count.
  A slot is committed once the synchronized write pointer has passed its last
  word.
* The read pointer that crosses is stepped by one word per ``core_clk`` cycle
  toward the core side's true read position. Because ``core_clk`` (150 or
  137.5 MHz) is faster than 125 MHz, the published pointer keeps up with the
  line rate.

The Gray pointer registers and their synchronizers have no asynchronous
reset, because an asynchronous clear would change several bits at once under
the other side's sampling. They are cleared by a flush instead:

1. The core side raises the flush request and clears its read pointer.
2. The receive side sees the request, clears its write pointer and slot
   count, and raises its acknowledge once the synchronized read pointer reads
   zero. It also sets its live flag.
3. The core side sees the acknowledge and a synchronized write pointer of
   zero, and lowers the request.
4. The receive side lowers the acknowledge and starts writing at a marker,
   as given below.
5. The core side sees the acknowledge low and enters the running state.

The core side flushes after its own reset, and whenever the synchronized live
flag is low in the running state. A receive-side reset clears the live flag,
so either reset alone is followed by a flush. A lane whose ``rxclk`` is
stopped never acknowledges, so it stays in the flush and is reported as down.
``lane_up`` is high when the core side is running and the receive side is
aligned and frame-locked (each synchronized).

Every signal of the handshake crosses through a two-flop synchronizer, and
each side acts on it at the next edge of its own clock, so each step takes
place at a known clock edge. The table gives the steps of the flush that
follows a release of ``rst_core_n`` while the receive side is out of reset
and idle and the read pointer is not zero. Edge 1 after an event is the
first edge of the named clock that is strictly later than the event.

.. list-table:: Flush after a core reset
   :header-rows: 1

   * - step
     - edge
   * - the core side raises the request
     - ``core_clk`` edge 3 after ``rst_core_n`` rises
   * - the core side clears its read pointer
     - the next ``core_clk`` edge
   * - the receive side starts clearing
     - ``rxclk`` edge 3 after the request rises
   * - the receive side sees the read pointer zero
     - ``rxclk`` edge 3 after the read pointer is cleared
   * - the receive side raises the acknowledge and sets the live flag
     - the ``rxclk`` edge after the later of the two steps above
   * - the core side lowers the request
     - ``core_clk`` edge 3 after the acknowledge rises
   * - the receive side lowers the acknowledge
     - ``rxclk`` edge 3 after the request falls

The receive side clears its write pointer at its first edge in the clearing
state, which is no later than the acknowledge, so the write pointer never
holds up the core side. In silicon a synchronizer can take one edge more
when the sending and the sampling edge nearly coincide.

Writing starts with the first frame whose marker the lane samples at the
third ``rxclk`` edge before the edge that lowers the acknowledge, or later.
A marker counts as sampled at the edge that registers the port word holding
its first byte (K28.3), in whichever byte position it arrives. A marker
sampled at the fourth edge before, or earlier, still gives frame lock, but
none of its frame is written, and the first frame written is the next one,
1,025 words later.

While running, the core side discards whole slots from the head, counted,
whenever the write pointer leads the read pointer by more than 496 words.
This bounds the skew that the lane can hold at 31 slots.

Core side (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~

**Header prefetch.** For each committed slot whose kind is good or cell
error, the prefetch reads words 0 and 1 (one 64-bit read of both macros) and
pushes an entry into the header queue: source, sequence, start, length, slot
number and a cell-error flag. The read port gives cell staging priority. A
full queue delays prefetch and never data.

**Header queue.** ``HEADER_QUEUE_DEPTH`` entries of flops, default 32. The
buffer holds at most 32 slots, so a deeper queue would never fill. An
entry leaves the queue when its slot is popped or skipped. The lookup port
takes a source and sequence and returns, three cycles later, whether a good
cell (not a cell error) with that source and sequence is in the queue, and
its start flag, length and slot number. Request and result are registered at
both ends. With two matches the oldest is returned.

**Cell staging.** The lane reads the eight 64-bit words of the head slot's
cell into a 512-bit staging register, in eight cycles. The head is presented
to the top once its status is known and, for a good or cell-error slot, once
its cell is staged. On a pop, the lane drives the four 128-bit beats on four
consecutive cycles, and refill of the next cell starts at once, each word
pair overwriting a beat that has already left. On a skip the head slot is
released in one cycle.

**Counters.** Eight 16-bit counters in ``core_clk``, saturating at 0xFFFF,
cleared together by the counter clear input. Slot kinds are counted as the
slot is popped or skipped, also by a pop or skip that reaches the lane as a
receive reset flushes it, since the lane still sends a popped cell's beats. Receive-side events (overrun, loss of alignment,
loss of marker lock) cross as levels or toggles through two-flop
synchronizers and are counted on their edges. The top reads them by a select
and value port. See the interface description for the list.

Lane to top interface
~~~~~~~~~~~~~~~~~~~~~

All signals are on ``core_clk`` and registered at both ends.

.. list-table:: ``frx_lane`` core-side ports
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``head_valid``
     - out
     - the head slot is presented, as below
   * - ``head_kind[1:0]``
     - out
     - slot kind (idle, good, header error, cell error)
   * - ``head_slot[5:0]``
     - out
     - slot number in its frame
   * - ``head_gap``
     - out
     - slots were lost before this one (overrun or discard)
   * - ``head_start``, ``head_length[5:0]``, ``head_source[4:0]``, ``head_sequence[11:0]``
     - out
     - header fields, valid for good and cell-error slots
   * - ``head_pop``
     - in
     - take the head cell as four beats; only with ``head_valid`` and kind good
   * - ``head_skip``
     - in
     - release the head slot without data; only with ``head_valid``
   * - ``beat_valid``, ``beat_data[127:0]``
     - out
     - beats 0 to 3 of a popped cell, in the four cycles that start two cycles
       after the pop
   * - ``lookup_valid``, ``lookup_source[4:0]``, ``lookup_sequence[11:0]``
     - in
     - lookup request
   * - ``lookup_done``, ``lookup_hit``, ``lookup_start``, ``lookup_length[5:0]``, ``lookup_slot[5:0]``
     - out
     - result, three cycles after the request
   * - ``counter_select[2:0]``
     - in
     - counter to read
   * - ``counter_value[15:0]``
     - out
     - the selected counter, two cycles after the select
   * - ``counter_clear``
     - in
     - clears every lane counter
   * - ``lane_up``
     - out
     - flushed, aligned and frame-locked

With ``head_pop`` or ``head_skip`` high at the lane's port in cycle *c*,
``head_valid`` is low in cycle *c* + 2 and stays low for at least one cycle
before the next head is presented, and a popped cell's beats are at the port
in cycles *c* + 2 to *c* + 5. The top issues no second command to a lane until it
has seen that lane's ``head_valid`` low. A presented head can be withdrawn
when the lane discards its slot (write pointer more than 496 words ahead):
``head_valid`` then falls without a command, and a command that reaches the
lane within four cycles of the fall still applies to that head. Beat *b* of a cell holds cell bytes
16\ *b* to 16\ *b*\ +15, byte *j* of the beat in ``beat_data[8j+7:8j]``.

Top level
---------

Lockstep merge
~~~~~~~~~~~~~~

The merge reads the four lanes in lockstep. It keeps a current slot number
*k* and a lockstep flag per lane. For slot *k* it serves each lane in
lockstep in lane order: it waits for that lane's head, checks that its slot
number is *k*, and pops or skips it. Then it moves to the next lane, and
after the last one to slot *k*\ +1 modulo 64. The earliest lane therefore
waits in its buffer for the latest, which is the deskew.

* A lane in lockstep whose head is not slot *k*, or has its gap flag set on
  a slot other than 0, leaves lockstep (counted).
* When a lane in lockstep has not presented slot *k* within 275 cycles
  (1.83 us at 150 MHz, 2.00 us at 137.5 MHz) of the first lane that did, it
  leaves lockstep (counted).
* A lane out of lockstep has its heads skipped as they arrive, except a
  head with slot number 0 while *k* is 32 or more, or while the merge waits
  for that lane at slot 0, which is held. For each such lane the merge keeps
  one flag: whether the last head that it skipped on that lane had a slot
  number of 51 or more. The flag is cleared while the lane is disabled, not
  up, or in lockstep, and at every move to slot 0, so that it serves one
  move only.
* When the merge moves to slot 0, it also waits for every enabled lane that
  is up and out of lockstep once the move is made (a lane that leaves
  lockstep at slot 63 included), and that either shows a slot of 51 or more
  at its head at that moment, or shows no head and has its flag set. A lane
  shows no head while a skip of its last head is in flight or while its
  next slot has not arrived. Each such lane that presents slot 0 within the
  275 cycles joins lockstep, and one that goes down or is disabled meanwhile
  is no longer waited for. A lane that lags the latest lane in lockstep by
  less than 1.5 us shows slot 51 or later at the move, and its slot 0
  arrives within 13 slots (250 cycles at 150 MHz, 229 at 137.5 MHz), so it
  rejoins at the next frame,
  whatever the fraction of a slot between them. A lane that leads by less
  than 1.5 us holds its slot 0 and joins at the move. A lane that lags by
  more than about 1.6 us (slot 50 or earlier at the move) is not waited
  for, and stays out of lockstep while it lags that far. With the lanes in
  lockstep within the 1.5 us deskew range, a rejoining lane therefore
  stretches their spread to about 3.1 us, which the lane buffers hold below
  their 496-word discard threshold.
* When no lane is in lockstep, the merge waits for any enabled lane that is
  up to present slot 0, starts at *k* = 0, and takes in every enabled lane
  that presents slot 0 within the 275 cycles, one that comes up meanwhile
  included. It waits out the 275 cycles for an enabled lane that stays
  down.
* A disabled lane, or one that is not up, is out of lockstep and its heads
  are skipped.

The merge waits at most 20 cycles for lack of room. A good head that would
lie beyond its source's window (see Sequence tracking), even after the window
moves past the missing and lost cells in front of its first stored cell, is
not passed in a cycle in which the stored cell at that source's *E* can leave
and the egress FIFO has room for 8 beats, so that *E* can move up to it. The
cell can leave when the source discards, its packet is open, the cell is not
a start, or it is a start that is released (Underrun predictor) by its own
state or by the source's released flag. One head waits
so for 20 cycles at most in all. The test holds from the head's first cycle
at the merge's turn, because a good head is passed only in a cycle in which
the tracker holds its source's entry, read in the cycle before (Sequence
tracking). A head whose source was not at the turn in the cycle before
therefore waits one cycle. A cell that can neither be forwarded nor
stored is then skipped and counted as dropped, so the lane buffers hold no more
than the skew and those waits.

Sequence tracking
~~~~~~~~~~~~~~~~~

The tracker holds an entry in flops for each of 32 sources.

.. list-table:: Tracker entry of a source
   :header-rows: 1

   * - field
     - bits
     - meaning
     - read early
   * - synchronized
     - 1
     - the source has seen a start cell
     - yes
   * - *E*
     - 12
     - the next sequence to leave on egress
     - yes
   * - *W*
     - 8
     - stored bitmap, bit *i* set when cell *E*\ +\ *i* is in the reorder
       buffer
     - yes
   * - *X*
     - 8
     - lost bitmap, bit *i* set when a lane reported cell *E*\ +\ *i* lost
     - yes
   * - start, end
     - 8 each
     - start and end flags of the stored cells
     - yes
   * - open
     - 1
     - a packet of the source has started on egress and not ended
     - yes
   * - discard
     - 1
     - cells are freed until the next start cell
     - yes
   * - abort pending, first lost
     - 1, 12
     - an abort beat waits to be issued, and the sequence that it names
     - flag only
   * - released
     - 1
     - the predictor has released the start cell at *E*
     - no
   * - gap age
     - 16
     - ticks of 16 cycles, below
     - no

One head cell is judged per cycle. The entry of its source is read in the
cycle in which the merge selects the head, one cycle before the decision,
and is held in registers with a one-hot copy of the source number. The
decision starts from these registers, compares the sequence with *E* and
writes the entry back, a loop of one cycle that has no table lookup in it.
The head cell's 8-cycle latency to egress is not changed by the early read.

The early read must see every write to its source in the cycle in which it
is made, so each such write is bypassed into the registers. The table takes
the decision's write and the drain engine's in one cycle when they are on
different sources (the engine writes its source in every cycle, an idle
engine what it read), and an abort issue clears the source's abort flag
beside them. A bypass of only a decision on the same source is not
enough, because the drain engine can free a cell at *E*, declare a lost cell
at *E* or time out a gap in the cycle in which the merge selects that
source's next head. The decision reads neither the released flag nor the gap
age, so neither is read early. An assertion in the RTL checks at every
decision that the registers equal the table's entry for the judged source.

With *d* = (sequence - *E*) mod 4,096:

.. list-table:: Decision for a good head cell
   :header-rows: 1

   * - case
     - outcome
   * - source not synchronized, start clear
     - dropped, counted as unsynchronized
   * - source not synchronized, start set
     - the source becomes synchronized with *E* set to the sequence, then as
       *d* = 0
   * - *d* of 2,048 or more, or *W* bit *d* set
     - dropped as a duplicate
   * - *d* = 0, forwardable
     - forwarded, *E* advances
   * - *d* = 0, start clear, not open, not discarding
     - the packet's start was lost: dropped as stranded, *E* advances, the
       discard flag is set
   * - *d* = 0, discarding, start clear
     - dropped as stranded, *E* advances
   * - *d* from 0 to 7, otherwise
     - stored, if a buffer slot is free; else dropped as buffer full
   * - *d* from 8 to 2,047, *W* empty
     - cells *E* to sequence - 1 are declared lost, *E* becomes the sequence,
       then as *d* = 0
   * - *d* from 8 to 2,047, *W* not empty
     - the missing and lost cells in front of the first stored one are
       declared lost; the cell is then stored if it lies within the window,
       else dropped as beyond the window

A start cell clears the discard flag. A cell at *d* = 0 is forwardable when
the source is not discarding, the egress FIFO has room for all its beats and
every beat in flight, no drain holds the egress write port, and either the
packet is open or the cell is a start cell that is released (below). A
far-ahead cell moves the window past missing cells and lost reports, never
past stored cells, because nothing waits for a lost cell.

When cells are declared lost while the source's packet is open, the packet is
ended by one abort beat naming the first lost sequence, and the discard flag
is set. Stored cells reached while discarding are freed without egress and
counted as stranded, until a start cell.

A cell-error head (good header, bad CRC-32) is skipped and reported to the
tracker as lost: at *d* = 0 it closes the gap at once, within the window it
sets *X* bit *d*, further ahead it acts as a far-ahead cell. Before
synchronization, at *d* of 2,048 or more, or for a cell already stored (at
*E* included), it is only counted.

Front of window
~~~~~~~~~~~~~~~

A drain engine works at the front of each source's window. It takes these
actions at the source it stands at:

* *W* bit 0 set, not discarding, and the packet open or the cell a released
  start: the cell is read from the reorder buffer into the egress FIFO once
  the FIFO has room for it, its slot is freed and *E* advances.
* *W* bit 0 set while discarding: a start cell clears the flag; any other
  cell is freed and *E* advances.
* *W* bit 0 set, a cell that is not a start, with no packet open and not
  discarding: the packet's start was lost, so the cell is freed as stranded,
  *E* advances and the discard flag is set.
* *X* bit 0 set: the cell is declared lost and *E* advances.
* The gap age exceeds the gap timeout register: the missing cells in front of
  the first stored or lost one (at least one cell) are declared lost. A held
  start at *E* that times out is freed as stranded and the discard flag is
  set.
* No lane has been in lockstep for 4,096 cycles (27.3 us at 150 MHz, 29.8 us
  at 137.5 MHz): every synchronized source is handled as if its gap age
  exceeded the timeout, without counting a gap timeout, and a source with no
  stored cell, no lost report and no open packet becomes unsynchronized. A
  source therefore resumes at its next start cell after a long outage of
  every lane, whatever its sequence. The count clears when a lane is in
  lockstep again.

The engine serves the sources that have work, a stored or lost cell at *E*,
an expired gap age or the outage above, in turn in source order. The turn
starts after the source that the engine stands at, or, while the predictor
is idle, after the last source handed to the predictor, so that held starts
reach the predictor in turn. The engine moves in the cycle after it has
finished at its source and acts from the next cycle. It stays while it acts,
while the cell at *E* was stored less than four cycles ago (see Reorder
buffer), and while a drain waits for the write port with FIFO room. It hands
a held start to the predictor only at a source that it reached while the
predictor was idle, so that each held start gets its turn. The flags of the
sources with work are registered, so the engine may visit a source one cycle
after its work has ended and find nothing to do. A drain issues at most every 4
cycles, because each reserves the write port for its beats (see Egress). It
may issue beside a decision on a head that can neither forward nor move *E*
(a good or cell-error head within the window but not at *E*, or one of *d*
of 2,048 or more), and when that head is of the engine's own source the decision
takes the drain into its write. Every other action takes one cycle without a
decision. With ``egress_ready`` high a source with work is therefore reached
after at most one visit to each other source with work, where a visit lasts
one cycle with nothing to do and about 4 cycles for each cell drained.

The gap age counts in ticks of 16 cycles while *E* is missing and the packet
is open or *W* is not empty, or while a start at *E* is held. Any change of
*E* clears it. The tick runs free, so the age exceeds ``GAP_TIMEOUT`` between
16 x ``GAP_TIMEOUT`` + 1 and 16 x (``GAP_TIMEOUT`` + 1) cycles after the gap
opens. A gap timeout of 0 turns the timeout off. The age saturates at 0xFFFF,
so a timeout of 0xFFFF never expires. The engine sees the expiry one cycle
later, through a flag per source, and declares the loss in its first cycle
without a decision at the source, which it reaches in turn as above.

The drain engine also works from registers. It holds the entry of the
source that it stands at, with the released and abort flags. When the
engine stays at its source, the held entry takes that cycle's write to the
source. When it moves on, it reads the entry of the next source with work,
or of the source that the predictor has just released, and takes in the
decision's write to that source in the same cycle. The engine moves on only
in a cycle in which it changed nothing, so the engine itself writes nothing
to the new source then, and a release or an abort issue in that cycle is
taken into the held flags. An assertion in the RTL checks the held entry
against the table in every cycle.

Underrun predictor
~~~~~~~~~~~~~~~~~~

A packet may start on egress only when the receiver will not run dry. A
packet's range runs from its start cell to the first stored cell with its end
flag set, or to the window's end. Its gap cells are the missing cells of the
range below a stored or lost cell of the range, and the packet has a known gap
when it has any. The start cell at *E* is released directly from the tracker's
state when the packet has no known gap, so a single-cell packet and an
in-order start with nothing stored behind it are released at once. A lost cell
inside the range frees the held packet as stranded.

For a packet with a known gap, the predictor judges the gap cells alone, the
missing cells that the tracker itself counts against the packet. A gap cell
counts due in three ways:

* A lookup in all four lanes' header queues, one lookup per cycle in sequence
  order, finds it with slot number *s*. It is then counted due in
  ((*s* - *k*) mod 64 + 1) x 20 + 40 ``core_clk`` cycles, *k* being the
  merge's current slot, and is due when that count is at most the budget
  register.
* A lane in lockstep presents it as a good head, not yet passed by the merge.
  It counts by the same rule from the head's slot number, without a lookup,
  from the head's second cycle there and against the slot of one cycle
  before. The predictor compares the heads with the packet in every cycle of
  its judgment, so a cell that comes to a head later counts too.
* The decision stores it.

The 20 cycles stand for one slot time, which is 19.2 cycles at 150 MHz and 17.6
at 137.5 MHz. They are set by the RTL parameter ``SLOT_CYCLES``, which must be
no less than the slot's 128 ns in cycles of the clock in use, rounded up, so
that no cell is counted due before it can arrive. The 40 cycles are the time
that the merge takes to reach and serve slot *s* once the line has brought
it. The merge can step to slot *k* some 12 cycles before the latest lane
presents its good cell of *k*, since an idle or header-error slot is
presented as soon as its status is known and a good cell only once it is
staged. It then passes at most one good head every 4 cycles, behind the
entry read and the egress write port. A queued cell whose start
flag is set ends the range before it, as does such a head that counts due, and
a queued or head end cell (length not 0) that counts due ends the range after
it, so no later cell is looked up. Hits from a lane out of lockstep are not
counted, because the merge skips that lane's heads. The packet is released in
the cycle after every gap cell of its range has counted due, without waiting
for lookups still in flight; when every gap cell is at such a head at the
handoff, in the second cycle after it. A judgment ends once its lookups have
returned, and one that leaves a gap cell not due releases nothing.

The drain engine hands the predictor only a held start at *E* (Front of
window). A release sets the source's released flag, which stays until *E*
moves. A held start is handed to the predictor also while its own beats are
still being written, and is judged again each time the drain engine reaches
its source while the predictor is idle. A judgment is void once its start has
left *E*.

An assertion in the RTL checks in every bench run that each cell counted due
reaches the head within the budget. The time runs from the cycle in which the
predictor read *k*. The cell has reached the head once the merge's current
slot steps from *s* to *s* + 1, because the merge serves slot *s* in every
lane in lockstep before it moves on. A change of the current slot other than
one step (the merge turned off or restarted) cancels the checks of the cells
counted before it. The check follows the merge's slot and not the cell's
lane, so a cell that the merge skips because its lane has left lockstep still
passes once the merge steps past its slot. A cell counted due at a head is
not watched, since it has already reached the head. It is held to the budget and not
to the cell's own count, because the merge can fall a few cycles behind the
line while drains and abort beats share the egress write port.

Reorder buffer
~~~~~~~~~~~~~~

The reorder buffer holds 128 cells of four 128-bit beats, 512 x 128 bits, in
eight ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros as two banks of four 32-bit
slices. Buffer slots 0 to 63 are in bank 0 and 64 to 127 in bank 1, at
address {slot[5:0], beat[1:0]}. Port A writes and port B reads, both on
``core_clk``. A free list of 128 flops gives the lowest free slot.

The slot pointer table is one ``RM_IHPSG13_2P_256x16_c2_bm_bist``, indexed by
{source, sequence[2:0]}. Each entry holds the buffer slot (7 bits), start and
length. The decision writes an entry when it stores a cell. A read of an
entry in the same cycle as its write returns the written value through a
bypass register, since the macro returns the old value there. A stored cell
may be drained from the fourth cycle after its store. Its beat *b* is written
6 + *b* cycles after the store and a drain reads it 3 + *b* cycles after its
issue, so no beat is read before it is written.

Egress
~~~~~~

Egress sends whole cells, each source's in sequence order, and cells of
different sources may alternate. A cell that does not end its packet takes
four beats. A last cell with L payload bytes takes beats 0 to (7 + L) div 16;
``egress_end`` marks its last beat and ``egress_bytes`` gives that beat's
valid bytes, ((7 + L) mod 16) + 1. Every other beat has ``egress_bytes`` = 16.
``egress_start`` marks beat 0 of a packet's first cell. The header stays in
bytes 0 to 7 of beat 0.

The abort beat has ``egress_end`` and ``egress_error`` high, ``egress_bytes``
= 8, and a header with start 0, length 0, the source and the first lost
sequence in bytes 0 to 2 and zeros elsewhere.

The output register loads when ``egress_valid`` is low or ``egress_ready`` is
high, straight from the pin. Behind it a 16-beat egress FIFO takes forwarded
beats, drained beats and abort beats, through one write port in the order of
issue. A forward is issued only when the FIFO has room for the whole cell and
every beat already in flight. Forwards, drains and abort beats all reach the
FIFO write port six cycles after issue, which keeps the order of issue.
An abort beat or a drain issues in a cycle without a merge pass, or in one
while a buffer slot is free. An abort beat never issues beside a decision,
and a drain only when the judged head can neither forward nor move *E*. A head judged while a drain holds the write port is stored
instead of forwarded, and drained later in order. Every issue reserves the write
port for its beats, and its credit check counts every beat already in the
FIFO or in flight, including those issued in the same cycle. An abort beat
waits in a register of its source until the FIFO has room for it, and the
source sends nothing else until it has been issued, so its cells are stored
rather than forwarded meanwhile.

``egress_ready`` arrives late in the cycle, because the egress ports spend
3.6 ns of it outside the top. The next states of the output register, the
FIFO read pointer and the FIFO count are therefore worked out for both levels
of ``egress_ready`` from flops alone, and the pin only selects one of the two
at each flop. The credit count is summed both with and without a taken beat,
and the take, which the pin selects from two values of flops, picks the sum
last. This keeps the pin out of the adders, where the decision's issue and
the returned credit also arrive late.

An in-order head cell is registered at the top's lane input (cycle 0),
selected by the merge multiplexer (1), pipelined toward the northeast corner
(2), and written into the egress FIFO and the output register (3 and 4) when
egress is free. An assertion in the RTL checks that beat 0 of a forwarded cell
reaches ``egress_data`` within 8 cycles of its registering at the lane input
when the FIFO was empty and ``egress_ready`` high. Beat 0 is in
``egress_data`` in cycle 4, which leaves 4 of the 8 cycles spare. The merge
multiplexer's select is decoded one-hot from the lanes' beat valid flags and
registered beside them in cycle 0, so the multiplexer takes it straight from
flops. The lowest streaming lane wins, and lane 0 is selected when no lane
streams.

Registers
~~~~~~~~~

The register port runs on ``reg_clk``. Configuration is held in ``reg_clk``
flops and passed to ``core_clk`` by a four-phase handshake that carries the
whole configuration. It runs after every register write, after a register
reset, and whenever the core side leaves reset. Until the first transfer
after a core reset, the merge is disabled, so the core never works on
defaults that differ from the registers. Counters and status live in
``core_clk`` and are read through a second handshake. The register side
learns whether the core side runs through a synchronized flag, which a
register reset clears. For three ``reg_clk`` cycles after a register reset
it therefore starts no counter or status access, so that a running core is
never taken for one in reset.

``STATUS`` bit 9, ``DROP_SEEN`` (added in release 1.1), tells you that the
top has counted a drop or a loss, an event of top counters 3 to 7, since the
later of the last core reset and the last ``COUNTER_CLEAR``. It is kept in
``core_clk`` with the top counters, set by the same events and cleared by
``rst_core_n`` and by the counter clear. A clear wins over an event in the
same cycle, as it does for the counters, so the bit then stays 0. Receive
and register resets leave it as it is.

``STATUS`` bit 10, ``EGRESS_HELD`` (added in release 2.1), tells you that the
egress has held a beat, that is, a ``core_clk`` cycle ended with
``egress_valid`` high and ``egress_ready`` low, since the later of the last
core reset and the last ``COUNTER_CLEAR``. It is set at the end of that
cycle, cleared by ``rst_core_n`` and by the counter clear, and reads 0 while
the core side is in reset. A clear wins over a held beat in the same cycle,
as it does for bit 9, so the bit then stays 0 and is set again by the next
held beat. Receive and register resets leave it as it is. The status port
registers the flag once more, as it does the lane status, so a ``STATUS``
read shows a held beat from the second ``core_clk`` cycle after it. Release
2.1 made the bit in metal alone on release 2.0's spare cells, and release
3.0 has it in the RTL (ECOs on the released layout).

Resets and modes
----------------

Every domain of every level has its own reset synchronizer, with
asynchronous assertion and synchronous release. While a domain is in reset
its ports accept nothing: ``egress_valid`` stays low and ``reg_ack`` is not
given.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - what it clears
     - what the other side does
     - minimum length
   * - ``rst_rxN_n``
     - lane N's receive side: alignment, delineation, CRC, write side,
       live flag
     - lane N's core side sees the live flag low, flushes, and the lane
       rejoins lockstep at a later slot 0
     - 4 ``rxclkN`` cycles (32 ns)
   * - ``rst_core_n``
     - the core side of all lanes and the top: merge, tracker (every source
       unsynchronized), reorder control, egress, counters and the
       ``STATUS`` drop and held flags
     - each lane flushes; the register side completes a pending counter read
       with zero and sends the configuration again
     - 4 ``reg_clk`` cycles (100 ns), so the register side sees it
   * - ``rst_reg_n``
     - registers to defaults, the register side of both handshakes
     - the core side receives the default configuration
     - 4 ``reg_clk`` cycles (100 ns)

In ``shift`` mode every clock runs at 25 MHz with ``scan_en`` and
``test_mode`` at 1. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with
the test enable from ``scan_en`` or ``test_mode``. The reset wrapper passes the
raw reset pin when ``test_mode`` is 1, so the tester controls every reset and
no shifted value can clear a domain. Reset synchronizer flops stay out of the
chains.

Each chain holds one clock domain of one level: in each lane one ``rxclk`` and
one ``core_clk`` chain, at the top four ``core_clk`` chains and one
``reg_clk`` chain. No chain ends on a synchronizer's first stage. Every
spare flop is a member of its domain's chain from the base on, used or not
(Spare cells). At the top, the flops behind one clock gate follow each
other in a chain, nearest first, because a scan link between two branches
of the clock tree needs hold buffers (run 36).

Clock gating
------------

Register banks that load together take their clock through the clock gate
wrapper (``frx_clock_gate``, the kit's latch-based integrated gate
``sg13g2_slgcp_1``). A gate's enable is sampled while its clock is low, so
it must come from flops or a shallow decode of flops, settled a clock
subtree ahead of the bank's own clock. No enable is taken from the tracker's
decision (``j_change``, ``w_change``), from ``egress_ready`` or from a
lane's input pins. Where a bank's load condition involves one of them, the
gate opens on a wider condition from registers and the bank keeps its own
condition as a data enable behind the gate. Every gate takes ``scan_en`` or
``test_mode`` as its test enable, so every flop is clocked in ``shift`` and
in scan capture. Gates in front of flops with a reset also open while their
domain is in reset, so the enables are known during reset and every
gated flop sees a clock edge while its reset is asserted.

The gates change no latency and no port. A bank whose enable is wider than
its load condition still loads only on that condition, and a bank whose
enable equals it has no data enable behind the gate.

.. list-table:: Clock gates of the top (112 gates, 6,315 of its 7,660 flops)
   :header-rows: 1

   * - bank
     - gates
     - flops
     - enable
     - why the enable covers every load
   * - egress FIFO entries (``entry_data``, ``entry_flags``)
     - 16
     - 2,176
     - ``write_valid`` and the write pointer's decode
     - the entry written is the one that the write pointer names, and only
       on a write
   * - lane beats into the top (``beat_data_in``)
     - 4
     - 512
     - ``beat_due``, the top's own ``head_pop`` delayed two to five cycles
     - a lane drives the four beats of a popped cell in those cycles; an
       assertion checks that no ``beat_valid`` arrives outside them
   * - tracker entries (``expected``, ``stored``, ``lost``, ``starts``,
       ``ends``, ``synced``, ``open_flag``, ``discard_flag``,
       ``abort_first``)
     - 32
     - 1,888
     - ``w_select[source]``, or reset
     - every field of an entry is written only under its select;
       ``w_change`` and ``w_abort`` stay data enables
   * - tracker gap ages (``gap_age``)
     - 32
     - 512
     - ``tick`` or ``w_select[source]``, or reset
     - an age counts on ``tick`` and clears on ``w_select`` with
       ``w_change``, which stays a data enable
   * - reorder read capture (``capture_data``), by bank
     - 2
     - 256
     - the registered read valid of that bank
     - the capture is passed on only in the cycle after a read of its bank
   * - reorder free map (``free_map``)
     - 1
     - 128
     - ``command_valid`` or the drained entry's valid
     - a bit clears on a store, which only a command gives, and sets on a
       drained entry; ``store_valid`` stays a data enable
   * - egress merged beat, store data, port data and abort stages
     - 4
     - 452
     - a lane beat, a store, a port write (``port_load``) and an abort in
       flight
     - each is the register's own load condition, from registers
   * - top counters, event and amount registers
     - 16
     - 250
     - the clear or the counter's registered event, or a nonzero event or
       amount, or reset
     - a counter changes only on a clear or its event; the event and
       amount registers change only when the new or old value is nonzero
   * - counter value, lane values, status port address and read data
     - 4
     - 104
     - the status port's settle step before its read data loads, the
       access start, and the read data load
     - the values are read only by the status port's read data, one cycle
       after they load
   * - configuration copies (core side)
     - 1
     - 37
     - the configuration capture, or reset
     - the copies load only on a capture

.. list-table:: Clock gates of the lane (85 gates, 2,299 of its 2,952 flops)
   :header-rows: 1

   * - bank
     - gates
     - flops
     - enable
     - why the enable covers every load
   * - header queue entries (as in release 3.0)
     - 32
     - 1,152
     - the push and the write index's decode
     - an entry loads only on a push to it
   * - cell stage groups (as in release 3.0)
     - 8
     - 512
     - the capture of that group
     - a group loads only on its capture
   * - slot status entries (``rxclk``)
     - 32
     - 288
     - the status write and the position's decode
     - an entry loads only on a write to its position
   * - event counters
     - 8
     - 128
     - the clear or the counter's event, or reset
     - a counter changes only on a clear or its event; every event is a
       flop or a synchronized level against its previous value
   * - cell stage beat register
     - 1
     - 128
     - a pop command or a beat in progress
     - the register's own load condition
   * - lookup candidates and result, head fields, closing slot fields
     - 4
     - 91
     - the lookup request, the lookup match, the head control's wait state,
       the last word of a cell (``rxclk``)
     - each is the register's load condition or a wider one from
       registers, with the condition kept as a data enable

These registers stay on the free clock:

.. list-table:: Registers left ungated
   :header-rows: 1

   * - registers
     - reason
   * - tracker ``release_flag`` and ``abort_pending``
     - a release of any source sets the flag, and an abort issue of any
       source clears its pending bit, in cycles whose select names another
       source
   * - egress output register, FIFO read side, ``EGRESS_HELD``
     - they load from ``egress_ready``, a pin that arrives late in the
       cycle
   * - tracker early-read registers, drain row, ``tick``
     - they load in every cycle
   * - Gray pointers, synchronizers, reset synchronizers
     - a gate would add its delay to a crossing
   * - the register file (``reg_clk``)
     - its tree has no taps to balance a gated branch against, and a gate
       there saves about 0.1 mW at 40 MHz
   * - the lane's receive data path, its request registers and the top's
       register port request
     - they load every word or every cycle from a port
   * - the lane's header prefetch capture
     - an SRAM read capture whose clock the lane's tree takes early
   * - spare flops
     - they stay on an ungated leaf of their domain's tree, so an ECO
       can use them as plain flops

Cycle counts at both clocks
---------------------------

Release 3.0 is timed with ``core_clk`` at 150 MHz (6.6667 ns), and a chip
that runs it at 137.5 MHz (7.2727 ns) takes the same RTL and layout. Each
count of ``core_clk`` cycles in the RTL that stands for a time is given below
at both clocks. The bench runs once at each clock. Counts on ``rxclkN`` and
``reg_clk``, such as the minimum reset lengths, the three ``reg_clk`` cycles
after a register reset and the 16 ``reg_clk`` cycles of a counter read, do
not depend on ``core_clk`` and stay as given. Latencies that the
specification fixes in cycles, such as the lookup's three cycles, stay in
cycles and take less time at 150 MHz.

.. list-table:: ``core_clk`` counts that stand for a time
   :header-rows: 1

   * - count
     - cycles
     - at 137.5 MHz
     - at 150 MHz
     - set by
   * - lockstep timeout
     - 275
     - 2.00 us
     - 1.83 us
     - ``frx_top_merge``, fixed
   * - gap age tick
     - 16
     - 116 ns
     - 107 ns
     - ``frx_top_tracker``, fixed
   * - gap timeout after reset
     - 2,048 (128 ticks)
     - 14.9 us
     - 13.7 us
     - ``GAP_TIMEOUT``
   * - predictor budget after reset
     - 1,024
     - 7.45 us
     - 6.83 us
     - ``BUDGET``
   * - predictor slot time
     - 20
     - 145 ns
     - 133 ns
     - ``SLOT_CYCLES`` of ``frx_top_predictor``
   * - longest wait of a head beyond its source's window
     - 20
     - 145 ns
     - 133 ns
     - ``frx_top_merge``, fixed
   * - in-order head cell to ``egress_data``
     - 8
     - 58.2 ns
     - 53.3 ns
     - the egress pipeline
   * - two-flop synchronizer into ``core_clk`` (flush handshake, pointers,
       lane events, register requests)
     - 2
     - 14.5 ns
     - 13.3 ns
     - ``frx_sync_bit``, ``frx_sync_gray``
   * - release of ``rst_core_n`` through its synchronizer
     - 2
     - 14.5 ns
     - 13.3 ns
     - ``frx_reset_sync``
   * - counter or status access, request to acknowledge in ``core_clk``
     - 9
     - 65 ns
     - 60 ns
     - ``frx_top_status_port``

The lockstep timeout must exceed the 1.5 us deskew reach, and leaves 0.33 us
above it at 150 MHz against 0.50 us at 137.5 MHz. The predictor's slot time
must be no less than a slot's 128 ns. With the budget after reset, cells up
to 48 slots from the head are counted due, since 49 x 20 + 40 = 1,020
cycles.

.. include:: floorplan.rst

Spare cells
-----------

From release 2.0 both levels hold spare cells, so that a later functional fix
can be made in metal alone. The spares stand in small clusters spread over
each level, and every register has a cluster near it. A fix moves the inputs
of the spares it needs from their ties to functional nets and connects their
outputs, and the base layers stay as they are.

Release 3.0's base takes the two lessons of ECO 2. Each spare flop is a sink
of the clock tree of the domain around it and a member of that domain's scan
chain from the base on, so a change rewires only its ``D`` and ``RESET_B``.
Each cluster also holds a drive-4 buffer as a repeater for long patch nets.

Fixes to allow
~~~~~~~~~~~~~~

The spares are sized for the fixes below. ECO 1, ten gates and one flop,
is the model of a larger fix (ECOs on the released layout).

.. list-table::
   :header-rows: 1

   * - fix
     - spares it takes
   * - a patch of ECO 1's size: one a21oi, three a22oi, two nand2, one
       nand3, one nor2, one nor4, one o21ai and one flop
     - 13 gates and one flop of three clusters (below)
   * - a changed condition of one or two gates
     - one or two of the AOI, OAI, nand2 and nor2 gates
   * - an inverted polarity
     - the inverter, or a nand2 or nor2 with both inputs joined
   * - one more pipeline flop
     - the spare flop
   * - a patch net across a level
     - the buffers of the clusters along its way

The plan holds room for three fixes of ECO 1's size anywhere in the top's
``core_clk`` logic. In each lane it holds room for one in the ``rxclk``
logic and one in the ``core_clk`` logic.

Cluster
~~~~~~~

Every cluster holds one spare of each of nine kinds, two ``sg13g2_tielo``
cells and one ``sg13g2_tiehi`` cell. The flop is ``sg13g2_sdfrbpq_1``, the
scan flop with reset that the design uses. The repeater is ``sg13g2_buf_4``,
whose capacitance limit at the slow corner is 1.2 pF against the 0.3 pF of
the unit-drive kinds. Each kind appears once, so that a cluster near any
register holds every kind, and the count of clusters rather than their size
gives the room for larger fixes.

.. list-table:: Cells of a cluster (areas from the kit's LEF)
   :header-rows: 1

   * - master
     - cells
     - tied inputs each
     - area each (um2)
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 2 (``D`` low, ``RESET_B`` high)
     - 63.50
   * - ``sg13g2_nand2_1``
     - 1
     - 2 (high)
     - 7.26
   * - ``sg13g2_nor2_1``
     - 1
     - 2
     - 7.26
   * - ``sg13g2_inv_1``
     - 1
     - 1
     - 5.44
   * - ``sg13g2_a21oi_1``
     - 1
     - 3
     - 9.07
   * - ``sg13g2_o21ai_1``
     - 1
     - 3 (high)
     - 9.07
   * - ``sg13g2_a22oi_1``
     - 1
     - 4
     - 10.89
   * - ``sg13g2_mux2_1``
     - 1
     - 3
     - 18.14
   * - ``sg13g2_buf_4``
     - 1
     - 1
     - 14.52
   * - ``sg13g2_tielo``
     - 2
     - 
     - 7.26
   * - ``sg13g2_tiehi``
     - 1
     - 
     - 7.26
   * - cluster
     - 12 (7 gates, 1 buffer, 1 flop, 3 ties)
     - 15 low, 6 high
     - 166.93 in all

The flop's ``RESET_B`` is tied high through the cluster's
``sg13g2_tiehi``, which also holds the inputs of the nand2 and the o21ai
high. A nand2 with one input left on that tie is an inverter, and an o21ai
with ``B1`` left there is a nor2. Every other gate and buffer input and the
flop's ``D`` are tied low. A tie cell drives at most 8 inputs, the
library's fanout limit, so the two ``sg13g2_tielo`` cells take 8 and 7 of
the 15 low inputs and the ``sg13g2_tiehi`` takes 6. The flop's ``CLK``,
``SCE`` and ``SCD`` are not tied (Unused spares).

A patch of ECO 1's size fits three clusters. Mapped onto the spares, ECO 1's
ten gates become 13:

.. list-table:: ECO 1's gates on the spares
   :header-rows: 1

   * - ECO 1 gate
     - spares
   * - a21oi, three a22oi, two nand2, nor2, o21ai
     - the same gates, one to one
   * - nand3 of a, b and c
     - a nand2 of c and AND(a, b), with AND(a, b) a mux2 selected by a that
       takes data 0 from the cluster's tie and data 1 from b
   * - nor4 of a, b, c and d
     - two nor2, whose outputs meet in a mux2 used as an AND gate in the
       same way

.. list-table:: Spares that ECO 1 takes, against three clusters
   :header-rows: 1

   * - kind
     - ECO 1 on the spares
     - three clusters
   * - a21oi
     - 1
     - 3
   * - a22oi
     - 3
     - 3
   * - nand2
     - 3
     - 3
   * - inv
     - 0
     - 3
   * - nor2
     - 3
     - 3
   * - o21ai
     - 1
     - 3
   * - mux2
     - 2
     - 3
   * - all gates
     - 13
     - 21
   * - flop
     - 1
     - 3

A changed condition takes one or two of the AOI, OAI, nand2 and nor2 gates,
an inverted polarity the inverter (or a nand2 or nor2 with both inputs
joined), and a pipeline flop the spare flop. Three fixes of ECO 1's size in
the top therefore take nine clusters, and a lane's two fixes take six. Both
levels hold far more than that, because the reach from every register sets
their count.

Placement
~~~~~~~~~

Every register of a level must lie within 200 um (Manhattan) of the middle of
a cluster's bounding box, so a cluster covers a diamond of
2 x 200\ :sup:`2` = 80,000 um2 of standard-cell area. The placement plans
with a reach of 190 um, which leaves 10 um for the free sites that the cells
land in. A cluster also serves at most 256 registers in the top and 320 in a
lane, so clusters lie closer together where registers are dense.

The clusters are placed by query after global placement, once the cells are
legalized, in these steps:

1. Diamonds of the planning reach tile the plane when their centres lie on
   rows 190 um apart, 380 um apart along a row, with every other row shifted
   by 190 um. The flow tries 16 phases of this lattice over the level's
   registers, drops the points that reach no register, moves the rest to the
   nearest free site, and keeps the phase that needs the fewest clusters.
2. Registers that the moves left out of reach get a cluster where the most of
   them lie within reach, until every register is reached. A cover from no
   lattice at all is tried beside the 16 phases.
3. While a cluster serves more registers than its capacity, a second cluster
   goes halfway between it and its farthest register. Clusters are then
   dropped, the least busy first, while every register stays within the
   planning reach and no cluster goes over capacity, and the plan with the
   fewest clusters is kept.
4. Each cluster's cells go into the free sites nearest its centre, the widest
   first, as FIRM, outside the macro halos and the channels between lanes.
   A register that is still over 200 um from every cluster's middle gets one
   more cluster at the free site nearest to it.
5. Each cluster's flop takes the clock domain of most of the 16 registers
   nearest the cluster's middle, among the domains that have a scan chain.

The first estimate, a tiling of whole diamonds, gave about 35 clusters for
the top and 10 for a lane. The levels' standard-cell areas are narrow bands
beside the SRAMs and lanes, where most of a diamond falls outside, so the
placement needs more.

.. list-table:: Spares in release 3.2's final layouts (run 38)
   :header-rows: 1

   * - level
     - clusters (least in the settings)
     - spare cells
     - share of the standard cells
     - area (share)
     - farthest register
   * - ``frx_top``
     - 60 (35)
     - 720
     - 1.72% of 41,760
     - 10,015 um2 (1.26%)
     - 192.2 um
   * - ``frx_lane``
     - 18 (10)
     - 216
     - 1.67% of 12,904
     - 3,005 um2 (1.07%)
     - 191.6 um

Spares may take at most 2% of a level's standard cells, fill cells aside.
The buffer and the tie-high cell took the cluster from 11 to 12 cells, since
the tie-high cell's spare room holds five gate inputs and saves a tie-low
cell. With release 3.1's 20 lane clusters a thirteenth cell would have put
the lane at 2.05%, over the limit, and with release 3.2's 18 it would put it
at 1.81%.

Names
~~~~~

Every spare and tie net is named by its cluster, so a later script finds each
spare by name alone.

.. list-table::
   :header-rows: 1

   * - item
     - name
     - example
   * - spare or tie cell
     - ``PREFIX_cNN_KIND_I``
     - ``top_spare_c12_a22oi_0``
   * - tie net
     - ``PREFIX_cNN_tie_I``
     - ``lane_spare_c04_tie_2``

``PREFIX`` is ``top_spare`` in the top and ``lane_spare`` in the lane, ``NN``
the cluster number, ``KIND`` the master without ``sg13g2_`` and the drive
suffix (``sdfrbpq``, ``buf``, ``tielo``, ``tiehi``), and ``I`` counts from 0
over the cells of that kind in the cluster. Tie nets count from 0 over the
``sg13g2_tielo`` nets first, so ``tie_2`` is the net of the ``sg13g2_tiehi``.

Unused spares
~~~~~~~~~~~~~

An unused spare gate or buffer has every input on a tie net of its cluster,
high for the nand2 and the o21ai and low for the rest, and its output
open. The spare flop is wired as below from the base on.

.. list-table:: Pins of an unused spare flop
   :header-rows: 1

   * - pin
     - net
   * - ``D``
     - a ``sg13g2_tielo`` net of its cluster
   * - ``RESET_B``
     - the ``sg13g2_tiehi`` net of its cluster
   * - ``CLK``
     - a leaf of its domain's clock tree, reached from the clock port
       through buffers alone
   * - ``SCE``
     - the ``scan_en`` net
   * - ``SCD``
     - ``Q`` of the flop ahead of it in its domain's chain
   * - ``Q``
     - ``SCD`` of the next flop in that chain

The domain is the clock of most of the 16 registers nearest the cluster.
The floorplan check accepts a domain that clocks at least 4 of them, because
legalization and repair move the registers around a cluster on a domain's
edge.
In a lane that is ``rxclk`` or ``core_clk``, and in the top ``core_clk`` or
``reg_clk``, since the top holds no ``rxclkN`` register. The flop is placed
before the clock tree is built, so the tree builder balances it with the
domain's other sinks and no change has to find it room on a full leaf. It
is stitched by its place, as any flop of the domain, except that it never
stands first or last in a chain, because the routing stage buffers the scan
ports and cannot split the output net of a ``dont_touch`` flop.

.. list-table:: Spare flops by domain in release 3.1 (run 32)
   :header-rows: 1

   * - level
     - domain
     - spare flops
     - chains and their lengths with the spares
   * - ``frx_lane``
     - ``rxclk``
     - 6
     - chain 0, 692 flops
   * - ``frx_lane``
     - ``core_clk``
     - 14
     - chain 1, 2,276 flops
   * - ``frx_top``
     - ``core_clk``
     - 65
     - chains 0 to 3, 1,901, 1,901, 1,901 and 1,898 flops
   * - ``frx_top``
     - ``reg_clk``
     - 1
     - chain 4, 141 flops

In functional use the flop loads its tied ``D`` on every edge, so ``Q`` is 0
from the first clock edge on. It holds no reset, so ``Q`` is unknown before
that edge in four-state simulation, which is seen only at the next flop's
``SCD`` while ``scan_en`` is 0. In shift the flop shifts like any other, and
the scan shift check counts it.

The spare gates, the buffers and the tie cells are marked ``dont_touch``
when they are placed, so repair and resizing leave them alone. The spare
flops are marked only after the clock tree is built, because the clock tree
builder stops at a ``dont_touch`` flop.

Using a spare
~~~~~~~~~~~~~

A metal-only change moves a spare's inputs from the tie nets to functional
nets and connects its output. Every functional net that it takes must stay
within the fanout limit of 8. A spare flop that is put to use changes as
below, and its ``CLK``, ``SCE`` and ``SCD`` stay as they are.

.. list-table:: Pins of a spare flop put to use
   :header-rows: 1

   * - pin
     - unused
     - used
   * - ``D``
     - tie net (low)
     - the functional net
   * - ``RESET_B``
     - tie net (high)
     - the local reset net of its domain, or the tie where the flop needs no
       reset
   * - ``Q``
     - ``SCD`` of the next flop in the chain
     - the same, and the functional loads

A used flop thus adds no clock sink and no chain member, so the clock tree's
skew and the chain lengths of the base stay as they are. It must be used in
its own domain. A change that needs a flop of the other domain takes one
from a cluster of that domain.

A long patch net is carried on the buffers of the clusters along its way.
A spare inverting stage still goes in pairs, so a carried net keeps its
polarity.

The floorplan check sets used spares apart by their loads. A gate or buffer
counts as used once its output drives a load, and a flop once ``Q`` drives
a load other than the next ``SCD`` of its chain or a scan output port.

ECO 2 on the spares
~~~~~~~~~~~~~~~~~~~

ECO 2 (``STATUS`` bit 10, release 2.1) is the first change made on the
spares. The metal-only stage in ``eco/`` takes the patch that the patch
finder derives from the patched RTL's synthesis, with the unused spares set
apart as the pool. A changed register input becomes its old net OR the new
register AND a product of nets that the layout already carries, and every
gate is expressed in the spare kinds. Each patch cell then takes the unused
spare of its kind, or of a kind that computes the same with joined inputs
(a nor2 as an a21oi, a nand2 as an o21ai, an inverter as a nand2 or nor2),
nearest the registers and ports that it reads. Nothing is placed, moved,
added or removed, and only the nets whose pins changed are routed again.

The run taught the following about the spares of release 2.0, whose flops
had every input tied and stood outside the clock tree and the chains.

* Most ``core_clk`` leaves already drove eight sinks, so a used flop reached
  farther for its clock than for its data. ECO 2's two flops took leaves with
  room 351 um and 196 um away, and their scan neighbours from the same
  leaves, so that the scan path kept a common clock arrival.
* The spares were unit-drive cells. A stage drove at most 400 um of wire in
  the stage (about 0.08 pF with the pins), well inside the kinds'
  capacitance and slew limits. Eight such stages over the 3.4 mm from the
  egress to the status port took 8.6 ns at the slow corner, so a path that
  long needed a pipeline flop halfway, which the RTL change had to hold too.
* Spare inverting stages go in pairs, so a carried net keeps its polarity.
* ECO 2 took 18 spares (2 flops, 6 gates, 10 repeater stages) of 520 unused,
  in 12 of the 65 clusters (run 22).

Release 3.0's base answers the first two points with flops already on the
tree and in the chains (Unused spares) and with the buffer in every
cluster.
