-- Context and state pipelines of two channels, cycle by cycle
--
-- One rule is one clock cycle: every register takes its next value from the
-- values of the cycle before. Records and register commands share the context
-- read-modify-write. Decided records enter the pending pool, issue picks the
-- oldest eligible entry, and the state and covariance scoreboard waits,
-- forwards or reads. A decision's group is held for one cycle before it joins
-- the pool. Data are version numbers, so a stale read shows up as a
-- wrong version. The decision's outcome is chosen freely within what the
-- channel's window allows.

const
  CHANNELS:      2;
  ISSUE_INTERVAL: 2;

  CONTEXT_READ:  1;
  CONTEXT_USE:   3;
  CONTEXT_WRITE: 4;
  STATE_READ:    4;
  STATE_USE:     6;
  STATE_WRITE:   20;

  -- write-back histories hold the stages W to W + U - R
  CONTEXT_HISTORY: CONTEXT_USE - CONTEXT_READ + 1;
  STATE_HISTORY:   STATE_USE - STATE_READ + 1;
  STATE_LAST:      STATE_WRITE + STATE_HISTORY - 1;
  AGE_MAX:         STATE_WRITE - STATE_READ + 1;

  POOL:     4;
  WINDOW:   2;
  RECORDS:  3;
  COMMANDS: 1;
  VERSIONS: 4;

  -- decision outcomes
  DROP:     0;
  STORE:    1;
  IN_ORDER: 2;
  OVERFLOW: 3;
  RESTART:  4;

type
  chan_t:    0..CHANNELS-1;
  ver_t:     0..VERSIONS-1;
  stored_t:  0..WINDOW;
  age_t:     1..AGE_MAX;
  outcome_t: 0..4;

  context_t: record
    version: ver_t;
    stored:  stored_t;
  end;

  -- context pipeline stages 1 to 3
  op_t: record
    valid:   boolean;
    command: boolean;
    ch:      chan_t;
    read:    boolean;
    charge:  stored_t;
    id:      0..COMMANDS;
  end;

  -- context write and its history, stages 4 to 6
  write_t: record
    valid:   boolean;
    command: boolean;
    ch:      chan_t;
    value:   context_t;
    before:  stored_t;
    store:   boolean;
    release: boolean;
    id:      0..COMMANDS;
  end;

  read_t: record
    valid: boolean;
    value: context_t;
  end;

  entry_t: record
    valid:   boolean;
    ch:      chan_t;
    window:  boolean;
    restart: boolean;
    order:   ver_t;
    wait:   0..3;
    age:    age_t;
    head:   boolean;
  end;

  held_t: record
    valid:        boolean;
    ch:           chan_t;
    lanes:        0..WINDOW+1;
    window_lanes: stored_t;
    overflow:     boolean;
    restart:      boolean;
    skip:         boolean;
    order:        ver_t;
  end;

  issued_t: record
    valid:   boolean;
    ch:      chan_t;
    forward: boolean;
    restart: boolean;
    version: ver_t;
  end;

  state_read_t: record
    valid: boolean;
    value: ver_t;
  end;

  window_read_t: record
    valid: boolean;
    ch:    chan_t;
  end;

  design_t: record
    -- port and context pipeline
    port_valid: boolean;
    port_ch:    chan_t;
    op:         array [CONTEXT_READ..CONTEXT_USE] of op_t;
    wr:         array [CONTEXT_WRITE..CONTEXT_WRITE+CONTEXT_HISTORY-1] of write_t;
    ctx_read:   array [CONTEXT_READ+1..CONTEXT_USE] of read_t;
    ctx_mem:    array [chan_t] of context_t;
    stored_sum: 0..CHANNELS*WINDOW;

    -- stored records of each channel, and channels holding at least k, both
    -- written with the context word
    holding:     array [chan_t] of stored_t;
    level_count: array [1..WINDOW] of 0..CHANNELS;

    -- window read capture, valid three cycles after the decision
    win_read: array [1..2] of window_read_t;

    -- port flow control
    rec_ready: boolean;
    hold:      0..ISSUE_INTERVAL-1;

    -- held group, pool, oldest first, and issue
    held:       held_t;
    pool:       array [0..POOL-1] of entry_t;
    slot_wait:  0..ISSUE_INTERVAL-1;
    issued:     array [STATE_READ..STATE_LAST] of issued_t;
    state_read: array [STATE_READ+1..STATE_USE] of state_read_t;
    state_mem:  array [chan_t] of ver_t;

    -- register command handshake
    busy: boolean;
    ack:  boolean;
    done: boolean;
    ack_id: 0..COMMANDS;
  end;

