const
  ENTRIES: 3;
  BYTES: 2;
  LINES: 3;
  WAYS: 2;
  SLOTS: 2;
  BLOCKS: 3;
  OPS: 3;
  PROGRAM_OPS: 6;
  PROGRAMS: 5;
  FILL_LATENCY: 2;
  ARRIVAL_DELAY: 2;
  REQUESTS: 2;

type
  op_t: 0..PROGRAM_OPS-1;
  op_index_t: 0..PROGRAM_OPS;
  value_t: 0..PROGRAM_OPS;
  byte_t: 0..BYTES-1;
  mask_t: 0..3;
  line_t: 0..LINES-1;
  line_index_t: 0..LINES;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  entry_index_t: 0..ENTRIES;
  block_t: 0..BLOCKS-1;
  block_index_t: 0..BLOCKS;
  lsid_t: 0..OPS-1;
  slot_t: 0..SLOTS-1;
  program_t: 0..PROGRAMS-1;
  data_t: array [byte_t] of value_t;
  row_t: array [entry_t] of boolean;

  entry_state_t: enum {STORED, WAITING, READY, PASSING, FILLING, DONE};

  entry_rec_t: record
    valid: boolean;
    op: op_t;
    older: row_t;
    state: entry_state_t;
    dependent: boolean;
    issued: boolean;
    got: mask_t;
    data: data_t;
  end;

  stage_t: record
    valid: boolean;
    entry: entry_t;
    op: op_t;
    source: entry_index_t;
    take: mask_t;
    rest: mask_t;
    further: boolean;
    hit: boolean;
    bank: data_t;
  end;

  drain_phase_t: enum {IDLE, LOOKUP, WRITE};

  drain_t: record
    phase: drain_phase_t;
    entry: entry_t;
    op: op_t;
    hit: boolean;
    way: way_t;
    merged: data_t;
  end;

  port_t: enum {FREE, FILL, DRAIN, LOAD};

  miss_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
    age: 0..FILL_LATENCY;
    data: data_t;
  end;

  report_t: record
    arrived: op_index_t;
    named: block_index_t;
  end;

  view_t: record
    active: array [slot_t] of boolean;
    committing: array [slot_t] of boolean;
    head: slot_t;
  end;

  broadcast_t: record
    valid: boolean;
    slot: slot_t;
    lsid: lsid_t;
    covered: array [slot_t] of boolean;
  end;

  block_state_t: enum {WAITING_DISPATCH, RUNNING, COMMITTING, COMMITTED, FLUSHED};

  world_t: record
    -- slice
    requests: 0..REQUESTS;
    request: array [0..REQUESTS-1] of op_t;
    queue: array [entry_t] of entry_rec_t;
    store_data: array [entry_t] of value_t;
    store_write: entry_index_t;
    predictor: array [op_t] of boolean;
    overflow_named: array [slot_t] of boolean;
    e4: stage_t;
    e5: stage_t;
    drain: drain_t;
    port: port_t;
    way_valid: array [way_t] of boolean;
    way_tag: array [way_t] of line_t;
    way_data: array [way_t] of data_t;
    lru: way_t;
    miss: miss_t;

    -- registers between slice and spine
    report1: report_t;
    report2: report_t;
    view1: view_t;
    view2: view_t;
    broadcast1: broadcast_t;
    broadcast2: broadcast_t;

    -- spine, compute array and l2
    block: array [block_t] of block_state_t;
    age: array [block_t] of 0..ARRIVAL_DELAY;
    sent: array [op_t] of boolean;
    answered: array [op_t] of boolean;
    wrong: array [block_t] of boolean;
    arrived: array [op_t] of boolean;
    written: array [op_t] of boolean;
    tracker: broadcast_t;
    search: broadcast_t;
    l2: array [line_t] of data_t;
    l2_last: op_index_t;
  end;

var
  program: program_t;
  search_cycles: 1..2;
  st: world_t;
  rest: boolean;

-- program tables
-- an operation is {block, lsid, store, line, mask} in decimal digits, lines 0 to 2 are A to C

