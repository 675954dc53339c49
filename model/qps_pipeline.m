-- Context pipeline cycle by cycle

const
  CONNECTIONS: 2;
  SLOTS: 3;
  TAGS: 2;
  PENDING_SIZE: 1;
  SEQUENCES: 3;
  MAX_LIMIT: 2;
  GRANT_OPS: 2;
  ENQUEUE_OPS: 2;
  HORIZON: 4;

  -- A completion or limit write that finds the newest copy in a grant's pending write updates it there.
  MERGE_PENDING_WRITE: true;

  -- A completion or limit write for the ring's tail updates the tail register.
  UPDATE_TAIL_REGISTER: true;

  -- A completion or limit write for a connection in the pending list updates the entry.
  UPDATE_PENDING_ENTRY: true;

  -- An enqueue reserves the pool cycle of its tail-link write when it is issued.
  RESERVE_TAIL_WRITE: true;

  -- A round ends when the connection that was the tail at its start is granted.
  END_ROUND_AT_MARKER: true;

type
  connection: 0..CONNECTIONS-1;
  connection_link: 0..CONNECTIONS;
  slot: 0..SLOTS-1;
  slot_link: 0..SLOTS;
  tag: 0..TAGS-1;
  sequence: 0..SEQUENCES-1;
  credit: 0..MAX_LIMIT;
  limit_value: 1..MAX_LIMIT;
  queue_depth: 0..SLOTS;
  offset: 0..HORIZON-1;

  connection_state: enum { idle, pending, ring, parked };
  grant_outcome: enum { rejoin, park, go_idle, unpark };
  memory: enum { schedule_memory, enqueue_memory, pool_memory, inflight_memory };

  schedule_word: record
    head: slot_link;
    outstanding: credit;
    limit: limit_value;
    link: connection_link;
    state: connection_state;
  end;

  enqueue_word: record
    tail: slot_link;
    depth: queue_depth;
  end;

  pool_entry: record
    owner: connection;
    order: sequence;
    next: slot_link;
  end;

  pending_entry: record
    owner: connection;
    head: slot_link;
    has_word: boolean;
    word: schedule_word;
  end;

  grant_operation: record
    active: boolean;
    stage: 0..3;
    owner: connection;
    from_ring: boolean;
    pass_over: boolean;
    granting: boolean;
    entry: pending_entry;
    word: schedule_word;
    outcome: grant_outcome;
    taken: slot_link;
    grant_tag: tag;
  end;

  enqueue_operation: record
    active: boolean;
    stage: 0..3;
    owner: connection;
    new_slot: slot;
    old_tail: slot_link;
    tail_word: pool_entry;
  end;

  completion_operation: record
    stage: 0..2;
    completion_tag: tag;
    owner: connection;
  end;

  limit_operation: record
    active: boolean;
    value: limit_value;
  end;

var
  -- tables
  schedule_table: array [connection] of schedule_word;
  enqueue_table: array [connection] of enqueue_word;
  pool: array [slot] of pool_entry;
  slot_free: array [slot] of boolean;
  inflight_table: array [tag] of connection;
  tag_live: array [tag] of boolean;

  -- ring registers and pending list
  ring_head: connection_link;
  tail_owner: connection_link;
  tail_word: schedule_word;
  round_last: connection_link;
  pending_list: array [0..PENDING_SIZE-1] of pending_entry;
  pending_count: 0..PENDING_SIZE;
  pending_reserved: 0..PENDING_SIZE;

  -- memory port reservations
  busy: array [memory] of array [offset] of boolean;

  -- operations in flight
  grants: array [0..GRANT_OPS-1] of grant_operation;
  enqueues: array [0..ENQUEUE_OPS-1] of enqueue_operation;
  completions: array [0..TAGS-1] of completion_operation;
  limit_write: limit_operation;

  -- requests
  doorbell: connection_link;
  limit_request: 0..MAX_LIMIT;
  captured: array [tag] of boolean;

  -- grant ports and engines, one entry each
  port_tag: array [connection] of tag;
  port_full: array [connection] of boolean;
  engine_holds: array [tag] of boolean;

  -- tags credited in this cycle, cleared at its end
  credited_now: array [tag] of boolean;
  written_now: array [connection] of boolean;
  linked_now: array [connection] of boolean;

  -- ring grants in the current round
  served: array [connection] of boolean;

  -- reference order
  enqueued: array [connection] of sequence;
  granted: array [connection] of sequence;

