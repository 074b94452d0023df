const
  CONTEXTS: 2;
  IDS: 2;
  DEPTH: 2;
  ENGINES: 2;
  TRANSACTIONS: 4;
  BUFFER: 2;

  -- true lets a fill evict an entry whose head has not looked it up since its own fill
  FILL_UNFENCED: false;

type
  Context: 0..CONTEXTS-1;
  Id: 0..IDS-1;
  Tid: 0..TRANSACTIONS-1;
  Count: 0..TRANSACTIONS;
  Engine: 0..ENGINES-1;
  Slot: 0..DEPTH-1;
  Fill: 0..DEPTH;
  Entry: 0..BUFFER-1;
  Entries: 0..BUFFER;

  Direction: enum { read, write };
  Place: enum { unsent, at_port, in_flight, queued, done };
  ContextState: enum { normal, holding, stalled };
  WalkState: enum { no_walk, wanted, running };
  EngineState: enum { idle, walking, finished };
  Kind: enum { arrival, replay };

  -- grant values: fill by engine g (g < ENGINES), the same fill evicting the other
  -- context's TLB entry (g < 2*ENGINES), replay, AR, AW, or no request at all
  Grant: 0..2*ENGINES+3;

  Transaction: record
    place: Place;
    direction: Direction;
    id: Id;
    context: Context;
    order: Count;
    context_order: Count;
    write_order: Count;
    ticket: Count;
    slverr: boolean;
  end;

  Stage: record
    valid: boolean;
    kind: Kind;
    tid: Tid;
    context: Context;
    hit: boolean;
  end;

  ContextRecord: record
    state: ContextState;
    walk: WalkState;
    stall_mode: boolean;
    count: Fill;
    first: Slot;
    memory: array [Slot] of Tid;
    launched: Fill;
    fetched: Fill;
  end;

  Prefetch: record
    valid: boolean;
    context: Context;
    slot: Slot;
    tid: Tid;
  end;

  EngineRecord: record
    state: EngineState;
    context: Context;
    fault: boolean;
  end;

var
  txn: array [Tid] of Transaction;
  presented: Count;
  ar_port: Tid;
  ar_valid: boolean;
  write_held: boolean;

  s2: Stage;
  s3: Stage;

  ctx: array [Context] of ContextRecord;
  tlb_valid: array [Context] of boolean;

  -- both pages share one TLB set, so a fence on one context holds back the other's fill
  fenced: array [Context] of boolean;

  engine: array [Engine] of EngineRecord;

  -- one bank holds both contexts, so they share its prefetch buffer
  bank_owner: Context;
  bank_busy: boolean;
  bank_next: Context;
  read_in_flight: Prefetch;
  buffer: array [Entry] of Prefetch;
  buffered: Entries;

  ticket_next: array [Id] of Count;
  ticket_oldest: array [Id] of Count;

  -- reference counters for the order checks
  arrived: array [Id] of Count;
  served: array [Id] of Count;
  context_arrived: array [Context] of Count;
  context_served: array [Context] of Count;
  writes_arrived: Count;
  writes_served: Count;

-- helpers

function physical(c: Context; k: Fill): Slot;
begin
  return (ctx[c].first + k) % DEPTH;
end;

function reserved(c: Context): 0..2;
var n: 0..2;
begin
  n := 0;
  if s2.valid & s2.kind = arrival & s2.context = c then n := n + 1; end;
  if s3.valid & s3.kind = arrival & s3.context = c then n := n + 1; end;
  return n;
end;

function room(c: Context): boolean;
begin
  return ctx[c].count + reserved(c) < DEPTH;
end;

-- the write the AW buffer presents next, in AW order
function next_write(): Count;
begin
  for t: Tid do
    if txn[t].place = at_port & txn[t].direction = write then
      return t;
    end;
  end;
  return TRANSACTIONS;
end;

function engine_of(c: Context): Count;
begin
  for e: Engine do
    if engine[e].state != idle & engine[e].context = c then
      return e;
    end;
  end;
  return TRANSACTIONS;
