const
  CONTEXTS: 2;
  IDS: 2;
  DEPTH: 2;
  ENGINES: 2;
  TRANSACTIONS: 3;
  ANSWERS: 2;

  -- true brings back the engine that waits with its finished walk for the head's ticket
  HOLD_FINISHED_WALK: false;

  -- false lets sync complete on sweep end and marked walks alone
  SYNC_WAITS_FOR_DRAIN: true;

  -- true lets a read issue while a local answer of its ARID waits at the R port
  READ_PASSES_ANSWER: false;

type
  Context: 0..CONTEXTS-1;
  Stream: 0..CONTEXTS;
  Id: 0..IDS-1;
  Tid: 0..TRANSACTIONS-1;
  Count: 0..TRANSACTIONS;
  Engine: scalarset(ENGINES);
  Slot: 0..DEPTH-1;
  Fill: 0..DEPTH;
  Version: 0..1;
  Answer: 0..ANSWERS-1;
  Answers: 0..ANSWERS;

  Direction: enum { read, write };
  Place: enum { at_port, in_queue, in_answer, at_r_port, downstream, finished };
  ContextState: enum { normal, holding, stalled };
  WalkState: enum { no_walk, wanted, running };
  EngineState: enum { idle, walking, reporting };
  Command: enum { no_command, resume, terminate };
  Phase: enum { tables_open, sweeping, swept, draining, synced };

  Transaction: record
    place: Place;
    direction: Direction;
    id: Id;
    stream: Stream;
    order: Count;
    context_order: Count;
    write_order: Count;
    ticket: Count;
    version: Version;
    drain: boolean;
    data: boolean;
    slverr: boolean;
  end;

  ContextRecord: record
    state: ContextState;
    walk: WalkState;
    stall_mode: boolean;
    count: Fill;
    queue: array [Slot] of Tid;
    command: Command;
  end;

  EngineRecord: record
    state: EngineState;
    context: Context;
    version: Version;
    marked: boolean;
    fault: boolean;
  end;

  StartMessage: record
    valid: boolean;
    context: Context;
  end;

var
  txn: array [Tid] of Transaction;
  presented: Count;
  ar_slot: Tid;
  aw_slot: Tid;
  ar_busy: boolean;
  aw_busy: boolean;
  held_write: Tid;
  write_held: boolean;
  answer_slot: Tid;
  answer_busy: boolean;

  -- local read answers wait here until R is between bursts
  r_buffer: array [Answer] of Tid;
  r_buffered: Answers;

  ctx: array [Context] of ContextRecord;
  engine: array [Engine] of EngineRecord;
  start_box: array [Engine] of StartMessage;
  done_box: array [Engine] of boolean;

  tlb_valid: array [Context] of boolean;
  tlb_version: array [Context] of Version;
  table_version: array [Context] of Version;
  walk_cache_version: array [Context] of Version;

  ticket_next: array [Id] of Count;
  ticket_oldest: array [Id] of Count;

  -- reference counters for the order checks
  arrived: array [Direction] of array [Id] of Count;
  served: array [Direction] of array [Id] of Count;
  responded: array [Direction] of array [Id] of Count;
  context_arrived: array [Context] of Count;
  context_served: array [Context] of Count;
  writes_arrived: Count;
  writes_served: Count;
  data_next: Count;

  phase: Phase;
  sync_requested: boolean;
  invalidated_version: array [Context] of Version;
  floor: array [Context] of Version;

-- helpers

function head(c: Context): Tid;
begin
  return ctx[c].queue[0];
end;

procedure pop(c: Context);
begin
  for s: Slot do
    if s < ctx[c].count - 1 then
      ctx[c].queue[s] := ctx[c].queue[s + 1];
    end;
  end;
  undefine ctx[c].queue[ctx[c].count - 1];
  ctx[c].count := ctx[c].count - 1;
  if ctx[c].count = 0 then
    ctx[c].state := normal;
    ctx[c].walk := no_walk;
  end;