var
  d: design_t;

  -- environment
  records_left: 0..RECORDS;
  commands_left: 0..COMMANDS;
  req:    boolean;
  req_ch: chan_t;
  req_id: 0..COMMANDS;

  -- ghosts: newest decided context, records decided and issued per channel
  ctx_ghost:    array [chan_t] of context_t;
  decide_ghost: array [chan_t] of ver_t;
  issue_ghost:  array [chan_t] of ver_t;

procedure clear_op(var o: op_t);
begin
  o.valid := false;
  undefine o.command;
  undefine o.ch;
  undefine o.read;
  undefine o.charge;
  undefine o.id;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.command;
  undefine w.ch;
  undefine w.value;
  undefine w.before;
  undefine w.store;
  undefine w.release;
  undefine w.id;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.ch;
  undefine e.window;
  undefine e.restart;
  undefine e.order;
  undefine e.wait;
  undefine e.age;
  undefine e.head;
end;

procedure clear_held(var h: held_t);
begin
  h.valid := false;
  undefine h.ch;
  undefine h.lanes;
  undefine h.window_lanes;
  undefine h.overflow;
  undefine h.restart;
  undefine h.skip;
  undefine h.order;
end;

procedure clear_issued(var i: issued_t);
begin
  i.valid := false;
  undefine i.ch;
  undefine i.forward;
  undefine i.restart;
  undefine i.version;
end;

-- cycles since the channel's last issue, seen from an issue in the next cycle
function issue_distance(s: design_t; ch: chan_t): age_t;
begin
  for k := 1 to AGE_MAX - 1 do
    if s.issued[STATE_READ + k - 1].valid & s.issued[STATE_READ + k - 1].ch = ch then
      return k;
    end;
  end;
  return AGE_MAX;
end;

-- free entries, with the held group counted as taken
function pool_free(s: design_t): 0..POOL;
var n: -(WINDOW+1)..POOL;
begin
  n := 0;
  for i := 0 to POOL - 1 do
    if !s.pool[i].valid then
      n := n + 1;
    end;
  end;
  if s.held.valid then
    n := n - s.held.lanes;
    if s.held.skip then
      n := n + 1;
    end;
  end;
  assert n >= 0 "held group does not fit the pool";
  return n;
end;

-- most records that one channel holds, the write stage's channel included
function level(s: design_t): stored_t;
var m: stored_t;
begin
  m := 0;
  for k := 1 to WINDOW do
    if s.level_count[k] > 0 then
      m := k;
    end;
  end;
  if s.wr[CONTEXT_WRITE].valid & s.wr[CONTEXT_WRITE].value.stored > m then
    m := s.wr[CONTEXT_WRITE].value.stored;
  end;
  return m;
end;

-- charge of the port record: what its channel holds, one more for each op of
-- its channel ahead of it, at most the window
function port_charge(s: design_t): stored_t;
var n: 0..WINDOW+CONTEXT_USE-CONTEXT_READ+1;
begin
  n := s.holding[s.port_ch];
  if s.wr[CONTEXT_WRITE].valid & s.wr[CONTEXT_WRITE].ch = s.port_ch then
    n := s.wr[CONTEXT_WRITE].value.stored;
  end;
  for k := CONTEXT_READ to CONTEXT_USE do
    if s.op[k].valid & s.op[k].ch = s.port_ch then
      n := n + 1;
    end;
  end;
  if n > WINDOW then
    n := WINDOW;
  end;
  return n;
end;

function idle(s: design_t): boolean;
begin
  if s.port_valid | s.busy | s.ack | s.held.valid then
    return false;
  end;
  for k := CONTEXT_READ to CONTEXT_USE do
    if s.op[k].valid then
      return false;
    end;
  end;
  for k := CONTEXT_WRITE to CONTEXT_WRITE + CONTEXT_HISTORY - 1 do
    if s.wr[k].valid then
      return false;
    end;
  end;
  for i := 0 to POOL - 1 do
    if s.pool[i].valid then
      return false;
    end;
  end;
  for k := STATE_READ to STATE_LAST do
    if s.issued[k].valid then
      return false;
    end;
  end;
  return true;
