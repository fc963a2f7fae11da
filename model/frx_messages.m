-- Cell ordering messages

-- One source is modelled in full. A second source only competes for
-- buffer slots and egress FIFO room, which it may take and give back at
-- any time.
const
  SOURCES: 1;
  LANES: 2;
  LANE_DEPTH: 1;
  WINDOW: 2;
  SEQUENCES: 8;
  HALF: 4;
  SLOTS: 3;
  FIFO_CELLS: 2;
  LOSSES: 2;
  DUPLICATES: 1;

  -- Rules adopted from the first model runs; false shows each counterexample
  STRANDED_AT_FRONT: true;
  ABORT_WAITS: true;

type
  source_t: 0..SOURCES-1;
  lane_t: 0..LANES-1;
  depth_t: 0..LANE_DEPTH;
  position_t: 0..LANE_DEPTH-1;
  sequence_t: 0..SEQUENCES-1;
  offset_t: 0..WINDOW-1;
  count_t: 0..SEQUENCES;
  slot_t: 0..SLOTS-1;
  fill_t: 0..FIFO_CELLS;
  kind_t: enum { GOOD, CELL_ERROR };

  cell_t: record
    source: source_t;
    sequence: sequence_t;
    start: boolean;
    last: boolean;
    kind: kind_t;
  end;

  lane_queue_t: record
    count: depth_t;
    cells: array [position_t] of cell_t;
  end;

  tracker_t: record
    synced: boolean;
    expected: sequence_t;
    stored: array [offset_t] of boolean;
    lost: array [offset_t] of boolean;
    start: array [offset_t] of boolean;
    last: array [offset_t] of boolean;
    open: boolean;
    discard: boolean;
    released: boolean;
    abort_waiting: boolean;
    abort_sequence: sequence_t;
  end;

  sender_t: record
    in_packet: boolean;
  end;

  receiver_t: record
    seen: boolean;
    last_sequence: sequence_t;
    in_packet: boolean;
  end;

  tag_t: record
    source: source_t;
    sequence: sequence_t;
  end;

var
  lanes: array [lane_t] of lane_queue_t;
  tracker: array [source_t] of tracker_t;
  pointer: array [source_t] of array [offset_t] of slot_t;
  free: array [slot_t] of boolean;
  other: array [slot_t] of boolean;
  buffer: array [slot_t] of tag_t;
  fifo_fill: fill_t;
  sender: array [source_t] of sender_t;
  receiver: array [source_t] of receiver_t;
  stopped: boolean;
  outage: boolean;
  losses: 0..LOSSES;
  duplicates: 0..DUPLICATES;

-- Sequence arithmetic

function distance(a: sequence_t; b: sequence_t): sequence_t;
begin
  return (a + SEQUENCES - b) % SEQUENCES;
end;

function plus(a: sequence_t; n: count_t): sequence_t;
begin
  return (a + n) % SEQUENCES;
end;

-- Cells behind the sender, whose next sequence is always 0
function behind(a: sequence_t): sequence_t;
begin
  return distance(0, a);
end;

-- Window queries

function window_empty(s: source_t): boolean;
begin
  return forall i: offset_t do !tracker[s].stored[i] & !tracker[s].lost[i] end;
end;

function any_stored(s: source_t): boolean;
begin
  return exists i: offset_t do tracker[s].stored[i] end;
end;

function any_lost(s: source_t): boolean;
begin
  return exists i: offset_t do tracker[s].lost[i] end;
end;

-- Index of the first stored cell, WINDOW when there is none.
function first_stored(s: source_t): count_t;
var found: count_t;
begin
  found := WINDOW;
  for i: offset_t do
    if found = WINDOW & tracker[s].stored[i] then
      found := i;
    end;
  end;
  return found;
end;

-- Index of the first stored or lost cell, WINDOW when there is none.
function first_known(s: source_t): count_t;
var found: count_t;
begin
  found := WINDOW;
  for i: offset_t do
    if found = WINDOW & (tracker[s].stored[i] | tracker[s].lost[i]) then
      found := i;
    end;
  end;
  return found;
end;

-- Last index of the packet range, from index `from` on.
function range_end(s: source_t; from: offset_t): offset_t;
var found: offset_t;
var done: boolean;
begin
  found := WINDOW - 1;
  done := false;
  for i: offset_t do
    if !done & i >= from & tracker[s].stored[i] then
      if tracker[s].last[i] then
        found := i;
        done := true;
      end;
    end;
  end;
  return found;
