-- stream pipeline of the sequencer at reduced size

-- Cut down to finish in about five minutes: two table entries, the last one
-- unconditional, start address 0, no halt, loop counter or stop, and loads
-- only in programs of at most LOAD_SPAN vectors whose first entry is
-- conditional, with one load in its window at a time. Three-entry tables are
-- not explored.

const
  VECTORS: 16;
  ENTRIES: 2;
  DEPTH: 6;

  -- a one-bit epoch lets a stale read through after two flushes on
  -- consecutive edges, so the epoch is a two-bit count
  EPOCHS: 4;

  LIVE: 1;
  LOAD_SPAN: 5;

  -- a refetch can read the row a third and fourth time in a row, so a write
  -- is held up to four cycles and a read is new six cycles after acceptance
  HOLD_LIMIT: 4;
  READ_AFTER: 6;

  -- the write update of held copies makes every output from W+2 new, and
  -- the write is at a+6 at the latest
  OUTPUT_AFTER: 8;

  START_BOUND: 8;
  IDLE_BOUND: 8;
  SEGMENT: 8;

type
  address_t: 0..VECTORS-1;
  entry_t: 0..ENTRIES-1;
  tag_t: 0..ENTRIES;
  buffer_id: 0..1;
  bank_t: 0..1;
  count_t: 0..DEPTH;
  epoch_t: 0..EPOCHS-1;
  kind_t: enum { CONDITIONAL, UNCONDITIONAL };

  entry_rec: record
    source: address_t;
    target: address_t;
    kind: kind_t;
    fall: entry_t;
    jump: entry_t;
  end;

  read_rec: record
    valid: boolean;
    owner: buffer_id;
    epoch: epoch_t;
    address: address_t;
    tag: tag_t;
    fresh: boolean;
    data: boolean;
  end;

  slot_rec: record
    address: address_t;
    tag: tag_t;
    fresh: boolean;
    data: boolean;
  end;

  buffer_rec: record
    fifo: array [0..DEPTH-1] of slot_rec;
    count: count_t;
    flight: count_t;
    epoch: epoch_t;
    running: boolean;
    fetch: address_t;
    next: entry_t;
  end;

  write_rec: record
    valid: boolean;
    address: address_t;
    held: 0..HOLD_LIMIT;
  end;

var
  phase: boolean;
  table: array [entry_t] of entry_rec;
  first: entry_t;
  stream: array [buffer_id] of buffer_rec;
  row_reg: array [bank_t] of read_rec;
  dout: array [bank_t] of read_rec;
  capture: array [bank_t] of read_rec;

  active: buffer_id;
  flush_pending: boolean;
  flush_buffer: buffer_id;
  follow: entry_t;

  vout_valid: boolean;
  vout_address: address_t;
  vout_data: boolean;

  expect: address_t;
  started: boolean;
  waited: 0..START_BOUND;
  idle: 0..IDLE_BOUND;
  segment: 0..SEGMENT;
  short_last: boolean;

  skid: write_rec;
  wreg: write_rec;
  update_valid: boolean;
  update_address: address_t;
  memory: array [address_t] of boolean;
  loaded: array [address_t] of boolean;
  since: array [address_t] of 0..OUTPUT_AFTER;
  newest: array [address_t] of boolean;

-- functions

function row(a: address_t): address_t;
begin
  return a / 2;
end;

function bank(a: address_t): bank_t;
begin
  return a % 2;
end;

function owned(b: buffer_id; p: boolean): bank_t;
begin
  if (b = 0) = p then return 1; else return 0; endif;
end;

function other(b: buffer_id): buffer_id;
begin
  return 1 - b;
end;

function source_tag(a: address_t; e: entry_t): tag_t;
begin
  if table[e].source = a then return e; else return ENTRIES; endif;
end;

-- a read must return the new contents when its write was accepted
-- READ_AFTER or more edges before the read is issued
function fresh(a: address_t): boolean;
begin
  return loaded[a] & since[a] >= READ_AFTER-1;
end;

function live(): 0..VECTORS;
var n: 0..VECTORS;
begin
  n := 0;
  for a: address_t do
    if loaded[a] then n := n + 1; endif;
  endfor;
  return n;
end;