function code(p: program_t; i: op_t): 0..29999;
begin
  switch p
  case 0:
    -- two older stores feed one load
    switch i case 0: return 103; case 1: return 1101; case 2: return 2003; else return 0; end;
  case 1:
    -- forwarding read against a drain and a new store on one entry
    switch i case 0: return 103; case 1: return 10113; case 2: return 11003; case 3: return 12123;
    else return 0; end;
  case 2:
    -- partial store to A draining while a miss on B replaces A's way, and a later reader of A
    switch i case 0: return 101; case 1: return 10013; case 2: return 11003; case 3: return 20003;
    else return 0; end;
  case 3:
    -- loads behind their own store, and slot 0 used again
    switch i case 0: return 103; case 1: return 1003; case 2: return 10003; case 3: return 20113;
    case 4: return 21013; else return 0; end;
  else
    -- late older store, conservative violation and overflow
    switch i case 0: return 102; case 1: return 1103; case 2: return 2003; case 3: return 10001;
    else return 0; end;
  end;
end;

-- lines held at start, way 0 then way 1, LINES for none
function initial_line(p: program_t; w: way_t): line_index_t;
begin
  if p = 2 then
    if w = 0 then return 0; else return 2; end;
  end;
  if p = 0 & w = 0 then
    return 0;
  end;
  return LINES;
end;

function exists_op(p: program_t; i: op_t): boolean;
begin
  return code(p, i) != 0;
end;

function op_block(p: program_t; i: op_t): block_t;
begin
  return code(p, i) / 10000;
end;

function op_lsid(p: program_t; i: op_t): lsid_t;
begin
  return (code(p, i) / 1000) % 10;
end;

function op_store(p: program_t; i: op_t): boolean;
begin
  return (code(p, i) / 100) % 10 = 1;
end;

function op_line(p: program_t; i: op_t): line_t;
begin
  return (code(p, i) / 10) % 10;
end;

function op_mask(p: program_t; i: op_t): mask_t;
begin
  return code(p, i) % 10;
end;

function op_slot(i: op_t): slot_t;
begin
  return op_block(program, i) % SLOTS;
end;

-- byte masks, written with arithmetic on the left so that & and | act on bits
function both(a: mask_t; b: mask_t): mask_t;
begin
  return (a + 0) & b;
end;

function either(a: mask_t; b: mask_t): mask_t;
begin
  return (a + 0) | b;
end;

function without(a: mask_t; b: mask_t): mask_t;
begin
  return (a + 0) & (3 - b);
end;

function has_byte(m: mask_t; b: byte_t): boolean;
begin
  return ((m >> b) & 1) = 1;
end;

-- program order
function before(i: op_t; j: op_t): boolean;
begin
  return op_block(program, i) < op_block(program, j)
    | (op_block(program, i) = op_block(program, j) & op_lsid(program, i) < op_lsid(program, j));
end;

-- sequential execution in token order
function expected(i: op_t; b: byte_t): value_t;
var v: value_t;
    youngest: op_index_t;
begin
  v := 0;
  youngest := PROGRAM_OPS;
  for j: op_t do
    if exists_op(program, j) & op_store(program, j) & before(j, i)
       & op_line(program, j) = op_line(program, i) & has_byte(op_mask(program, j), b) then
      if youngest = PROGRAM_OPS then
        youngest := j;
      elsif before(youngest, j) then
        youngest := j;
      end;
    end;
  end;
  if youngest != PROGRAM_OPS then
    v := youngest + 1;
  end;
  return v;
end;

function final_value(l: line_t; x: byte_t): value_t;
var youngest: op_index_t;
begin
  youngest := PROGRAM_OPS;
  for j: op_t do
    if exists_op(program, j) & op_store(program, j) & st.block[op_block(program, j)] = COMMITTED
       & op_line(program, j) = l & has_byte(op_mask(program, j), x) then
      if youngest = PROGRAM_OPS then
        youngest := j;
      elsif before(youngest, j) then
        youngest := j;
      end;
    end;
  end;
  if youngest = PROGRAM_OPS then
    return 0;
  end;
  return youngest + 1;
