-- SIZES

const
  CONNS: 3;
  BLOCKS: 2;
  LANES: 2;                                -- bytes per row
  BLOCK_BYTES: 4;                          -- two rows
  VBNS: 2;                                 -- virtual block numbers
  SPAN: 4;                                 -- (VBNS - 1) blocks beyond the oldest held byte
  STREAM: 6;                               -- bytes each sender sends
  ARRIVALS: 3;                             -- segments in one run, all connections
  INTERVALS: 2;
  PIPE_DEPTH: 2;                           -- framer stream
  FEEDBACK_DEPTH: 2;
  CONFIG_OPS: 2;
  LOSS_EVENTS: 1;                          -- framer losses of synchronization on its own

type
  conn_t: scalarset(CONNS);
  block_t: 0..BLOCKS-1;
  seq_t: 0..STREAM;
  byte_t: 0..STREAM-1;
  vbn_t: 0..VBNS-1;
  lane_t: 0..LANES-1;
  cell_index_t: 0..BLOCK_BYTES-1;
  gen_t: 0..1;

  -- A byte is named by its sender, the sender's registration and its sequence number.
  cell_t: record
    owner: conn_t;
    gen: gen_t;
    seq: byte_t;
  end;

  directory_t: record
    valid: boolean;
    owner: conn_t;
    vbn: vbn_t;
    pending: boolean;                      -- replay or hunt holds bytes here
  end;

  interval_t: record
    start: seq_t;
    stop: seq_t;                           -- one past the last byte
  end;

  context_t: record
    registered: boolean;
    epoch: gen_t;                          -- flips at each registration
    rcv_nxt: seq_t;
    count: 0..INTERVALS;
    intervals: array [0..INTERVALS-1] of interval_t;
  end;

  replay_t: record
    active: boolean;
    hunt: boolean;
    start: seq_t;                          -- oldest byte held
    next: seq_t;                           -- next byte to read
    stop: seq_t;                           -- end of the data to send
    written: seq_t;                        -- end of the bytes in the store
  end;

  segment_kind_t: enum { IN_ORDER, STORED, HUNT_STORED, HUNT_UNSTORED };

  current_t: record
    active: boolean;
    kind: segment_kind_t;
    conn: conn_t;
    next: seq_t;
    stop: seq_t;
    extends: boolean;                      -- stored at rcv_nxt behind a pending replay
    after_replay: boolean;                 -- in order behind a closed replay entry
    extend_to: seq_t;
  end;

  item_kind_t: enum { CMD_ROW, CMD_RESYNC, CMD_INSTALL, CMD_REMOVE };

  item_t: record
    kind: item_kind_t;
    conn: conn_t;
    seq: seq_t;
    len: 0..LANES;
    replay: boolean;
    hunt: boolean;
    markers: boolean;
    gen: gen_t;
    data: array [lane_t] of cell_t;
  end;

  feedback_kind_t: enum { FEEDBACK_HUNT, FEEDBACK_SYNC, FEEDBACK_RELEASE };

  feedback_t: record
    kind: feedback_kind_t;
    conn: conn_t;
    seq: seq_t;
    gen: gen_t;
  end;

  framer_state_t: enum { F_IDLE, F_SYNCED, F_HUNTING, F_AWAITING };

  framer_t: record
    state: framer_state_t;
    markers: boolean;
    gen: gen_t;
    expect: seq_t;                         -- next byte to frame
    hunt_start: seq_t;                     -- first byte that a marker may name
    held: boolean;                         -- an open run of held rows
    scanned_to: seq_t;
  end;

var
  arrivals_left: 0..ARRIVALS;
  config_left: 0..CONFIG_OPS;
  losses_left: 0..LOSS_EVENTS;
  gen: array [conn_t] of gen_t;
  markers: array [conn_t] of boolean;
  context: array [conn_t] of context_t;
  replay: array [conn_t] of replay_t;
  hunting: array [conn_t] of boolean;      -- the framer hunts, with or without a replay entry
  directory: array [block_t] of directory_t;
  store: array [block_t] of array [cell_index_t] of cell_t;
  current: current_t;
  pipe: array [0..PIPE_DEPTH-1] of item_t;
  pipe_count: 0..PIPE_DEPTH;
  feedback: array [0..FEEDBACK_DEPTH-1] of feedback_t;
  feedback_count: 0..FEEDBACK_DEPTH;
  framer: array [conn_t] of framer_t;