end;

function drained(): boolean;
begin
  for t: Tid do
    if txn[t].place != done & txn[t].place != unsent then
      return false;
    end;
  end;
  return true;
end;

function fill_ready(e: Engine): boolean;
begin
  return engine[e].state = finished
       & (engine[e].fault | FILL_UNFENCED | !fenced[(engine[e].context + 1) % CONTEXTS]);
end;

procedure flush_bank(c: Context);
begin
  if bank_busy & bank_owner = c then
    bank_busy := false;
    undefine bank_owner;
    undefine buffer;
    for k: Entry do buffer[k].valid := false; end;
    buffered := 0;
    undefine read_in_flight;
    read_in_flight.valid := false;
  end;
  ctx[c].fetched := 0;
  ctx[c].launched := 0;
end;

procedure pop(c: Context);
begin
  undefine ctx[c].memory[ctx[c].first];
  ctx[c].first := (ctx[c].first + 1) % DEPTH;
  ctx[c].count := ctx[c].count - 1;
  ctx[c].launched := ctx[c].launched - 1;
  ctx[c].fetched := ctx[c].fetched - 1;
  if ctx[c].count = 0 then
    ctx[c].state := normal;
    ctx[c].first := 0;
    flush_bank(c);
  end;
end;

-- order checks at issue or local answer
procedure serve(t: Tid);
var c: Context;
begin
  c := txn[t].context;
  assert txn[t].context_order = context_served[c] "context order broken";
  context_served[c] := context_served[c] + 1;
  if txn[t].direction = read then
    assert txn[t].order = served[txn[t].id] "same-ID order broken";
    served[txn[t].id] := served[txn[t].id] + 1;
    if !isundefined(txn[t].ticket) then
      assert txn[t].ticket = ticket_oldest[txn[t].id] "ticket overtaken";
      ticket_oldest[txn[t].id] := ticket_oldest[txn[t].id] + 1;
    end;
  else
    assert txn[t].write_order = writes_served "AW order broken";
    writes_served := writes_served + 1;
    if txn[t].place = queued then
      write_held := false;
    end;
  end;
  undefine txn[t];
  txn[t].place := done;
end;

procedure squash_writes();
begin
  if s2.valid & s2.kind = arrival & txn[s2.tid].direction = write then
    txn[s2.tid].place := at_port;
    undefine s2;
    s2.valid := false;
  end;
end;

procedure squash_replays(c: Context);
begin
  if s2.valid & s2.kind = replay & s2.context = c then
    undefine s2;
    s2.valid := false;
  end;
end;

function may_issue(t: Tid): boolean;
begin
  return txn[t].direction = write | txn[t].ticket = ticket_oldest[txn[t].id];
end;

startstate "reset"
  undefine txn;
  for t: Tid do txn[t].place := unsent; end;
  presented := 0;
  undefine ar_port;
  ar_valid := false;
  write_held := false;
  undefine s2;
  s2.valid := false;
  undefine s3;
  s3.valid := false;
  undefine ctx;
  for c: Context do
    ctx[c].state := normal;
    ctx[c].walk := no_walk;
    ctx[c].count := 0;
    ctx[c].first := 0;
    ctx[c].launched := 0;
    ctx[c].fetched := 0;
    tlb_valid[c] := false;
    fenced[c] := false;
    context_arrived[c] := 0;
    context_served[c] := 0;
  end;
  ctx[0].stall_mode := true;
  ctx[1].stall_mode := false;
  undefine engine;
  for e: Engine do engine[e].state := idle; end;
  undefine bank_owner;
  bank_busy := false;
  bank_next := 0;
  undefine read_in_flight;
  read_in_flight.valid := false;
  undefine buffer;
  for k: Entry do buffer[k].valid := false; end;
  buffered := 0;
  for i: Id do
    ticket_next[i] := 0;
    ticket_oldest[i] := 0;
    arrived[i] := 0;
    served[i] := 0;
  end;
  writes_arrived := 0;
  writes_served := 0;