end;

function next_store(last: op_index_t): op_index_t;
var n: op_index_t;
begin
  n := PROGRAM_OPS;
  for j: op_t do
    if exists_op(program, j) & op_store(program, j) & (last = PROGRAM_OPS | before(last, j)) then
      if n = PROGRAM_OPS then
        n := j;
      elsif before(j, n) then
        n := j;
      end;
    end;
  end;
  return n;
end;

-- token order as the slice sees it, from its copy of the head slot
function older_token(s1: slot_t; l1: lsid_t; s2: slot_t; l2: lsid_t; head: slot_t): boolean;
begin
  if s1 = s2 then
    return l1 < l2;
  end;
  return s1 = head;
end;

function older_op(i: op_t; j: op_t): boolean;
begin
  return older_token(op_slot(i), op_lsid(program, i), op_slot(j), op_lsid(program, j), st.view2.head);
end;

-- spine side

function occupant(s: slot_t): block_index_t;
var b: block_index_t;
begin
  b := BLOCKS;
  for x: block_t do
    if x % SLOTS = s & (st.block[x] = RUNNING | st.block[x] = COMMITTING) then
      b := x;
    end;
  end;
  return b;
end;

function head_block(): block_index_t;
var b: block_index_t;
begin
  b := BLOCKS;
  for x: block_t do
    if b = BLOCKS & (st.block[x] = RUNNING | st.block[x] = COMMITTING) then
      b := x;
    end;
  end;
  return b;
end;

function next_block(): block_index_t;
var b: block_index_t;
begin
  b := BLOCKS;
  for x: block_t do
    if b = BLOCKS & st.block[x] = WAITING_DISPATCH then
      b := x;
    end;
  end;
  return b;
end;

function block_used(b: block_t): boolean;
begin
  return exists i: op_t do exists_op(program, i) & op_block(program, i) = b end;
end;

function spine_view(): view_t;
var v: view_t;
    h: block_index_t;
begin
  for s: slot_t do
    v.active[s] := occupant(s) != BLOCKS;
    v.committing[s] := occupant(s) != BLOCKS & st.block[occupant(s)] = COMMITTING;
  end;
  h := head_block();
  if h = BLOCKS then
    h := next_block();
  end;
  if h = BLOCKS then
    v.head := st.view1.head;
  else
    v.head := h % SLOTS;
  end;
  return v;
end;

-- oldest store not yet arrived among the slots in flight, and the slots the search covered
function tracker(): broadcast_t;
var t: broadcast_t;
    oldest: op_index_t;
begin
  undefine t;
  for s: slot_t do
    t.covered[s] := occupant(s) != BLOCKS;
  end;
  oldest := PROGRAM_OPS;
  for j: op_t do
    if exists_op(program, j) & op_store(program, j) & st.block[op_block(program, j)] = RUNNING & !st.arrived[j] then
      if oldest = PROGRAM_OPS then
        oldest := j;
      elsif before(j, oldest) then
        oldest := j;
      end;
    end;
  end;
  t.valid := oldest != PROGRAM_OPS;
  if t.valid then
    t.slot := op_slot(oldest);
    t.lsid := op_lsid(program, oldest);
  end;
  return t;
end;

function commit_possible(): boolean;
var h: block_index_t;
begin
  h := head_block();
  if h = BLOCKS then
    return false;
  end;
  if st.block[h] != RUNNING then
    return false;
  end;
  return forall i: op_t do
    !exists_op(program, i) | op_block(program, i) != h
    | (op_store(program, i) & st.arrived[i]) | (!op_store(program, i) & st.answered[i])
  end;
end;

function dispatch_possible(): boolean;
var b: block_index_t;
begin
  b := next_block();
  if b = BLOCKS then
    return false;
  end;
  if !block_used(b) then
    return false;
  end;
  return b < SLOTS | st.block[b - SLOTS] = COMMITTED;
end;

function offer_possible(i: op_t): boolean;
begin
  return st.requests < REQUESTS & exists_op(program, i) & !st.sent[i]
    & st.block[op_block(program, i)] = RUNNING & st.age[op_block(program, i)] = ARRIVAL_DELAY;