-- ADDRESSING

function vbn(x: byte_t): vbn_t;
begin
  return (x / BLOCK_BYTES) % VBNS;
end;

function row_stop(x: seq_t; stop: seq_t): seq_t;
var e: 0..STREAM + LANES;
begin
  e := (x / LANES + 1) * LANES;
  if e > stop then
    return stop;
  end;
  return e;
end;

function has_block(c: conn_t; v: vbn_t): boolean;
begin
  return exists b: block_t do
    directory[b].valid & directory[b].owner = c & directory[b].vbn = v
  end;
end;

function block_of(c: conn_t; v: vbn_t): block_t;
begin
  for b: block_t do
    if directory[b].valid then
      if directory[b].owner = c & directory[b].vbn = v then
        return b;
      end;
    end;
  end;
  error "no block for this connection and virtual block";
end;

function range_in_vbn(start: seq_t; stop: seq_t; v: vbn_t): boolean;
begin
  for x: byte_t do
    if start <= x & x < stop then
      if vbn(x) = v then
        return true;
      end;
    end;
  end;
  return false;
end;

-- BYTES A CONNECTION STILL NEEDS

function held_by_replay(c: conn_t; v: vbn_t): boolean;
begin
  if replay[c].active then
    return range_in_vbn(replay[c].start, replay[c].stop, v);
  end;
  return false;
end;

function needed(c: conn_t; v: vbn_t): boolean;
begin
  for i: 0..INTERVALS-1 do
    if i < context[c].count then
      if range_in_vbn(context[c].intervals[i].start, context[c].intervals[i].stop, v) then
        return true;
      end;
    end;
  end;
  if held_by_replay(c, v) then
    return true;
  end;
  if current.active then
    if current.conn = c & (current.kind = STORED | current.kind = HUNT_STORED) then
      if range_in_vbn(current.next, current.stop, v) then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure free_block(b: block_t);
begin
  undefine directory[b];
  directory[b].valid := false;
  undefine store[b];
end;

procedure update_blocks(c: conn_t);
begin
  for b: block_t do
    if directory[b].valid then
      if directory[b].owner = c then
        if needed(c, directory[b].vbn) then
          directory[b].pending := held_by_replay(c, directory[b].vbn);
        else
          free_block(b);
        end;
      end;
    end;
  end;
end;

-- Ownership of a taken block moves at once. The old owner keeps its
-- intervals until its next access finds the block gone.
function lost_block(c: conn_t): boolean;
begin
  for i: 0..INTERVALS-1 do
    if i < context[c].count then
      for x: byte_t do
        if context[c].intervals[i].start <= x & x < context[c].intervals[i].stop then
          if !has_block(c, vbn(x)) then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- BLOCK GRANTS

-- Block age is not kept. Every arrival instead chooses whether the blocks
-- of other connections have reached the age limit.
function takeable(b: block_t; c: conn_t; expired: boolean): boolean;
begin
  if !directory[b].valid then
    return true;
  end;
  return expired & !directory[b].pending & directory[b].owner != c;
end;

function blocks_available(c: conn_t; start: seq_t; stop: seq_t; expired: boolean): boolean;
var need: 0..VBNS;
var room: 0..BLOCKS;
begin
  need := 0;
  for v: vbn_t do
    if range_in_vbn(start, stop, v) & !has_block(c, v) then
      need := need + 1;
    end;
  end;
  room := 0;
  for b: block_t do
    if takeable(b, c, expired) then
      room := room + 1;
    end;
  end;
  return need <= room;
end;