end;

function known_gap(s: source_t; from: offset_t; upto: offset_t): boolean;
begin
  return exists i: offset_t do
           i >= from & i <= upto & !tracker[s].stored[i] & !tracker[s].lost[i] &
           exists j: offset_t do
             j > i & j <= upto & (tracker[s].stored[j] | tracker[s].lost[j])
           end
         end;
end;

function lost_in_range(s: source_t; from: offset_t; upto: offset_t): boolean;
begin
  return exists i: offset_t do i >= from & i <= upto & tracker[s].lost[i] end;
end;

-- Release of a start cell held at the front of the window.
function held_start(s: source_t): boolean;
begin
  return tracker[s].synced & tracker[s].stored[0] & tracker[s].start[0] &
         !tracker[s].open & !tracker[s].discard;
end;

function front_released(s: source_t): boolean;
var upto: offset_t;
begin
  if tracker[s].last[0] then
    upto := 0;
  else
    upto := range_end(s, 1);
  end;
  return tracker[s].released |
         (!known_gap(s, 1, upto) & !lost_in_range(s, 1, upto));
end;

-- Release of a start cell judged at the head, before it is stored.
function head_released(s: source_t; last: boolean): boolean;
var upto: offset_t;
begin
  if last then
    return true;
  end;
  upto := range_end(s, 1);
  return !known_gap(s, 1, upto) & !lost_in_range(s, 1, upto);
end;

-- Egress, checked in the order of issue

procedure issue_cell(s: source_t; q: sequence_t; start: boolean; last: boolean);
var d: sequence_t;
begin
  if fifo_fill = FIFO_CELLS then
    error "cell issued into a full egress FIFO";
  end;
  fifo_fill := fifo_fill + 1;
  if receiver[s].in_packet then
    assert !start "start cell inside an open packet";
    assert q = plus(receiver[s].last_sequence, 1) "cell missing inside a packet";
  else
    assert start "cell outside a packet";
    if receiver[s].seen then
      d := distance(q, receiver[s].last_sequence);
      assert d >= 1 & d <= HALF "cell out of order or repeated";
    end;
  end;
  receiver[s].seen := true;
  receiver[s].last_sequence := q;
  receiver[s].in_packet := !last;
end;

procedure issue_abort(s: source_t; q: sequence_t);
begin
  if fifo_fill = FIFO_CELLS then
    error "abort beat issued into a full egress FIFO";
  end;
  fifo_fill := fifo_fill + 1;
  assert receiver[s].in_packet "abort beat outside a packet";
  assert q = plus(receiver[s].last_sequence, 1) "abort beat does not name the first lost cell";
  receiver[s].last_sequence := q;
  receiver[s].in_packet := false;
end;

-- Tracker steps

-- Move the window by n cells. Every cell moved out must already be freed.
procedure advance(s: source_t; n: count_t);
begin
  for i: offset_t do
    if i < n then
      assert !tracker[s].stored[i] "stored cell left behind the window";
    end;
  end;
  for i: offset_t do
    if i + n < WINDOW then
      tracker[s].stored[i] := tracker[s].stored[i + n];
      tracker[s].lost[i] := tracker[s].lost[i + n];
      if tracker[s].stored[i + n] then
        tracker[s].start[i] := tracker[s].start[i + n];
        tracker[s].last[i] := tracker[s].last[i + n];
      else
        undefine tracker[s].start[i];
        undefine tracker[s].last[i];
      end;
    else
      tracker[s].stored[i] := false;
      tracker[s].lost[i] := false;
      undefine tracker[s].start[i];
      undefine tracker[s].last[i];
    end;
  end;
  tracker[s].expected := plus(tracker[s].expected, n);
  tracker[s].released := false;
end;

procedure declare_lost(s: source_t; n: count_t);
begin
  if tracker[s].open then
    if ABORT_WAITS then
      tracker[s].abort_waiting := true;
      tracker[s].abort_sequence := tracker[s].expected;
    else
      issue_abort(s, tracker[s].expected);
    end;
    tracker[s].open := false;
    tracker[s].discard := true;
  end;
  advance(s, n);
end;

procedure free_slot(s: source_t; q: sequence_t);
var slot: slot_t;
begin
  slot := pointer[s][q % WINDOW];
  assert !free[slot] "slot freed twice";
  assert !other[slot] & buffer[slot].source = s & buffer[slot].sequence = q "slot holds another cell";
  free[slot] := true;
  undefine buffer[slot];
  undefine pointer[s][q % WINDOW];
