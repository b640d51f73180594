const
  SLOTS: 2;
  OPS: 3;
  DWORDS: 2;
  SLICES: 2;
  ENTRIES: 2;
  BLOCKS: 3;
  PROGRAMS: 2;
  REQUEST_DEPTH: 1;
  REPORT_DEPTH: 2;
  RESPONSE_DEPTH: 1;
  FILL_DEPTH: 1;
  DRAIN_DEPTH: 1;
  MISS_DEPTH: 1;
  CHANNEL_MAX: 3;

type
  slot_t: 0..SLOTS-1;
  lsid_t: 0..OPS-1;
  dword_t: 0..DWORDS-1;
  slice_t: 0..SLICES-1;
  entry_t: 0..ENTRIES-1;
  block_t: 0..BLOCKS-1;
  value_t: 0..BLOCKS*OPS;
  gen_t: 0..1;
  ghost_t: 0..3;
  program_t: 0..PROGRAMS-1;
  code_t: 0..4;

  kind_t: enum {OP, ARRIVED, VIOLATION, OVERFLOW, DRAIN, MISS, RESPONSE,
                STORES_ARRIVED, COMMITTED, FILL};

  message_t: record
    kind: kind_t;
    slot: slot_t;
    gen: gen_t;
    ghost: ghost_t;
    block: block_t;
    lsid: lsid_t;
    dword: dword_t;
    value: value_t;
    slice: slice_t;
  end;

  channel_t: record
    count: 0..CHANNEL_MAX;
    item: array [0..CHANNEL_MAX-1] of message_t;
  end;

  slot_state_t: enum {FREE, RUNNING, COMMITTING};

  entry_state_t: enum {STORED, WAITING, READY, FILLING, ISSUED};

  entry_rec_t: record
    valid: boolean;
    slot: slot_t;
    gen: gen_t;
    ghost: ghost_t;
    block: block_t;
    lsid: lsid_t;
    state: entry_state_t;
    issued: boolean;
  end;

  oldest_t: record
    valid: boolean;
    slot: slot_t;
    lsid: lsid_t;
  end;

  array_slot_t: record
    active: boolean;
    block: block_t;
    sent: array [lsid_t] of boolean;
    answered: array [lsid_t] of boolean;
    wrong: boolean;
    stores_arrived: boolean;
    committed: boolean;
    flush_wanted: boolean;
  end;

  line_t: record
    valid: boolean;
    value: value_t;
  end;

var
  program: program_t;
  rest: boolean;

  -- compute array
  array_next: 0..BLOCKS;
  array_slot: array [slot_t] of array_slot_t;
  array_flushes: 0..1;

  -- incarnation of each slot, for checking only
  ghost: array [slot_t] of ghost_t;

  -- commit sequencer and store tracker
  slot_state: array [slot_t] of slot_state_t;
  slot_gen: array [slot_t] of gen_t;
  slot_block: array [slot_t] of block_t;
  head: slot_t;
  tail: slot_t;
  arrived: array [slot_t] of array [lsid_t] of boolean;
  arrived_sent: array [slot_t] of boolean;
  cleaning: boolean;
  flush_pending: array [slice_t] of array [slot_t] of boolean;

  -- l2 arbiter and l2
  written: array [lsid_t] of boolean;
  drain_fifo: array [slice_t] of channel_t;
  miss_queue: channel_t;
  l2_memory: array [dword_t] of value_t;
  l2_last: value_t;

  -- channels between spine and slices
  requests: array [slice_t] of channel_t;
  reports: array [slice_t] of channel_t;
  responses: array [slice_t] of channel_t;
  fills: array [slice_t] of channel_t;

  -- slices
  trained: array [block_t] of array [lsid_t] of boolean;
  queue: array [slice_t] of array [entry_t] of entry_rec_t;
  overflow_drop: array [slice_t] of array [slot_t] of boolean;
  bank: array [dword_t] of line_t;
  miss_out: array [dword_t] of boolean;