-- Free blocks go first, then the lowest-numbered aged block.
procedure grant(c: conn_t; v: vbn_t; expired: boolean);
var done: boolean;
begin
  done := false;
  for b: block_t do
    if !done & !directory[b].valid then
      directory[b].valid := true;
      directory[b].owner := c;
      directory[b].vbn := v;
      directory[b].pending := false;
      done := true;
    end;
  end;
  for b: block_t do
    if !done & takeable(b, c, expired) then
      if held_by_replay(directory[b].owner, directory[b].vbn) then
        error "block taken while a replay or hunt holds it";
      end;
      -- The model clears a taken block, so a read of a byte that its new
      -- owner has not written stops the run.
      undefine store[b];
      directory[b].owner := c;
      directory[b].vbn := v;
      directory[b].pending := false;
      done := true;
    end;
  end;
  if !done then
    error "grant without a block";
  end;
end;

procedure grant_range(c: conn_t; start: seq_t; stop: seq_t; expired: boolean);
begin
  for v: vbn_t do
    if range_in_vbn(start, stop, v) & !has_block(c, v) then
      grant(c, v, expired);
    end;
  end;
end;

procedure write_row(c: conn_t; p: seq_t; q: seq_t);
var b: block_t;
begin
  for x: byte_t do
    if p <= x & x < q then
      b := block_of(c, vbn(x));
      store[b][x % BLOCK_BYTES].owner := c;
      store[b][x % BLOCK_BYTES].gen := gen[c];
      store[b][x % BLOCK_BYTES].seq := x;
    end;
  end;
end;

-- FRAMER STREAM

procedure push(item: item_t);
begin
  if pipe_count = PIPE_DEPTH then
    error "framer stream overflow";
  end;
  pipe[pipe_count] := item;
  pipe_count := pipe_count + 1;
end;

procedure push_command(kind: item_kind_t; c: conn_t; x: seq_t);
var item: item_t;
begin
  undefine item;
  item.kind := kind;
  item.conn := c;
  item.seq := x;
  item.markers := markers[c];
  item.gen := gen[c];
  push(item);
end;

procedure push_row(c: conn_t; p: seq_t; q: seq_t; replayed: boolean; flagged: boolean);
var item: item_t;
var b: block_t;
begin
  undefine item;
  item.kind := CMD_ROW;
  item.conn := c;
  item.seq := p;
  item.len := q - p;
  item.replay := replayed;
  item.hunt := flagged;
  for x: byte_t do
    if p <= x & x < q then
      if replayed then
        if !has_block(c, vbn(x)) then
          error "replay reads a block it does not own";
        end;
        b := block_of(c, vbn(x));
        if isundefined(store[b][x % BLOCK_BYTES].seq) then
          error "replay reads a byte that was never written";
        end;
        item.data[x - p] := store[b][x % BLOCK_BYTES];
      else
        item.data[x - p].owner := c;
        item.data[x - p].gen := gen[c];
        item.data[x - p].seq := x;
      end;
    end;
  end;
  push(item);
end;

procedure pop();
begin
  for i: 0..PIPE_DEPTH-1 do
    if i < PIPE_DEPTH - 1 then
      pipe[i] := pipe[i + 1];
    end;
  end;
  undefine pipe[PIPE_DEPTH - 1];
  pipe_count := pipe_count - 1;
end;

procedure push_feedback(kind: feedback_kind_t; c: conn_t; x: seq_t);
begin
  if feedback_count = FEEDBACK_DEPTH then
    error "feedback overflow";
  end;
  feedback[feedback_count].kind := kind;
  feedback[feedback_count].conn := c;
  feedback[feedback_count].seq := x;
  feedback[feedback_count].gen := framer[c].gen;
  feedback_count := feedback_count + 1;
end;

-- INTERVALS

procedure clear_intervals(c: conn_t);
begin
  context[c].count := 0;
  undefine context[c].intervals;
end;

procedure remove_first_interval(c: conn_t);
begin
  for i: 0..INTERVALS-2 do
    context[c].intervals[i] := context[c].intervals[i + 1];
  end;
  undefine context[c].intervals[INTERVALS - 1];
  context[c].count := context[c].count - 1;
end;

