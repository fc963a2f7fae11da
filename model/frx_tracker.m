-- Sequence tracker pipeline

-- One source is modelled in full. A second source forwards cells over the
-- merge bus at any time. One firing of the rule "cycle" is one core_clk
-- cycle. The merge passes a head in one cycle and the decision judges it in
-- the next, from the entry that was read when the head was passed.
const
  WINDOW: 2;
  SEQUENCES: 8;
  HALF: 4;
  SLOTS: 2;
  BEATS: 2;
  FIFO_BEATS: 4;
  PORT_AHEAD: 4;
  -- Cycles from the pop to the write of beat 0. A drain reads beat b two
  -- cycles after its issue plus b, so at 2 every read follows its write
  -- even without the wait for beat 0, and at 3 a drain issued in the cycle
  -- after the pop would read beat 0 too early. The RTL writes beat b six
  -- cycles after the pop plus b and reads it three after the issue plus b.
  WRITE_DELAY: 2;
  TIMEOUT: 1;
  LANES: 2;
  LOSSES: 1;

  -- Rules adopted from the first model runs; false shows each counterexample
  STRANDED_AT_FRONT: true;
  ABORT_WAITS: true;
  ISSUE_ORDERED: true;

  -- Same-cycle bypass of the pointer table
  BYPASS: true;

  -- Bypass of every write into the early entry read; false bypasses only a
  -- decision on the same source
  BYPASS_EVERY_WRITE: true;

  -- Check at each decision that the early entry equals the table's, as the
  -- RTL assertion does; false leaves a stale entry to the other checks
  CHECK_EARLY_ENTRY: true;

type
  lane_t: 0..LANES-1;
  sequence_t: 0..SEQUENCES-1;
  offset_t: 0..WINDOW-1;
  count_t: 0..SEQUENCES;
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS-1;
  fill_t: 0..BEATS+WRITE_DELAY;
  fifo_t: 0..FIFO_BEATS;
  ahead_t: 0..PORT_AHEAD-1;
  age_t: 0..TIMEOUT+1;
  kind_t: enum { GOOD, CELL_ERROR };
  read_t: enum { SEND, FREE };

  cell_t: record
    sequence: sequence_t;
    start: boolean;
    last: boolean;
    kind: kind_t;
  end;

  lane_slot_t: record
    full: boolean;
    cell: cell_t;
  end;

  -- tracker entry of the source, as the early read registers it
  entry_t: record
    synced: boolean;
    expected: sequence_t;
    stored: array [offset_t] of boolean;
    lost: array [offset_t] of boolean;
    start: array [offset_t] of boolean;
    last: array [offset_t] of boolean;
    open: boolean;
    discard: boolean;
    aborting: boolean;
  end;

  table_write_t: record
    valid: boolean;
    index: offset_t;
    slot: slot_t;
  end;

  -- table read issued last cycle, and the buffer read that follows it
  table_read_t: record
    valid: boolean;
    purpose: read_t;
    sequence: sequence_t;
    start: boolean;
    last: boolean;
    slot: slot_t;
  end;

  buffer_read_t: record
    valid: boolean;
    slot: slot_t;
    sequence: sequence_t;
    beat: beat_t;
  end;

  slot_state_t: record
    owned: boolean;
    sequence: sequence_t;
    fill: fill_t;
  end;

var
  -- tracker flops
  synced: boolean;
  expected: sequence_t;
  stored: array [offset_t] of boolean;
  lost: array [offset_t] of boolean;
  start: array [offset_t] of boolean;
  last: array [offset_t] of boolean;
  open: boolean;
  discard: boolean;
  age: age_t;
  released: boolean;
  abort_waiting: boolean;
  abort_sequence: sequence_t;

  -- head passed by the merge last cycle and its early entry
  judged: lane_slot_t;
  early: entry_t;

  -- pointer table macro and its write register
  table: array [offset_t] of slot_t;
  table_write: table_write_t;
  table_clear: table_write_t;
  table_read: table_read_t;
  buffer_read: buffer_read_t;

  -- free list and reorder buffer slots
  free: array [slot_t] of boolean;
  other: array [slot_t] of boolean;
  slots: array [slot_t] of slot_state_t;

  -- merge bus and egress FIFO
  bus_busy: 0..BEATS-1;
  port: array [ahead_t] of boolean;
  fifo: fifo_t;

  -- environment and checker
  lanes: array [lane_t] of lane_slot_t;
  in_packet: boolean;
  stopped: boolean;
  losses: 0..LOSSES;
  seen: boolean;
  egress_sequence: sequence_t;
  egress_in_packet: boolean;