-- program tables
-- each block is five-ary, one digit per lsid: 0 none, 1 load d0, 2 load d1, 3 store d0, 4 store d1

function block_code(p: program_t; b: block_t): 0..124;
begin
  if p = 0 then
    if b = 0 then return 108; elsif b = 1 then return 111; else return 13; end;
  else
    if b = 0 then return 8; elsif b = 1 then return 21; else return 17; end;
  end;
end;

function op_code(p: program_t; b: block_t; l: lsid_t): code_t;
var c: 0..124;
begin
  c := block_code(p, b);
  if l = 1 then
    c := c / 5;
  elsif l = 2 then
    c := c / 25;
  end;
  return c % 5;
end;

function is_store(p: program_t; b: block_t; l: lsid_t): boolean;
begin
  return op_code(p, b, l) >= 3;
end;

function is_load(p: program_t; b: block_t; l: lsid_t): boolean;
begin
  return op_code(p, b, l) = 1 | op_code(p, b, l) = 2;
end;

function dword_of(p: program_t; b: block_t; l: lsid_t): dword_t;
begin
  return (op_code(p, b, l) + 1) % 2;
end;

-- program 0 spreads the doublewords over both slices, program 1 puts both in slice 0
function slice_of(p: program_t; d: dword_t): slice_t;
begin
  if p = 0 then return d; else return 0; end;
end;

function store_value(b: block_t; l: lsid_t): value_t;
begin
  return b * OPS + l + 1;
end;

-- flushes the array may issue on its own
function flush_budget(p: program_t): 0..1;
begin
  if p = 0 then return 0; else return 1; end;
end;

-- sequential execution in token order
function expected(p: program_t; b: block_t; l: lsid_t): value_t;
var v: value_t;
begin
  v := 0;
  for bb: block_t do
    for ll: lsid_t do
      if (bb < b | (bb = b & ll < l)) & is_store(p, bb, ll) & dword_of(p, bb, ll) = dword_of(p, b, l) then
        v := store_value(bb, ll);
      end;
    end;
  end;
  return v;
end;

function next_store(p: program_t; last: value_t): value_t;
var v: value_t;
begin
  v := 0;
  for bb: block_t do
    for ll: lsid_t do
      if v = 0 & is_store(p, bb, ll) & store_value(bb, ll) > last then
        v := store_value(bb, ll);
      end;
    end;
  end;
  return v;
end;

-- channels

procedure push(var c: channel_t; m: message_t);
begin
  assert c.count < CHANNEL_MAX "channel overrun";
  c.item[c.count] := m;
  c.count := c.count + 1;
end;

procedure pop(var c: channel_t);
begin
  for i: 0..CHANNEL_MAX-2 do
    if i + 1 < c.count then
      c.item[i] := c.item[i + 1];
    end;
  end;
  c.count := c.count - 1;
  undefine c.item[c.count];
end;

-- every holder drops the items of a slot while the slot is inactive
procedure purge(var c: channel_t; s: slot_t);
var n: 0..CHANNEL_MAX;
    kept: channel_t;
begin
  undefine kept;
  kept.count := 0;
  n := c.count;
  for i: 0..CHANNEL_MAX-1 do
    if i < n then
      if c.item[i].kind = MISS | c.item[i].kind = FILL | c.item[i].kind = COMMITTED | c.item[i].slot != s then
        push(kept, c.item[i]);
      end;
    end;
  end;
  c := kept;
end;

function message(k: kind_t; s: slot_t; g: gen_t; h: ghost_t): message_t;
var m: message_t;
begin
  undefine m;
  m.kind := k;
  m.slot := s;
  m.gen := g;
  m.ghost := h;
  return m;
end;

-- age and slot state as a slice sees them

