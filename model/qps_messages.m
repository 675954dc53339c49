-- Scheduler message protocol

const
  CONNECTIONS: 3;
  SLOTS: 3;
  PORTS: 2;
  TAGS: 2;
  PENDING_SIZE: 1;
  ACTIVATION_DEPTH: 1;
  PORT_DEPTH: 1;
  SEQUENCES: 3;
  MAX_LIMIT: 2;

  -- An activation waits in its queue while the pending list is full.
  ACTIVATION_WAITS: true;

  -- A waiting connection returns to the pending list when its port has room.
  RETURN_FROM_WAIT_LIST: true;

  -- A reset with the engines returns to the start state, so it would make the drained state trivially reachable.
  RESET_ENABLED: false;

type
  connection: 0..CONNECTIONS-1;
  slot: 0..SLOTS-1;
  link: 0..SLOTS;
  tag: 0..TAGS-1;
  port: 0..PORTS-1;
  sequence: 0..SEQUENCES-1;
  queue_depth: 0..SLOTS;
  credit: 0..MAX_LIMIT;
  connection_count: 0..CONNECTIONS;
  pending_count_type: 0..PENDING_SIZE;
  fifo_count_type: 0..PORT_DEPTH;

  connection_state: enum { idle, pending, ring, waiting, parked };
  tag_state: enum { tag_free, tag_fifo, tag_engine };

  descriptor: record
    owner: connection;
    order: sequence;
  end;

  pool_entry: record
    data: descriptor;
    next: link;
  end;

  tag_entry: record
    state: tag_state;
    owner: connection;
  end;

  activation_message: record
    owner: connection;
    head: slot;
  end;

  grant_fifo: record
    count: fifo_count_type;
    entries: array [0..PORT_DEPTH-1] of tag;
  end;

var
  -- pool and free list
  pool: array [slot] of pool_entry;
  free_head: link;

  -- enqueue context
  tail: array [connection] of link;
  depth: array [connection] of queue_depth;

  -- schedule context
  head: array [connection] of link;
  outstanding: array [connection] of credit;
  state: array [connection] of connection_state;

  -- ring and round
  ring_order: array [0..CONNECTIONS-1] of connection;
  ring_count: connection_count;
  round_left: connection_count;
  member: array [connection] of boolean;
  served: array [connection] of boolean;

  -- pending list and activations in flight
  pending_list: array [0..PENDING_SIZE-1] of connection;
  pending_count: pending_count_type;
  activations: array [0..ACTIVATION_DEPTH-1] of activation_message;
  activation_count: 0..ACTIVATION_DEPTH;
  returned: array [0..PENDING_SIZE-1] of boolean;

  -- wait lists of passed-over connections, one a port
  wait_order: array [port] of array [0..CONNECTIONS-1] of connection;
  wait_count: array [port] of connection_count;
  returns_out: array [port] of pending_count_type;

  -- tags, grant ports and engines
  tags: array [tag] of tag_entry;
  fifos: array [port] of grant_fifo;

  -- reference order per connection
  enqueued: array [connection] of sequence;
  granted: array [connection] of sequence;

function limit(c: connection): credit;
begin
  if c = 0 then
    return 1;
  else
    return 2;
  end;
end;

function port_of(c: connection): port;
begin
  return c % PORTS;
end;

procedure ring_push(c: connection);
begin
  assert ring_count < CONNECTIONS "ring overflow";
  ring_order[ring_count] := c;
  ring_count := ring_count + 1;
end;

function ring_pop(): connection;
var c: connection;
begin
  c := ring_order[0];
  for i: 0..CONNECTIONS-2 do
    if i + 1 < ring_count then
      ring_order[i] := ring_order[i + 1];
    end;
  end;
  ring_count := ring_count - 1;
  undefine ring_order[ring_count];
  return c;
end;

procedure pending_push(c: connection; from_wait: boolean);
begin
  assert pending_count < PENDING_SIZE "pending list overflow";
  pending_list[pending_count] := c;
  returned[pending_count] := from_wait;
  pending_count := pending_count + 1;
end;

function pending_pop(): connection;
var c: connection;
begin
  c := pending_list[0];
  if returned[0] then
    returns_out[port_of(c)] := returns_out[port_of(c)] - 1;
  end;
  for i: 0..PENDING_SIZE-1 do
    if i + 1 < pending_count then
      pending_list[i] := pending_list[i + 1];
      returned[i] := returned[i + 1];
    end;
  end;
  pending_count := pending_count - 1;
  undefine pending_list[pending_count];
  undefine returned[pending_count];
  return c;