end;

procedure push(c: Context; t: Tid);
begin
  assert ctx[c].count < DEPTH "queue overflow";
  ctx[c].queue[ctx[c].count] := t;
  ctx[c].count := ctx[c].count + 1;
  txn[t].place := in_queue;
end;

procedure take_ticket(t: Tid);
begin
  if txn[t].direction = read then
    txn[t].ticket := ticket_next[txn[t].id];
    ticket_next[txn[t].id] := ticket_next[txn[t].id] + 1;
  end;
end;

-- order checks at issue or local answer
procedure serve(t: Tid);
var d: Direction; i: Id;
begin
  d := txn[t].direction;
  i := txn[t].id;
  assert txn[t].order = served[d][i] "same-ID order broken";
  served[d][i] := served[d][i] + 1;
  if txn[t].stream < CONTEXTS then
    assert txn[t].context_order = context_served[txn[t].stream] "context order broken";
    context_served[txn[t].stream] := context_served[txn[t].stream] + 1;
  end;
  if d = write then
    assert txn[t].write_order = writes_served "AW order broken";
    writes_served := writes_served + 1;
    if write_held & held_write = t then
      write_held := false;
      undefine held_write;
    end;
  end;
  if d = read & !isundefined(txn[t].ticket) then
    assert txn[t].ticket = ticket_oldest[i] "ticket overtaken";
    ticket_oldest[i] := ticket_oldest[i] + 1;
  end;
end;

procedure issue(t: Tid; v: Version);
begin
  serve(t);
  if txn[t].stream < CONTEXTS then
    assert v >= floor[txn[t].stream] "issued with a translation older than the last sync";
    txn[t].version := v;
  end;
  txn[t].place := downstream;
end;

-- order check on the upstream R and B channels
procedure retire(t: Tid);
begin
  assert txn[t].order = responded[txn[t].direction][txn[t].id] "upstream response order broken";
  responded[txn[t].direction][txn[t].id] := responded[txn[t].direction][txn[t].id] + 1;
  undefine txn[t];
  txn[t].place := finished;
end;

function outstanding(d: Direction; i: Id): boolean;
begin
  for u: Tid do
    if txn[u].place = downstream & txn[u].direction = d & txn[u].id = i then
      return true;
    end;
  end;
  return false;
end;

function answer_waiting(i: Id): boolean;
begin
  for k: Answer do
    if k < r_buffered & txn[r_buffer[k]].id = i then
      return true;
    end;
  end;
  return false;
end;

-- a local answer waits for its ticket and for older responses of its ID
function may_answer(t: Tid): boolean;
begin
  if txn[t].direction = read then
    return txn[t].ticket = ticket_oldest[txn[t].id]
         & !outstanding(read, txn[t].id)
         & r_buffered < ANSWERS;
  else
    return write_held & held_write = t & txn[t].data
         & responded[write][txn[t].id] = txn[t].order;
  end;
end;

-- a read answer retires its ticket here and enters R later
procedure answer(t: Tid);
begin
  serve(t);
  if txn[t].direction = read then
    r_buffer[r_buffered] := t;
    r_buffered := r_buffered + 1;
    txn[t].place := at_r_port;
  else
    retire(t);
  end;
end;

function read_may_issue(t: Tid): boolean;
begin
  return txn[t].ticket = ticket_oldest[txn[t].id]
       & (READ_PASSES_ANSWER | !answer_waiting(txn[t].id));
end;

function walking_engines(c: Context): 0..ENGINES;
var n: 0..ENGINES;
begin
  n := 0;
  for e: Engine do
    if (engine[e].state != idle & engine[e].context = c)
     | (start_box[e].valid & start_box[e].context = c) then
      n := n + 1;
    end;
  end;
  return n;
end;