end;

-- context word seen in CONTEXT_USE: newest forward, else the capture register
function context_at_use(s: design_t): context_t;
begin
  for j := CONTEXT_WRITE to CONTEXT_WRITE + CONTEXT_HISTORY - 1 do
    if s.wr[j].valid & s.wr[j].ch = s.op[CONTEXT_USE].ch then
      return s.wr[j].value;
    end;
  end;
  if s.ctx_read[CONTEXT_USE].valid then
    return s.ctx_read[CONTEXT_USE].value;
  end;
  return ctx_ghost[s.op[CONTEXT_USE].ch];
end;

-- pool entries that the undecided records and the next one may take
function need(s: design_t; accept: boolean): 0..(CONTEXT_USE+3)*(WINDOW+1);
var n: 0..CONTEXT_USE+3;
var releases: 0..(CONTEXT_USE+3)*WINDOW;
var m: stored_t;
var at_use: context_t;
begin
  m := level(s);
  n := 1;
  releases := m;
  if accept then
    n := n + 1;
    releases := releases + m;
  end;
  if s.port_valid then
    n := n + 1;
    releases := releases + port_charge(s);
  end;
  for k := CONTEXT_READ to CONTEXT_USE - 1 do
    if s.op[k].valid & !s.op[k].command then
      n := n + 1;
      releases := releases + s.op[k].charge;
    end;
  end;
  if s.op[CONTEXT_USE].valid & !s.op[CONTEXT_USE].command then
    n := n + 1;
    at_use := context_at_use(s);
    releases := releases + at_use.stored;
  end;
  if releases > s.stored_sum then
    releases := s.stored_sum;
  end;
  return n + releases;
end;

function outcome_allowed(s: design_t; outcome: outcome_t; released: stored_t): boolean;
var value: context_t;
begin
  if !(s.op[CONTEXT_USE].valid & !s.op[CONTEXT_USE].command) then
    return outcome = DROP & released = 0;
  end;
  value := context_at_use(s);
  if outcome = STORE then
    return released = 0 & value.stored < WINDOW;
  elsif outcome = IN_ORDER then
    return released <= value.stored;
  elsif outcome = OVERFLOW then
    return released = value.stored;
  else
    return released = 0;
  end;
end;

procedure restart();
begin
  d.port_valid := false;
  undefine d.port_ch;
  for k := CONTEXT_READ to CONTEXT_USE do
    clear_op(d.op[k]);
  end;
  for k := CONTEXT_WRITE to CONTEXT_WRITE + CONTEXT_HISTORY - 1 do
    clear_write(d.wr[k]);
  end;
  for k := CONTEXT_READ + 1 to CONTEXT_USE do
    d.ctx_read[k].valid := false;
    undefine d.ctx_read[k].value;
  end;
  for c: chan_t do
    d.ctx_mem[c].version := 0;
    d.ctx_mem[c].stored := 0;
    d.state_mem[c] := 0;
    ctx_ghost[c].version := 0;
    ctx_ghost[c].stored := 0;
    decide_ghost[c] := 0;
    issue_ghost[c] := 0;
  end;
  d.stored_sum := 0;
  for c: chan_t do
    d.holding[c] := 0;
  end;
  for k := 1 to WINDOW do
    d.level_count[k] := 0;
  end;
  for k := 1 to 2 do
    d.win_read[k].valid := false;
    undefine d.win_read[k].ch;
  end;
  d.rec_ready := true;
  d.hold := 0;
  clear_held(d.held);
  for i := 0 to POOL - 1 do
    clear_entry(d.pool[i]);
  end;
  d.slot_wait := 0;
  for k := STATE_READ to STATE_LAST do
    clear_issued(d.issued[k]);
  end;
  for k := STATE_READ + 1 to STATE_USE do
    d.state_read[k].valid := false;
    undefine d.state_read[k].value;
  end;
  d.busy := false;
  d.ack := false;
  d.done := false;
  d.ack_id := 0;
  records_left := RECORDS;
  commands_left := COMMANDS;
  req := false;
  undefine req_ch;
  req_id := 0;
end;

startstate
begin
  restart();
end;