end;

procedure wait_push(c: connection);
var p: port;
begin
  p := port_of(c);
  assert wait_count[p] < CONNECTIONS "wait list overflow";
  wait_order[p][wait_count[p]] := c;
  wait_count[p] := wait_count[p] + 1;
  state[c] := waiting;
end;

function wait_pop(p: port): connection;
var c: connection;
begin
  c := wait_order[p][0];
  for i: 0..CONNECTIONS-2 do
    if i + 1 < wait_count[p] then
      wait_order[p][i] := wait_order[p][i + 1];
    end;
  end;
  wait_count[p] := wait_count[p] - 1;
  undefine wait_order[p][wait_count[p]];
  return c;
end;

function free_tag_exists(): boolean;
begin
  return exists t: tag do tags[t].state = tag_free end;
end;

function port_full(p: port): boolean;
begin
  return fifos[p].count = PORT_DEPTH;
end;

procedure initialize();
begin
  undefine pool;
  for s: slot do
    if s + 1 < SLOTS then
      pool[s].next := s + 1;
    else
      pool[s].next := SLOTS;
    end;
  end;
  free_head := 0;
  for c: connection do
    tail[c] := SLOTS;
    depth[c] := 0;
    head[c] := SLOTS;
    outstanding[c] := 0;
    state[c] := idle;
    member[c] := false;
    served[c] := false;
    enqueued[c] := 0;
    granted[c] := 0;
  end;
  undefine ring_order;
  ring_count := 0;
  round_left := 0;
  undefine pending_list;
  pending_count := 0;
  undefine activations;
  activation_count := 0;
  undefine returned;
  undefine wait_order;
  for p: port do
    wait_count[p] := 0;
    returns_out[p] := 0;
  end;
  undefine tags;
  for t: tag do
    tags[t].state := tag_free;
  end;
  undefine fifos;
  for p: port do
    fifos[p].count := 0;
  end;
end;

-- Take the head descriptor of c, allocate a tag and push the grant.
procedure issue_grant(c: connection);
var s: slot;
    t: tag;
    p: port;
    found: boolean;
begin
  assert head[c] != SLOTS "grant without a head slot";
  s := head[c];

  -- check descriptor and order
  assert pool[s].data.owner = c "grant carries another connection's descriptor";
  assert pool[s].data.order = granted[c] "grant out of order";
  granted[c] := (granted[c] + 1) % SEQUENCES;

  -- allocate tag
  found := false;
  for i: tag do
    if !found & tags[i].state = tag_free then
      t := i;
      found := true;
    end;
  end;
  assert found "grant without a free tag";
  tags[t].state := tag_fifo;
  tags[t].owner := c;
  p := port_of(c);
  assert !port_full(p) "grant into a full port";
  fifos[p].entries[fifos[p].count] := t;
  fifos[p].count := fifos[p].count + 1;

  -- unlink and free the slot
  head[c] := pool[s].next;
  undefine pool[s].data;
  pool[s].next := free_head;
  free_head := s;
  depth[c] := depth[c] - 1;
  outstanding[c] := outstanding[c] + 1;

  -- rejoin, park or go idle
  if depth[c] = 0 then
    state[c] := idle;
    head[c] := SLOTS;
    tail[c] := SLOTS;
    enqueued[c] := 0;
    granted[c] := 0;
  elsif outstanding[c] >= limit(c) then
    state[c] := parked;
  else
    state[c] := ring;
    ring_push(c);
  end;
end;

startstate "reset"
begin
  initialize();
end;

-- Enqueue

ruleset c: connection do
  rule "enqueue"
    free_head != SLOTS & activation_count < ACTIVATION_DEPTH
  ==>
  var s: slot;
  begin
    s := free_head;
    free_head := pool[s].next;
    pool[s].data.owner := c;
    pool[s].data.order := enqueued[c];
    pool[s].next := SLOTS;
    enqueued[c] := (enqueued[c] + 1) % SEQUENCES;

    -- activate or link behind the tail
    if depth[c] = 0 then
      activations[activation_count].owner := c;
      activations[activation_count].head := s;
      activation_count := activation_count + 1;
    else
      pool[tail[c]].next := s;
    end;
    tail[c] := s;
    depth[c] := depth[c] + 1;
  end;
end;

-- Activation

rule "activation"
  activation_count > 0 & (pending_count < PENDING_SIZE | !ACTIVATION_WAITS)