function answered_locally(t: Tid): boolean;
begin
  return txn[t].place = in_answer | (txn[t].place = in_queue & txn[t].slverr);
end;

function drained(): boolean;
begin
  for t: Tid do
    if txn[t].place != finished & !(t >= presented) then
      return false;
    end;
  end;
  return true;
end;

function drain_busy(): boolean;
begin
  for t: Tid do
    if txn[t].place = downstream & txn[t].drain then
      return true;
    end;
  end;
  return false;
end;

function marked_walk(): boolean;
begin
  for e: Engine do
    if engine[e].state != idle & engine[e].marked then
      return true;
    end;
  end;
  return false;
end;

-- context 0 stalls on a fault, context 1 terminates

startstate "reset"
  undefine txn;
  for t: Tid do
    txn[t].place := finished;
  end;
  presented := 0;
  undefine ar_slot;
  undefine aw_slot;
  ar_busy := false;
  aw_busy := false;
  undefine held_write;
  write_held := false;
  undefine answer_slot;
  answer_busy := false;
  undefine r_buffer;
  r_buffered := 0;
  undefine ctx;
  for c: Context do
    ctx[c].state := normal;
    ctx[c].walk := no_walk;
    ctx[c].count := 0;
    ctx[c].command := no_command;
    tlb_valid[c] := false;
    table_version[c] := 0;
    walk_cache_version[c] := 0;
    floor[c] := 0;
  end;
  undefine tlb_version;
  undefine invalidated_version;
  ctx[0].stall_mode := true;
  ctx[1].stall_mode := false;
  undefine engine;
  for e: Engine do
    engine[e].state := idle;
    start_box[e].valid := false;
    undefine start_box[e].context;
    done_box[e] := false;
  end;
  for i: Id do
    ticket_next[i] := 0;
    ticket_oldest[i] := 0;
    for d: Direction do
      arrived[d][i] := 0;
      served[d][i] := 0;
      responded[d][i] := 0;
    end;
  end;
  for c: Context do
    context_arrived[c] := 0;
    context_served[c] := 0;
  end;
  writes_arrived := 0;
  writes_served := 0;
  data_next := 0;
  phase := tables_open;
  sync_requested := false;
end;

-- arrival: a master presents a transaction on AR or AW

ruleset d: Direction; s: Stream; i: Id do
rule "arrival"
  presented < TRANSACTIONS & (d = read ? !ar_busy : (!aw_busy & i = 0))
==>
var t: Tid;
begin
  t := presented;
  presented := presented + 1;
  txn[t].place := at_port;
  txn[t].direction := d;
  txn[t].id := i;
  txn[t].stream := s;
  txn[t].order := arrived[d][i];
  arrived[d][i] := arrived[d][i] + 1;
  txn[t].drain := false;
  txn[t].slverr := false;
  if d = write then
    txn[t].write_order := writes_arrived;
    writes_arrived := writes_arrived + 1;
    txn[t].data := false;
    aw_slot := t;
    aw_busy := true;
  else
    ar_slot := t;
    ar_busy := true;
  end;
end;
end;

-- lookup: an arrival hits, misses, or follows its context into the queue

ruleset d: Direction do
rule "lookup"
  (d = read ? ar_busy : (aw_busy & !write_held))