-- rec: 0 none, 1 + channel a record
-- command: 0 none, 1 + channel raise a request, 3 drop the request
-- outcome and released: the decision in CONTEXT_USE, if that stage holds a record
ruleset rec: 0..CHANNELS; command: 0..CHANNELS+1; outcome: outcome_t; released: stored_t do
rule "cycle"
  (rec = 0 | (d.rec_ready & records_left > 0))
  & (command = 0
     | (command <= CHANNELS & !req & !d.busy & !d.ack & commands_left > 0)
     | (command = CHANNELS + 1 & req))
  & outcome_allowed(d, outcome, released)
==>
var s: design_t;
var value: context_t;
var new_value: context_t;
var used: boolean;
var lanes: 0..WINDOW+1;
var window_lanes: stored_t;
var direct: boolean;
var lane_ch: chan_t;
var pick: -1..POOL-1;
var head: boolean;
var take_new: boolean;
var order_base: ver_t;
var dist: age_t;
var count: 0..POOL;
var free_now: 0..POOL;
var accept: boolean;
var take_command: boolean;
var wb_match: boolean;
var state_value: ver_t;
var read_enable: boolean;
var write_enable: boolean;
begin
  s := d;
  accept := rec > 0;

  -- context use: forward from the newest write-back, else the capture register
  used := false;
  undefine value;
  if s.op[CONTEXT_USE].valid then
    for j := CONTEXT_WRITE to CONTEXT_WRITE + CONTEXT_HISTORY - 1 do
      if !used & s.wr[j].valid & s.wr[j].ch = s.op[CONTEXT_USE].ch then
        value := s.wr[j].value;
        used := true;
      end;
    end;
    if !used then
      assert s.ctx_read[CONTEXT_USE].valid "context use without read or forward";
      value := s.ctx_read[CONTEXT_USE].value;
    end;
    assert value = ctx_ghost[s.op[CONTEXT_USE].ch] "context use sees a stale word";
  end;

  -- decision
  lanes := 0;
  window_lanes := 0;
  direct := false;
  undefine new_value;
  if s.op[CONTEXT_USE].valid then
    new_value.version := (value.version + 1) % VERSIONS;
    new_value.stored := value.stored;
    if !s.op[CONTEXT_USE].command then
      if outcome = STORE then
        new_value.stored := value.stored + 1;
      elsif outcome = IN_ORDER then
        new_value.stored := value.stored - released;
        lanes := 1 + released;
        window_lanes := released;
        direct := true;
      elsif outcome = OVERFLOW then
        new_value.stored := 0;
        lanes := 1 + released;
        window_lanes := released;
        direct := released = 0;
      elsif outcome = RESTART then
        new_value.stored := 0;
        lanes := 1;
        direct := true;
      end;
    end;
    ctx_ghost[s.op[CONTEXT_USE].ch] := new_value;
  end;
  undefine lane_ch;
  if s.op[CONTEXT_USE].valid then
    lane_ch := s.op[CONTEXT_USE].ch;
  end;

  -- ghost: the group's records take the next numbers of the channel in decision order
  undefine order_base;
  if lanes > 0 then
    order_base := decide_ghost[lane_ch];
    decide_ghost[lane_ch] := (order_base + lanes) % VERSIONS;
  end;

  -- issue pick: oldest eligible pool entry, else the new record
  for i := 0 to POOL - 1 do
    if s.pool[i].valid then
      assert s.pool[i].age = issue_distance(s, s.pool[i].ch)
        | (s.issued[STATE_READ].valid & s.issued[STATE_READ].ch = s.pool[i].ch)
        "entry age differs from the issue history";
    end;
  end;
  pick := -1;
  if s.slot_wait = 0 then
    for i := 0 to POOL - 1 do
      if pick = -1 & s.pool[i].valid then
        if s.pool[i].head & s.pool[i].wait = 0
           & s.pool[i].age >= STATE_WRITE - STATE_USE
           & !(s.issued[STATE_READ].valid & s.issued[STATE_READ].ch = s.pool[i].ch) then
          pick := i;
        end;
      end;
    end;
  end;
  take_new := false;
  if pick = -1 & s.slot_wait = 0 & lanes > 0 & direct then
    take_new := issue_distance(s, lane_ch) >= STATE_WRITE - STATE_USE;
    for i := 0 to POOL - 1 do
      if s.pool[i].valid & s.pool[i].ch = lane_ch then
        take_new := false;
      end;
    end;
    if s.held.valid & s.held.ch = lane_ch then
      take_new := false;
    end;
  end;

  -- state pipeline and issue register
  for j := STATE_LAST to STATE_READ + 1 by -1 do
    d.issued[j] := s.issued[j - 1];
  end;
  clear_issued(d.issued[STATE_READ]);
  if pick >= 0 | take_new then
    if pick >= 0 then
      d.issued[STATE_READ].ch := s.pool[pick].ch;
      dist := s.pool[pick].age;
      d.issued[STATE_READ].restart := s.pool[pick].restart;
    else
      d.issued[STATE_READ].ch := lane_ch;
      dist := issue_distance(s, lane_ch);
      d.issued[STATE_READ].restart := outcome = RESTART;
    end;
    if pick >= 0 then
      assert s.pool[pick].order = issue_ghost[s.pool[pick].ch] "records of a channel issue out of decision order";
    else
      assert order_base = issue_ghost[lane_ch] "records of a channel issue out of decision order";
    end;
    d.issued[STATE_READ].valid := true;
    d.issued[STATE_READ].forward := dist <= STATE_WRITE - STATE_READ;
    d.issued[STATE_READ].version := issue_ghost[d.issued[STATE_READ].ch];
    issue_ghost[d.issued[STATE_READ].ch] := (issue_ghost[d.issued[STATE_READ].ch] + 1) % VERSIONS;
    d.slot_wait := ISSUE_INTERVAL - 1;
  elsif s.slot_wait > 0 then
    d.slot_wait := s.slot_wait - 1;
  end;

  -- state use: forward from the write-back history, else the capture register
  if s.issued[STATE_USE].valid & !s.issued[STATE_USE].restart then
    wb_match := false;
    undefine state_value;
    if s.issued[STATE_USE].forward then
      for j := STATE_WRITE to STATE_LAST do
        if !wb_match & s.issued[j].valid & s.issued[j].ch = s.issued[STATE_USE].ch then
          state_value := (s.issued[j].version + 1) % VERSIONS;
          wb_match := true;
        end;
      end;
      assert wb_match "forward finds no write-back";
    else
      assert s.state_read[STATE_USE].valid "state use without read";
      state_value := s.state_read[STATE_USE].value;
    end;
    assert state_value = s.issued[STATE_USE].version "state use sees a stale word";
  end;

  -- state SRAM: read in STATE_READ, write in STATE_WRITE
  read_enable := s.issued[STATE_READ].valid & !s.issued[STATE_READ].forward & !s.issued[STATE_READ].restart;
  write_enable := s.issued[STATE_WRITE].valid;
  if read_enable & write_enable then
    assert s.issued[STATE_READ].ch != s.issued[STATE_WRITE].ch "state read and write of one address";
  end;
  for j := STATE_USE to STATE_READ + 2 by -1 do
    d.state_read[j] := s.state_read[j - 1];
  end;
  d.state_read[STATE_READ + 1].valid := read_enable;
  if read_enable then
    d.state_read[STATE_READ + 1].value := s.state_mem[s.issued[STATE_READ].ch];
  else
    undefine d.state_read[STATE_READ + 1].value;
  end;
  if write_enable then
    d.state_mem[s.issued[STATE_WRITE].ch] := (s.issued[STATE_WRITE].version + 1) % VERSIONS;
  end;

  -- pool: remove the pick, age and load window data, append the new lanes
  -- The head bit is written from the pool before the pick, so it lags one
  -- cycle behind the issue of an older entry of the channel.
  count := 0;
  for i := 0 to POOL - 1 do
    if s.pool[i].valid & i != pick then
      d.pool[count] := s.pool[i];
      head := true;
      for j := 0 to POOL - 1 do
        if j < i & s.pool[j].valid & s.pool[j].ch = s.pool[i].ch then
          head := false;
        end;
      end;
      d.pool[count].head := head;
      if s.issued[STATE_READ].valid & s.issued[STATE_READ].ch = s.pool[i].ch then
        d.pool[count].age := 2;
      elsif s.pool[i].age < AGE_MAX then
        d.pool[count].age := s.pool[i].age + 1;
      end;
      if s.pool[i].wait = 1 then
        assert s.win_read[2].valid & s.win_read[2].ch = s.pool[i].ch "window data of another channel";
      end;
      if s.pool[i].wait > 0 then
        d.pool[count].wait := s.pool[i].wait - 1;
      end;
      count := count + 1;
    end;
  end;
  if s.held.valid then
    for l := 0 to WINDOW do
      if l < s.held.lanes & !(l = 0 & s.held.skip) then
        assert count < POOL "pool overflow";
        d.pool[count].valid := true;
        d.pool[count].ch := s.held.ch;
        d.pool[count].window := (!s.held.overflow & l > 0) | (s.held.overflow & l < s.held.window_lanes);
        d.pool[count].restart := s.held.restart;
        d.pool[count].order := (s.held.order + l) % VERSIONS;
        d.pool[count].head := (l = 0 & !s.held.skip) | (l = 1 & s.held.skip);
        for j := 0 to POOL - 1 do
          if s.pool[j].valid & s.pool[j].ch = s.held.ch then
            d.pool[count].head := false;
          end;
        end;
        if d.pool[count].window then
          d.pool[count].wait := 2;
        else
          d.pool[count].wait := 0;
        end;
        dist := issue_distance(s, s.held.ch);
        if dist < AGE_MAX then
          d.pool[count].age := dist + 1;
        else
          d.pool[count].age := AGE_MAX;
        end;
        count := count + 1;
      end;
    end;
  end;

  -- the new decision's group, less a record that issued at once
  clear_held(d.held);
  if lanes > 0 & !(take_new & lanes = 1) then
    d.held.valid := true;
    d.held.ch := lane_ch;
    d.held.lanes := lanes;
    d.held.window_lanes := window_lanes;
    d.held.overflow := outcome = OVERFLOW;
    d.held.restart := outcome = RESTART;
    d.held.skip := take_new;
    d.held.order := order_base;
  end;
  for i := 0 to POOL - 1 do
    if i >= count then
      clear_entry(d.pool[i]);
    end;
  end;

  -- window port: store or release read, both from CONTEXT_WRITE
  if s.wr[CONTEXT_WRITE].valid then
    assert !(s.wr[CONTEXT_WRITE].store & s.wr[CONTEXT_WRITE].release) "window read and write of one address";
  end;
  d.win_read[2] := s.win_read[1];
  d.win_read[1].valid := s.wr[CONTEXT_WRITE].valid & s.wr[CONTEXT_WRITE].release;
  if d.win_read[1].valid then
    d.win_read[1].ch := s.wr[CONTEXT_WRITE].ch;
  else
    undefine d.win_read[1].ch;
  end;

  -- context SRAM: read in CONTEXT_READ, write in CONTEXT_WRITE
  if s.op[CONTEXT_READ].valid & s.op[CONTEXT_READ].read & s.wr[CONTEXT_WRITE].valid then
    assert s.op[CONTEXT_READ].ch != s.wr[CONTEXT_WRITE].ch "context read and write of one address";
  end;
  for j := CONTEXT_USE to CONTEXT_READ + 2 by -1 do
    d.ctx_read[j] := s.ctx_read[j - 1];
  end;
  d.ctx_read[CONTEXT_READ + 1].valid := s.op[CONTEXT_READ].valid & s.op[CONTEXT_READ].read;
  if d.ctx_read[CONTEXT_READ + 1].valid then
    d.ctx_read[CONTEXT_READ + 1].value := s.ctx_mem[s.op[CONTEXT_READ].ch];
  else
    undefine d.ctx_read[CONTEXT_READ + 1].value;
  end;
  if s.wr[CONTEXT_WRITE].valid then
    d.ctx_mem[s.wr[CONTEXT_WRITE].ch] := s.wr[CONTEXT_WRITE].value;
    d.holding[s.wr[CONTEXT_WRITE].ch] := s.wr[CONTEXT_WRITE].value.stored;
    for k := 1 to WINDOW do
      if s.wr[CONTEXT_WRITE].value.stored >= k & s.wr[CONTEXT_WRITE].before < k then
        d.level_count[k] := s.level_count[k] + 1;
      elsif s.wr[CONTEXT_WRITE].value.stored < k & s.wr[CONTEXT_WRITE].before >= k then
        d.level_count[k] := s.level_count[k] - 1;
      end;
    end;
  end;

  -- context write and history
  for j := CONTEXT_WRITE + CONTEXT_HISTORY - 1 to CONTEXT_WRITE + 1 by -1 do
    d.wr[j] := s.wr[j - 1];
  end;
  clear_write(d.wr[CONTEXT_WRITE]);
  if s.op[CONTEXT_USE].valid then
    d.wr[CONTEXT_WRITE].valid := true;
    d.wr[CONTEXT_WRITE].command := s.op[CONTEXT_USE].command;
    d.wr[CONTEXT_WRITE].ch := s.op[CONTEXT_USE].ch;
    d.wr[CONTEXT_WRITE].value := new_value;
    d.wr[CONTEXT_WRITE].before := value.stored;
    d.wr[CONTEXT_WRITE].store := !s.op[CONTEXT_USE].command & outcome = STORE;
    d.wr[CONTEXT_WRITE].release := window_lanes > 0;
    d.wr[CONTEXT_WRITE].id := s.op[CONTEXT_USE].id;
    d.stored_sum := s.stored_sum + new_value.stored - value.stored;
  end;

  -- context pipeline, with the read suppressed while a write of the channel is in flight
  for j := CONTEXT_USE to CONTEXT_READ + 1 by -1 do
    d.op[j] := s.op[j - 1];
  end;
  take_command := req & !s.busy & !s.ack & !s.port_valid;
  clear_op(d.op[CONTEXT_READ]);
  if s.port_valid | take_command then
    d.op[CONTEXT_READ].valid := true;
    d.op[CONTEXT_READ].command := !s.port_valid;
    if s.port_valid then
      d.op[CONTEXT_READ].ch := s.port_ch;
      d.op[CONTEXT_READ].charge := port_charge(s);
      d.op[CONTEXT_READ].id := 0;
    else
      d.op[CONTEXT_READ].ch := req_ch;
      d.op[CONTEXT_READ].id := req_id;
    end;
    d.op[CONTEXT_READ].read := true;
    for j := CONTEXT_READ to CONTEXT_USE do
      if s.op[j].valid & s.op[j].ch = d.op[CONTEXT_READ].ch then
        d.op[CONTEXT_READ].read := false;
      end;
    end;
  end;

  -- port register
  d.port_valid := accept;
  if accept then
    d.port_ch := rec - 1;
    records_left := records_left - 1;
  else
    undefine d.port_ch;
  end;

  -- registered ready: spacing, waiting request, pool room
  free_now := pool_free(s);
  if accept then
    d.hold := ISSUE_INTERVAL - 1;
  elsif s.hold > 0 then
    d.hold := s.hold - 1;
  end;
  d.rec_ready := d.hold = 0 & !(req & !s.busy & !s.ack) & free_now >= need(s, accept);

  -- command handshake, core side
  if take_command then
    d.busy := true;
  end;
  if s.wr[CONTEXT_WRITE].valid & s.wr[CONTEXT_WRITE].command then
    d.ack := true;
    d.ack_id := s.wr[CONTEXT_WRITE].id;
    d.done := true;
  end;
  if s.ack & !req then
    d.ack := false;
  end;
  if s.busy & s.done & !s.ack then
    d.busy := false;
    d.done := false;
  end;

  -- command handshake, register side
  if req & s.ack then
    assert s.ack_id = req_id "acknowledge of another request";
  end;
  if command >= 1 & command <= CHANNELS then
    req := true;
    req_ch := command - 1;
    req_id := req_id + 1;
    commands_left := commands_left - 1;
  elsif command = CHANNELS + 1 then
    req := false;
    undefine req_ch;
  end;
end;
end;

invariant "a head entry has no older entry of its channel"
  forall i: 0..POOL-1 do
    forall j: 0..POOL-1 do
      (d.pool[i].valid & d.pool[i].head & j < i & d.pool[j].valid) -> d.pool[j].ch != d.pool[i].ch
    end
  end;

invariant "stored count matches the contexts"
  d.stored_sum = ctx_ghost[0].stored + ctx_ghost[1].stored;

invariant "channel counts and level counts match the context SRAM"
  forall c: chan_t do d.holding[c] = d.ctx_mem[c].stored end
  & forall k: 1..WINDOW do
      d.level_count[k] = (d.ctx_mem[0].stored >= k ? 1 : 0) + (d.ctx_mem[1].stored >= k ? 1 : 0)
    end;

-- a finished run starts again, so that only a stuck design has no way on
rule "finished"
  records_left = 0 & commands_left = 0 & !req & idle(d)
==>
begin
  restart();
end;