-- Port reservations

function free_at(m: memory; k: offset): boolean;
begin
  return !busy[m][k];
end;

procedure reserve(m: memory; k: offset);
begin
  assert !busy[m][k] "two accesses to one memory port in a cycle";
  busy[m][k] := true;
end;

-- Live copy of a schedule word

function grant_holding(c: connection): 0..GRANT_OPS;
var found: 0..GRANT_OPS;
begin
  found := GRANT_OPS;
  for g: 0..GRANT_OPS-1 do
    if grants[g].active & grants[g].owner = c & grants[g].stage >= 1 then
      if found = GRANT_OPS then
        found := g;
      elsif grants[g].stage < grants[found].stage then
        found := g;
      end;
    end;
  end;
  return found;
end;

function pending_index(c: connection): 0..PENDING_SIZE;
var found: 0..PENDING_SIZE;
begin
  found := PENDING_SIZE;
  for i: 0..PENDING_SIZE-1 do
    if i < pending_count then
      if pending_list[i].owner = c then
        found := i;
      end;
    end;
  end;
  return found;
end;

function newest(c: connection): schedule_word;
var g: 0..GRANT_OPS;
    i: 0..PENDING_SIZE;
    w: schedule_word;
begin
  g := grant_holding(c);
  i := pending_index(c);
  if g < GRANT_OPS then
    return grants[g].word;
  elsif tail_owner = c then
    return tail_word;
  elsif i < PENDING_SIZE then
    if pending_list[i].has_word then
      return pending_list[i].word;
    end;
    w := schedule_table[c];
    w.head := pending_list[i].head;
    w.state := pending;
    return w;
  else
    return schedule_table[c];
  end;
end;

-- Apply a completion or limit change to the live copy

procedure append_to_ring(c: connection; w: schedule_word);
var word: schedule_word;
begin
  word := w;
  word.state := ring;
  word.link := CONNECTIONS;
  if tail_owner = CONNECTIONS then
    ring_head := c;
  else
    tail_word.link := c;
    schedule_table[tail_owner] := tail_word;
  end;
  tail_owner := c;
  tail_word := word;
  undefine schedule_table[c];
end;

procedure store_word(c: connection; w: schedule_word);
var g: 0..GRANT_OPS;
    i: 0..PENDING_SIZE;
    word: schedule_word;
begin
  g := grant_holding(c);
  i := pending_index(c);
  word := w;

  -- unpark to the pending list, else through the table
  if word.state = parked & word.outstanding < word.limit then
    cover "unpark merged into a pending park" g < GRANT_OPS;
    cover "unpark through the table" g = GRANT_OPS & pending_count + pending_reserved = PENDING_SIZE;
    if g < GRANT_OPS & MERGE_PENDING_WRITE then
      grants[g].word := word;
      grants[g].outcome := unpark;
      return;
    end;
    if pending_count + pending_reserved < PENDING_SIZE then
      word.state := pending;
      pending_list[pending_count].owner := c;
      pending_list[pending_count].head := word.head;
      pending_list[pending_count].has_word := true;
      pending_list[pending_count].word := word;
      pending_count := pending_count + 1;
      undefine schedule_table[c];
    else
      append_to_ring(c, word);
    end;
    return;
  end;

  cover "update merged into a grant's pending write" g < GRANT_OPS;
  cover "update for the ring's tail" g = GRANT_OPS & tail_owner = c;
  cover "update for an unparked pending entry" g = GRANT_OPS & i < PENDING_SIZE & pending_list[i].has_word;
  cover "update for an activated pending entry" g = GRANT_OPS & i < PENDING_SIZE & !pending_list[i].has_word;
  if g < GRANT_OPS & MERGE_PENDING_WRITE then
    grants[g].word := word;
  elsif tail_owner = c & UPDATE_TAIL_REGISTER then
    tail_word := word;
  elsif i < PENDING_SIZE & UPDATE_PENDING_ENTRY & pending_list[i].has_word then
    pending_list[i].word := word;
  elsif i < PENDING_SIZE & !pending_list[i].has_word then
    word.state := schedule_table[c].state;
    word.head := schedule_table[c].head;
    schedule_table[c] := word;
  else
    schedule_table[c] := word;
  end;