function older(s1: slot_t; l1: lsid_t; s2: slot_t; l2: lsid_t): boolean;
begin
  if s1 = s2 then
    return l1 < l2;
  end;
  return s1 = head;
end;

-- a slice sees a flush late and a dispatch at once, because an operation takes longer to reach it than the slot state
function current(k: slice_t; s: slot_t; g: gen_t): boolean;
begin
  return (slot_state[s] != FREE | flush_pending[k][s]) & slot_gen[s] = g;
end;

function spine_current(s: slot_t; g: gen_t): boolean;
begin
  return slot_state[s] != FREE & slot_gen[s] = g;
end;

function entry_dword(k: slice_t; e: entry_t): dword_t;
begin
  return dword_of(program, queue[k][e].block, queue[k][e].lsid);
end;

function entry_is_store(k: slice_t; e: entry_t): boolean;
begin
  return is_store(program, queue[k][e].block, queue[k][e].lsid);
end;

-- store tracker broadcast

function tracker(): oldest_t;
var v: oldest_t;
    s: slot_t;
begin
  undefine v;
  v.valid := false;
  for i: 0..SLOTS-1 do
    s := (head + i) % SLOTS;
    if slot_state[s] != FREE then
      for l: lsid_t do
        if !v.valid & is_store(program, slot_block[s], l) & !arrived[s][l] then
          v.valid := true;
          v.slot := s;
          v.lsid := l;
        end;
      end;
    end;
  end;
  return v;
end;

-- the broadcast is taken without lag here
function dependence_clear(k: slice_t; e: entry_t): boolean;
var v: oldest_t;
begin
  v := tracker();
  return !v.valid | older(queue[k][e].slot, queue[k][e].lsid, v.slot, v.lsid);
end;

-- load issue

function forward_entry(k: slice_t; e: entry_t): 0..ENTRIES;
var f: 0..ENTRIES;
begin
  f := ENTRIES;
  for x: entry_t do
    if queue[k][x].valid & queue[k][x].state = STORED & entry_dword(k, x) = entry_dword(k, e)
       & older(queue[k][x].slot, queue[k][x].lsid, queue[k][e].slot, queue[k][e].lsid) then
      if f = ENTRIES then
        f := x;
      elsif older(queue[k][f].slot, queue[k][f].lsid, queue[k][x].slot, queue[k][x].lsid) then
        f := x;
      end;
    end;
  end;
  return f;
end;

function issue_possible(k: slice_t; e: entry_t): boolean;
var d: dword_t;
begin
  d := entry_dword(k, e);
  if forward_entry(k, e) != ENTRIES | bank[d].valid then
    return responses[k].count < RESPONSE_DEPTH;
  end;
  if miss_out[d] then
    return queue[k][e].state != FILLING;
  end;
  return reports[k].count < REPORT_DEPTH;
end;

procedure respond(k: slice_t; e: entry_t; v: value_t);
var m: message_t;
begin
  m := message(RESPONSE, queue[k][e].slot, queue[k][e].gen, queue[k][e].ghost);
  m.block := queue[k][e].block;
  m.lsid := queue[k][e].lsid;
  m.value := v;
  push(responses[k], m);
  queue[k][e].state := ISSUED;
end;

procedure issue(k: slice_t; e: entry_t);
var d: dword_t;
    f: 0..ENTRIES;
    m: message_t;
begin
  if issue_possible(k, e) then
    queue[k][e].issued := true;
    d := entry_dword(k, e);
    f := forward_entry(k, e);
    if f != ENTRIES then
      respond(k, e, store_value(queue[k][f].block, queue[k][f].lsid));
    elsif bank[d].valid then
      respond(k, e, bank[d].value);
    elsif miss_out[d] then
      queue[k][e].state := FILLING;
    else
      undefine m;
      m.kind := MISS;
      m.dword := d;
      m.slice := k;
      push(reports[k], m);
      miss_out[d] := true;
      queue[k][e].state := FILLING;
    end;
  end;
end;