-- Early entry read

procedure read_entry(var e: entry_t);
begin
  e.synced := synced;
  if isundefined(expected) then
    undefine e.expected;
  else
    e.expected := expected;
  end;
  for i: offset_t do
    e.stored[i] := stored[i];
    e.lost[i] := lost[i];
    if isundefined(start[i]) then
      undefine e.start[i];
    else
      e.start[i] := start[i];
    end;
    if isundefined(last[i]) then
      undefine e.last[i];
    else
      e.last[i] := last[i];
    end;
  end;
  e.open := open;
  e.discard := discard;
  e.aborting := abort_waiting;
end;

procedure copy_entry(var e: entry_t; f: entry_t);
begin
  e.synced := f.synced;
  if isundefined(f.expected) then
    undefine e.expected;
  else
    e.expected := f.expected;
  end;
  for i: offset_t do
    e.stored[i] := f.stored[i];
    e.lost[i] := f.lost[i];
    if isundefined(f.start[i]) then
      undefine e.start[i];
    else
      e.start[i] := f.start[i];
    end;
    if isundefined(f.last[i]) then
      undefine e.last[i];
    else
      e.last[i] := f.last[i];
    end;
  end;
  e.open := f.open;
  e.discard := f.discard;
  e.aborting := f.aborting;
end;

function entry_matches(e: entry_t): boolean;
begin
  if e.synced != synced | e.open != open | e.discard != discard |
     e.aborting != abort_waiting then
    return false;
  end;
  if synced then
    if e.expected != expected then
      return false;
    end;
  end;
  for i: offset_t do
    if e.stored[i] != stored[i] | e.lost[i] != lost[i] then
      return false;
    end;
    if stored[i] then
      if e.start[i] != start[i] | e.last[i] != last[i] then
        return false;
      end;
    end;
  end;
  return true;
end;

-- The decision writes the whole entry back from what it read. The abort
-- flag is only set by the decision, so it stays as it is.
procedure load_entry(e: entry_t);
begin
  synced := e.synced;
  if isundefined(e.expected) then
    undefine expected;
  else
    expected := e.expected;
  end;
  for i: offset_t do
    stored[i] := e.stored[i];
    lost[i] := e.lost[i];
    if isundefined(e.start[i]) then
      undefine start[i];
    else
      start[i] := e.start[i];
    end;
    if isundefined(e.last[i]) then
      undefine last[i];
    else
      last[i] := e.last[i];
    end;
  end;
  open := e.open;
  discard := e.discard;
end;

-- Sequence arithmetic

function distance(a: sequence_t; b: sequence_t): sequence_t;
begin
  return (a + SEQUENCES - b) % SEQUENCES;
end;

function plus(a: sequence_t; n: count_t): sequence_t;
begin
  return (a + n) % SEQUENCES;
end;

function behind(a: sequence_t): sequence_t;
begin
  return distance(0, a);
end;

-- Window queries

function window_empty(): boolean;
begin
  return forall i: offset_t do !stored[i] & !lost[i] end;
end;

function any_stored(): boolean;
begin
  return exists i: offset_t do stored[i] end;
end;

function first_stored(): count_t;
var found: count_t;
begin
  found := WINDOW;
  for i: offset_t do
    if found = WINDOW & stored[i] then
      found := i;
    end;
  end;
  return found;
end;

function first_known(): count_t;
var found: count_t;
begin
  found := WINDOW;
  for i: offset_t do
    if found = WINDOW & (stored[i] | lost[i]) then
      found := i;
    end;
  end;
  return found;
end;