end;

-- slice side

function entry_line(e: entry_t): line_t;
begin
  return op_line(program, st.queue[e].op);
end;

function entry_mask(e: entry_t): mask_t;
begin
  return op_mask(program, st.queue[e].op);
end;

function is_store_entry(e: entry_t): boolean;
begin
  return st.queue[e].valid & st.queue[e].state = STORED;
end;

-- an entry's slot is no longer active once the slice sees the flush
function dropped(e: entry_t): boolean;
begin
  return st.queue[e].valid & !st.view2.active[op_slot(st.queue[e].op)];
end;

function live(e: entry_t): boolean;
begin
  return st.queue[e].valid & !dropped(e);
end;

-- age row of an arriving operation against the entries, from the token compare
function arrival_row(i: op_t): row_t;
var r: row_t;
begin
  for f: entry_t do
    r[f] := live(f) & older_op(st.queue[f].op, i);
  end;
  return r;
end;

-- one pass of a load takes the youngest older store overlapping the bytes still missing
function pass(i: op_t; r: row_t; got: mask_t): stage_t;
var p: stage_t;
    missing: mask_t;
    left: mask_t;
    source: entry_index_t;
begin
  undefine p;
  missing := without(op_mask(program, i), got);
  source := ENTRIES;
  for f: entry_t do
    if is_store_entry(f) & !dropped(f) & r[f] & entry_line(f) = op_line(program, i) & both(entry_mask(f), missing) != 0 then
      if source = ENTRIES then
        source := f;
      elsif st.queue[f].older[source] then
        source := f;
      end;
    end;
  end;
  p.source := source;
  if source = ENTRIES then
    p.take := 0;
  else
    p.take := both(entry_mask(source), missing);
  end;
  left := without(missing, p.take);
  p.further := exists f: entry_t do
    is_store_entry(f) & !dropped(f) & r[f] & entry_line(f) = op_line(program, i) & both(entry_mask(f), left) != 0
  end;
  if p.further then
    p.rest := 0;
  else
    p.rest := left;
  end;
  p.op := i;
  return p;
end;

function dependence_clear(i: op_t): boolean;
var b: broadcast_t;
begin
  b := st.broadcast2;
  if !b.covered[op_slot(i)] then
    return false;
  end;
  return !b.valid | older_token(op_slot(i), op_lsid(program, i), b.slot, b.lsid, st.view2.head);
end;

function free_entry(): entry_index_t;
var e: entry_index_t;
begin
  e := ENTRIES;
  for f: entry_t do
    if e = ENTRIES & !st.queue[f].valid then
      e := f;
    end;
  end;
  return e;
end;

-- a freed entry is allocated again only after every store data read launched before the free
function allocatable(): entry_index_t;
var e: entry_index_t;
begin
  e := ENTRIES;
  for f: entry_t do
    if e = ENTRIES & !st.queue[f].valid & !(st.e4.valid & st.e4.source = f) then
      e := f;
    end;
  end;
  return e;
end;

function oldest_ready(): entry_index_t;
var e: entry_index_t;
begin
  e := ENTRIES;
  for f: entry_t do
    if live(f) & st.queue[f].state = READY then
      if e = ENTRIES then
        e := f;
      elsif st.queue[e].older[f] then
        e := f;
      end;
    end;
  end;
  return e;
end;

function drain_candidate(): entry_index_t;
var e: entry_index_t;
begin
  e := ENTRIES;
  for f: entry_t do
    if is_store_entry(f) & st.view2.committing[op_slot(st.queue[f].op)] then
      if e = ENTRIES then
        e := f;
      elsif st.queue[e].older[f] = false & st.queue[f].older[e] = false then
        error "age matrix holds no order between two stores";
      elsif st.queue[e].older[f] then
        e := f;
      end;
    end;
  end;
  return e;
end;

function lookup(l: line_t): way_t;
var w: way_t;
begin
  w := 0;
  for x: way_t do
    if st.way_valid[x] & st.way_tag[x] = l then
      w := x;
    end;
  end;
  return w;