end;

-- Start state

procedure initialize();
begin
  undefine schedule_table;
  undefine enqueue_table;
  for c: connection do
    schedule_table[c].head := SLOTS;
    schedule_table[c].outstanding := 0;
    schedule_table[c].limit := c + 1;
    schedule_table[c].link := CONNECTIONS;
    schedule_table[c].state := idle;
    enqueue_table[c].tail := SLOTS;
    enqueue_table[c].depth := 0;
    enqueued[c] := 0;
    granted[c] := 0;
    port_full[c] := false;
    written_now[c] := false;
    linked_now[c] := false;
    served[c] := false;
  end;
  undefine pool;
  undefine inflight_table;
  for s: slot do
    slot_free[s] := true;
  end;
  for t: tag do
    tag_live[t] := false;
    captured[t] := false;
    engine_holds[t] := false;
    credited_now[t] := false;
  end;
  undefine completions;
  for i: 0..TAGS-1 do
    completions[i].stage := 0;
  end;
  ring_head := CONNECTIONS;
  tail_owner := CONNECTIONS;
  undefine tail_word;
  round_last := CONNECTIONS;
  undefine pending_list;
  pending_count := 0;
  pending_reserved := 0;
  for m: memory do
    for k: offset do
      busy[m][k] := false;
    end;
  end;
  undefine grants;
  for g: 0..GRANT_OPS-1 do
    grants[g].active := false;
  end;
  undefine enqueues;
  for e: 0..ENQUEUE_OPS-1 do
    enqueues[e].active := false;
  end;
  undefine limit_write;
  limit_write.active := false;
  doorbell := CONNECTIONS;
  limit_request := 0;
  undefine port_tag;
end;

startstate "reset"
begin
  initialize();
end;

-- Grant stage 1: bypass, limit check, depth

procedure grant_bypass(g: 0..GRANT_OPS-1);
var c: connection;
    w: schedule_word;
    e: enqueue_word;
begin
  c := grants[g].owner;

  -- take the newest copy
  if grants[g].from_ring then
    if tail_owner = c then
      w := tail_word;
      tail_owner := CONNECTIONS;
      undefine tail_word;
      ring_head := CONNECTIONS;
    else
      w := newest(c);
      ring_head := w.link;
    end;
    if w.state != ring then
      error "ring head is not in the ring state";
    end;
  else
    if grants[g].entry.has_word then
      w := grants[g].entry.word;
    else
      w := newest(c);
      if w.state != idle then
        error "activation for a connection that is not idle";
      end;
      w.head := grants[g].entry.head;
    end;
  end;
  w.link := CONNECTIONS;
  undefine schedule_table[c];

  -- park at the limit without a grant
  if w.outstanding >= w.limit then
    cover "activation parks at its limit" !grants[g].from_ring;
    cover "ring connection parks after a limit write" grants[g].from_ring;
    w.state := parked;
    grants[g].word := w;
    grants[g].outcome := park;
    grants[g].granting := false;
    grants[g].stage := 1;
    return;
  end;

  -- pass over a full port
  if grants[g].pass_over then
    cover "pass over from the ring" grants[g].from_ring;
    cover "pass over from the pending list" !grants[g].from_ring;
    w.state := ring;
    grants[g].word := w;
    grants[g].outcome := rejoin;
    grants[g].stage := 1;
    return;
  end;

  -- decrement depth
  e := enqueue_table[c];
  if e.depth = 0 then
    error "grant finds an empty queue";
  end;
  e.depth := e.depth - 1;
  if e.depth = 0 then
    e.tail := SLOTS;
  end;
  enqueue_table[c] := e;

  if w.head = SLOTS then
    error "grant without a head slot";
  end;
  grants[g].taken := w.head;
  w.outstanding := w.outstanding + 1;
  if e.depth = 0 then
    w.state := idle;
    grants[g].outcome := go_idle;
  elsif w.outstanding >= w.limit then
    w.state := parked;
    grants[g].outcome := park;
  else
    w.state := ring;
    grants[g].outcome := rejoin;
  end;
  grants[g].word := w;
  grants[g].granting := true;
  grants[g].stage := 1;