function range_end(): offset_t;
var found: offset_t;
var done: boolean;
begin
  found := WINDOW - 1;
  done := false;
  for i: offset_t do
    if !done & i >= 1 & stored[i] then
      if last[i] then
        found := i;
        done := true;
      end;
    end;
  end;
  return found;
end;

function gap_or_loss(upto: offset_t): boolean;
begin
  return exists i: offset_t do
           i >= 1 & i <= upto &
           (lost[i] |
            (!stored[i] & exists j: offset_t do
                            j > i & j <= upto & (stored[j] | lost[j])
                          end))
         end;
end;

function held_start(): boolean;
begin
  return synced & stored[0] & start[0] & !open & !discard;
end;

function loss_in_range(): boolean;
begin
  return !last[0] & exists i: offset_t do i >= 1 & i <= range_end() & lost[i] end;
end;

function front_released(): boolean;
begin
  return last[0] | released | !gap_or_loss(range_end());
end;

-- Beats in flight toward the FIFO, for the credit check
function in_flight(): fifo_t;
var n: 0..FIFO_BEATS + PORT_AHEAD + 2 * BEATS;
begin
  n := 0;
  for i: ahead_t do
    if port[i] then
      n := n + 1;
    end;
  end;
  if table_read.valid then
    if table_read.purpose = SEND then
      n := n + BEATS;
    end;
  end;
  if n > FIFO_BEATS then
    return FIFO_BEATS;
  end;
  return n;
end;

function credit(beats: count_t): boolean;
begin
  return fifo + in_flight() + beats <= FIFO_BEATS;
end;

-- Free cycles on the FIFO write port, ahead of the current cycle
function port_free(from: ahead_t; n: count_t): boolean;
begin
  return forall i: ahead_t do
           (i < from | i >= from + n) | !port[i]
         end;
end;

-- Beats of a stored cell written before the current cycle. The pop is in
-- the cycle of the decision, and beat b is written WRITE_DELAY + b cycles
-- later.
function written(fill: fill_t): fill_t;
begin
  if fill <= WRITE_DELAY then
    return 0;
  end;
  if fill - WRITE_DELAY > BEATS then
    return BEATS;
  end;
  return fill - WRITE_DELAY;
end;

-- The gap age counts while E is missing behind an open packet or a stored
-- cell, or while a start at E is held
function age_counting(): boolean;
begin
  return synced &
         ((!stored[0] & !lost[0] & (open | any_stored())) |
          (held_start() & !front_released()));
end;

-- Egress checks, in the order of issue

procedure check_cell(q: sequence_t; is_start: boolean; is_last: boolean);
var d: sequence_t;
begin
  if egress_in_packet then
    assert !is_start "start cell inside an open packet";
    assert q = plus(egress_sequence, 1) "cell missing inside a packet";
  else
    assert is_start "cell outside a packet";
    if seen then
      d := distance(q, egress_sequence);
      assert d >= 1 & d <= HALF "cell out of order or repeated";
    end;
  end;
  seen := true;
  egress_sequence := q;
  egress_in_packet := !is_last;
end;

procedure check_abort(q: sequence_t);
begin
  assert egress_in_packet "abort beat outside a packet";
  assert q = plus(egress_sequence, 1) "abort beat does not name the first lost cell";
  egress_sequence := q;
  egress_in_packet := false;
end;

-- Reserve the FIFO write port for n beats from `from` cycles ahead
procedure reserve(from: ahead_t; n: count_t);
begin
  for i: ahead_t do
    if i >= from & i < from + n then
      if port[i] then
        error "two beats at the egress FIFO port in one cycle";
      end;
      port[i] := true;
    end;
  end;
end;

-- Tracker steps

procedure advance(n: count_t);
begin
  for i: offset_t do
    if i < n then
      assert !stored[i] "stored cell left behind the window";
    end;
  end;
  for i: offset_t do
    if i + n < WINDOW then
      stored[i] := stored[i + n];
      lost[i] := lost[i + n];
      if stored[i + n] then
        start[i] := start[i + n];
        last[i] := last[i + n];
      else
        undefine start[i];
        undefine last[i];
      end;
    else
      stored[i] := false;
      lost[i] := false;
      undefine start[i];
      undefine last[i];
    end;
  end;
  expected := plus(expected, n);
  released := false;
  age := 0;