end;

-- masters present transactions between clock edges

ruleset c: Context; i: Id do
rule "AR presents"
  presented < TRANSACTIONS & !ar_valid
==>
var t: Tid;
begin
  t := presented;
  presented := presented + 1;
  txn[t].place := at_port;
  txn[t].direction := read;
  txn[t].id := i;
  txn[t].context := c;
  txn[t].order := arrived[i];
  arrived[i] := arrived[i] + 1;
  txn[t].slverr := false;
  ar_port := t;
  ar_valid := true;
end;
end;

ruleset c: Context do
rule "AW presents"
  presented < TRANSACTIONS
==>
var t: Tid;
begin
  t := presented;
  presented := presented + 1;
  txn[t].place := at_port;
  txn[t].direction := write;
  txn[t].id := 0;
  txn[t].context := c;
  txn[t].write_order := writes_arrived;
  writes_arrived := writes_arrived + 1;
  txn[t].slverr := false;
end;
end;

-- walk engines finish between clock edges

ruleset e: Engine; f: boolean do
rule "walk finishes"
  engine[e].state = walking
==>
begin
  engine[e].state := finished;
  engine[e].fault := f;
end;
end;

-- software answers a stalled context

ruleset c: Context; t: boolean do
rule "software command"
  ctx[c].state = stalled
==>
begin
  if t then
    for k: Slot do
      if k < ctx[c].count then
        txn[ctx[c].memory[physical(c, k)]].slverr := true;
      end;
    end;
  else
    ctx[c].walk := wanted;
  end;
  ctx[c].state := holding;
end;
end;

-- one aclk cycle

ruleset g: Grant do
rule "clock"
  (g < 2 * ENGINES -> fill_ready(g % ENGINES))
  & (g < 2 * ENGINES & g >= ENGINES -> engine[g % ENGINES].fault = false)
  & (g = 2 * ENGINES -> bank_busy & buffered > 0
                        & ctx[bank_owner].state = holding & ctx[bank_owner].walk = no_walk)
  & (g = 2 * ENGINES + 1 -> ar_valid & room(txn[ar_port].context))
  & (g = 2 * ENGINES + 2 -> !write_held & next_write() < TRANSACTIONS
                            & room(txn[next_write()].context))
  & (g = 2 * ENGINES + 3 ->
       !(exists e: Engine do fill_ready(e) end)
       & !(bank_busy & buffered > 0
           & ctx[bank_owner].state = holding & ctx[bank_owner].walk = no_walk)
       & !(ar_valid & room(txn[ar_port].context))
       & !(!write_held & next_write() < TRANSACTIONS & room(txn[next_write()].context)))
==>
var
  granted: Stage;
  t: Tid;
  c: Context;
  e: Engine;
  f: Prefetch;
  w: Count;
  pick: Count;
  fresh: Prefetch;