==>
var t: Tid; c: Context; hit: boolean; accepted: boolean;
begin
  if d = read then t := ar_slot; else t := aw_slot; end;
  accepted := false;

  if txn[t].stream = CONTEXTS then
    -- unmatched stream, answered from the answer queue
    if !answer_busy then
      take_ticket(t);
      answer_slot := t;
      answer_busy := true;
      txn[t].place := in_answer;
      if d = write then
        held_write := t;
        write_held := true;
      end;
      accepted := true;
    end;
  else
    c := txn[t].stream;
    hit := tlb_valid[c];
    if ctx[c].state = normal
     & hit
     & (d = write
        | (ticket_next[txn[t].id] = ticket_oldest[txn[t].id]
           & (READ_PASSES_ANSWER | !answer_waiting(txn[t].id)))) then
      txn[t].context_order := context_arrived[c];
      context_arrived[c] := context_arrived[c] + 1;
      issue(t, tlb_version[c]);
      accepted := true;
    elsif ctx[c].count < DEPTH then
      txn[t].context_order := context_arrived[c];
      context_arrived[c] := context_arrived[c] + 1;
      take_ticket(t);
      push(c, t);
      if d = write then
        held_write := t;
        write_held := true;
      end;
      if ctx[c].state = normal then
        ctx[c].state := holding;
        if !hit then
          ctx[c].walk := wanted;
        end;
      end;
      accepted := true;
    end;
  end;

  if accepted then
    if d = read then
      undefine ar_slot;
      ar_busy := false;
    else
      undefine aw_slot;
      aw_busy := false;
    end;
  end;
end;
end;

-- walk start: lookup sends the context to an idle engine

ruleset c: Context; e: Engine do
rule "walk start"
  ctx[c].walk = wanted & engine[e].state = idle & !start_box[e].valid & !done_box[e]
==>
begin
  start_box[e].valid := true;
  start_box[e].context := c;
  ctx[c].walk := running;
end;
end;

-- engine receives the start; the walk cache may still hold the old tables until its sweep ends

ruleset e: Engine; v: Version do
rule "engine takes start"
  start_box[e].valid & (v = table_version[start_box[e].context] | v = walk_cache_version[start_box[e].context])
==>
begin
  if engine[e].state != idle then
    error "walk start to a busy engine";
  end;
  engine[e].state := walking;
  engine[e].context := start_box[e].context;
  engine[e].version := v;
  engine[e].marked := phase = sweeping;
  engine[e].fault := false;
  start_box[e].valid := false;
  undefine start_box[e].context;
end;
end;

ruleset e: Engine; f: boolean do
rule "walk completion"
  engine[e].state = walking & !done_box[e]
==>
begin
  engine[e].state := reporting;
  engine[e].fault := f;
  done_box[e] := true;
end;
end;

-- lookup takes a completion: a clean walk fills the TLB and frees its engine at once

ruleset e: Engine do
rule "lookup takes completion"
  done_box[e]
  & (!HOLD_FINISHED_WALK
     | engine[e].marked | engine[e].fault
     | ctx[engine[e].context].count = 0
     | (txn[head(engine[e].context)].direction = read
        ? read_may_issue(head(engine[e].context))
        : true))
==>
var c: Context; t: Tid;
begin
  c := engine[e].context;
  if engine[e].state != reporting then
    error "completion from an engine that is not reporting";
  end;
  if ctx[c].walk != running | ctx[c].state != holding | ctx[c].count = 0 then
    error "completion for a context that is not waiting for a walk";
  end;
  t := head(c);
  ctx[c].walk := no_walk;

  if engine[e].marked then
    -- nothing filled, the head is looked up again
    cover true "marked walk filled nothing";
  elsif engine[e].fault then
    if ctx[c].stall_mode then
      ctx[c].state := stalled;
    else
      txn[t].slverr := true;
    end;
  else
    tlb_valid[c] := true;
    tlb_version[c] := engine[e].version;
    walk_cache_version[c] := engine[e].version;
    if HOLD_FINISHED_WALK then
      issue(t, engine[e].version);
      pop(c);
    end;
  end;

  undefine engine[e];
  engine[e].state := idle;
  done_box[e] := false;
end;
end;

-- replay of a holding context's head

ruleset c: Context do
rule "replay issues"
  ctx[c].state = holding & ctx[c].walk = no_walk & ctx[c].count > 0
  & !txn[head(c)].slverr & tlb_valid[c]
  & (txn[head(c)].direction = write | read_may_issue(head(c)))