-- an old copy still held or in flight keeps the load from being forgotten
function old_copy(a: address_t): boolean;
begin
  for s: buffer_id do
    for i: 0..DEPTH-1 do
      if i < stream[s].count & stream[s].fifo[i].address = a & !stream[s].fifo[i].data then
        return true;
      endif;
    endfor;
  endfor;
  for k: bank_t do
    if dout[k].valid & dout[k].address = a & !dout[k].data then return true; endif;
    if capture[k].valid & capture[k].address = a & !capture[k].data then return true; endif;
  endfor;
  return false;
end;

function head_decides(): boolean;
begin
  return stream[active].count > 0
       & stream[active].fifo[0].tag != ENTRIES
       & table[stream[active].fifo[0].tag].kind = CONDITIONAL;
end;

procedure clear_read(var r: read_rec);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_write(var w: write_rec);
begin
  undefine w;
  w.valid := false;
end;

-- once every copy is new, the new contents become the old version
procedure settle(a: address_t);
begin
  loaded[a] := false;
  memory[a] := false;
  undefine since[a];
  newest[a] := false;
  for s: buffer_id do
    for i: 0..DEPTH-1 do
      if i < stream[s].count & stream[s].fifo[i].address = a then
        stream[s].fifo[i].data := false;
        stream[s].fifo[i].fresh := false;
      endif;
    endfor;
  endfor;
  for k: bank_t do
    if dout[k].valid & dout[k].address = a then
      dout[k].data := false;
      dout[k].fresh := false;
    endif;
    if capture[k].valid & capture[k].address = a then
      capture[k].data := false;
      capture[k].fresh := false;
    endif;
  endfor;
  if started & vout_address = a then vout_data := false; endif;
end;

procedure restart(var s: buffer_rec; e: entry_t);
begin
  undefine s.fifo;
  s.count := 0;
  s.flight := 0;
  s.epoch := (s.epoch + 1) % EPOCHS;
  s.running := true;
  s.fetch := table[e].target;
  s.next := table[e].jump;
end;

-- one seq_clk edge

procedure edge(taken: boolean; load: 0..VECTORS);
var
  old_row: array [bank_t] of read_rec;
  old_dout: array [bank_t] of read_rec;
  old_capture: array [bank_t] of read_rec;
  old_wreg: write_rec;
  old_update_valid: boolean;
  old_update_address: address_t;
  room: array [buffer_id] of boolean;
  flushed: buffer_id;
  flushing: boolean;
  head: slot_rec;
  chosen: buffer_id;
  decide: boolean;
  go: boolean;
  b: bank_t;
  x: buffer_id;
  written: array [buffer_id] of boolean;
  refetch: entry_t;
  skid_full: boolean;