begin
  undefine granted;
  granted.valid := false;
  undefine f;
  f.valid := false;

  -- prefetch address from the flip-flops before this edge
  undefine fresh;
  fresh.valid := false;
  if bank_busy then
    c := bank_owner;
    if ctx[c].state = holding & ctx[c].fetched < ctx[c].count
       & buffered + (read_in_flight.valid ? 1 : 0) < BUFFER then
      fresh.valid := true;
      fresh.context := c;
      fresh.slot := physical(c, ctx[c].fetched);
      fresh.tid := ctx[c].memory[physical(c, ctx[c].fetched)];
    end;
  end;

  -- S1: slot grant, with the TLB read from flip-flops of the state before this edge
  if g < 2 * ENGINES then
    e := g % ENGINES;
    c := engine[e].context;
    if ctx[c].walk != running then
      error "completion for a context that is not walking";
    end;
    if engine[e].fault then
      if ctx[c].stall_mode then
        ctx[c].state := stalled;
      else
        txn[ctx[c].memory[ctx[c].first]].slverr := true;
      end;
    else
      assert !fenced[c] "fill for a context that is still fenced";
      tlb_valid[c] := true;
      fenced[c] := true;
      if g >= ENGINES then
        tlb_valid[(c + 1) % CONTEXTS] := false;
      end;
    end;
    ctx[c].walk := no_walk;
    undefine engine[e];
    engine[e].state := idle;
  elsif g = 2 * ENGINES then
    f := buffer[0];
    c := f.context;
    assert f.slot = physical(c, ctx[c].launched) "replay from a stale prefetch slot";
    assert ctx[c].launched < ctx[c].count & f.tid = ctx[c].memory[f.slot] "replay from stale prefetch data";
    for k: Entry do
      if k < BUFFER - 1 then buffer[k] := buffer[k + 1]; end;
    end;
    undefine buffer[BUFFER - 1];
    buffer[BUFFER - 1].valid := false;
    buffered := buffered - 1;
    ctx[c].launched := ctx[c].launched + 1;
    granted.valid := true;
    granted.kind := replay;
    granted.tid := f.tid;
    granted.context := c;
    granted.hit := tlb_valid[c];
  elsif g = 2 * ENGINES + 1 then
    t := ar_port;
    undefine ar_port;
    ar_valid := false;
    txn[t].place := in_flight;
    granted.valid := true;
    granted.kind := arrival;
    granted.tid := t;
    granted.context := txn[t].context;
    granted.hit := tlb_valid[txn[t].context];
  elsif g = 2 * ENGINES + 2 then
    t := next_write();
    txn[t].place := in_flight;
    granted.valid := true;
    granted.kind := arrival;
    granted.tid := t;
    granted.context := txn[t].context;
    granted.hit := tlb_valid[txn[t].context];
  end;

  -- prefetch: the macro read launched last cycle lands in the buffer
  if read_in_flight.valid then
    if bank_busy & bank_owner = read_in_flight.context then
      buffer[buffered] := read_in_flight;
      buffered := buffered + 1;
    end;
    undefine read_in_flight;
    read_in_flight.valid := false;
  end;

  -- S3: issue, answer, queue write, or replay resolution
  if s3.valid then
    t := s3.tid;
    c := s3.context;
    if s3.kind = arrival then
      txn[t].context_order := context_arrived[c];
      context_arrived[c] := context_arrived[c] + 1;
      if ctx[c].state = normal & s3.hit
         & (txn[t].direction = write | ticket_next[txn[t].id] = ticket_oldest[txn[t].id]) then
        serve(t);
      else
        assert ctx[c].count < DEPTH "queue overflow";
        if txn[t].direction = read then
          txn[t].ticket := ticket_next[txn[t].id];
          ticket_next[txn[t].id] := ticket_next[txn[t].id] + 1;
        else
          write_held := true;
          cover s2.valid & s2.kind = arrival & txn[s2.tid].direction = write "younger write squashed";
          squash_writes();
          if granted.valid & granted.kind = arrival & txn[granted.tid].direction = write then
            txn[granted.tid].place := at_port;
            undefine granted;
            granted.valid := false;
          end;
        end;
        ctx[c].memory[physical(c, ctx[c].count)] := t;
        ctx[c].count := ctx[c].count + 1;
        txn[t].place := queued;
        if ctx[c].state = normal then
          ctx[c].state := holding;
          if !s3.hit then
            ctx[c].walk := wanted;
          end;
        end;
      end;
    else
      assert ctx[c].count > 0 & ctx[c].memory[ctx[c].first] = t "replay is not the queue head";

      -- first lookup of the head since its fill
      if fenced[c] then
        assert s3.hit | !may_issue(t) "filled head with the oldest ticket walks again";
        cover !may_issue(t) "filled head blocked by its ticket";
        fenced[c] := false;
      end;

      if txn[t].slverr & may_issue(t) then
        pop(c);
        serve(t);
      elsif !txn[t].slverr & s3.hit & may_issue(t) then
        pop(c);
        serve(t);
      else
        -- blocked or missed: squash younger replays, rewind, let the other context have the bank
        cover s2.valid & s2.kind = replay & s2.context = c "replay squashed";
        cover s3.hit & !txn[t].slverr "replay blocked by its ticket";
        squash_replays(c);
        if granted.valid & granted.kind = replay & granted.context = c then
          undefine granted;
          granted.valid := false;
        end;
        flush_bank(c);
        if !txn[t].slverr & !s3.hit & ctx[c].state = holding then
          ctx[c].walk := wanted;
        end;
      end;
    end;
  end;

  -- walk start for the lowest context that wants one
  for k: Context do
    if ctx[k].walk = wanted then
      w := TRANSACTIONS;
      for x: Engine do
        if w = TRANSACTIONS & engine[x].state = idle then w := x; end;
      end;
      if w < TRANSACTIONS & engine_of(k) = TRANSACTIONS then
        engine[w].state := walking;
        engine[w].context := k;
        engine[w].fault := false;
        ctx[k].walk := running;
      end;
    end;
  end;

  -- prefetch: the read returns the row as it was before this edge, and a rewind at this edge drops it
  if fresh.valid & bank_busy & bank_owner = fresh.context then
    read_in_flight := fresh;
    ctx[fresh.context].fetched := ctx[fresh.context].fetched + 1;
  end;

  -- prefetch: pick the next replaying context round robin
  if !bank_busy then
    pick := TRANSACTIONS;
    for k: Context do
      c := (bank_next + k) % CONTEXTS;
      if pick = TRANSACTIONS & ctx[c].state = holding & ctx[c].walk = no_walk
         & ctx[c].fetched < ctx[c].count then
        pick := c;
      end;
    end;
    if pick < TRANSACTIONS then
      bank_busy := true;
      bank_owner := pick;
      bank_next := (pick + 1) % CONTEXTS;
    end;
  end;

  s3 := s2;
  s2 := granted;