end;

-- Grant stage 2: tag, pool data, grant, free slot

procedure grant_pool(g: 0..GRANT_OPS-1);
var c: connection;
    s: slot;
    t: tag;
    found: boolean;
begin
  c := grants[g].owner;
  if grants[g].granting then
    -- allocate the tag and write the in-flight entry
    found := false;
    for i: tag do
      if !found & !tag_live[i] then
        t := i;
        found := true;
      end;
    end;
    assert found "grant without a free tag";
    cover "tag reused in the cycle its credit returns" credited_now[t];
    tag_live[t] := true;
    inflight_table[t] := c;
    grants[g].grant_tag := t;

    s := grants[g].taken;
    if slot_free[s] then
      error "grant reads a free slot";
    end;
    assert pool[s].owner = c "grant carries another connection's descriptor";
    assert pool[s].order = granted[c] "grant out of order";
    granted[c] := (granted[c] + 1) % SEQUENCES;
    assert !port_full[c] "grant into a full port";
    port_full[c] := true;
    port_tag[c] := grants[g].grant_tag;
    if grants[g].outcome = go_idle then
      grants[g].word.head := SLOTS;
    else
      grants[g].word.head := pool[s].next;
    end;
    undefine pool[s];
    slot_free[s] := true;
  end;
  grants[g].stage := 2;
end;

-- Grant stage 3: schedule write or append

procedure grant_write(g: 0..GRANT_OPS-1);
var c: connection;
    w: schedule_word;
    outcome: grant_outcome;
begin
  c := grants[g].owner;
  w := grants[g].word;
  outcome := grants[g].outcome;
  undefine grants[g];
  grants[g].active := false;
  written_now[c] := true;

  if outcome = rejoin then
    append_to_ring(c, w);
  elsif outcome = unpark then
    if pending_count + pending_reserved < PENDING_SIZE then
      w.state := pending;
      pending_list[pending_count].owner := c;
      pending_list[pending_count].head := w.head;
      pending_list[pending_count].has_word := true;
      pending_list[pending_count].word := w;
      pending_count := pending_count + 1;
    else
      append_to_ring(c, w);
    end;
  else
    schedule_table[c] := w;
  end;
end;

-- Compact the operation arrays and forget finished sequences

procedure canonicalize();
var busy_owner: boolean;
begin
  if !grants[0].active & grants[1].active then
    grants[0] := grants[1];
    undefine grants[1];
    grants[1].active := false;
  end;
  if !enqueues[0].active & enqueues[1].active then
    enqueues[0] := enqueues[1];
    undefine enqueues[1];
    enqueues[1].active := false;
  end;
  if completions[0].stage = 0 & completions[1].stage != 0 then
    completions[0] := completions[1];
    undefine completions[1];
    completions[1].stage := 0;
  end;
  for c: connection do
    busy_owner := enqueue_table[c].depth > 0
      | (exists e: 0..ENQUEUE_OPS-1 do enqueues[e].active & enqueues[e].owner = c end)
      | (exists g: 0..GRANT_OPS-1 do grants[g].active & grants[g].owner = c & grants[g].stage <= 1 end);
    if !busy_owner then
      enqueued[c] := 0;
      granted[c] := 0;
    end;
  end;