end;

procedure store(s: source_t; d: offset_t; c: cell_t);
var slot: slot_t;
var found: boolean;
begin
  found := false;
  for i: slot_t do
    if !found & free[i] then
      slot := i;
      found := true;
    end;
  end;
  -- buffer full: the cell is dropped and its gap closes later
  if !found then
    return;
  end;
  assert isundefined(pointer[s][c.sequence % WINDOW]) "pointer entry owned twice";
  free[slot] := false;
  buffer[slot].source := s;
  buffer[slot].sequence := c.sequence;
  pointer[s][c.sequence % WINDOW] := slot;
  tracker[s].stored[d] := true;
  tracker[s].start[d] := c.start;
  tracker[s].last[d] := c.last;
end;

-- Decision on a good cell at the front of the window
procedure judge_front(c: cell_t);
var s: source_t;
begin
  s := c.source;
  if c.start then
    tracker[s].discard := false;
  end;
  if !tracker[s].discard & !tracker[s].abort_waiting & fifo_fill < FIFO_CELLS &
     (tracker[s].open | (c.start & head_released(s, c.last))) then
    issue_cell(s, c.sequence, c.start, c.last);
    tracker[s].open := !c.last;
    advance(s, 1);
  elsif !c.start & !tracker[s].open & !tracker[s].discard then
    tracker[s].discard := true;
    advance(s, 1);
  elsif !c.start & tracker[s].discard then
    advance(s, 1);
  else
    store(s, 0, c);
  end;
end;

procedure judge_lost(c: cell_t);
var s: source_t;
var d: sequence_t;
var first: count_t;
begin
  s := c.source;
  if !tracker[s].synced then
    return;
  end;
  d := distance(c.sequence, tracker[s].expected);
  if d >= HALF then
    return;
  end;
  if d < WINDOW then
    -- a report for a cell already stored or reported is only counted
    if tracker[s].stored[d] | tracker[s].lost[d] then
      return;
    end;
    if d = 0 then
      declare_lost(s, 1);
    else
      tracker[s].lost[d] := true;
    end;
    return;
  end;
  -- a far-ahead report passes missing and lost cells, never stored ones
  if !any_stored(s) then
    declare_lost(s, d + 1);
    return;
  end;
  first := first_stored(s);
  if first > 0 then
    declare_lost(s, first);
  end;
  d := distance(c.sequence, tracker[s].expected);
  if d < WINDOW then
    if !tracker[s].stored[d] then
      tracker[s].lost[d] := true;
    end;
  end;
end;

procedure judge(c: cell_t);
var s: source_t;
var d: sequence_t;
var first: count_t;
begin
  s := c.source;
  if c.kind = CELL_ERROR then
    judge_lost(c);
    return;
  end;

  if !tracker[s].synced then
    if !c.start then
      return;
    end;
    tracker[s].synced := true;
    tracker[s].expected := c.sequence;
  end;

  d := distance(c.sequence, tracker[s].expected);
  if d >= HALF then
    return;
  end;
  -- a cell already reported lost is dropped as a duplicate
  if d < WINDOW then
    if tracker[s].stored[d] | tracker[s].lost[d] then
      return;
    end;
  end;

  if d >= WINDOW then
    if !any_stored(s) then
      declare_lost(s, d);
      judge_front(c);
      return;
    end;
    first := first_stored(s);
    if first > 0 then
      declare_lost(s, first);
    end;
    d := distance(c.sequence, tracker[s].expected);
    if d < WINDOW then
      store(s, d, c);
    end;
    return;
  end;

  if d = 0 then
    judge_front(c);
  else
    store(s, d, c);
  end;
end;

-- Environment bounds

-- Sequences in flight span at most HALF - 1 cells behind the sender and E
-- lies at most HALF cells behind it, which stands in for the bounded skew
-- of the lanes. Without it the 3-bit sequence would alias.
function send_allowed(s: source_t): boolean;
var lag: sequence_t;
begin
  if tracker[s].synced then
    lag := behind(tracker[s].expected);
    if lag >= HALF & lag != SEQUENCES - 1 then
      return false;
    end;
  end;
  if receiver[s].in_packet then
    if behind(receiver[s].last_sequence) >= HALF + 1 then
      return false;
    end;
  end;
  return forall l: lane_t do
           forall p: position_t do
             p >= lanes[l].count |
             lanes[l].cells[p].source != s |
             behind(lanes[l].cells[p].sequence) <= HALF - 2
           end
         end;