begin
  old_row := row_reg;
  old_dout := dout;
  old_capture := capture;
  old_wreg := wreg;
  old_update_valid := update_valid;
  if update_valid then old_update_address := update_address; endif;
  flushing := flush_pending;
  if flushing then
    flushed := flush_buffer;
    refetch := follow;
  endif;
  skid_full := skid.valid;
  for s: buffer_id do
    room[s] := stream[s].count + stream[s].flight < DEPTH;
    written[s] := false;
  endfor;

  -- output register
  flush_pending := false;
  undefine flush_buffer;
  undefine follow;
  if stream[active].count > 0 then
    if flushing & flushed = active then error "output taken from the buffer being flushed"; endif;
    head := stream[active].fifo[0];
    for i: 0..DEPTH-2 do
      stream[active].fifo[i] := stream[active].fifo[i+1];
    endfor;
    undefine stream[active].fifo[DEPTH-1];
    stream[active].count := stream[active].count - 1;
    if head.address != expect then error "vector out of program order"; endif;
    if head.fresh & !head.data then error "stale vector after an accepted load"; endif;
    if loaded[head.address] & since[head.address] >= OUTPUT_AFTER-1 & !head.data then
      error "old vector output after the load bound";
    endif;
    if head.data then
      newest[head.address] := true;
    elsif newest[head.address] then
      error "vector output older than an earlier output of it";
    endif;
    vout_valid := true;
    vout_address := head.address;
    vout_data := head.data;
    started := true;
    undefine waited;
    if segment < SEGMENT then segment := segment + 1; endif;

    if head.tag = ENTRIES then
      if head.address = VECTORS-1 then error "fall-through past the address space"; endif;
      expect := head.address + 1;
    else
      if table[head.tag].source != head.address then error "tag on a vector that is no source"; endif;
      decide := taken | table[head.tag].kind = UNCONDITIONAL;
      if decide then
        chosen := other(active);
        follow := table[head.tag].jump;
        expect := table[head.tag].target;
      else
        chosen := active;
        follow := table[head.tag].fall;
        if head.address = VECTORS-1 then error "fall-through past the address space"; endif;
        expect := head.address + 1;
      endif;
      active := chosen;
      flush_pending := true;
      flush_buffer := other(chosen);
      short_last := segment < SEGMENT;
      segment := 0;
      idle := 0;
    endif;
  else
    vout_valid := false;
    if started then
      if !short_last then error "idle output cycle after a segment of full length"; endif;
      if idle = IDLE_BOUND then error "more than the allowed idle cycles for one branch"; endif;
      idle := idle + 1;
    else
      if waited = START_BOUND then error "first vector late"; endif;
      waited := waited + 1;
    endif;
  endif;

  -- fifo writes from the capture registers
  for k: bank_t do
    if old_capture[k].valid then
      x := old_capture[k].owner;
      if flushing & flushed = x then
        -- dropped by the flush at this edge
      elsif old_capture[k].epoch = stream[x].epoch then
        if written[x] then error "two fifo writes to one buffer in a cycle"; endif;
        written[x] := true;
        if stream[x].flight = 0 then error "fifo write with no read in flight"; endif;
        if stream[x].count = DEPTH then error "fifo overflow"; endif;
        stream[x].fifo[stream[x].count].address := old_capture[k].address;
        stream[x].fifo[stream[x].count].tag := old_capture[k].tag;
        stream[x].fifo[stream[x].count].fresh := old_capture[k].fresh;
        stream[x].fifo[stream[x].count].data := old_capture[k].data;
        stream[x].count := stream[x].count + 1;
        stream[x].flight := stream[x].flight - 1;
      endif;
    endif;
  endfor;

  -- write update of held copies, after the head has left
  if old_update_valid then
    for s: buffer_id do
      for i: 0..DEPTH-1 do
        if i < stream[s].count & stream[s].fifo[i].address = old_update_address then
          stream[s].fifo[i].data := true;
        endif;
      endfor;
    endfor;
  endif;

  -- flush and refetch of the losing buffer
  if flushing then
    restart(stream[flushed], refetch);
  endif;

  -- read issue on the fixed bank schedule
  for k: bank_t do
    clear_read(row_reg[k]);
  endfor;
  for s: buffer_id do
    b := owned(s, phase);
    go := !(flushing & flushed = s)
        & stream[s].running
        & bank(stream[s].fetch) = b
        & room[s];
    if go then
      row_reg[b].valid := true;
      row_reg[b].owner := s;
      row_reg[b].epoch := stream[s].epoch;
      row_reg[b].address := stream[s].fetch;
      row_reg[b].tag := source_tag(stream[s].fetch, stream[s].next);
      row_reg[b].fresh := fresh(stream[s].fetch);
      stream[s].flight := stream[s].flight + 1;
      if table[stream[s].next].source = stream[s].fetch then
        if table[stream[s].next].kind = UNCONDITIONAL then
          stream[s].running := false;
        else
          stream[s].next := table[stream[s].next].fall;
        endif;
      endif;
      if stream[s].running then
        if stream[s].fetch = VECTORS-1 then error "fetch past the address space"; endif;
        stream[s].fetch := stream[s].fetch + 1;
      endif;
    endif;
  endfor;

  -- macro sampling and capture
  for k: bank_t do
    if old_row[k].valid then
      if old_wreg.valid & bank(old_wreg.address) = k & row(old_wreg.address) = row(old_row[k].address) then
        error "read meets a write of the same row";
      endif;
      dout[k] := old_row[k];
      dout[k].data := memory[old_row[k].address];
    else
      clear_read(dout[k]);
    endif;
    capture[k] := old_dout[k];
  endfor;

  -- loader
  update_valid := old_wreg.valid;
  if old_wreg.valid then
    memory[old_wreg.address] := true;
    update_address := old_wreg.address;
  else
    undefine update_address;
  endif;
  clear_write(wreg);
  if skid.valid then
    b := bank(skid.address);
    if row_reg[b].valid & row(row_reg[b].address) = row(skid.address) then
      if skid.held = HOLD_LIMIT then error "write held too long"; endif;
      skid.held := skid.held + 1;
    else
      wreg := skid;
      undefine wreg.held;
      clear_write(skid);
    endif;
  endif;

  -- a load is forgotten once its read window has passed and no old copy is
  -- left, so that the memory returns to one version and the state space
  -- stays small
  for a: address_t do
    if loaded[a] then
      if since[a] < OUTPUT_AFTER then since[a] := since[a] + 1; endif;
      if since[a] >= READ_AFTER & memory[a]
         & !(skid.valid & skid.address = a) & !(wreg.valid & wreg.address = a)
         & !(update_valid & update_address = a)
         & !(row_reg[bank(a)].valid & row_reg[bank(a)].address = a)
         & !old_copy(a) then
        settle(a);
      endif;
    endif;
  endfor;

  if load != VECTORS then
    if skid_full then error "transfer while vload_ready is low"; endif;
    skid.valid := true;
    skid.address := load;
    skid.held := 0;
    loaded[load] := true;
    since[load] := 0;
  endif;

  phase := !phase;
