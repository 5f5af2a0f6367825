const
  REQUEST_STAGES: 2;
  ACKNOWLEDGE_STAGES: 4;
  POINTER_STAGES: 4;
  DEPTH: 2;

  -- edges of one clock between two edges of the other, and 0 for any number
  RUN_LIMIT: 2;

type
  side: enum {VU, MEM};
  pointer: 0..2*DEPTH-1;
  entry: 0..DEPTH-1;
  entry_state: enum {OLD, FRESH, STALE, TAKEN};
  write_state: enum {NO_WRITE, WRITE, STALE_WRITE, LOST_WRITE};

  side_state: record
    reset: boolean;
    reset_stage: 0..2;
    request: boolean;
    waiting: boolean;
    acknowledge: boolean;
    request_at: array [0..REQUEST_STAGES-1] of boolean;
    acknowledge_at: array [0..ACKNOWLEDGE_STAGES-1] of boolean;
    write_count: pointer;
    write_pointer: pointer;
    pending: write_state;
    pending_place: entry;
    read_pointer_at: array [0..POINTER_STAGES-1] of pointer;
    read_pointer: pointer;
    write_pointer_at: array [0..POINTER_STAGES-1] of pointer;
  end;

var
  link: array [side] of side_state;
  storage: array [side] of array [entry] of entry_state;
  run: array [side] of 0..RUN_LIMIT;

function other(s: side): side;
begin
  if s = VU then
    return MEM;
  end;
  return VU;
end;

function live(s: side): boolean;
begin
  return !link[s].request & !link[s].acknowledge & !link[s].request_at[REQUEST_STAGES-1]
    & !(link[s].waiting & link[s].acknowledge_at[ACKNOWLEDGE_STAGES-1]);
end;

function distance(first: pointer; last: pointer): pointer;
begin
  return (last + 2*DEPTH - first) % (2*DEPTH);
end;

function can_push(s: side): boolean;
begin
  return link[s].reset_stage = 2 & live(s) & distance(link[s].read_pointer_at[POINTER_STAGES-1], link[s].write_count) != DEPTH;
end;

function can_pop(s: side): boolean;
begin
  return link[s].reset_stage = 2 & live(s) & link[s].read_pointer != link[s].write_pointer_at[POINTER_STAGES-1];
end;

-- fifo bookkeeping

procedure discard(s: side; only_stale: boolean);
begin
  for e: entry do
    if storage[s][e] = STALE | (storage[s][e] = FRESH & !only_stale) then
      storage[s][e] := OLD;
    end;
  end;
  if link[s].pending = STALE_WRITE | (link[s].pending = WRITE & !only_stale) then
    link[s].pending := LOST_WRITE;
  end;
end;

-- what a side pushed before its reset stays readable until the other side
-- sees that reset
procedure age(s: side);
begin
  for e: entry do
    if storage[s][e] = FRESH then
      storage[s][e] := STALE;
    end;
  end;
  if link[s].pending = WRITE then
    link[s].pending := STALE_WRITE;
  end;
end;

procedure write_storage(s: side);
var
  place: entry;
begin
  if link[s].pending != NO_WRITE then
    place := link[s].pending_place;
    if storage[s][place] = FRESH then
      if s = VU then
        error "request overwritten before the memory took it";
      else
        error "response overwritten before it was read";
      end;
    end;
    if link[s].pending = WRITE then
      storage[s][place] := FRESH;
    elsif link[s].pending = STALE_WRITE then
      storage[s][place] := STALE;
    else
      storage[s][place] := OLD;
    end;
  end;
  link[s].pending := NO_WRITE;
  undefine link[s].pending_place;
end;

procedure clear_write_pointer(s: side);
begin
  link[s].write_count := 0;
  link[s].write_pointer := 0;
end;

-- a reset request rises only with a reset, so a side that sees one drops what
-- the other side pushed before that reset and what it has pushed itself since
procedure settle();
begin
  for s: side do
    if link[s].request_at[REQUEST_STAGES-1] then
      discard(s, false);
      discard(other(s), true);
    end;
  end;
end;

-- the write pointer and the pending write are not reset asynchronously
procedure clear_side(s: side);
begin
  link[s].request := true;
  link[s].waiting := true;
  link[s].acknowledge := false;
  for k: 0..REQUEST_STAGES-1 do
    link[s].request_at[k] := false;
  end;
  for k: 0..ACKNOWLEDGE_STAGES-1 do
    link[s].acknowledge_at[k] := false;
  end;
  link[s].read_pointer := 0;
  for k: 0..POINTER_STAGES-1 do
    link[s].read_pointer_at[k] := 0;
    link[s].write_pointer_at[k] := 0;
  end;
end;

-- one edge of the side's clock. every flop samples the values before the edge,
-- and far holds the other side's values at that moment.
procedure edge(s: side; push: boolean; pop: boolean; far: side_state);
var
  o: side;
  now: side_state;
  running: boolean;
  place: entry;