-- arrival

function free_entry(k: slice_t): 0..ENTRIES;
var f: 0..ENTRIES;
begin
  f := ENTRIES;
  for x: entry_t do
    if f = ENTRIES & !queue[k][x].valid then
      f := x;
    end;
  end;
  return f;
end;

function youngest_block(k: slice_t; s: slot_t): slot_t;
var y: slot_t;
begin
  y := s;
  for x: entry_t do
    if queue[k][x].valid & queue[k][x].slot != y & y = head then
      y := queue[k][x].slot;
    end;
  end;
  return y;
end;

function resident_gen(k: slice_t; y: slot_t): gen_t;
var g: gen_t;
begin
  g := slot_gen[y];
  for x: entry_t do
    if queue[k][x].valid & queue[k][x].slot = y then
      g := queue[k][x].gen;
    end;
  end;
  return g;
end;

function resident_ghost(k: slice_t; y: slot_t): ghost_t;
var h: ghost_t;
begin
  h := ghost[y];
  for x: entry_t do
    if queue[k][x].valid & queue[k][x].slot = y then
      h := queue[k][x].ghost;
    end;
  end;
  return h;
end;

function arrival_moves(k: slice_t): boolean;
var m: message_t;
    y: slot_t;
begin
  if requests[k].count = 0 then
    return false;
  end;
  m := requests[k].item[0];
  if !current(k, m.slot, m.gen) | overflow_drop[k][m.slot] then
    return true;
  end;
  if reports[k].count + 2 > REPORT_DEPTH then
    return false;
  end;
  if free_entry(k) != ENTRIES then
    return true;
  end;
  y := youngest_block(k, m.slot);
  return y = m.slot | !overflow_drop[k][y];
end;

procedure arrive(k: slice_t);
var m: message_t;
    r: message_t;
    e: 0..ENTRIES;
    f: 0..ENTRIES;
    y: slot_t;
begin
  m := requests[k].item[0];

  if !current(k, m.slot, m.gen) then
    pop(requests[k]);
    return;
  end;
  assert m.ghost = ghost[m.slot] "operation of an old block accepted by a slice";

  if overflow_drop[k][m.slot] then
    pop(requests[k]);
    return;
  end;

  -- full queue
  e := free_entry(k);
  if e = ENTRIES then
    y := youngest_block(k, m.slot);
    assert y != head | slot_state[head] = FREE "overflow names the head block";
    if !overflow_drop[k][y] then
      if y = m.slot then
        r := message(OVERFLOW, y, m.gen, m.ghost);
      else
        r := message(OVERFLOW, y, resident_gen(k, y), resident_ghost(k, y));
      end;
      push(reports[k], r);
      overflow_drop[k][y] := true;
    end;
    if y = m.slot then
      pop(requests[k]);
    end;
    return;
  end;

  -- entry write
  queue[k][e].valid := true;
  queue[k][e].slot := m.slot;
  queue[k][e].gen := m.gen;
  queue[k][e].ghost := m.ghost;
  queue[k][e].block := m.block;
  queue[k][e].lsid := m.lsid;
  queue[k][e].issued := false;
  pop(requests[k]);

  if is_store(program, m.block, m.lsid) then
    queue[k][e].state := STORED;

    -- oldest issued younger overlapping load
    f := ENTRIES;
    for x: entry_t do
      if queue[k][x].valid & queue[k][x].issued & entry_dword(k, x) = entry_dword(k, e)
         & older(m.slot, m.lsid, queue[k][x].slot, queue[k][x].lsid) then
        if f = ENTRIES then
          f := x;
        elsif older(queue[k][x].slot, queue[k][x].lsid, queue[k][f].slot, queue[k][f].lsid) then
          f := x;
        end;
      end;
    end;
    if f != ENTRIES then
      r := message(VIOLATION, queue[k][f].slot, queue[k][f].gen, queue[k][f].ghost);
      r.block := queue[k][f].block;
      r.lsid := queue[k][f].lsid;
      push(reports[k], r);
      trained[r.block][r.lsid] := true;
    end;

    r := message(ARRIVED, m.slot, m.gen, m.ghost);
    r.lsid := m.lsid;
    push(reports[k], r);
  else
    if trained[m.block][m.lsid] & !dependence_clear(k, e) then
      queue[k][e].state := WAITING;
    else
      queue[k][e].state := READY;
      issue(k, e);
    end;
  end;