-- Returns false when the segment would need one interval too many.
function merge_interval(c: conn_t; s: seq_t; e: seq_t): boolean;
var merged: array [0..INTERVALS] of interval_t;
var count: 0..INTERVALS + 1;
var start: seq_t;
var stop: seq_t;
var placed: boolean;
begin
  undefine merged;
  count := 0;
  start := s;
  stop := e;
  placed := false;
  for i: 0..INTERVALS-1 do
    if i < context[c].count then
      if context[c].intervals[i].stop < start then
        merged[count] := context[c].intervals[i];
        count := count + 1;
      elsif context[c].intervals[i].start > stop then
        if !placed then
          merged[count].start := start;
          merged[count].stop := stop;
          count := count + 1;
          placed := true;
        end;
        merged[count] := context[c].intervals[i];
        count := count + 1;
      else
        if context[c].intervals[i].start < start then
          start := context[c].intervals[i].start;
        end;
        if context[c].intervals[i].stop > stop then
          stop := context[c].intervals[i].stop;
        end;
      end;
    end;
  end;
  if !placed then
    merged[count].start := start;
    merged[count].stop := stop;
    count := count + 1;
  end;
  if count > INTERVALS then
    return false;
  end;
  context[c].count := count;
  for i: 0..INTERVALS-1 do
    if i < count then
      context[c].intervals[i] := merged[i];
    else
      undefine context[c].intervals[i];
    end;
  end;
  return true;
end;

-- Moves rcv_nxt over every interval that it now reaches and returns
-- the new rcv_nxt. The caller sends the absorbed bytes by replay.
function absorb(c: conn_t): seq_t;
begin
  while context[c].count > 0 & context[c].intervals[0].start <= context[c].rcv_nxt do
    if context[c].intervals[0].stop > context[c].rcv_nxt then
      context[c].rcv_nxt := context[c].intervals[0].stop;
    end;
    remove_first_interval(c);
  end;
  return context[c].rcv_nxt;
end;

-- DISCARD AND RESYNCHRONIZE

procedure discard(c: conn_t);
begin
  clear_intervals(c);
  undefine replay[c];
  replay[c].active := false;
  update_blocks(c);
end;

procedure drop_segment(c: conn_t; stop: seq_t);
begin
  discard(c);
  if stop > context[c].rcv_nxt then
    context[c].rcv_nxt := stop;
  end;
  push_command(CMD_RESYNC, c, context[c].rcv_nxt);
end;

procedure start_current(kind: segment_kind_t; c: conn_t; s: seq_t; stop: seq_t);
begin
  current.active := true;
  current.kind := kind;
  current.conn := c;
  current.next := s;
  current.stop := stop;
  current.extends := false;
  current.after_replay := false;
  undefine current.extend_to;
end;

-- SEGMENT DECISION