end;

-- Renumber one source so that its sender's next sequence is 0 again. Every
-- sequence of the source moves down by one and its pointer entries rotate,
-- which keeps states that differ only by a sequence offset equal.
procedure renumber(s: source_t);
var first: slot_t;
var first_defined: boolean;
begin
  for l: lane_t do
    for p: position_t do
      if p < lanes[l].count then
        if lanes[l].cells[p].source = s then
          lanes[l].cells[p].sequence := distance(lanes[l].cells[p].sequence, 1);
        end;
      end;
    end;
  end;
  if tracker[s].synced then
    tracker[s].expected := distance(tracker[s].expected, 1);
  end;
  if tracker[s].abort_waiting then
    tracker[s].abort_sequence := distance(tracker[s].abort_sequence, 1);
  end;
  if receiver[s].seen then
    receiver[s].last_sequence := distance(receiver[s].last_sequence, 1);
  end;
  for i: slot_t do
    if !free[i] & !other[i] then
      if buffer[i].source = s then
        buffer[i].sequence := distance(buffer[i].sequence, 1);
      end;
    end;
  end;

  first_defined := !isundefined(pointer[s][0]);
  if first_defined then
    first := pointer[s][0];
  end;
  for i: offset_t do
    if i + 1 < WINDOW then
      if isundefined(pointer[s][i + 1]) then
        undefine pointer[s][i];
      else
        pointer[s][i] := pointer[s][i + 1];
      end;
    end;
  end;
  if first_defined then
    pointer[s][WINDOW - 1] := first;
  else
    undefine pointer[s][WINDOW - 1];
  end;
end;

-- Pull the receiver's last sequence up behind the oldest cell that can
-- still leave, so that the order check never wraps.
procedure pull_receiver(s: source_t);
begin
  if receiver[s].seen & !receiver[s].in_packet then
    if behind(receiver[s].last_sequence) > HALF + 1 then
      receiver[s].last_sequence := SEQUENCES - (HALF + 1);
    end;
  end;
end;

function quiet(): boolean;
begin
  return fifo_fill = 0 &
         (forall l: lane_t do lanes[l].count = 0 end) &
         (forall i: slot_t do free[i] & !other[i] end) &
         (forall s: source_t do !tracker[s].open & !tracker[s].abort_waiting end);
end;

-- Initial state

startstate "reset"
begin
  for l: lane_t do
    lanes[l].count := 0;
    for p: position_t do
      undefine lanes[l].cells[p];
    end;
  end;
  for s: source_t do
    tracker[s].synced := false;
    undefine tracker[s].expected;
    for i: offset_t do
      tracker[s].stored[i] := false;
      tracker[s].lost[i] := false;
      undefine tracker[s].start[i];
      undefine tracker[s].last[i];
      undefine pointer[s][i];
    end;
    tracker[s].open := false;
    tracker[s].discard := false;
    tracker[s].released := false;
    tracker[s].abort_waiting := false;
    undefine tracker[s].abort_sequence;
    sender[s].in_packet := false;
    receiver[s].seen := false;
    undefine receiver[s].last_sequence;
    receiver[s].in_packet := false;
  end;
  for i: slot_t do
    free[i] := true;
    other[i] := false;
    undefine buffer[i];
  end;
  fifo_fill := 0;
  stopped := false;
  outage := false;
  losses := 0;
  duplicates := 0;
end;

-- Sender and lanes

-- fate 0 sends a good cell, 1 a cell that fails its CRC-32 and is reported
-- lost, 2 a cell whose header fails and that vanishes
ruleset s: source_t; l: lane_t; last: boolean; fate: 0..2 do
  rule "send"
    !stopped & !outage & send_allowed(s) &
    (fate = 0 | losses < LOSSES) &
    (fate = 2 -> l = 0) &
    (fate != 2 -> lanes[l].count < LANE_DEPTH)
  ==>
  var c: cell_t;
  begin
    c.source := s;
    c.sequence := 0;
    c.start := !sender[s].in_packet;
    c.last := last;
    if fate = 1 then
      c.kind := CELL_ERROR;
    else
      c.kind := GOOD;
    end;
    if fate != 0 then
      losses := losses + 1;
    end;
    if fate != 2 then
      lanes[l].cells[lanes[l].count] := c;
      lanes[l].count := lanes[l].count + 1;
    end;
    sender[s].in_packet := !last;
    renumber(s);
    pull_receiver(s);
  end;