end;

-- Enqueue stage 1: context, descriptor write, activation

procedure enqueue_context(e: 0..ENQUEUE_OPS-1);
var c: connection;
    context: enqueue_word;
    s: slot;
begin
  c := enqueues[e].owner;
  s := enqueues[e].new_slot;
  context := enqueue_table[c];
  pool[s].owner := c;
  pool[s].order := enqueued[c];
  pool[s].next := SLOTS;
  enqueued[c] := (enqueued[c] + 1) % SEQUENCES;
  pending_reserved := pending_reserved - 1;

  if context.depth = 0 then
    cover "activation in the cycle its last grant is written" written_now[c];
    assert pending_count < PENDING_SIZE "activation finds the pending list full";
    pending_list[pending_count].owner := c;
    pending_list[pending_count].head := s;
    pending_list[pending_count].has_word := false;
    pending_count := pending_count + 1;
    enqueues[e].old_tail := SLOTS;
  else
    enqueues[e].old_tail := context.tail;
  end;
  enqueue_table[c].tail := s;
  enqueue_table[c].depth := context.depth + 1;
  enqueues[e].stage := 1;
end;

-- Enqueue stages 2 and 3: tail word read-modify-write

procedure enqueue_tail_read(e: 0..ENQUEUE_OPS-1);
begin
  if enqueues[e].old_tail != SLOTS then
    if slot_free[enqueues[e].old_tail] then
      error "tail read of a free slot";
    end;
    enqueues[e].tail_word := pool[enqueues[e].old_tail];
  end;
  enqueues[e].stage := 2;
end;

procedure enqueue_tail_write(e: 0..ENQUEUE_OPS-1);
var t: slot_link;
begin
  t := enqueues[e].old_tail;
  if t != SLOTS then
    if slot_free[t] then
      error "tail write to a freed slot";
    end;
    pool[t] := enqueues[e].tail_word;
    pool[t].next := enqueues[e].new_slot;
    linked_now[enqueues[e].owner] := true;
  end;
  undefine enqueues[e];
  enqueues[e].active := false;
end;

-- Completion stage 2: credit

procedure completion_credit(i: 0..TAGS-1);
var c: connection;
    w: schedule_word;
begin
  c := completions[i].owner;
  w := newest(c);
  if w.outstanding = 0 then
    error "completion finds outstanding at 0";
  end;
  w.outstanding := w.outstanding - 1;
  credited_now[completions[i].completion_tag] := true;
  store_word(c, w);
  undefine completions[i];
  completions[i].stage := 0;
end;

-- Limit write stage 1

procedure limit_apply();
var w: schedule_word;
begin
  cover "limit write to a connection in flight" grant_holding(1) < GRANT_OPS;
  w := newest(1);
  w.limit := limit_write.value;
  store_word(1, w);
  undefine limit_write;
  limit_write.active := false;
end;

-- Issue a grant from the ring or the pending list

procedure issue_grant();
var g: 0..GRANT_OPS;
    c: connection;
    from_ring: boolean;
    free_tags: 0..TAGS;
    ring_busy: boolean;