procedure decide(c: conn_t; s0: seq_t; n: seq_t; expired: boolean);
var s: seq_t;
var stop: seq_t;
var base: seq_t;
var reach: seq_t;
begin
  stop := s0 + n;

  -- old owner meets a taken block
  if lost_block(c) then
    drop_segment(c, stop);
    return;
  end;

  -- duplicate and overlap
  if stop <= context[c].rcv_nxt then
    return;
  end;
  s := s0;
  if s < context[c].rcv_nxt then
    s := context[c].rcv_nxt;
  end;

  -- in order while hunting without a replay entry: the entry comes with
  -- the first held segment and starts at its first byte
  if s = context[c].rcv_nxt & !replay[c].active & hunting[c] then
    context[c].rcv_nxt := stop;
    reach := absorb(c);
    if blocks_available(c, s, stop, expired) then
      grant_range(c, s, stop, expired);
      replay[c].active := true;
      replay[c].hunt := true;
      replay[c].start := s;
      replay[c].next := stop;
      replay[c].stop := reach;
      replay[c].written := s;
      start_current(HUNT_STORED, c, s, stop);
    else
      push_command(CMD_RESYNC, c, s);
      start_current(HUNT_UNSTORED, c, s, stop);
      if reach > stop then
        replay[c].active := true;
        replay[c].hunt := true;
        replay[c].start := stop;
        replay[c].next := stop;
        replay[c].stop := reach;
        replay[c].written := reach;
      end;
    end;
    update_blocks(c);
    return;
  end;

  -- in order
  if s = context[c].rcv_nxt & !replay[c].active then
    context[c].rcv_nxt := stop;
    reach := absorb(c);
    if reach > stop then
      replay[c].active := true;
      replay[c].hunt := false;
      replay[c].start := stop;
      replay[c].next := stop;
      replay[c].stop := reach;
      replay[c].written := reach;
    end;
    start_current(IN_ORDER, c, s, stop);
    update_blocks(c);
    return;
  end;

  -- in order while hunting with nothing left to scan
  if s = context[c].rcv_nxt & replay[c].hunt & replay[c].next = replay[c].stop then
    context[c].rcv_nxt := stop;
    reach := absorb(c);
    if stop <= replay[c].start + SPAN & blocks_available(c, s, stop, expired) then
      grant_range(c, s, stop, expired);
      start_current(HUNT_STORED, c, s, stop);
    else
      -- Bytes that cannot be held end the held run. CMD_RESYNC tells the
      -- framer in stream order, so a marker it chose before is dropped.
      replay[c].start := stop;
      replay[c].written := reach;
      push_command(CMD_RESYNC, c, s);
      start_current(HUNT_UNSTORED, c, s, stop);
    end;
    replay[c].next := stop;
    replay[c].stop := reach;
    -- an entry that holds nothing is given up
    if replay[c].start = replay[c].stop then
      undefine replay[c];
      replay[c].active := false;
    end;
    update_blocks(c);
    return;
  end;

  -- in order behind a closed replay entry: an entry that is not a hunt and
  -- has every byte up to its stop written keeps that stop, and the
  -- segment's rows wait until it has sent its last row
  if s = context[c].rcv_nxt & replay[c].active & !replay[c].hunt & !hunting[c]
     & replay[c].written = replay[c].stop
     & !(context[c].count > 0 & context[c].intervals[0].start <= stop) then
    context[c].rcv_nxt := stop;
    start_current(IN_ORDER, c, s, stop);
    current.after_replay := true;
    update_blocks(c);
    return;
  end;

  -- stored
  if replay[c].active then
    base := replay[c].start;
  else
    base := context[c].rcv_nxt;
  end;
  if stop > base + SPAN then
    drop_segment(c, stop);
    return;
  end;
  if s = context[c].rcv_nxt then
    if !blocks_available(c, s, stop, expired) then
      drop_segment(c, stop);
      return;
    end;
    grant_range(c, s, stop, expired);
    context[c].rcv_nxt := stop;
    reach := absorb(c);
    start_current(STORED, c, s, stop);
    current.extends := true;
    current.extend_to := reach;
    replay[c].stop := reach;
    update_blocks(c);
    return;
  end;
  if !merge_interval(c, s, stop) then
    drop_segment(c, stop);
    return;
  end;
  if !blocks_available(c, s, stop, expired) then
    drop_segment(c, stop);
    return;
  end;
  grant_range(c, s, stop, expired);
  start_current(STORED, c, s, stop);
  update_blocks(c);
end;

-- SEGMENT ARRIVAL

ruleset c: conn_t; s: byte_t; n: 1..LANES; expired: boolean do
  rule "segment arrives"
    arrivals_left > 0 & !current.active & pipe_count < PIPE_DEPTH & context[c].registered & s + n <= STREAM
  ==>
  begin
    arrivals_left := arrivals_left - 1;
    decide(c, s, n, expired);
  end;
end;

-- REGISTER AND REMOVE

ruleset c: conn_t do
  rule "remove connection"
    arrivals_left > 0 & !current.active & pipe_count < PIPE_DEPTH & config_left > 0 & context[c].registered
  ==>
  begin
    config_left := config_left - 1;
    discard(c);
    hunting[c] := false;
    context[c].registered := false;
    undefine context[c].rcv_nxt;
    undefine context[c].epoch;
    push_command(CMD_REMOVE, c, 0);
  end;
end;

ruleset c: conn_t; with_markers: boolean do
  rule "register connection"
    arrivals_left > 0 & !current.active & pipe_count < PIPE_DEPTH & config_left > 0 & !context[c].registered
  ==>
  begin
    config_left := config_left - 1;
    gen[c] := 1 - gen[c];
    markers[c] := with_markers;
    context[c].registered := true;
    context[c].epoch := gen[c];
    context[c].rcv_nxt := 0;
    clear_intervals(c);
    hunting[c] := false;
    push_command(CMD_INSTALL, c, 0);
  end;