==>
var c: connection;
begin
  c := activations[0].owner;
  if state[c] != idle then
    error "activation for a connection that is not idle";
  end;
  head[c] := activations[0].head;
  for i: 0..ACTIVATION_DEPTH-1 do
    if i + 1 < activation_count then
      activations[i] := activations[i + 1];
    end;
  end;
  activation_count := activation_count - 1;
  undefine activations[activation_count];
  state[c] := pending;
  pending_push(c, false);
end;

-- Grant or pass over the ring's head

rule "grant from ring"
  round_left > 0 & free_tag_exists()
==>
var c: connection;
begin
  c := ring_pop();
  round_left := round_left - 1;
  if state[c] != ring then
    error "ring head is not in the ring state";
  end;
  assert !served[c] "second grant in one round";
  assert depth[c] > 0 & outstanding[c] < limit(c) "ineligible connection in the ring";
  served[c] := true;
  if port_full(port_of(c)) then
    cover "pass over from the ring" true;
    cover "pass over behind another waiting connection" wait_count[port_of(c)] > 0;
    wait_push(c);
  else
    issue_grant(c);
  end;
end;

-- Grant the pending list between rounds

rule "grant from pending list"
  round_left = 0 & pending_count > 0 & free_tag_exists()
==>
var c: connection;
begin
  c := pending_pop();
  if state[c] != pending then
    error "pending entry is not in the pending state";
  end;
  assert depth[c] > 0 "pending connection without work";

  -- park at the limit, pass over into the wait list when the port has no room
  if outstanding[c] >= limit(c) then
    cover "activation parks at its limit" true;
    state[c] := parked;
  elsif port_full(port_of(c)) then
    cover "pass over from the pending list" true;
    wait_push(c);
  else
    issue_grant(c);
  end;
end;

-- Return a waiting connection for each free grant entry not yet claimed

ruleset p: port do
  rule "return from wait list"
    RETURN_FROM_WAIT_LIST & wait_count[p] > 0 & PORT_DEPTH - fifos[p].count > returns_out[p]
  ==>
  var c: connection;
  begin
    c := wait_pop(p);
    if state[c] != waiting then
      error "wait-list entry is not in the waiting state";
    end;
    if pending_count < PENDING_SIZE then
      state[c] := pending;
      pending_push(c, true);
      returns_out[p] := returns_out[p] + 1;
    else
      cover "return joins the ring through the table" true;
      state[c] := ring;
      ring_push(c);
    end;
  end;
end;

-- Start a round

rule "start round"
  round_left = 0 & pending_count = 0 & ring_count > 0
==>
begin
  for c: connection do
    assert !member[c] | served[c] "round ended without serving a member";
  end;
  for c: connection do
    member[c] := false;
    served[c] := false;
  end;
  for i: 0..CONNECTIONS-1 do
    if i < ring_count then
      member[ring_order[i]] := true;
    end;
  end;
  round_left := ring_count;
end;

-- Engines

ruleset p: port do
  rule "engine takes grant"
    fifos[p].count > 0
  ==>
  var t: tag;
  begin
    t := fifos[p].entries[0];
    for i: 0..PORT_DEPTH-1 do
      if i + 1 < fifos[p].count then
        fifos[p].entries[i] := fifos[p].entries[i + 1];
      end;
    end;
    fifos[p].count := fifos[p].count - 1;
    undefine fifos[p].entries[fifos[p].count];
    if tags[t].state != tag_fifo then
      error "engine takes a tag that is not in its port";
    end;
    tags[t].state := tag_engine;
  end;
end;

-- Completion and unpark

ruleset t: tag do
  rule "completion"
    tags[t].state = tag_engine
  ==>
  var c: connection;
  begin
    c := tags[t].owner;
    undefine tags[t];
    tags[t].state := tag_free;
    if outstanding[c] = 0 then
      error "completion finds outstanding at 0";
    end;
    outstanding[c] := outstanding[c] - 1;

    -- unpark through the pending list, or through the table when it is full
    if state[c] = parked & outstanding[c] < limit(c) then
      if pending_count < PENDING_SIZE then
        state[c] := pending;
        pending_push(c, false);
      else
        cover "unpark through the table" true;
        state[c] := ring;
        ring_push(c);
      end;
    end;
  end;
end;

-- Core reset with the engines

rule "reset"
  RESET_ENABLED
==>
begin
  initialize();
end;

-- Ownership checks

