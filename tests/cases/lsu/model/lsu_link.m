const
  REQUEST_STAGES: 2;
  ACKNOWLEDGE_STAGES: 4;
  POINTER_STAGES: 4;
  DEPTH: 2;

type
  side: enum {VU, MEM};
  pointer: 0..2*DEPTH-1;
  entry: 0..DEPTH-1;
  entry_state: enum {OLD, FRESH, TAKEN};

  side_state: record
    reset: boolean;
    reset_stage: 0..2;
    request: boolean;
    acknowledge: boolean;
    request_at: array [0..REQUEST_STAGES-1] of boolean;
    acknowledge_at: array [0..ACKNOWLEDGE_STAGES-1] of boolean;
    write_pointer: pointer;
    read_pointer_at: array [0..POINTER_STAGES-1] of pointer;
    read_pointer: pointer;
    write_pointer_at: array [0..POINTER_STAGES-1] of pointer;
  end;

var
  link: array [side] of side_state;
  storage: array [side] of array [entry] of entry_state;
  reset_unseen: array [side] of boolean;

function other(s: side): side;
begin
  if s = VU then
    return MEM;
  end;
  return VU;
end;

function live(s: side): boolean;
begin
  return !link[s].request & !link[s].acknowledge
    & !link[s].request_at[REQUEST_STAGES-1] & !link[s].acknowledge_at[ACKNOWLEDGE_STAGES-1];
end;

function distance(first: pointer; last: pointer): pointer;
begin
  return (last + 2*DEPTH - first) % (2*DEPTH);
end;

-- fifo bookkeeping

procedure discard(s: side);
begin
  for e: entry do
    if storage[s][e] = FRESH then
      storage[s][e] := OLD;
    end;
  end;
end;

-- a side learns of the other side's reset when the reset request comes out of
-- its synchronizer. what it pushes before then is lost.
procedure settle();
begin
  for s: side do
    if link[s].request_at[REQUEST_STAGES-1] then
      reset_unseen[s] := false;
    end;
  end;
end;

procedure clear_side(s: side);
begin
  link[s].request := true;
  link[s].acknowledge := false;
  for k: 0..REQUEST_STAGES-1 do
    link[s].request_at[k] := false;
  end;
  for k: 0..ACKNOWLEDGE_STAGES-1 do
    link[s].acknowledge_at[k] := false;
  end;
  link[s].write_pointer := 0;
  link[s].read_pointer := 0;
  for k: 0..POINTER_STAGES-1 do
    link[s].read_pointer_at[k] := 0;
    link[s].write_pointer_at[k] := 0;
  end;
end;

-- one edge of the side's clock out of reset. every flop samples the values
-- before the edge, and the other side does not move at the same time.
procedure edge(s: side; push: boolean; pop: boolean);
var
  o: side;
  now: side_state;
  far: side_state;
  running: boolean;
  place: entry;
begin
  o := other(s);
  now := link[s];
  far := link[o];
  running := live(s);

  -- handshake
  if now.acknowledge_at[ACKNOWLEDGE_STAGES-1] then
    link[s].request := false;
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
  if !running then
    link[s].write_pointer := 0;
  elsif push & distance(now.read_pointer_at[POINTER_STAGES-1], now.write_pointer) != DEPTH then
    place := now.write_pointer % DEPTH;
    if storage[s][place] = FRESH then
      error "entry overwritten before it was read";
    end;
    if reset_unseen[s] then
      storage[s][place] := OLD;
    else
      storage[s][place] := FRESH;
    end;
    link[s].write_pointer := (now.write_pointer + 1) % (2*DEPTH);
  end;

  -- read side of the other fifo
  if !running then
    link[s].read_pointer := 0;
  elsif pop & now.read_pointer != now.write_pointer_at[POINTER_STAGES-1] then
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

  -- falling link
  if running & !live(s) then
    discard(o);
  end;
end;

startstate
begin
  for s: side do
    clear_side(s);
    link[s].reset := false;
    link[s].reset_stage := 2;
    link[s].request := false;
    for e: entry do
      storage[s][e] := OLD;
    end;
    reset_unseen[s] := false;
  end;
end;

-- clocks

ruleset s: side; push: boolean; pop: boolean do
  rule "clock edge"
    !link[s].reset & (link[s].reset_stage = 2 | (!push & !pop))
  ==>
  begin
    if link[s].reset_stage < 2 then
      link[s].reset_stage := link[s].reset_stage + 1;
    else
      edge(s, push, pop);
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
    discard(other(s));
    reset_unseen[other(s)] := true;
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
  count := distance(link[o].read_pointer, link[s].write_pointer);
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

invariant "fifo pointers agree while both sides are live"
  (live(VU) & live(MEM)) -> forall s: side do pointers_agree(s) endforall;

liveness "link comes back"
  live(VU) & live(MEM) & !link[VU].reset & !link[MEM].reset;