end;

-- SEGMENT ROWS

rule "segment row"
  current.active & (current.kind = STORED | pipe_count < PIPE_DEPTH)
  & !(current.after_replay & replay[current.conn].active)
==>
var c: conn_t;
var p: seq_t;
var q: seq_t;
begin
  c := current.conn;
  p := current.next;
  q := row_stop(p, current.stop);

  if current.kind = IN_ORDER | current.kind = HUNT_UNSTORED then
    push_row(c, p, q, false, false);
  elsif current.kind = HUNT_STORED then
    write_row(c, p, q);
    if replay[c].active & replay[c].hunt then
      push_row(c, p, q, false, true);
    end;
    if q = current.stop & replay[c].active then
      replay[c].written := replay[c].stop;
    end;
  else
    write_row(c, p, q);
    -- A row stored behind a pending replay may be read as soon as it is
    -- written. The last row also opens the intervals that the segment
    -- reached.
    if current.extends & replay[c].active then
      replay[c].written := q;
      if q = current.stop then
        replay[c].written := current.extend_to;
      end;
    end;
  end;

  current.next := q;
  if q = current.stop then
    undefine current;
    current.active := false;
    update_blocks(c);
  end;
end;

-- REPLAY ROWS

-- A replay of c waits until every row of the segment in hand for c has
-- passed, even in cycles where that segment has no row ready. Strict
-- priority alone lets a replay row overtake the segment that started it.
-- A segment whose rows only go to the store is no such barrier: the
-- replay reads each of its rows once written, and stops at a row that it
-- can read only in part.
ruleset c: conn_t do
  rule "replay row"
    replay[c].active & replay[c].next < replay[c].written & pipe_count < PIPE_DEPTH
    & !(current.active & current.conn = c & current.kind != STORED & !current.after_replay)
  ==>
  var p: seq_t;
  var q: seq_t;
  begin
    p := replay[c].next;
    q := row_stop(p, replay[c].written);
    push_row(c, p, q, true, replay[c].hunt);
    replay[c].next := q;
    if !replay[c].hunt then
      replay[c].start := q;
      if q = replay[c].stop then
        undefine replay[c];
        replay[c].active := false;
      end;
    end;
    update_blocks(c);
  end;
end;

-- FEEDBACK AT THE REORDER MANAGER

-- A discarded FEEDBACK_SYNC is safe only when the framer is no longer
-- waiting for its replay or a CMD_RESYNC for it is still in the stream.
function framer_waits(c: conn_t): boolean;
begin
  if framer[c].state != F_AWAITING then
    return false;
  end;
  return !exists i: 0..PIPE_DEPTH-1 do
    i < pipe_count & pipe[i].kind = CMD_RESYNC & pipe[i].conn = c
  end;
end;

-- Feedback is taken whether or not the framer stream has room. The framer
-- waits on feedback room, so a shared guard would close a loop.
rule "feedback"
  feedback_count > 0