begin
  g := GRANT_OPS;
  for i: 0..GRANT_OPS-1 do
    if !grants[i].active then
      g := i;
    end;
  end;
  if g = GRANT_OPS then
    return;
  end;
  if !(free_at(schedule_memory, 0) & free_at(schedule_memory, 3)
       & free_at(enqueue_memory, 0) & free_at(enqueue_memory, 1)
       & free_at(pool_memory, 1) & free_at(inflight_memory, 2)) then
    return;
  end;
  free_tags := 0;
  for i: tag do
    if !tag_live[i] then
      free_tags := free_tags + 1;
    end;
  end;
  for i: 0..GRANT_OPS-1 do
    if grants[i].active & grants[i].stage <= 1 then
      if free_tags > 0 then
        free_tags := free_tags - 1;
      end;
    end;
  end;
  if free_tags = 0 then
    return;
  end;
  ring_busy := exists i: 0..GRANT_OPS-1 do grants[i].active & grants[i].stage = 0 & grants[i].from_ring end;
  if ring_busy then
    return;
  end;

  -- pick the ring's head within a round, else the pending list, else start a round
  if round_last != CONNECTIONS & ring_head != CONNECTIONS then
    c := ring_head;
    from_ring := true;
  elsif pending_count > 0 then
    c := pending_list[0].owner;
    from_ring := false;
  elsif ring_head != CONNECTIONS then
    round_last := tail_owner;
    c := ring_head;
    from_ring := true;
  else
    return;
  end;

  grants[g].active := true;
  grants[g].stage := 0;
  grants[g].owner := c;
  grants[g].from_ring := from_ring;
  grants[g].granting := false;
  cover "grant in the cycle its tail link is written" linked_now[c];
  if from_ring then
    assert !served[c] "second grant in one round";
    served[c] := true;
    if round_last = c & END_ROUND_AT_MARKER then
      round_last := CONNECTIONS;
      for i: connection do
        served[i] := false;
      end;
    end;
  else
    grants[g].entry := pending_list[0];
    for i: 0..PENDING_SIZE-1 do
      if i + 1 < pending_count then
        pending_list[i] := pending_list[i + 1];
      end;
    end;
    pending_count := pending_count - 1;
    undefine pending_list[pending_count];
  end;

  -- count grants in flight against the port
  grants[g].pass_over := port_full[c]
    | exists i: 0..GRANT_OPS-1 do i != g & grants[i].active & grants[i].owner = c & grants[i].stage <= 1 end;

  reserve(schedule_memory, 0);
  reserve(schedule_memory, 3);
  reserve(enqueue_memory, 0);
  reserve(enqueue_memory, 1);
  reserve(pool_memory, 1);
  reserve(inflight_memory, 2);
end;

-- Environment

ruleset c: connection do
  rule "doorbell"
    doorbell = CONNECTIONS
  ==>
  begin
    doorbell := c;
  end;
end;

ruleset v: limit_value do
  rule "limit write request"
    limit_request = 0 & !limit_write.active
  ==>
  begin
    limit_request := v;
  end;
end;

ruleset c: connection do
  rule "engine takes grant"
    port_full[c]
  ==>
  begin
    engine_holds[port_tag[c]] := true;
    undefine port_tag[c];
    port_full[c] := false;
  end;
end;

ruleset t: tag do
  rule "engine completes"
    engine_holds[t]
  ==>
  begin
    engine_holds[t] := false;
    captured[t] := true;
  end;
end;

-- Clock

rule "clock"
  true
==>
var issued: boolean;
    grant_stage: array [0..GRANT_OPS-1] of 0..3;
    enqueue_stage: array [0..ENQUEUE_OPS-1] of 0..3;
    completion_stage: array [0..TAGS-1] of 0..2;
    limit_due: boolean;
    free_slot: slot_link;
    free_completion: 0..TAGS;