function queue_start(c: connection): link;
var start: link;
begin
  start := head[c];
  for i: 0..ACTIVATION_DEPTH-1 do
    if i < activation_count then
      if activations[i].owner = c then
        start := activations[i].head;
      end;
    end;
  end;
  return start;
end;

function slots_owned_once(): boolean;
var seen: array [slot] of boolean;
    cursor: link;
    last: link;
begin
  for s: slot do
    seen[s] := false;
  end;

  -- walk the free list
  cursor := free_head;
  while cursor != SLOTS do
    if seen[cursor] then
      return false;
    end;
    seen[cursor] := true;
    cursor := pool[cursor].next;
  end;

  -- walk each queue
  for c: connection do
    if depth[c] > 0 then
      cursor := queue_start(c);
      last := SLOTS;
      for k: 1..SLOTS do
        if k <= depth[c] then
          if cursor = SLOTS then
            return false;
          end;
          if seen[cursor] then
            return false;
          end;
          seen[cursor] := true;
          last := cursor;
          cursor := pool[cursor].next;
        end;
      end;
      if last != tail[c] | cursor != SLOTS then
        return false;
      end;
    end;
  end;

  return forall s: slot do seen[s] end;
end;

function tags_owned_once(): boolean;
var held: credit;
    copies: 0..PORTS * PORT_DEPTH;
begin
  for c: connection do
    held := 0;
    for t: tag do
      if tags[t].state != tag_free & tags[t].owner = c then
        if held = MAX_LIMIT then
          return false;
        end;
        held := held + 1;
      end;
    end;
    if held != outstanding[c] then
      return false;
    end;
  end;

  for t: tag do
    copies := 0;
    for p: port do
      for i: 0..PORT_DEPTH-1 do
        if i < fifos[p].count then
          if fifos[p].entries[i] = t then
            copies := copies + 1;
          end;
        end;
      end;
    end;
    if (tags[t].state = tag_fifo) != (copies = 1) | copies > 1 then
      return false;
    end;
  end;
  return true;
end;

function activation_in_flight(c: connection): boolean;
begin
  return exists i: 0..ACTIVATION_DEPTH-1 do i < activation_count & activations[i].owner = c end;
end;

function in_ring(c: connection): 0..CONNECTIONS;
var n: 0..CONNECTIONS;
begin
  n := 0;
  for i: 0..CONNECTIONS-1 do
    if i < ring_count then
      if ring_order[i] = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function in_wait(c: connection): 0..CONNECTIONS;
var n: 0..CONNECTIONS;
begin
  n := 0;
  for p: port do
    for i: 0..CONNECTIONS-1 do
      if i < wait_count[p] then
        if wait_order[p][i] = c then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function returns_counted(): boolean;
var n: pending_count_type;
begin
  for p: port do
    n := 0;
    for i: 0..PENDING_SIZE-1 do
      if i < pending_count then
        if returned[i] & port_of(pending_list[i]) = p then
          n := n + 1;
        end;
      end;
    end;
    if n != returns_out[p] then
      return false;
    end;
  end;
  return true;
end;

function in_pending(c: connection): 0..PENDING_SIZE;
var n: 0..PENDING_SIZE;
begin
  n := 0;
  for i: 0..PENDING_SIZE-1 do
    if i < pending_count then
      if pending_list[i] = c then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "every slot has exactly one owner"
  slots_owned_once();

invariant "every tag has exactly one owner"
  tags_owned_once();

invariant "ring and pending list match the state"
  forall c: connection do
    (in_ring(c) = (state[c] = ring ? 1 : 0))
    & (in_pending(c) = (state[c] = pending ? 1 : 0))
    & (in_wait(c) = (state[c] = waiting ? 1 : 0))
  end;

invariant "no eligible connection is lost"
  forall c: connection do
    (depth[c] > 0 & outstanding[c] < limit(c))
      -> (state[c] = ring | state[c] = pending | state[c] = waiting | activation_in_flight(c))
  end;

invariant "returns under way match the returned entries"
  returns_counted();

invariant "a parked connection is at its limit with work"
  forall c: connection do
    state[c] = parked -> (depth[c] > 0 & outstanding[c] >= limit(c))
  end;

liveness "drained state reachable"
  activation_count = 0
  & (forall p: port do wait_count[p] = 0 end)
  & (forall c: connection do depth[c] = 0 & outstanding[c] = 0 & state[c] = idle end)
  & (forall t: tag do tags[t].state = tag_free end);