==>
var t: Tid;
begin
  t := head(c);
  if txn[t].direction = write & !(write_held & held_write = t) then
    error "queued write is not the held write";
  end;
  issue(t, tlb_version[c]);
  pop(c);
end;

rule "replay misses"
  ctx[c].state = holding & ctx[c].walk = no_walk & ctx[c].count > 0
  & !txn[head(c)].slverr & !tlb_valid[c]
==>
begin
  ctx[c].walk := wanted;
end;

rule "replay answers"
  ctx[c].state = holding & ctx[c].walk = no_walk & ctx[c].count > 0
  & txn[head(c)].slverr & may_answer(head(c))
==>
var t: Tid;
begin
  t := head(c);
  pop(c);
  answer(t);
end;
end;

rule "answer queue answers"
  answer_busy & may_answer(answer_slot)
==>
var t: Tid;
begin
  t := answer_slot;
  undefine answer_slot;
  answer_busy := false;
  answer(t);
end;

-- R takes the oldest local answer between bursts, and the fabric may return any
-- number of downstream bursts before that
rule "answer enters R"
  r_buffered > 0
==>
var t: Tid;
begin
  t := r_buffer[0];
  for k: Answer do
    if k < r_buffered - 1 then r_buffer[k] := r_buffer[k + 1]; end;
  end;
  undefine r_buffer[r_buffered - 1];
  r_buffered := r_buffered - 1;
  retire(t);
end;

-- write data follows AW order: forwarded after issue, dropped for a local answer

ruleset t: Tid do
rule "write data"
  txn[t].place != finished & t < presented & txn[t].place != at_port
  & txn[t].direction = write & !txn[t].data & txn[t].write_order = data_next
  & (txn[t].place = downstream | answered_locally(t))
==>
begin
  cover sync_requested & txn[t].place = downstream & txn[t].stream = 0 & txn[t].version = 0
        "write with the old translation sends data after the sync request";
  txn[t].data := true;
  data_next := data_next + 1;
end;

-- downstream responds in issue order per ID and direction

rule "downstream response"
  txn[t].place = downstream
  & (txn[t].direction = read | txn[t].data)
  & !(exists u: Tid do
        txn[u].place = downstream & txn[u].direction = txn[t].direction
        & txn[u].id = txn[t].id & txn[u].order < txn[t].order
      end)
==>
begin
  cover txn[t].direction = read & r_buffered > 0 "downstream read response passes an answer at the R port";
  retire(t);
end;
end;

-- software: fault handling

ruleset c: Context; k: Command do
rule "software command"
  ctx[c].state = stalled & ctx[c].command = no_command & k != no_command
==>
begin
  ctx[c].command := k;
end;
end;

ruleset c: Context do
rule "lookup takes command"
  ctx[c].command != no_command
==>
begin
  if ctx[c].state != stalled then
    error "command for a context that is not stalled";
  end;
  if ctx[c].command = terminate then
    for s: Slot do
      if s < ctx[c].count then
        txn[ctx[c].queue[s]].slverr := true;
      end;
    end;
  else
    ctx[c].walk := wanted;
  end;
  ctx[c].state := holding;
  ctx[c].command := no_command;
end;
end;

-- software: change tables, invalidate, sync

-- only context 0 is remapped, which is enough for a stale walk to collide with traffic
rule "software changes tables"
  phase = tables_open & table_version[0] = 0
==>
begin
  table_version[0] := 1;
end;

rule "invalidate all"
  phase = tables_open & table_version[0] = 1
==>
begin
  phase := sweeping;
  for c: Context do
    invalidated_version[c] := table_version[c];
  end;
  for e: Engine do
    if engine[e].state != idle then
      engine[e].marked := true;
    end;
  end;
end;

rule "sweep ends"
  phase = sweeping
==>
begin
  phase := swept;
  for c: Context do
    tlb_valid[c] := false;
    walk_cache_version[c] := table_version[c];
  end;
  undefine tlb_version;