begin
  for g: 0..GRANT_OPS-1 do
    grant_stage[g] := grants[g].active ? grants[g].stage : 3;
  end;
  for e: 0..ENQUEUE_OPS-1 do
    enqueue_stage[e] := enqueues[e].active ? enqueues[e].stage : 3;
  end;
  for i: 0..TAGS-1 do
    completion_stage[i] := completions[i].stage;
  end;
  limit_due := limit_write.active;

  -- bypass stages
  for g: 0..GRANT_OPS-1 do
    if grant_stage[g] = 0 then
      grant_bypass(g);
    end;
  end;
  for i: 0..TAGS-1 do
    if completion_stage[i] = 2 then
      completion_credit(i);
    end;
  end;
  if limit_due then
    limit_apply();
  end;

  -- pool data before this cycle's pool writes
  for g: 0..GRANT_OPS-1 do
    if grant_stage[g] = 1 then
      grant_pool(g);
    end;
  end;

  -- schedule writes and appends
  for g: 0..GRANT_OPS-1 do
    if grant_stage[g] = 2 then
      grant_write(g);
    end;
  end;

  -- enqueue stages
  for e: 0..ENQUEUE_OPS-1 do
    if enqueue_stage[e] = 2 & !RESERVE_TAIL_WRITE
       & exists g: 0..GRANT_OPS-1 do grant_stage[g] = 0 end then
      enqueues[e].stage := 2;
    elsif enqueue_stage[e] = 2 then
      enqueue_tail_write(e);
    elsif enqueue_stage[e] = 1 then
      enqueue_tail_read(e);
    elsif enqueue_stage[e] = 0 then
      enqueue_context(e);
    end;
  end;

  -- check the in-flight entry and free the tag
  for i: 0..TAGS-1 do
    if completion_stage[i] = 1 then
      if !tag_live[completions[i].completion_tag] then
        error "completion for a free tag";
      end;
      completions[i].owner := inflight_table[completions[i].completion_tag];
      undefine inflight_table[completions[i].completion_tag];
      tag_live[completions[i].completion_tag] := false;
      completions[i].stage := 2;
      cover "completion for a connection whose grant write is pending"
        grant_holding(completions[i].owner) < GRANT_OPS;
    end;
  end;

  -- issue a completion
  free_completion := TAGS;
  for i: 0..TAGS-1 do
    if completions[i].stage = 0 then
      free_completion := i;
    end;
  end;
  issued := false;
  for t: tag do
    if !issued & captured[t] & free_completion < TAGS & free_at(inflight_memory, 0)
       & free_at(schedule_memory, 1) & free_at(schedule_memory, 2) then
      captured[t] := false;
      completions[free_completion].stage := 1;
      completions[free_completion].completion_tag := t;
      reserve(inflight_memory, 0);
      reserve(schedule_memory, 1);
      reserve(schedule_memory, 2);
      issued := true;
    end;
  end;

  -- issue a grant
  issue_grant();

  -- issue an enqueue
  free_slot := SLOTS;
  for s: slot do
    if slot_free[s] then
      free_slot := s;
    end;
  end;
  if doorbell != CONNECTIONS & free_slot != SLOTS
     & pending_count + pending_reserved < PENDING_SIZE
     & free_at(enqueue_memory, 0) & free_at(enqueue_memory, 1)
     & free_at(pool_memory, 1) & free_at(pool_memory, 2)
     & (free_at(pool_memory, 3) | !RESERVE_TAIL_WRITE) then
    issued := false;
    for e: 0..ENQUEUE_OPS-1 do
      if !issued & !enqueues[e].active then
        enqueues[e].active := true;
        enqueues[e].stage := 0;
        enqueues[e].owner := doorbell;
        enqueues[e].new_slot := free_slot;
        slot_free[free_slot] := false;
        doorbell := CONNECTIONS;
        pending_reserved := pending_reserved + 1;
        reserve(enqueue_memory, 0);
        reserve(enqueue_memory, 1);
        reserve(pool_memory, 1);
        reserve(pool_memory, 2);
        if RESERVE_TAIL_WRITE then
          reserve(pool_memory, 3);
        end;
        issued := true;
      end;
    end;
  end;

  -- issue a limit write
  if limit_request != 0 & !limit_write.active & free_at(schedule_memory, 0) & free_at(schedule_memory, 1) then
    limit_write.active := true;
    limit_write.value := limit_request;
    limit_request := 0;
    reserve(schedule_memory, 0);
    reserve(schedule_memory, 1);
  end;

  -- advance the reservations
  for m: memory do
    for k: 0..HORIZON-2 do
      busy[m][k] := busy[m][k + 1];
    end;
    busy[m][HORIZON-1] := false;
  end;

  for t: tag do
    credited_now[t] := false;
  end;
  for c: connection do
    written_now[c] := false;
    linked_now[c] := false;
  end;
  canonicalize();
end;

-- Checks on a quiet pipeline