==>
var f: feedback_t;
var c: conn_t;
begin
  f := feedback[0];
  for i: 0..FEEDBACK_DEPTH-1 do
    if i < FEEDBACK_DEPTH - 1 then
      feedback[i] := feedback[i + 1];
    end;
  end;
  undefine feedback[FEEDBACK_DEPTH - 1];
  feedback_count := feedback_count - 1;
  c := f.conn;

  if !context[c].registered then
    -- connection removed behind this message
  elsif f.gen != context[c].epoch then
    -- sent for the registration before the current one
  elsif f.kind = FEEDBACK_HUNT then
    -- A second FEEDBACK_HUNT keeps the bytes already held. The framer may
    -- still see them flagged and choose a marker among them. A connection
    -- without a replay entry takes none here. A closed entry sends its last
    -- rows unheld, because the rows waiting behind it are not in the store.
    hunting[c] := true;
    if replay[c].active & !(current.active & current.after_replay & current.conn = c) then
      if !replay[c].hunt then
        replay[c].start := replay[c].next;
      end;
      replay[c].hunt := true;
      if replay[c].start = replay[c].stop then
        undefine replay[c];
        replay[c].active := false;
      end;
    end;
    update_blocks(c);
  elsif !replay[c].active | !replay[c].hunt then
    -- hunt already ended by a drop or a lost block, which sent CMD_RESYNC
    if f.kind = FEEDBACK_SYNC & framer_waits(c) then
      error "FEEDBACK_SYNC discarded with no CMD_RESYNC to follow";
    end;
  elsif f.kind = FEEDBACK_SYNC & f.seq < replay[c].start then
    -- chosen before the framer saw the CMD_RESYNC that ended its held run
    if framer_waits(c) then
      error "FEEDBACK_SYNC discarded with no CMD_RESYNC to follow";
    end;
  elsif f.kind = FEEDBACK_SYNC then
    if f.seq > context[c].rcv_nxt then
      error "FEEDBACK_SYNC beyond rcv_nxt";
    end;
    hunting[c] := false;
    replay[c].hunt := false;
    replay[c].start := f.seq;
    replay[c].next := f.seq;
    replay[c].stop := context[c].rcv_nxt;
    if f.seq = context[c].rcv_nxt then
      undefine replay[c];
      replay[c].active := false;
    end;
    update_blocks(c);
  else
    if f.seq > replay[c].next then
      error "FEEDBACK_RELEASE beyond the bytes sent";
    end;
    if f.seq > replay[c].start then
      replay[c].start := f.seq;
    end;
    if replay[c].start = replay[c].stop then
      undefine replay[c];
      replay[c].active := false;
    end;
    update_blocks(c);
  end;
end;

-- FRAMER

procedure check_data(item: item_t);
begin
  for i: lane_t do
    if i < item.len then
      if item.data[i].owner != item.conn | item.data[i].gen != framer[item.conn].gen | item.data[i].seq != item.seq + i then
        error "framed byte differs from the byte sent";
      end;
    end;
  end;
end;

procedure lose_sync(c: conn_t; x: seq_t);
begin
  if framer[c].markers then
    framer[c].state := F_HUNTING;
    framer[c].hunt_start := x;
    framer[c].held := false;
    undefine framer[c].scanned_to;
    undefine framer[c].expect;
    push_feedback(FEEDBACK_HUNT, c, x);
  else
    framer[c].state := F_SYNCED;
    framer[c].expect := x;
  end;
end;

rule "framer takes an item"
  pipe_count > 0 & feedback_count < FEEDBACK_DEPTH
==>
var item: item_t;
var c: conn_t;
begin
  item := pipe[0];
  pop();
  c := item.conn;

  if item.kind = CMD_INSTALL then
    if framer[c].state != F_IDLE then
      error "CMD_INSTALL on an installed connection";
    end;
    framer[c].state := F_SYNCED;
    framer[c].markers := item.markers;
    framer[c].gen := item.gen;
    framer[c].expect := item.seq;
    framer[c].held := false;

  elsif item.kind = CMD_REMOVE then
    if framer[c].state = F_IDLE then
      error "CMD_REMOVE on a free connection";
    end;
    undefine framer[c];
    framer[c].state := F_IDLE;

  elsif framer[c].state = F_IDLE then
    error "row or CMD_RESYNC for a free connection";

  elsif item.kind = CMD_RESYNC then
    lose_sync(c, item.seq);

  elsif framer[c].state = F_SYNCED then
    if item.hunt then
      error "held row while synchronized";
    end;
    if item.seq != framer[c].expect then
      error "framed rows out of sequence order";
    end;
    check_data(item);
    framer[c].expect := item.seq + item.len;

  elsif framer[c].state = F_HUNTING then
    check_data(item);
    -- The hunt start moves past every unheld row, so a held run begins
    -- there.
    if item.hunt then
      if !framer[c].held then
        if framer[c].hunt_start != item.seq then
          error "held run does not start at the hunt start";
        end;
        framer[c].held := true;
      elsif framer[c].scanned_to != item.seq then
        error "held rows not contiguous";
      end;
      framer[c].scanned_to := item.seq + item.len;
    else
      framer[c].hunt_start := item.seq + item.len;
      framer[c].held := false;
      undefine framer[c].scanned_to;
    end;

  else
    -- Awaiting the replay from the marker's FPDU start. Held rows and
    -- unheld hunting rows still in flight are dropped here.
    if !item.hunt & item.seq = framer[c].expect then
      check_data(item);
      framer[c].state := F_SYNCED;
      framer[c].expect := item.seq + item.len;
    elsif item.replay & !item.hunt then
      error "replay does not start at the marker's FPDU start";
    end;
  end;