end;

function hits(l: line_t): boolean;
begin
  return exists x: way_t do st.way_valid[x] & st.way_tag[x] = l end;
end;

function victim(): way_t;
begin
  for x: way_t do
    if !st.way_valid[x] then
      return x;
    end;
  end;
  return st.lru;
end;

function finished(): boolean;
begin
  return (forall b: block_t do st.block[b] = COMMITTED | st.block[b] = FLUSHED | !block_used(b) end)
    & st.requests = 0 & !st.e4.valid & !st.e5.valid & st.drain.phase = IDLE & !st.miss.valid
    & st.port = FREE & st.report1.arrived = PROGRAM_OPS & st.report1.named = BLOCKS
    & st.report2.arrived = PROGRAM_OPS & st.report2.named = BLOCKS
    & forall e: entry_t do !st.queue[e].valid end;
end;

procedure take_request(var n: world_t);
begin
  for x: 0..REQUESTS-2 do
    if x + 1 < n.requests then
      n.request[x] := n.request[x + 1];
    end;
  end;
  n.requests := n.requests - 1;
  undefine n.request[n.requests];
end;

procedure free(var n: world_t; e: entry_t);
begin
  undefine n.queue[e];
  n.queue[e].valid := false;
end;

procedure flush_from(var n: world_t; named: block_t);
begin
  for b: block_t do
    if b >= named then
      assert st.block[b] != COMMITTING & st.block[b] != COMMITTED "violation or overflow names a committed block";
      n.block[b] := FLUSHED;
    end;
  end;
end;

-- the store arrival writes the entry and the store data row at the end of the cycle
procedure store_arrival(var n: world_t; i: op_t; e: entry_t; r: row_t);
var victim_load: entry_index_t;
begin
  n.store_data[e] := i + 1;
  n.store_write := e;
  n.queue[e].state := STORED;
  n.report1.arrived := i;

  -- oldest issued younger overlapping load
  victim_load := ENTRIES;
  for f: entry_t do
    if live(f) & !op_store(program, st.queue[f].op) & st.queue[f].issued & !r[f]
       & entry_line(f) = op_line(program, i) & both(entry_mask(f), op_mask(program, i)) != 0 then
      if victim_load = ENTRIES then
        victim_load := f;
      elsif st.queue[victim_load].older[f] then
        victim_load := f;
      end;
    end;
  end;
  if victim_load != ENTRIES then
    assert !st.queue[victim_load].dependent "a load predicted dependent was violated";
    n.report1.named := op_block(program, st.queue[victim_load].op);
    n.predictor[st.queue[victim_load].op] := true;
  end;
end;

procedure allocate(var n: world_t; i: op_t; e: entry_t; r: row_t);
begin
  undefine n.queue[e];
  n.queue[e].valid := true;
  n.queue[e].op := i;
  n.queue[e].older := r;
  n.queue[e].dependent := false;
  n.queue[e].issued := false;
  for f: entry_t do
    if st.queue[f].valid & f != e then
      n.queue[f].older[e] := !r[f];
    end;
  end;
end;

procedure start_pass(var n: world_t; e: entry_t; p: stage_t);
begin
  n.e4 := p;
  n.e4.valid := true;
  n.e4.entry := e;
  n.queue[e].state := PASSING;
  n.queue[e].issued := true;
  if p.rest != 0 then
    n.port := LOAD;
  end;
end;