end;

-- The copy may fail its cell CRC where the first did not
ruleset from: lane_t; p: position_t; target: lane_t; failed: boolean do
  rule "duplicate"
    !stopped & duplicates < DUPLICATES & from != target &
    p < lanes[from].count & lanes[target].count < LANE_DEPTH
  ==>
  begin
    lanes[target].cells[lanes[target].count] := lanes[from].cells[p];
    if failed then
      lanes[target].cells[lanes[target].count].kind := CELL_ERROR;
    end;
    lanes[target].count := lanes[target].count + 1;
    duplicates := duplicates + 1;
  end;
end;

rule "sources stop"
  !stopped
==>
begin
  stopped := true;
end;

-- A long outage with no lane in lockstep. The merge skips every queued
-- head long before the front of window starts to treat each synchronized
-- source as timed out. The sender breaks off its packet and sends nothing
-- until the outage ends.
rule "outage"
  !stopped & !outage
==>
begin
  outage := true;
  for s: source_t do
    sender[s].in_packet := false;
  end;
  for l: lane_t do
    lanes[l].count := 0;
    for p: position_t do
      undefine lanes[l].cells[p];
    end;
  end;
end;

-- The outage ends once every source is unsynchronized and its abort beat
-- has left. The sender's next start cell is then a new synchronization and
-- may take the sequence that the abort beat named, so the order check
-- starts afresh.
rule "outage ends"
  !stopped & outage &
  forall s: source_t do !tracker[s].synced & !tracker[s].abort_waiting end
==>
begin
  outage := false;
  for s: source_t do
    receiver[s].seen := false;
    undefine receiver[s].last_sequence;
  end;
end;

-- Once the sources stop, every path must end in a quiet state, so any other
-- state without a move is reported as a deadlock.
rule "quiet"
  stopped & quiet()
==>
begin
end;

-- Merge takes a head from any lane
ruleset l: lane_t do
  rule "head"
    lanes[l].count > 0
  ==>
  var c: cell_t;
  begin
    c := lanes[l].cells[0];
    for p: position_t do
      if p + 1 < lanes[l].count then
        lanes[l].cells[p] := lanes[l].cells[p + 1];
      end;
    end;
    lanes[l].count := lanes[l].count - 1;
    undefine lanes[l].cells[lanes[l].count];
    judge(c);
  end;
end;

-- Second source

rule "other source stores"
  !stopped & exists i: slot_t do free[i] end
==>
var found: boolean;
begin
  found := false;
  for i: slot_t do
    if !found & free[i] then
      free[i] := false;
      other[i] := true;
      found := true;
    end;
  end;
end;

ruleset i: slot_t do
  rule "other source frees"
    other[i]
  ==>
  begin
    other[i] := false;
    free[i] := true;
  end;
end;

rule "other source issues"
  !stopped & fifo_fill < FIFO_CELLS
==>
begin
  fifo_fill := fifo_fill + 1;
end;

rule "egress takes a cell"
  fifo_fill > 0
==>
begin
  fifo_fill := fifo_fill - 1;
end;

-- Front of window