end;

rule "software requests sync"
  (phase = sweeping | phase = swept) & !sync_requested
==>
begin
  sync_requested := true;
end;

-- drain start takes a snapshot, so later traffic does not extend the wait
rule "drain starts"
  phase = swept & sync_requested
==>
begin
  phase := draining;
  for t: Tid do
    if txn[t].place = downstream then
      txn[t].drain := true;
    end;
  end;
end;

rule "sync completes"
  phase = draining & !marked_walk() & (!SYNC_WAITS_FOR_DRAIN | !drain_busy())
==>
begin
  phase := synced;
  sync_requested := false;
  for c: Context do
    floor[c] := invalidated_version[c];
  end;
  for t: Tid do
    if txn[t].place = downstream & txn[t].stream < CONTEXTS then
      assert txn[t].version >= floor[txn[t].stream] "old translation still in flight after sync";
    end;
  end;
  for c: Context do
    assert !tlb_valid[c] | tlb_version[c] >= floor[c] "TLB holds an old translation after sync";
  end;
  undefine invalidated_version;
end;

-- ownership

invariant "one walk per context"
  forall c: Context do
    walking_engines(c) <= 1
    & (walking_engines(c) = 1 -> ctx[c].walk = running | HOLD_FINISHED_WALK)
    & (ctx[c].walk = running -> walking_engines(c) = 1)
  end;

invariant "every transaction in exactly one place"
  forall t: Tid do
    t >= presented | txn[t].place = finished |
    ((txn[t].place = at_port) =
       ((ar_busy & ar_slot = t) | (aw_busy & aw_slot = t)))
    & ((txn[t].place = in_answer) = (answer_busy & answer_slot = t))
    & ((txn[t].place = at_r_port) = (exists k: Answer do k < r_buffered & r_buffer[k] = t end))
    & ((txn[t].place = in_queue) =
       (txn[t].stream < CONTEXTS
        & exists s: Slot do s < ctx[txn[t].stream].count & ctx[txn[t].stream].queue[s] = t end))
    & !(ar_busy & ar_slot = t & aw_busy & aw_slot = t)
  end;

invariant "queue entries are distinct"
  forall c: Context do forall s1: Slot do forall s2: Slot do
    (s1 < ctx[c].count & s2 < ctx[c].count & s1 != s2) -> ctx[c].queue[s1] != ctx[c].queue[s2]
  end end end;

invariant "one held write"
  forall c: Context do forall s: Slot do
    (s < ctx[c].count & txn[ctx[c].queue[s]].direction = write)
      -> (write_held & held_write = ctx[c].queue[s])
  end end;

cover "both contexts waiting for walks" ctx[0].walk != no_walk & ctx[1].walk != no_walk;
cover "head blocked by another context's ticket"
  HOLD_FINISHED_WALK | exists c: Context do
    ctx[c].state = holding & ctx[c].count > 0 & ctx[c].walk = no_walk
    & txn[head(c)].direction = read & !txn[head(c)].slverr & tlb_valid[c] & !read_may_issue(head(c))
  end;
cover "context stalled" ctx[0].state = stalled;
cover "answer buffer full" r_buffered = ANSWERS;
cover "read waits for an answer of its ARID at the R port"
  READ_PASSES_ANSWER | HOLD_FINISHED_WALK | exists c: Context do
    ctx[c].state = holding & ctx[c].count > 0 & ctx[c].walk = no_walk
    & txn[head(c)].direction = read & !txn[head(c)].slverr & tlb_valid[c]
    & txn[head(c)].ticket = ticket_oldest[txn[head(c)].id] & answer_waiting(txn[head(c)].id)
  end;
cover "terminated entry answered behind a stalled read" ctx[1].count > 0 & txn[head(1)].slverr;

-- liveness, with software resuming or terminating a stalled context eventually

liveness "traffic drains" drained();
liveness "sync completes" !sync_requested;