-- every load starts in either predictor state, and the tracker search takes one or two cycles
ruleset p: program_t; trained: 0..31; cycles: 1..2 do startstate "program"
begin
  program := p;
  search_cycles := cycles;
  rest := false;
  undefine st;
  st.requests := 0;
  for e: entry_t do
    st.queue[e].valid := false;
  end;
  st.store_write := ENTRIES;
  for i: op_t do
    st.predictor[i] := exists_op(p, i) & !op_store(p, i) & ((trained >> i) & 1) = 1;
    st.sent[i] := false;
    st.answered[i] := false;
    st.arrived[i] := false;
    st.written[i] := false;
  end;
  for s: slot_t do
    st.overflow_named[s] := false;
  end;
  st.e4.valid := false;
  st.e5.valid := false;
  st.drain.phase := IDLE;
  st.port := FREE;
  for w: way_t do
    st.way_valid[w] := initial_line(p, w) != LINES;
    if st.way_valid[w] then
      st.way_tag[w] := initial_line(p, w);
      for b: byte_t do
        st.way_data[w][b] := 0;
      end;
    end;
  end;
  st.lru := 0;
  st.miss.valid := false;
  st.report1.arrived := PROGRAM_OPS;
  st.report1.named := BLOCKS;
  st.report2 := st.report1;
  for b: block_t do
    st.block[b] := WAITING_DISPATCH;
    st.age[b] := 0;
    st.wrong[b] := false;
  end;
  for l: line_t do
    for b: byte_t do
      st.l2[l][b] := 0;
    end;
  end;
  st.l2_last := PROGRAM_OPS;
  st.view1.head := 0;
  st.view1 := spine_view();
  st.view2 := st.view1;
  st.search := tracker();
  st.tracker := st.search;
  st.broadcast1 := st.tracker;
  st.broadcast2 := st.tracker;
end; end;