ruleset s: source_t do
  rule "drain"
    tracker[s].synced & tracker[s].stored[0] & !tracker[s].discard &
    !tracker[s].abort_waiting & fifo_fill < FIFO_CELLS &
    (tracker[s].open | (tracker[s].start[0] & front_released(s)))
  ==>
  var q: sequence_t;
  var start: boolean;
  var last: boolean;
  begin
    q := tracker[s].expected;
    start := tracker[s].start[0];
    last := tracker[s].last[0];
    free_slot(s, q);
    tracker[s].stored[0] := false;
    issue_cell(s, q, start, last);
    tracker[s].open := !last;
    advance(s, 1);
  end;

  rule "discard clears at start"
    tracker[s].synced & tracker[s].stored[0] & tracker[s].discard &
    tracker[s].start[0]
  ==>
  begin
    tracker[s].discard := false;
  end;

  rule "discard frees"
    tracker[s].synced & tracker[s].stored[0] & tracker[s].discard &
    !tracker[s].start[0]
  ==>
  begin
    free_slot(s, tracker[s].expected);
    tracker[s].stored[0] := false;
    advance(s, 1);
  end;

  rule "lost at front"
    tracker[s].synced & tracker[s].lost[0]
  ==>
  begin
    declare_lost(s, 1);
  end;

  -- In an outage, a window that holds only lost cells times out as well
  rule "gap timeout"
    tracker[s].synced & !tracker[s].stored[0] & !tracker[s].lost[0] &
    (tracker[s].open | any_stored(s) | (outage & any_lost(s)))
  ==>
  var first: count_t;
  begin
    first := first_known(s);
    if first = WINDOW then
      first := 1;
    end;
    declare_lost(s, first);
  end;

  rule "held start timeout"
    held_start(s) & !front_released(s)
  ==>
  begin
    free_slot(s, tracker[s].expected);
    tracker[s].stored[0] := false;
    tracker[s].discard := true;
    advance(s, 1);
  end;

  rule "lost cell strands held start"
    held_start(s) & !tracker[s].last[0] & lost_in_range(s, 1, range_end(s, 1))
  ==>
  begin
    free_slot(s, tracker[s].expected);
    tracker[s].stored[0] := false;
    tracker[s].discard := true;
    advance(s, 1);
  end;

  rule "predictor release"
    held_start(s) & !front_released(s) & !tracker[s].last[0] &
    !lost_in_range(s, 1, range_end(s, 1))
  ==>
  begin
    tracker[s].released := true;
  end;

  rule "stranded at front"
    STRANDED_AT_FRONT &
    tracker[s].synced & tracker[s].stored[0] & !tracker[s].start[0] &
    !tracker[s].open & !tracker[s].discard
  ==>
  begin
    free_slot(s, tracker[s].expected);
    tracker[s].stored[0] := false;
    tracker[s].discard := true;
    advance(s, 1);
  end;

  -- In an outage, a source that holds nothing starts afresh
  rule "outage unsynchronizes"
    outage & tracker[s].synced & !tracker[s].open & window_empty(s)
  ==>
  begin
    tracker[s].synced := false;
    undefine tracker[s].expected;
    tracker[s].discard := false;
    tracker[s].released := false;
  end;

  rule "abort beat issued"
    ABORT_WAITS & tracker[s].abort_waiting & fifo_fill < FIFO_CELLS
  ==>
  begin
    issue_abort(s, tracker[s].abort_sequence);
    tracker[s].abort_waiting := false;
    undefine tracker[s].abort_sequence;
  end;
end;

-- Properties

invariant "slot ownership"
  forall i: slot_t do
    free[i] = !(other[i] | exists s: source_t do
                  exists d: offset_t do
                    tracker[s].stored[d] &
                    pointer[s][plus(tracker[s].expected, d) % WINDOW] = i
                  end
                end)
  end;

invariant "slot owned once"
  forall s: source_t do
    forall d: offset_t do
      forall t: source_t do
        forall e: offset_t do
          (tracker[s].stored[d] & tracker[t].stored[e] & (s != t | d != e)) ->
          pointer[s][plus(tracker[s].expected, d) % WINDOW] !=
          pointer[t][plus(tracker[t].expected, e) % WINDOW]
        end
      end
    end
  end;

invariant "pointer table matches stored bitmap"
  forall s: source_t do
    forall d: offset_t do
      tracker[s].synced ->
      (tracker[s].stored[d] =
       !isundefined(pointer[s][plus(tracker[s].expected, d) % WINDOW]))
    end
  end;

invariant "buffer holds the stored cell"
  forall s: source_t do
    forall d: offset_t do
      tracker[s].stored[d] ->
      (buffer[pointer[s][plus(tracker[s].expected, d) % WINDOW]].source = s &
       buffer[pointer[s][plus(tracker[s].expected, d) % WINDOW]].sequence =
         plus(tracker[s].expected, d))
    end
  end;

invariant "stored and lost exclusive"
  forall s: source_t do
    forall d: offset_t do
      !(tracker[s].stored[d] & tracker[s].lost[d])
    end
  end;

invariant "unsynchronized source holds nothing"
  forall s: source_t do
    !tracker[s].synced ->
    (!tracker[s].open & (forall d: offset_t do
                           !tracker[s].stored[d] & !tracker[s].lost[d]
                         end))
  end;

invariant "open packet agrees with egress"
  forall s: source_t do
    (tracker[s].open | tracker[s].abort_waiting) = receiver[s].in_packet
  end;