end;

procedure release_slot(s: slot_t);
begin
  undefine array_slot[s];
  array_slot[s].active := false;
end;

-- block events reach the array in the order the spine sends them
procedure deliver(m: message_t);
begin
  if m.kind = COMMITTED then
    assert array_slot[m.slot].active & array_slot[m.slot].committed "committed event for a block not committed";
    release_slot(m.slot);
  elsif spine_current(m.slot, m.gen) then
    assert m.ghost = ghost[m.slot] "event of an old block reached the port";
    if m.kind = STORES_ARRIVED then
      assert !array_slot[m.slot].stores_arrived "stores arrived twice";
      array_slot[m.slot].stores_arrived := true;
    else
      assert !array_slot[m.slot].committed "violation or overflow names a committed block";
      array_slot[m.slot].flush_wanted := true;
    end;
  end;
end;

-- spine side of the reports

function report_room(k: slice_t): boolean;
var m: message_t;
begin
  m := reports[k].item[0];
  switch m.kind
  case DRAIN:
    return drain_fifo[k].count < DRAIN_DEPTH;
  case MISS:
    return miss_queue.count < MISS_DEPTH;
  else
    return true;
  end;
end;

procedure take_report(k: slice_t);
var m: message_t;
begin
  m := reports[k].item[0];
  pop(reports[k]);

  if m.kind = MISS then
    push(miss_queue, m);
    return;
  end;

  if !spine_current(m.slot, m.gen) then
    return;
  end;
  assert m.ghost = ghost[m.slot] "report of an old block accepted by the spine";

  switch m.kind
  case ARRIVED:
    assert slot_state[m.slot] = RUNNING "store arrival for a committed block";
    assert is_store(program, slot_block[m.slot], m.lsid) "arrival of a load";
    assert !arrived[m.slot][m.lsid] "store arrived twice";
    arrived[m.slot][m.lsid] := true;
  case VIOLATION, OVERFLOW:
    assert slot_state[m.slot] = RUNNING "violation or overflow names a committed block";
    deliver(m);
  case DRAIN:
    assert slot_state[m.slot] = COMMITTING & m.slot = head "drain of a block not committing";
    push(drain_fifo[k], m);
  else
    error "unexpected report";
  end;
end;

function store_waits(d: dword_t): boolean;
begin
  return exists k: slice_t do
    exists i: 0..CHANNEL_MAX-1 do
      i < drain_fifo[k].count & drain_fifo[k].item[i].dword = d
    end
  end;
end;

function next_lsid(s: slot_t): 0..OPS;
var n: 0..OPS;
begin
  n := OPS;
  for l: lsid_t do
    if n = OPS & is_store(program, slot_block[s], l) & !written[l] then
      n := l;
    end;
  end;
  return n;
end;

function finished(): boolean;
begin
  return array_next = BLOCKS & forall s: slot_t do !array_slot[s].active end;
end;