end;

procedure issue_abort(q: sequence_t);
begin
  check_abort(q);
  if fifo + in_flight() >= FIFO_BEATS then
    error "abort beat issued without FIFO room";
  end;
  reserve(1, 1);
end;

procedure declare_lost(n: count_t);
begin
  if open then
    if ABORT_WAITS then
      abort_waiting := true;
      abort_sequence := expected;
    else
      issue_abort(expected);
    end;
    open := false;
    discard := true;
  end;
  advance(n);
end;

-- Read the pointer entry of the cell at E. The macro returns the old value
-- for an entry written in the same cycle, so the write register bypasses it.
procedure read_front(purpose: read_t);
var index: offset_t;
begin
  index := expected % WINDOW;
  table_read.valid := true;
  table_read.purpose := purpose;
  table_read.sequence := expected;
  table_read.start := start[0];
  table_read.last := last[0];
  if BYPASS & table_clear.valid & table_clear.index = index then
    table_read.slot := table_clear.slot;
  else
    table_read.slot := table[index];
  end;
  stored[0] := false;
end;

function forward_port_ok(): boolean;
begin
  return !ISSUE_ORDERED | port_free(2, BEATS);
end;

procedure store(d: offset_t; c: cell_t);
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
  if !found then
    return;
  end;
  free[slot] := false;
  slots[slot].owned := true;
  slots[slot].sequence := c.sequence;
  slots[slot].fill := 0;
  assert !table_write.valid "pointer table written twice in one cycle";
  table_write.valid := true;
  table_write.index := c.sequence % WINDOW;
  table_write.slot := slot;
  stored[d] := true;
  start[d] := c.start;
  last[d] := c.last;
end;

procedure forward(c: cell_t);
begin
  check_cell(c.sequence, c.start, c.last);
  reserve(2, BEATS);
  open := !c.last;
  advance(1);
end;

procedure judge_front(c: cell_t; fifo_room: boolean; aborting: boolean);
begin
  if c.start then
    discard := false;
  end;
  if !discard & !aborting & fifo_room & forward_port_ok() &
     (open | (c.start & (c.last | !gap_or_loss(range_end())))) then
    forward(c);
  elsif !c.start & !open & !discard then
    discard := true;
    advance(1);
  elsif !c.start & discard then
    advance(1);
  else
    store(0, c);
  end;
end;

procedure judge_lost(c: cell_t);
var d: sequence_t;
var first: count_t;
begin
  if !synced then
    return;
  end;
  d := distance(c.sequence, expected);
  if d >= HALF then
    return;
  end;
  if d < WINDOW then
    if stored[d] | lost[d] then
      return;
    end;
    if d = 0 then
      declare_lost(1);
    else
      lost[d] := true;
    end;
    return;
  end;
  -- a far-ahead report passes missing and lost cells, never stored ones
  if !any_stored() then
    declare_lost(d + 1);
    return;
  end;
  first := first_stored();
  if first > 0 then
    declare_lost(first);
  end;
  d := distance(c.sequence, expected);
  if d < WINDOW then
    if !stored[d] then
      lost[d] := true;
    end;
  end;
end;

procedure judge(c: cell_t; fifo_room: boolean; aborting: boolean);
var d: sequence_t;
var first: count_t;
var opened: boolean;
begin
  if c.kind = CELL_ERROR then
    judge_lost(c);
    return;
  end;
  if !synced then
    if !c.start then
      return;
    end;
    synced := true;
    expected := c.sequence;
    age := 0;
  end;
  d := distance(c.sequence, expected);
  if d >= HALF then
    return;
  end;
  if d < WINDOW then
    if stored[d] | lost[d] then
      return;
    end;
  end;
  if d >= WINDOW then
    if !any_stored() then
      -- An abort set by this decision also holds the cell back
      opened := open;
      declare_lost(d);
      judge_front(c, fifo_room, aborting | (ABORT_WAITS & opened));
      return;
    end;
    first := first_stored();
    if first > 0 then
      declare_lost(first);
    end;
    d := distance(c.sequence, expected);
    if d < WINDOW then
      store(d, c);
    end;
    return;
  end;
  if d = 0 then
    judge_front(c, fifo_room, aborting);
  else
    store(d, c);
  end;
