-- Reorder protocol of one channel: sequence check, four-slot window, release order
--
-- One channel at message level. A sender numbers its records, a network
-- reorders and duplicates them, and the sender may skip numbers (loss). The
-- intake decides one record at a time. A channel's pending entries are first
-- in, first out, so each record that a decision issues is handed to the filter
-- check at once, in decision order. The pool itself is in the pipeline model.
-- Sequence numbers are modulo 16 here, so distances 1 to 4 are early, 5 to 7
-- overflow and 8 to 15 are late, in place of 1 to 4, 5 to 32767 and 32768 to
-- 65535.

const
  SEQ_MOD:    16;
  SLOTS:      4;
  EARLY_MAX:  4;
  LATE_MIN:   8;
  LEAD_MAX:   7;
  COPIES_MAX: 2;
  NET_MAX:    3;
  GAP_LIMIT:  5;
  COUNT_MAX:  3;

type
  seq_t:   0..SEQ_MOD-1;
  slot_t:  0..SLOTS-1;
  gap_t:   0..SEQ_MOD-1;
  count_t: 0..COUNT_MAX;

var
  -- sender and network
  next_seq:        seq_t;
  restart_pending: boolean;
  restart_seq:     seq_t;
  net:             array [seq_t] of 0..COPIES_MAX;

  -- context word
  expected:    seq_t;
  slot_valid:  array [slot_t] of boolean;
  enable:      boolean;
  initialized: boolean;
  loss:        count_t;

  -- window: low timestamp bits of the stored record (timestamp = sequence here)
  window: array [slot_t] of seq_t;

  -- filter view and ghost loss balance of the current decision
  filter_init: boolean;
  filter_last: seq_t;
  uncredited:  0..SEQ_MOD;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function net_size(): 0..SEQ_MOD*COPIES_MAX;
var n: 0..SEQ_MOD*COPIES_MAX;
begin
  n := 0;
  for s: seq_t do
    n := n + net[s];
  end;
  return n;
end;

-- every record in the network stays within LEAD_MAX of the next number
function span_ok(): boolean;
begin
  for s: seq_t do
    if net[s] > 0 & distance((next_seq + 1) % SEQ_MOD, s) > LEAD_MAX then
      return false;
    end;
  end;
  return true;
end;

function stored_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for i: slot_t do
    if slot_valid[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure add_loss(n: 0..SEQ_MOD);
begin
  if loss + n > COUNT_MAX then
    loss := COUNT_MAX;
  else
    loss := loss + n;
  end;
end;

-- filter check of one issued record
procedure push(seq: seq_t; timestamp: seq_t; released: boolean; restart: boolean; gap: gap_t);
begin
  assert timestamp = seq "timestamp of another record";
  if restart then
    filter_init := true;
  else
    assert filter_init "record before the channel's restart";
    assert gap >= 1 "zero gap";
    assert distance(seq, filter_last) = gap "gap differs from the sequence step";
    assert gap <= LATE_MIN "gap beyond the overflow range";
    assert uncredited >= gap - 1 "gap not counted as loss";
    uncredited := uncredited - (gap - 1);
  end;
  filter_last := seq;
end;

procedure clear_window();
begin
  for i: slot_t do
    slot_valid[i] := false;
    undefine window[i];
  end;
end;

-- release a stored record (a release of an empty slot is an unexpected message)
procedure release(seq: seq_t; gap: gap_t);
var slot: slot_t;
begin
  slot := seq % SLOTS;
  assert slot_valid[slot] "release of an empty slot";
  push(seq, window[slot], true, false, gap);
  slot_valid[slot] := false;
  undefine window[slot];
end;

-- intake decision for one record
procedure decide(s: seq_t; restart_flag: boolean);
var d: seq_t;
var last: seq_t;
var n: 0..SLOTS;
var k: 0..SEQ_MOD;
begin
  d := distance(s, expected);
  if !enable then
    -- dropped without counting
  elsif restart_flag | !initialized then
    n := stored_count();
    add_loss(n);
    clear_window();
    push(s, s, false, true, 0);
    expected := (s + 1) % SEQ_MOD;
    initialized := true;
  elsif d = 0 then
    push(s, s, false, false, 1);
    expected := (s + 1) % SEQ_MOD;
    while slot_valid[expected % SLOTS] do
      release(expected, 1);
      expected := (expected + 1) % SEQ_MOD;
    end;
  elsif d <= EARLY_MAX then
    if slot_valid[s % SLOTS] then
      assert window[s % SLOTS] = s "slot owned by another record";
    else
      slot_valid[s % SLOTS] := true;
      window[s % SLOTS] := s;
    end;
  elsif d < LATE_MIN then
    -- overflow: stored records in order, then the record itself
    n := stored_count();
    add_loss(d - n);
    uncredited := uncredited + d - n;
    last := (expected + SEQ_MOD - 1) % SEQ_MOD;
    for j: 1..EARLY_MAX do
      k := (expected + j) % SEQ_MOD;
      if slot_valid[k % SLOTS] then
        release(k, distance(k, last));
        last := k;
      end;
    end;
    push(s, s, false, false, distance(s, last));
    expected := (s + 1) % SEQ_MOD;
    assert uncredited = 0 "loss counted without a gap";
  else
    -- late or duplicate, dropped without counting
  end;
end;

startstate
begin
  next_seq := 0;
  restart_pending := false;
  undefine restart_seq;
  for s: seq_t do
    net[s] := 0;
  end;
  expected := 0;
  clear_window();
  enable := false;
  initialized := false;
  loss := 0;
  filter_init := false;
  undefine filter_last;
  uncredited := 0;
end;

-- sender

rule "send"
  !restart_pending & net[next_seq] = 0 & net_size() < NET_MAX & span_ok()
  & (!initialized | distance(next_seq, expected) <= LEAD_MAX)
==>
begin
  net[next_seq] := 1;
  next_seq := (next_seq + 1) % SEQ_MOD;
end;

rule "skip (record lost)"
  !restart_pending & span_ok()
  & (!initialized | distance(next_seq, expected) < LEAD_MAX)
==>
begin
  next_seq := (next_seq + 1) % SEQ_MOD;
end;

ruleset s: seq_t do
  rule "sender restart (flag 0)"
    !restart_pending & net_size() = 0 & enable & initialized
  ==>
  begin
    restart_pending := true;
    restart_seq := s;
    next_seq := (s + 1) % SEQ_MOD;
  end;
end;

-- network

ruleset s: seq_t do
  rule "duplicate"
    net[s] > 0 & net[s] < COPIES_MAX & net_size() < NET_MAX
  ==>
  begin
    net[s] := net[s] + 1;
  end;

  rule "deliver"
    net[s] > 0 & !restart_pending
  ==>
  begin
    net[s] := net[s] - 1;
    decide(s, false);
  end;
end;

rule "deliver restart"
  restart_pending
==>
begin
  restart_pending := false;
  decide(restart_seq, true);
  undefine restart_seq;
end;

-- host writes of the enable bit

rule "disable"
  enable
==>
begin
  add_loss(stored_count());
  clear_window();
  enable := false;
  initialized := false;
  expected := 0;
end;

rule "enable"
  !enable
==>
begin
  enable := true;
  expected := 0;
end;

-- window ownership and context consistency

invariant "slot holds the record of its own number within the window"
  forall i: slot_t do
    slot_valid[i] ->
      (window[i] % SLOTS = i
       & distance(window[i], expected) >= 1
       & distance(window[i], expected) <= EARLY_MAX)
  end;

invariant "disabled channel is uninitialized and empty"
  !enable -> (!initialized & stored_count() = 0);