end;
end;

-- ownership

invariant "every transaction in exactly one place"
  forall t: Tid do
    (txn[t].place = queued ->
       exists k: Slot do k < ctx[txn[t].context].count
         & ctx[txn[t].context].memory[physical(txn[t].context, k)] = t end)
    & (forall c: Context do forall k: Slot do
         (k < ctx[c].count & ctx[c].memory[physical(c, k)] = t) -> txn[t].place = queued
       end end)
    & ((txn[t].place = in_flight) =
       ((s2.valid & s2.kind = arrival & s2.tid = t) | (s3.valid & s3.kind = arrival & s3.tid = t)))
    & ((ar_valid & ar_port = t) -> txn[t].place = at_port)
  end;

invariant "one walk per context"
  forall c: Context do
    (ctx[c].walk = running) = (engine_of(c) < TRANSACTIONS)
  end;

invariant "prefetch buffer holds the owner's rows"
  forall k: Entry do
    buffer[k].valid -> (bank_busy & buffer[k].context = bank_owner)
  end;

cover "queue full" exists c: Context do ctx[c].count = DEPTH end;
cover "queue full with an arrival reserved" exists c: Context do ctx[c].count + reserved(c) = DEPTH & reserved(c) > 0 end;
cover "prefetch buffer full" buffered = BUFFER;
cover "replays back to back" s2.valid & s3.valid & s2.kind = replay & s3.kind = replay;
cover "held write with a write behind" write_held & next_write() < TRANSACTIONS;
cover "both contexts holding" ctx[0].state != normal & ctx[1].state != normal;
cover "a context stalled" exists c: Context do ctx[c].state = stalled end;
cover "both engines walking" forall e: Engine do engine[e].state != idle end;
cover "bank moved to the other context" bank_busy & bank_owner = 1 & ctx[0].state = holding;
cover "fill waits for the other context's fence"
  FILL_UNFENCED | exists e: Engine do engine[e].state = finished & !fill_ready(e) end;

liveness "traffic drains" drained();