end;

-- Beat 0 of the cell at E is not yet written
function front_pending(): boolean;
begin
  return exists i: slot_t do
           slots[i].owned & slots[i].sequence = expected &
           written(slots[i].fill) = 0
         end;
end;

-- The engine waits on a pending cell at E, unless it frees a held start
-- whose range has a lost cell
function front_waits(): boolean;
begin
  return front_pending() &
         (discard | open | front_released() | age > TIMEOUT | !start[0]);
end;

-- A drain issues only while no earlier issue holds the FIFO port in the
-- cycle of its first beat
function send_ready(room: boolean; blocked: boolean): boolean;
begin
  return synced & !(ABORT_WAITS & abort_waiting) & stored[0] &
         !table_read.valid & !discard & !front_waits() &
         !(STRANDED_AT_FRONT & !start[0] & !open) &
         (open | (start[0] & front_released())) & !blocked &
         ((ISSUE_ORDERED & credit(BEATS) & port_free(3, 1)) |
          (!ISSUE_ORDERED & room));
end;

procedure drain_send();
begin
  check_cell(expected, start[0], last[0]);
  open := !last[0];
  read_front(SEND);
  advance(1);
end;

-- A head that can neither forward nor move E: a duplicate, an old cell, or
-- a cell inside the window but not at E
function head_passive(): boolean;
var d: sequence_t;
begin
  if !judged.full | !early.synced then
    return false;
  end;
  d := distance(judged.cell.sequence, early.expected);
  return d != 0 & (d >= HALF | d < WINDOW);
end;

-- One step of the drain engine on the source. The table read pipeline
-- holds one read, so the engine waits while it is busy.
procedure drain_step(room: boolean; blocked: boolean);
var first: count_t;
begin
  if ABORT_WAITS & abort_waiting then
    if !blocked & credit(1) & port_free(1, 1) then
      check_abort(abort_sequence);
      reserve(1, 1);
      abort_waiting := false;
      undefine abort_sequence;
    end;
    return;
  end;
  if stored[0] then
    if table_read.valid then
      return;
    end;
    if discard & start[0] then
      discard := false;
      return;
    end;
    if front_waits() then
      return;
    end;
    if discard then
      read_front(FREE);
      advance(1);
    elsif STRANDED_AT_FRONT & !start[0] & !open then
      read_front(FREE);
      discard := true;
      advance(1);
    elsif open | (start[0] & front_released()) then
      if send_ready(room, blocked) then
        drain_send();
      end;
    elsif start[0] & !open & loss_in_range() then
      read_front(FREE);
      discard := true;
      advance(1);
    elsif age > TIMEOUT then
      read_front(FREE);
      discard := true;
      advance(1);
    end;
    return;
  end;
  if lost[0] then
    declare_lost(1);
    return;
  end;
  if age > TIMEOUT then
    first := first_known();
    if first = WINDOW then
      first := 1;
    end;
    declare_lost(first);
  end;
end;

-- Environment bound on sequences in flight, as in the message model
function send_allowed(): boolean;
var lag: sequence_t;
begin
  if synced then
    lag := behind(expected);
    if lag >= HALF & lag != SEQUENCES - 1 then
      return false;
    end;
  end;
  if egress_in_packet then
    if behind(egress_sequence) >= HALF + 1 then
      return false;
    end;
  end;
  -- cells still in the read pipeline count as in flight
  if table_read.valid then
    if behind(table_read.sequence) >= HALF + 1 then
      return false;
    end;
  end;
  if buffer_read.valid then
    if behind(buffer_read.sequence) >= HALF + 1 then
      return false;
    end;
  end;
  if judged.full then
    if behind(judged.cell.sequence) > HALF - 2 then
      return false;
    end;
  end;
  return forall l: lane_t do
           !lanes[l].full | behind(lanes[l].cell.sequence) <= HALF - 2
         end;
end;