begin
  o := other(s);
  now := link[s];
  running := live(s);

  -- in reset
  if now.reset_stage < 2 then
    if !now.reset then
      link[s].reset_stage := now.reset_stage + 1;
    end;
    write_storage(s);
    clear_write_pointer(s);
    return;
  end;

  -- handshake
  if now.acknowledge_at[ACKNOWLEDGE_STAGES-1] then
    link[s].request := false;
  end;
  if !now.request & !now.acknowledge_at[ACKNOWLEDGE_STAGES-1] then
    link[s].waiting := false;
  end;
  link[s].acknowledge := now.request_at[REQUEST_STAGES-1];

  -- synchronizers
  link[s].request_at[0] := far.request;
  for k: 1..REQUEST_STAGES-1 do
    link[s].request_at[k] := now.request_at[k-1];
  end;
  link[s].acknowledge_at[0] := far.acknowledge;
  for k: 1..ACKNOWLEDGE_STAGES-1 do
    link[s].acknowledge_at[k] := now.acknowledge_at[k-1];
  end;
  link[s].read_pointer_at[0] := far.read_pointer;
  link[s].write_pointer_at[0] := far.write_pointer;
  for k: 1..POINTER_STAGES-1 do
    link[s].read_pointer_at[k] := now.read_pointer_at[k-1];
    link[s].write_pointer_at[k] := now.write_pointer_at[k-1];
  end;

  -- write side of its own fifo
  write_storage(s);
  if !running then
    link[s].write_count := 0;
    link[s].write_pointer := 0;
  else
    link[s].write_pointer := now.write_count;
    if push then
      link[s].pending := WRITE;
      link[s].pending_place := now.write_count % DEPTH;
      link[s].write_count := (now.write_count + 1) % (2*DEPTH);
    end;
  end;

  -- read side of the other fifo
  if !running then
    link[s].read_pointer := 0;
  elsif pop then
    place := now.read_pointer % DEPTH;
    if storage[o][place] = TAKEN then
      if s = MEM then
        error "memory takes a request twice";
      else
        error "response read twice";
      end;
    end;
    if storage[o][place] = OLD then
      if s = MEM then
        error "memory takes a discarded request";
      else
        error "discarded response read";
      end;
    end;
    storage[o][place] := TAKEN;
    link[s].read_pointer := (now.read_pointer + 1) % (2*DEPTH);
  end;
end;

startstate
begin
  for s: side do
    clear_side(s);
    clear_write_pointer(s);
    link[s].pending := NO_WRITE;
    link[s].reset := false;
    link[s].reset_stage := 2;
    link[s].request := false;
    link[s].waiting := false;
    run[s] := 0;
    for e: entry do
      storage[s][e] := OLD;
    end;
  end;
end;

-- clocks

ruleset s: side; push: boolean; pop: boolean do
  rule "clock edge"
    (RUN_LIMIT = 0 | run[s] < RUN_LIMIT) & (!push | can_push(s)) & (!pop | can_pop(s))
  ==>
  begin
    edge(s, push, pop, link[other(s)]);
    if RUN_LIMIT > 0 then
      run[s] := run[s] + 1;
      run[other(s)] := 0;
    end;
    settle();
  end;
end;

ruleset vu_push: boolean; vu_pop: boolean; mem_push: boolean; mem_pop: boolean do
  rule "both clock edges"
    (!vu_push | can_push(VU)) & (!vu_pop | can_pop(VU))
    & (!mem_push | can_push(MEM)) & (!mem_pop | can_pop(MEM))
  ==>
  var
    before: array [side] of side_state;
  begin
    before := link;
    edge(VU, vu_push, vu_pop, before[MEM]);
    edge(MEM, mem_push, mem_pop, before[VU]);
    for s: side do
      run[s] := 0;
    end;
    settle();
  end;
end;

-- resets

ruleset s: side do
  rule "assert reset"
    !link[s].reset
  ==>
  begin
    clear_side(s);
    link[s].reset := true;
    link[s].reset_stage := 0;
    discard(other(s), false);
    age(s);
    settle();
  end;

  rule "release reset"
    link[s].reset
  ==>
  begin
    link[s].reset := false;
  end;
end;

-- pointers

function pointers_agree(s: side): boolean;
var
  o: side;
  count: pointer;
begin
  o := other(s);
  count := distance(link[o].read_pointer, link[s].write_count);
  if count > DEPTH then
    return false;
  end;
  for k: 0..POINTER_STAGES-1 do
    if distance(link[o].read_pointer, link[o].write_pointer_at[k]) > count
       | distance(link[s].read_pointer_at[k], link[o].read_pointer) > DEPTH - count then
      return false;
    end;
  end;
  return true;
end;

-- a reset request in flight overtakes every pointer that its reset changed
function quiet(): boolean;
begin
  for s: side do
    if link[s].request then
      return false;
    end;
    for k: 0..REQUEST_STAGES-1 do
      if link[s].request_at[k] then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "fifo pointers agree while both sides are live"
  (live(VU) & live(MEM) & quiet()) -> forall s: side do pointers_agree(s) endforall;

liveness "link comes back"
  live(VU) & live(MEM) & !link[VU].reset & !link[MEM].reset;