function quiet(): boolean;
begin
  return (forall g: 0..GRANT_OPS-1 do !grants[g].active end)
    & (forall e: 0..ENQUEUE_OPS-1 do !enqueues[e].active end)
    & (forall i: 0..TAGS-1 do completions[i].stage = 0 end)
    & !limit_write.active;
end;

function credits_match(): boolean;
var held: 0..TAGS;
    w: schedule_word;
begin
  for c: connection do
    held := 0;
    for t: tag do
      if tag_live[t] then
        if inflight_table[t] = c then
          held := held + 1;
        end;
      end;
    end;
    w := newest(c);
    if held != w.outstanding then
      return false;
    end;
  end;
  return true;
end;

function slots_owned_once(): boolean;
var w: schedule_word;
    seen: array [slot] of boolean;
    cursor: slot_link;
    last: slot_link;
begin
  for s: slot do
    seen[s] := slot_free[s];
  end;
  for c: connection do
    if enqueue_table[c].depth > 0 then
      w := newest(c);
      cursor := w.head;
      last := SLOTS;
      for k: 1..SLOTS do
        if k <= enqueue_table[c].depth then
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
      if last != enqueue_table[c].tail | cursor != SLOTS then
        return false;
      end;
    end;
  end;
  return forall s: slot do seen[s] end;
end;

function ring_consistent(): boolean;
var w: schedule_word;
    cursor: connection_link;
    in_ring: array [connection] of boolean;
    steps: 0..CONNECTIONS;
begin
  for c: connection do
    in_ring[c] := false;
  end;
  cursor := ring_head;
  steps := 0;
  while cursor != CONNECTIONS do
    if in_ring[cursor] | steps = CONNECTIONS then
      return false;
    end;
    in_ring[cursor] := true;
    steps := steps + 1;
    if cursor = tail_owner then
      if tail_word.link != CONNECTIONS then
        return false;
      end;
      cursor := CONNECTIONS;
    else
      cursor := schedule_table[cursor].link;
    end;
  end;
  if (ring_head = CONNECTIONS) != (tail_owner = CONNECTIONS) then
    return false;
  end;
  if tail_owner != CONNECTIONS then
    if !in_ring[tail_owner] then
      return false;
    end;
  end;
  for c: connection do
    w := newest(c);
    if in_ring[c] != (w.state = ring) then
      return false;
    end;
    if (pending_index(c) < PENDING_SIZE) != (w.state = pending) then
      return false;
    end;
  end;
  return true;
end;

function connection_state_ok(c: connection): boolean;
var w: schedule_word;
    work: boolean;
begin
  w := newest(c);
  work := enqueue_table[c].depth > 0;
  if work & w.outstanding < w.limit & !(w.state = ring | w.state = pending) then
    return false;
  end;
  if w.state = parked & !(work & w.outstanding >= w.limit) then
    return false;
  end;
  if w.state = idle & work then
    return false;
  end;
  return true;
end;

function drained(): boolean;
var w: schedule_word;
begin
  for c: connection do
    w := newest(c);
    if enqueue_table[c].depth != 0 | w.outstanding != 0 | port_full[c] then
      return false;
    end;
  end;
  return doorbell = CONNECTIONS
    & (forall t: tag do !tag_live[t] end)
    & (forall s: slot do slot_free[s] end);
end;

invariant "credits match live tags"
  quiet() -> credits_match();

invariant "every slot has exactly one owner"
  quiet() -> slots_owned_once();

invariant "ring and pending list match the states"
  quiet() -> ring_consistent();

invariant "every live tag is at a port, an engine or a completion input"
  quiet() -> forall t: tag do
    tag_live[t] = ((exists c: connection do port_full[c] & port_tag[c] = t end) | engine_holds[t] | captured[t])
  end;

invariant "no pending-list reservation outlives its enqueue"
  quiet() -> pending_reserved = 0;

invariant "connection states match their queues and credits"
  quiet() -> forall c: connection do connection_state_ok(c) end;

cover "drained after a limit change"
  quiet() & drained() & schedule_table[1].limit = 1;