procedure renumber();
var first: slot_t;
var first_defined: boolean;
begin
  for l: lane_t do
    if lanes[l].full then
      lanes[l].cell.sequence := distance(lanes[l].cell.sequence, 1);
    end;
  end;
  if synced then
    expected := distance(expected, 1);
  end;
  if judged.full then
    judged.cell.sequence := distance(judged.cell.sequence, 1);
    if !isundefined(early.expected) then
      early.expected := distance(early.expected, 1);
    end;
  end;
  if abort_waiting then
    abort_sequence := distance(abort_sequence, 1);
  end;
  if seen then
    egress_sequence := distance(egress_sequence, 1);
  end;
  for i: slot_t do
    if slots[i].owned then
      slots[i].sequence := distance(slots[i].sequence, 1);
    end;
  end;
  if table_read.valid then
    table_read.sequence := distance(table_read.sequence, 1);
  end;
  if buffer_read.valid then
    buffer_read.sequence := distance(buffer_read.sequence, 1);
  end;
  if table_write.valid then
    table_write.index := (table_write.index + WINDOW - 1) % WINDOW;
  end;
  if table_clear.valid then
    table_clear.index := (table_clear.index + WINDOW - 1) % WINDOW;
  end;

  first_defined := !isundefined(table[0]);
  if first_defined then
    first := table[0];
  end;
  for i: offset_t do
    if i + 1 < WINDOW then
      if isundefined(table[i + 1]) then
        undefine table[i];
      else
        table[i] := table[i + 1];
      end;
    end;
  end;
  if first_defined then
    table[WINDOW - 1] := first;
  else
    undefine table[WINDOW - 1];
  end;
end;

function quiet(): boolean;
begin
  return fifo = 0 & !open & !abort_waiting & !judged.full &
         !table_read.valid & !buffer_read.valid & !table_write.valid &
         (forall l: lane_t do !lanes[l].full end) &
         (forall i: slot_t do free[i] end) &
         (forall i: ahead_t do !port[i] end);
end;

startstate "reset"
begin
  synced := false;
  undefine expected;
  for i: offset_t do
    stored[i] := false;
    lost[i] := false;
    undefine start[i];
    undefine last[i];
    undefine table[i];
  end;
  open := false;
  discard := false;
  age := 0;
  released := false;
  abort_waiting := false;
  undefine abort_sequence;
  judged.full := false;
  undefine judged.cell;
  undefine early;
  table_write.valid := false;
  undefine table_write.index;
  undefine table_write.slot;
  table_clear.valid := false;
  undefine table_clear.index;
  undefine table_clear.slot;
  undefine table_read;
  table_read.valid := false;
  undefine buffer_read;
  buffer_read.valid := false;
  for i: slot_t do
    free[i] := true;
    other[i] := false;
    slots[i].owned := false;
    undefine slots[i].sequence;
    slots[i].fill := 0;
  end;
  bus_busy := 0;
  for i: ahead_t do
    port[i] := false;
  end;
  fifo := 0;
  for l: lane_t do
    lanes[l].full := false;
    undefine lanes[l].cell;
  end;
  in_packet := false;
  stopped := false;
  losses := 0;
  seen := false;
  undefine egress_sequence;
  egress_in_packet := false;
end;

-- Sender

-- fate 0 sends a good cell, 1 one reported lost, 2 one that vanishes
ruleset l: lane_t; is_last: boolean; fate: 0..2 do
  rule "send"
    !stopped & send_allowed() &
    (fate = 0 | losses < LOSSES) &
    (fate = 2 -> l = 0) &
    (fate != 2 -> !lanes[l].full)
  ==>
  begin
    if fate != 2 then
      lanes[l].full := true;
      lanes[l].cell.sequence := 0;
      lanes[l].cell.start := !in_packet;
      lanes[l].cell.last := is_last;
      if fate = 1 then
        lanes[l].cell.kind := CELL_ERROR;
      else
        lanes[l].cell.kind := GOOD;
      end;
    end;
    if fate != 0 then
      losses := losses + 1;
    end;
    in_packet := !is_last;
    renumber();
    if seen & !egress_in_packet then
      if behind(egress_sequence) > HALF + 1 then
        egress_sequence := SEQUENCES - (HALF + 1);
      end;
    end;
  end;