end;

-- start with a nondeterministic program

ruleset s0: address_t; s1: address_t; t0: address_t; t1: address_t;
        k0: kind_t; p: boolean do
  startstate "start"
    table[0].source := s0;
    table[0].target := t0;
    table[0].kind := k0;
    table[1].source := s1;
    table[1].target := t1;
    table[1].kind := UNCONDITIONAL;
    for e: entry_t do
      if e < ENTRIES-1 then table[e].fall := e+1; else table[e].fall := e; endif;
      table[e].jump := ENTRIES-1;
      for f: entry_t do
        if f < table[e].jump & table[f].source >= table[e].target then table[e].jump := f; endif;
      endfor;
    endfor;
    first := 0;

    phase := p;
    for s: buffer_id do
      undefine stream[s];
      stream[s].count := 0;
      stream[s].flight := 0;
      stream[s].epoch := 0;
      stream[s].running := true;
    endfor;
    stream[0].fetch := 0;
    stream[0].next := first;
    stream[1].fetch := table[first].target;
    stream[1].next := table[first].jump;
    for k: bank_t do
      clear_read(row_reg[k]);
      clear_read(dout[k]);
      clear_read(capture[k]);
    endfor;

    active := 0;
    flush_pending := false;
    undefine flush_buffer;
    undefine follow;
    vout_valid := false;
    undefine vout_address;
    undefine vout_data;

    expect := 0;
    started := false;
    waited := 0;
    idle := 0;
    segment := 0;
    short_last := false;

    clear_write(skid);
    clear_write(wreg);
    update_valid := false;
    undefine update_address;
    for a: address_t do
      memory[a] := false;
      loaded[a] := false;
      undefine since[a];
      newest[a] := false;
    endfor;
  endstartstate;
endruleset;

-- programs that the start check accepts, with the last entry closing the path
assume "program accepted"
  forall e: entry_t do
    table[e].target <= table[ENTRIES-1].source
    & (e = ENTRIES-1 | table[e].source < table[e+1].source)
  endforall;

ruleset taken: boolean; load: 0..VECTORS do
  rule "edge"
    (!taken | head_decides())
    & (load = VECTORS
       | (!skid.valid & !loaded[load] & live() < LIVE
          & load <= table[ENTRIES-1].source
          & table[ENTRIES-1].source < LOAD_SPAN & table[0].kind = CONDITIONAL))
  ==>
    edge(taken, load);
  endrule;
endruleset;

invariant "reads in flight counted"
  forall s: buffer_id do
    stream[s].flight =
      (row_reg[0].valid & row_reg[0].owner = s & row_reg[0].epoch = stream[s].epoch ? 1 : 0)
    + (row_reg[1].valid & row_reg[1].owner = s & row_reg[1].epoch = stream[s].epoch ? 1 : 0)
    + (dout[0].valid & dout[0].owner = s & dout[0].epoch = stream[s].epoch ? 1 : 0)
    + (dout[1].valid & dout[1].owner = s & dout[1].epoch = stream[s].epoch ? 1 : 0)
    + (capture[0].valid & capture[0].owner = s & capture[0].epoch = stream[s].epoch ? 1 : 0)
    + (capture[1].valid & capture[1].owner = s & capture[1].epoch = stream[s].epoch ? 1 : 0)
  endforall;