ruleset p: program_t do startstate "program"
begin
  program := p;
  rest := false;
  array_next := 0;
  for s: slot_t do
    release_slot(s);
    ghost[s] := 0;
    slot_state[s] := FREE;
    slot_gen[s] := 0;
    undefine slot_block[s];
    arrived_sent[s] := false;
    for l: lsid_t do
      arrived[s][l] := false;
    end;
  end;
  for b: block_t do
    for l: lsid_t do
      trained[b][l] := false;
    end;
  end;
  array_flushes := 0;
  head := 0;
  tail := 0;
  cleaning := false;
  undefine miss_queue;
  miss_queue.count := 0;
  for l: lsid_t do
    written[l] := false;
  end;
  for d: dword_t do
    l2_memory[d] := 0;
    bank[d].valid := false;
    undefine bank[d].value;
    miss_out[d] := false;
  end;
  l2_last := 0;
  for k: slice_t do
    for s: slot_t do
      flush_pending[k][s] := false;
      overflow_drop[k][s] := false;
    end;
    undefine drain_fifo[k];
    drain_fifo[k].count := 0;
    undefine requests[k];
    requests[k].count := 0;
    undefine reports[k];
    reports[k].count := 0;
    undefine responses[k];
    responses[k].count := 0;
    undefine fills[k];
    fills[k].count := 0;
    for e: entry_t do
      undefine queue[k][e];
      queue[k][e].valid := false;
    end;
  end;
end; end;

-- the incarnation count restarts from the generation bit when nothing of the slot is left
function holds(c: channel_t; s: slot_t): boolean;
begin
  return exists i: 0..CHANNEL_MAX-1 do
    i < c.count & c.item[i].kind != MISS & c.item[i].kind != FILL & c.item[i].slot = s
  end;
end;

function stale(s: slot_t): boolean;
begin
  return exists k: slice_t do
    holds(requests[k], s) | holds(reports[k], s) | holds(responses[k], s) | holds(drain_fifo[k], s)
    | exists e: entry_t do queue[k][e].valid & queue[k][e].slot = s end
  end;
end;

-- compute array

rule "dispatch"
  !cleaning & array_next < BLOCKS & !array_slot[tail].active
==>
begin
  assert slot_state[tail] = FREE "dispatch to a slot in flight";
  slot_gen[tail] := 1 - slot_gen[tail];
  if stale(tail) then
    ghost[tail] := (ghost[tail] + 1) % 4;
  else
    ghost[tail] := slot_gen[tail];
  end;
  slot_state[tail] := RUNNING;
  slot_block[tail] := array_next;
  arrived_sent[tail] := false;
  for l: lsid_t do
    arrived[tail][l] := false;
  end;

  undefine array_slot[tail];
  array_slot[tail].active := true;
  array_slot[tail].block := array_next;
  for l: lsid_t do
    array_slot[tail].sent[l] := op_code(program, array_next, l) = 0;
    array_slot[tail].answered[l] := !is_load(program, array_next, l);
  end;
  array_slot[tail].wrong := false;
  array_slot[tail].stores_arrived := false;
  array_slot[tail].committed := false;
  array_slot[tail].flush_wanted := false;

  array_next := array_next + 1;
  tail := (tail + 1) % SLOTS;
end;

function doomed(s: slot_t): boolean;
begin
  return array_slot[s].flush_wanted | (s != head & array_slot[head].active & array_slot[head].flush_wanted);
end;

-- the ingress tags an operation with the generation of its slot
ruleset s: slot_t; l: lsid_t do
  rule "send operation"
    array_slot[s].active & !array_slot[s].sent[l] & !doomed(s)
    & requests[slice_of(program, dword_of(program, array_slot[s].block, l))].count < REQUEST_DEPTH
  ==>
  var k: slice_t;
      m: message_t;
  begin
    k := slice_of(program, dword_of(program, array_slot[s].block, l));
    m := message(OP, s, slot_gen[s], ghost[s]);
    m.block := array_slot[s].block;
    m.lsid := l;
    push(requests[k], m);
    array_slot[s].sent[l] := true;
  end;
end;

function commit_ready(s: slot_t): boolean;
begin
  return !cleaning & array_slot[s].active & s = head & slot_state[s] = RUNNING
    & array_slot[s].stores_arrived & !array_slot[s].committed & !array_slot[s].flush_wanted
    & forall l: lsid_t do array_slot[s].answered[l] end;