end;

rule "sources stop"
  !stopped
==>
begin
  stopped := true;
end;

rule "quiet"
  stopped & quiet()
==>
begin
end;

-- One core_clk cycle. head picks the lane whose head the merge passes for
-- the next cycle's decision (LANES for none), drain lets the engine serve
-- this source, ready is egress_ready, tick ends a 16-cycle age tick and
-- other_forward is a forward of the second source. A cell-error head is
-- passed without waiting for the merge bus, as in the merge.
ruleset head: 0..LANES; drain: boolean; ready: boolean; tick: boolean;
        other_forward: boolean do
  rule "cycle"
    (head < LANES -> (lanes[head].full &
                      (lanes[head].cell.kind = CELL_ERROR | bus_busy = 0))) &
    (other_forward -> (head = LANES & !judged.full)) &
    (drain -> (!other_forward & (!judged.full | head_passive()))) &
    (ready -> fifo > 0) &
    (tick -> (age_counting() & age <= TIMEOUT))
  ==>
  var c: cell_t;
  var room: boolean;
  var freeing: boolean;
  var freed: slot_t;
  var counting: boolean;
  var old_expected: sequence_t;
  var was_synced: boolean;
  var bus_free: boolean;
  var read_slot: slot_t;
  var before: entry_t;
  var decided: boolean;
  var blocked: boolean;
  var beside: boolean;
  begin
    -- Sample the start of the cycle
    read_entry(before);
    decided := judged.full;
    room := fifo + in_flight() + BEATS <= FIFO_BEATS;
    freeing := false;
    counting := age_counting();
    was_synced := synced;
    if synced then
      old_expected := expected;
    end;
    bus_free := bus_busy = 0;
    blocked := head < LANES & forall i: slot_t do !free[i] end;
    if bus_busy > 0 then
      bus_busy := bus_busy - 1;
    end;

    -- Move last cycle's table write to the macro port. A read of the same
    -- entry in this cycle sees the old macro value.
    table_clear := table_write;
    table_write.valid := false;
    undefine table_write.index;
    undefine table_write.slot;

    -- Read one beat from the buffer. The slot was freed when the read
    -- started, so only a new owner can have written it since.
    if buffer_read.valid then
      read_slot := buffer_read.slot;
      assert !slots[read_slot].owned | written(slots[read_slot].fill) <= buffer_read.beat
        "beat overwritten before it is read";
      if buffer_read.beat = BEATS - 1 then
        undefine buffer_read;
        buffer_read.valid := false;
      else
        buffer_read.beat := buffer_read.beat + 1;
      end;
    end;

    -- Return of the table read. A send starts the buffer read at once and
    -- its beats take the FIFO port from two cycles later.
    if table_read.valid then
      read_slot := table_read.slot;
      assert slots[read_slot].owned & slots[read_slot].sequence = table_read.sequence
        "pointer entry names another cell";
      if table_read.purpose = FREE then
        freeing := true;
        freed := read_slot;
        undefine table_read;
        table_read.valid := false;
      else
        -- Beat b is read b + 1 cycles from now and written WRITE_DELAY + b
        -- cycles after the pop, so every beat is read after its write once
        -- the fill count has reached WRITE_DELAY
        assert slots[read_slot].fill >= WRITE_DELAY
          "beat read before it is written";
        assert !buffer_read.valid "buffer read overlap";
        reserve(2, BEATS);
        freeing := true;
        freed := read_slot;
        buffer_read.valid := true;
        buffer_read.slot := read_slot;
        buffer_read.sequence := table_read.sequence;
        buffer_read.beat := 0;
        undefine table_read;
        table_read.valid := false;
      end;
    end;

    -- A drain beside a decision, judged from the entry before it
    beside := drain & decided & send_ready(room, blocked);

    -- Decision on the head passed last cycle, from its early entry
    if judged.full then
      c := judged.cell;
      if CHECK_EARLY_ENTRY then
        assert entry_matches(early) "early entry differs from the table";
      end;
      load_entry(early);
      if ISSUE_ORDERED then
        room := credit(BEATS);
      end;
      judge(c, room, early.aborting);
      judged.full := false;
      undefine judged.cell;
      undefine early;
    end;

    -- Drain engine. Beside a decision it may only drain, and the decision's
    -- write takes the drain in. Its sends and abort beats wait while the
    -- merge passes a head and no buffer slot is free.
    if drain & !decided & synced then
      drain_step(room, blocked);
    end;
    if beside then
      drain_send();
    end;

    -- Second source
    if other_forward then
      if ISSUE_ORDERED then
        room := credit(BEATS);
      end;
      if !stopped & bus_free & room & forward_port_ok() then
        reserve(2, BEATS);
        bus_busy := BEATS - 1;
      end;
    end;

    -- Gap age
    if was_synced then
      if expected != old_expected then
        age := 0;
      elsif tick & counting & age <= TIMEOUT then
        age := age + 1;
      end;
    end;

    -- Egress FIFO and its write port
    if port[0] then
      if fifo = FIFO_BEATS then
        error "egress FIFO overflow";
      end;
      fifo := fifo + 1;
    end;
    if ready & fifo > 0 then
      fifo := fifo - 1;
    end;
    for i: ahead_t do
      if i + 1 < PORT_AHEAD then
        port[i] := port[i + 1];
      else
        port[i] := false;
      end;
    end;

    -- Pass a head and read its entry early, with this cycle's writes
    -- bypassed into it
    if head < LANES then
      judged.full := true;
      judged.cell := lanes[head].cell;
      lanes[head].full := false;
      undefine lanes[head].cell;
      if judged.cell.kind = GOOD then
        bus_busy := BEATS - 1;
      end;
      if BYPASS_EVERY_WRITE | decided then
        read_entry(early);
      else
        copy_entry(early, before);
      end;
    end;

    -- Pointer table macro write, slot fills and frees
    if table_clear.valid then
      table[table_clear.index] := table_clear.slot;
    end;
    table_clear.valid := false;
    undefine table_clear.index;
    undefine table_clear.slot;
    for i: offset_t do
      if !isundefined(table[i]) then
        if !slots[table[i]].owned | other[table[i]] |
           !(synced & exists d: offset_t do
                        stored[d] & plus(expected, d) % WINDOW = i
                      end) then
          undefine table[i];
        end;
      end;
    end;
    for i: slot_t do
      if slots[i].owned & slots[i].fill < BEATS + WRITE_DELAY then
        slots[i].fill := slots[i].fill + 1;
      end;
    end;
    if freeing then
      free[freed] := true;
      slots[freed].owned := false;
      undefine slots[freed].sequence;
      slots[freed].fill := 0;
    end;
  end;