ruleset offer: op_index_t; commit: boolean; fill: boolean; dispatch: boolean do
  rule "cycle"
    !finished()
    & (offer = PROGRAM_OPS | offer_possible(offer))
    & (!commit | commit_possible())
    & (!fill | (st.miss.valid & st.miss.age = FILL_LATENCY & st.port != FILL))
    & (!dispatch | dispatch_possible())
  ==>
  var n: world_t;
      h: block_index_t;
      b: block_index_t;
      e: entry_index_t;
      r: row_t;
      p: stage_t;
      i: op_t;
      y: slot_t;
      hit: boolean;
      w: way_t;
  begin
    n := st;

    -- reports reaching the spine
    if st.report2.arrived != PROGRAM_OPS then
      if st.block[op_block(program, st.report2.arrived)] = RUNNING then
        assert !st.arrived[st.report2.arrived] "store arrived twice";
        n.arrived[st.report2.arrived] := true;
      end;
    end;
    if st.report2.named != BLOCKS then
      if st.block[st.report2.named] != FLUSHED then
        flush_from(n, st.report2.named);
      end;
    end;

    -- commit and dispatch
    h := head_block();
    if commit then
      assert !st.wrong[h] "a load of a committed block differs from sequential execution";
      n.block[h] := COMMITTING;
    end;
    if h != BLOCKS then
      if st.block[h] = COMMITTING & forall j: op_t do
           !exists_op(program, j) | op_block(program, j) != h | !op_store(program, j) | st.written[j] end then
        n.block[h] := COMMITTED;
      end;
    end;
    if dispatch then
      b := next_block();
      if n.block[b] = WAITING_DISPATCH then
        n.block[b] := RUNNING;
        n.age[b] := 0;
      end;
    end;
    for x: block_t do
      if st.block[x] = RUNNING & st.age[x] < ARRIVAL_DELAY then
        n.age[x] := st.age[x] + 1;
      end;
    end;

    -- registers between spine and slice
    n.search := tracker();
    if search_cycles = 1 then
      n.tracker := tracker();
    else
      n.tracker := st.search;
    end;
    n.broadcast1 := st.tracker;
    n.broadcast2 := st.broadcast1;
    n.view1 := spine_view();
    n.view2 := st.view1;
    n.report2 := st.report1;
    n.report1.arrived := PROGRAM_OPS;
    n.report1.named := BLOCKS;
    n.store_write := ENTRIES;
    if st.miss.valid & st.miss.age < FILL_LATENCY then
      n.miss.age := st.miss.age + 1;
    end;

    -- flush seen by the slice
    for f: entry_t do
      if dropped(f) then
        free(n, f);
      end;
    end;

    -- loads of a committing block retire
    for f: entry_t do
      if live(f) & !op_store(program, st.queue[f].op) & st.view2.committing[op_slot(st.queue[f].op)] then
        assert st.queue[f].state = DONE "load of a committing block not done";
        free(n, f);
      end;
    end;

    -- fill beat
    if st.port = FILL then
      n.way_valid[st.miss.way] := true;
      n.way_tag[st.miss.way] := st.miss.line;
      n.way_data[st.miss.way] := st.miss.data;
      n.lru := 1 - st.miss.way;
      undefine n.miss;
      n.miss.valid := false;
      for f: entry_t do
        if live(f) & st.queue[f].state = FILLING then
          n.queue[f].state := READY;
        end;
      end;
    end;

    -- drain write and send
    if st.port = DRAIN & st.drain.phase = WRITE then
      i := st.drain.op;
      if st.drain.hit & st.way_valid[st.drain.way] then
        assert st.way_tag[st.drain.way] = op_line(program, i) "drain writes a way that holds another line";
        n.way_data[st.drain.way] := st.drain.merged;
      end;
      assert i = next_store(st.l2_last) "L2 write out of token order";
      n.l2_last := i;
      for x: byte_t do
        if has_byte(op_mask(program, i), x) then
          n.l2[op_line(program, i)][x] := i + 1;
        end;
      end;
      n.written[i] := true;
      free(n, st.drain.entry);
      undefine n.drain;
      n.drain.phase := IDLE;
    end;

    -- drain lookup
    -- a miss sent in the cycle the drain started is seen here, and the drain waits for its fill
    if st.port = DRAIN & st.drain.phase = LOOKUP & st.miss.valid & st.miss.line = entry_line(st.drain.entry) then
      n.drain.phase := IDLE;
    elsif st.port = DRAIN & st.drain.phase = LOOKUP then
      e := st.drain.entry;
      i := st.queue[e].op;
      assert st.store_write != e "store data read collides with a write";
      assert !(st.e5.valid & st.e5.source != ENTRIES) "two store data reads in one cycle";
      n.drain.op := i;
      n.drain.hit := hits(op_line(program, i));
      if n.drain.hit then
        w := lookup(op_line(program, i));
        n.drain.way := w;
        n.drain.merged := st.way_data[w];
        for x: byte_t do
          if has_byte(op_mask(program, i), x) then
            n.drain.merged[x] := st.store_data[e];
          end;
        end;
      end;
      n.drain.phase := WRITE;
    end;

    -- drain start, oldest committed store first
    if st.drain.phase = IDLE then
      e := drain_candidate();
      if e != ENTRIES then
        if !(st.miss.valid & st.miss.line = entry_line(e)) & !(st.e4.valid & st.e4.source != ENTRIES) then
          n.drain.phase := LOOKUP;
          n.drain.entry := e;
        end;
      end;
    end;

    -- merge stage
    if st.e5.valid & live(st.e5.entry) & st.queue[st.e5.entry].op = st.e5.op then
      e := st.e5.entry;
      i := st.e5.op;
      if st.e5.source != ENTRIES then
        assert st.store_write != st.e5.source "store data read collides with a write";
        for x: byte_t do
          if has_byte(st.e5.take, x) then
            n.queue[e].data[x] := st.store_data[st.e5.source];
          end;
        end;
      end;
      n.queue[e].got := either(st.queue[e].got, st.e5.take);
      if st.e5.rest != 0 & st.e5.hit then
        for x: byte_t do
          if has_byte(st.e5.rest, x) then
            n.queue[e].data[x] := st.e5.bank[x];
          end;
        end;
        n.queue[e].got := either(n.queue[e].got, st.e5.rest);
      end;
      if n.queue[e].got = op_mask(program, i) then
        n.queue[e].state := DONE;
        assert !st.answered[i] "load answered twice";
        n.answered[i] := true;
        for x: byte_t do
          if has_byte(op_mask(program, i), x) & n.queue[e].data[x] != expected(i, x) then
            n.wrong[op_block(program, i)] := true;
          end;
        end;
      elsif st.e5.further then
        n.queue[e].state := READY;
      elsif n.miss.valid then
        n.queue[e].state := FILLING;
      else
        n.queue[e].state := READY;
      end;
    end;
    undefine n.e5;
    n.e5.valid := false;

    -- bank stage
    if st.e4.valid & live(st.e4.entry) & st.queue[st.e4.entry].op = st.e4.op then
      n.e5 := st.e4;
      if st.e4.rest != 0 then
        assert st.port = LOAD "load bank read without the port";
        i := st.e4.op;
        hit := hits(op_line(program, i));
        n.e5.hit := hit;
        if hit then
          w := lookup(op_line(program, i));
          n.e5.bank := st.way_data[w];
          n.lru := 1 - w;
        elsif !st.miss.valid & !n.miss.valid then
          w := victim();
          n.way_valid[w] := false;
          n.miss.valid := true;
          n.miss.line := op_line(program, i);
          n.miss.way := w;
          n.miss.age := 0;
          n.miss.data := n.l2[op_line(program, i)];
        end;
      end;
    end;
    undefine n.e4;
    n.e4.valid := false;

    -- next bank cycle goes to a fill beat, then the drain, then a load
    if fill then
      n.port := FILL;
    elsif n.drain.phase != IDLE then
      n.port := DRAIN;
    else
      n.port := FREE;
    end;

    -- arrival stage, replays ahead of new arrivals
    e := oldest_ready();
    if e != ENTRIES then
      p := pass(st.queue[e].op, st.queue[e].older, st.queue[e].got);
      if p.rest = 0 | n.port = FREE then
        start_pass(n, e, p);
      end;
    elsif st.requests > 0 then
      i := st.request[0];
      y := op_slot(i);
      if !st.view2.active[y] then
        assert st.block[op_block(program, i)] = FLUSHED "operation reached the slice before its slot";
        take_request(n);
      elsif st.overflow_named[y] then
        take_request(n);
      elsif free_entry() = ENTRIES then
        -- youngest block among the residents and the arrival
        for f: entry_t do
          if live(f) & op_slot(st.queue[f].op) != y & y = st.view2.head then
            y := op_slot(st.queue[f].op);
          end;
        end;
        if !st.overflow_named[y] then
          n.overflow_named[y] := true;
          if y = op_slot(i) then
            n.report1.named := op_block(program, i);
          else
            for f: entry_t do
              if live(f) & op_slot(st.queue[f].op) = y then
                n.report1.named := op_block(program, st.queue[f].op);
              end;
            end;
          end;
        end;
        if y = op_slot(i) then
          take_request(n);
        end;
      elsif allocatable() != ENTRIES then
        e := allocatable();
        r := arrival_row(i);
        allocate(n, i, e, r);
        take_request(n);
        if op_store(program, i) then
          store_arrival(n, i, e, r);
        elsif st.predictor[i] & !dependence_clear(i) then
          n.queue[e].state := WAITING;
          n.queue[e].dependent := true;
          n.queue[e].got := 0;
        else
          n.queue[e].dependent := st.predictor[i];
          n.queue[e].got := 0;
          p := pass(i, r, 0);
          if p.rest = 0 | n.port = FREE then
            start_pass(n, e, p);
          else
            n.queue[e].state := READY;
          end;
        end;
      end;
    end;

    -- dependent loads wake on the broadcast
    for f: entry_t do
      if live(f) & st.queue[f].state = WAITING & dependence_clear(st.queue[f].op) then
        n.queue[f].state := READY;
      end;
    end;

    -- request buffer
    if offer != PROGRAM_OPS then
      n.request[n.requests] := offer;
      n.requests := n.requests + 1;
      n.sent[offer] := true;
    end;

    -- the overflow mark ends with the flush
    for s: slot_t do
      if !st.view2.active[s] then
        n.overflow_named[s] := false;
      end;
    end;

    st := n;
  end;
end;

-- the finished state toggles a bit so that the deadlock check passes it
rule "finished"
  finished()
==>
begin
  rest := !rest;
end;

invariant "L2 holds the committed stores"
  finished() -> forall l: line_t do forall x: byte_t do st.l2[l][x] = final_value(l, x) end end;

liveness "every block commits or is flushed"
  finished();