end;

ruleset s: slot_t do
  rule "commit"
    commit_ready(s)
  ==>
  begin
    assert !array_slot[s].wrong "a load of a committed block differs from sequential execution";
    assert arrived_sent[s] "commit before stores arrived";
    array_slot[s].committed := true;
    slot_state[s] := COMMITTING;

    -- loads retire at commit
    for k: slice_t do
      for e: entry_t do
        if queue[k][e].valid & queue[k][e].slot = s & !entry_is_store(k, e) then
          assert queue[k][e].state = ISSUED "load of a committed block not issued";
          undefine queue[k][e];
          queue[k][e].valid := false;
        end;
      end;
    end;
  end;

  rule "flush"
    !cleaning & array_slot[s].active & !array_slot[s].committed
    & (array_slot[s].flush_wanted | array_flushes < flush_budget(program))
  ==>
  begin
    if !array_slot[s].flush_wanted then
      array_flushes := array_flushes + 1;
    end;
    array_next := array_slot[s].block;
    for x: slot_t do
      if x = s | (s = head & slot_state[x] != FREE) then
        assert slot_state[x] = RUNNING "flush of a committed block";
        release_slot(x);
        slot_state[x] := FREE;
        undefine slot_block[x];
        arrived_sent[x] := false;
        for l: lsid_t do
          arrived[x][l] := false;
        end;
        for k: slice_t do
          flush_pending[k][x] := true;
        end;
      end;
    end;
    tail := s;
    cleaning := true;
  end;
end;

-- slices

ruleset k: slice_t do
  rule "arrival"
    arrival_moves(k)
  ==>
  begin
    arrive(k);
  end;
end;

ruleset k: slice_t; e: entry_t do
  rule "dependence clear"
    queue[k][e].valid & queue[k][e].state = WAITING & dependence_clear(k, e)
  ==>
  begin
    queue[k][e].state := READY;
    issue(k, e);
  end;

  rule "issue"
    queue[k][e].valid & queue[k][e].state = READY & issue_possible(k, e)
  ==>
  begin
    issue(k, e);
  end;
end;

ruleset k: slice_t do
  rule "fill"
    fills[k].count > 0
  ==>
  var d: dword_t;
  begin
    d := fills[k].item[0].dword;
    assert miss_out[d] & slice_of(program, d) = k "fill without a miss";
    bank[d].valid := true;
    bank[d].value := fills[k].item[0].value;
    miss_out[d] := false;
    pop(fills[k]);
    for e: entry_t do
      if queue[k][e].valid & queue[k][e].state = FILLING & entry_dword(k, e) = d then
        queue[k][e].state := READY;
        issue(k, e);
      end;
    end;
  end;

  rule "drain"
    slot_state[head] = COMMITTING & reports[k].count < REPORT_DEPTH
    & exists e: entry_t do
        queue[k][e].valid & queue[k][e].slot = head & !miss_out[entry_dword(k, e)]
        & forall x: entry_t do
            !(queue[k][x].valid & queue[k][x].slot = head & queue[k][x].lsid < queue[k][e].lsid)
          end
      end
  ==>
  var e: 0..ENTRIES;
      d: dword_t;
      v: value_t;
      m: message_t;
  begin
    e := ENTRIES;
    for x: entry_t do
      if queue[k][x].valid & queue[k][x].slot = head then
        if e = ENTRIES then
          e := x;
        elsif queue[k][x].lsid < queue[k][e].lsid then
          e := x;
        end;
      end;
    end;
    assert entry_is_store(k, e) & queue[k][e].ghost = ghost[head] "drain of a stale entry";
    d := entry_dword(k, e);
    v := store_value(queue[k][e].block, queue[k][e].lsid);
    if bank[d].valid then
      bank[d].value := v;
    end;
    m := message(DRAIN, head, queue[k][e].gen, queue[k][e].ghost);
    m.block := queue[k][e].block;
    m.lsid := queue[k][e].lsid;
    m.dword := d;
    m.value := v;
    push(reports[k], m);
    undefine queue[k][e];
    queue[k][e].valid := false;
  end;