end;

ruleset c: conn_t; y: byte_t do
  rule "framer finds a marker"
    framer[c].state = F_HUNTING & framer[c].held & feedback_count < FEEDBACK_DEPTH
    & framer[c].hunt_start <= y & y < framer[c].scanned_to
  ==>
  begin
    push_feedback(FEEDBACK_SYNC, c, y);
    framer[c].state := F_AWAITING;
    framer[c].expect := y;
    framer[c].held := false;
    undefine framer[c].hunt_start;
    undefine framer[c].scanned_to;
  end;

  rule "framer releases held bytes"
    framer[c].state = F_HUNTING & framer[c].held & feedback_count < FEEDBACK_DEPTH
    & framer[c].hunt_start < y & y <= framer[c].scanned_to
  ==>
  begin
    push_feedback(FEEDBACK_RELEASE, c, y);
    framer[c].hunt_start := y;
  end;
end;

ruleset c: conn_t do
  rule "framer loses synchronization"
    framer[c].state = F_SYNCED & framer[c].markers & losses_left > 0 & feedback_count < FEEDBACK_DEPTH
  ==>
  begin
    losses_left := losses_left - 1;
    lose_sync(c, framer[c].expect);
  end;
end;

-- END OF ARRIVALS

function drained(): boolean;
begin
  return pipe_count = 0 & feedback_count = 0 & !current.active
    & forall c: conn_t do !replay[c].active | replay[c].next = replay[c].stop end;
end;

rule "arrivals end"
  arrivals_left > 0
==>
begin
  arrivals_left := 0;
end;

-- A drained state after the last arrival has nothing left to do. This
-- rule keeps such states from being reported as stuck.
rule "idle"
  arrivals_left = 0 & drained()
==>
begin
end;

-- START

ruleset marker_conns: 1..CONNS-1 do
  startstate "connections registered"
  var k: 0..CONNS;
  begin
    undefine current;
    current.active := false;
    undefine pipe;
    pipe_count := 0;
    undefine feedback;
    feedback_count := 0;
    arrivals_left := ARRIVALS;
    config_left := CONFIG_OPS;
    losses_left := LOSS_EVENTS;
    for b: block_t do
      free_block(b);
    end;
    k := 0;
    for c: conn_t do
      gen[c] := 0;
      markers[c] := k < marker_conns;
      k := k + 1;
      context[c].registered := true;
      context[c].epoch := 0;
      context[c].rcv_nxt := 0;
      clear_intervals(c);
      undefine replay[c];
      replay[c].active := false;
      hunting[c] := false;
      undefine framer[c];
      framer[c].state := F_SYNCED;
      framer[c].markers := markers[c];
      framer[c].gen := 0;
      framer[c].expect := 0;
      framer[c].held := false;
    end;
  end;
end;

-- PROPERTIES

invariant "a block belongs to one connection and one virtual block"
  forall b1: block_t do forall b2: block_t do
    (b1 != b2 & directory[b1].valid & directory[b2].valid)
    -> !(directory[b1].owner = directory[b2].owner & directory[b1].vbn = directory[b2].vbn)
  end end;

invariant "a pending replay reads only blocks of its own connection"
  forall c: conn_t do
    replay[c].active -> forall x: byte_t do
      (replay[c].next <= x & x < replay[c].stop) -> has_block(c, vbn(x))
    end
  end;

invariant "a replay entry has a block behind it"
  forall c: conn_t do
    replay[c].active -> exists b: block_t do directory[b].valid & directory[b].owner = c end
  end;

invariant "held bytes lie within the span"
  forall c: conn_t do
    replay[c].active -> replay[c].stop <= replay[c].start + SPAN
  end;

liveness "replays drain" drained();