end;

-- Predictor result for the held start
rule "predictor release"
  held_start() & !front_released() & !loss_in_range()
==>
begin
  released := true;
end;

-- Properties

invariant "slot ownership"
  forall i: slot_t do
    (free[i] -> (!other[i] & !slots[i].owned)) &
    (!free[i] -> (other[i] != slots[i].owned))
  end;

invariant "stored cell owns its slot"
  forall d: offset_t do
    stored[d] ->
    (exists i: slot_t do
       slots[i].owned & slots[i].sequence = plus(expected, d)
     end)
  end;

invariant "owned slot is stored or being read"
  forall i: slot_t do
    slots[i].owned ->
    ((synced & exists d: offset_t do
                 stored[d] & plus(expected, d) = slots[i].sequence
               end) |
     (table_read.valid & table_read.slot = i))
  end;

invariant "pointer table matches stored bitmap"
  forall d: offset_t do
    stored[d] ->
    ((table_write.valid & table_write.index = plus(expected, d) % WINDOW &
      slots[table_write.slot].sequence = plus(expected, d)) |
     (!isundefined(table[plus(expected, d) % WINDOW]) &
      slots[table[plus(expected, d) % WINDOW]].owned &
      slots[table[plus(expected, d) % WINDOW]].sequence = plus(expected, d)))
  end;

invariant "stored and lost exclusive"
  forall d: offset_t do
    !(stored[d] & lost[d])
  end;

invariant "open packet agrees with egress"
  (open | abort_waiting) = egress_in_packet;