end;

ruleset k: slice_t; s: slot_t do
  rule "flush seen"
    flush_pending[k][s]
  ==>
  begin
    for e: entry_t do
      if queue[k][e].valid & queue[k][e].slot = s then
        undefine queue[k][e];
        queue[k][e].valid := false;
      end;
    end;
    purge(requests[k], s);
    purge(reports[k], s);
    purge(responses[k], s);
    overflow_drop[k][s] := false;
    flush_pending[k][s] := false;
    cleaning := exists x: slice_t do exists y: slot_t do flush_pending[x][y] end end;
  end;
end;

-- spine

ruleset k: slice_t do
  rule "report"
    reports[k].count > 0 & report_room(k)
  ==>
  begin
    take_report(k);
  end;

  rule "response"
    responses[k].count > 0
  ==>
  var m: message_t;
  begin
    m := responses[k].item[0];
    pop(responses[k]);
    if slot_state[m.slot] = RUNNING & slot_gen[m.slot] = m.gen then
      assert m.ghost = ghost[m.slot] & array_slot[m.slot].block = m.block "response of an old block reached the port";
      assert !array_slot[m.slot].answered[m.lsid] "load answered twice";
      array_slot[m.slot].answered[m.lsid] := true;
      if m.value != expected(program, m.block, m.lsid) then
        array_slot[m.slot].wrong := true;
      end;
    end;
  end;
end;

ruleset s: slot_t do
  rule "stores arrived"
    slot_state[s] = RUNNING & !arrived_sent[s]
    & forall l: lsid_t do !is_store(program, slot_block[s], l) | arrived[s][l] end
  ==>
  begin
    deliver(message(STORES_ARRIVED, s, slot_gen[s], ghost[s]));
    arrived_sent[s] := true;
  end;
end;

rule "committed"
  slot_state[head] = COMMITTING & next_lsid(head) = OPS
==>
begin
  deliver(message(COMMITTED, head, slot_gen[head], ghost[head]));
  slot_state[head] := FREE;
  undefine slot_block[head];
  arrived_sent[head] := false;
  for l: lsid_t do
    arrived[head][l] := false;
    written[l] := false;
  end;
  head := (head + 1) % SLOTS;
end;

-- l2 arbiter
-- l2 serves each request as it is accepted, which keeps its channel in order

ruleset k: slice_t do
  rule "arbiter store"
    slot_state[head] = COMMITTING & drain_fifo[k].count > 0
    & drain_fifo[k].item[0].lsid = next_lsid(head)
  ==>
  var m: message_t;
  begin
    m := drain_fifo[k].item[0];
    pop(drain_fifo[k]);
    written[m.lsid] := true;
    assert m.value = next_store(program, l2_last) "L2 write out of token order";
    l2_last := m.value;
    l2_memory[m.dword] := m.value;
  end;
end;

rule "arbiter miss"
  miss_queue.count > 0 & !store_waits(miss_queue.item[0].dword)
  & fills[miss_queue.item[0].slice].count < FILL_DEPTH
==>
var m: message_t;
begin
  m := miss_queue.item[0];
  pop(miss_queue);
  m.kind := FILL;
  m.value := l2_memory[m.dword];
  push(fills[m.slice], m);
end;

-- the finished state toggles a bit so that the deadlock check passes it
rule "finished"
  finished()
==>
begin
  rest := !rest;
end;

invariant "every store reached L2"
  finished() -> next_store(program, l2_last) = 0;

-- from every state the program can still finish
liveness "the head commits"
  finished() | slot_state[head] = COMMITTING;

liveness "a commit completes"
  slot_state[head] != COMMITTING;
