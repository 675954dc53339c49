-- Context pipeline cycle by cycle

const
  CONNECTIONS: 2;
  PORTS: 1;
  SLOTS: 2;
  TAGS: 2;
  PENDING_SIZE: 1;
  FLIGHT_DEPTH: 2;
  PORT_DEPTH: 1;
  CREDIT_QUEUE: 1;
  LINK_DEPTH: 2;
  ACTIVATION_DEPTH: 2;
  REQUEST_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  SEQUENCES: 2;
  MAX_LIMIT: 2;
  FIRST_LIMIT: 1;
  LIMIT_CONNECTION: 1;

  -- A completion or limit access waits while its connection is between selection and resolution.
  HOLD_IN_FLIGHT: true;

  -- A selection reserves a tag, so a grant never waits for one.
  RESERVE_TAG_AT_SELECTION: true;

  -- A waiting connection returns to the pending list when its port has room.
  RETURN_FROM_WAIT_LIST: true;

  -- A dequeue takes its next pointer from a queued tail link for its slot and drops the link.
  BYPASS_QUEUED_LINK: true;

  -- A completion or limit access for the ring's tail updates the tail register.
  UPDATE_TAIL_REGISTER: true;

  -- A completion or limit access for a pending entry with a whole word updates the entry.
  UPDATE_PENDING_ENTRY: true;

  -- A connection selected from the ring rejoins in the next round.
  JOIN_NEXT_ROUND: true;

type
  connection: 0..CONNECTIONS-1;
  connection_link: 0..CONNECTIONS;
  connection_count: 0..CONNECTIONS;
  port: 0..PORTS-1;
  slot: 0..SLOTS-1;
  slot_link: 0..SLOTS;
  tag: 0..TAGS-1;
  sequence: 0..SEQUENCES-1;
  credit: 0..MAX_LIMIT;
  limit_value: 1..MAX_LIMIT;
  queue_depth: 0..SLOTS;
  pending_count_type: 0..PENDING_SIZE;

  connection_state: enum { idle, pending, ring, parked };
  check_action: enum { action_grant, action_park, action_pass };
  update_kind: enum { update_completion, update_limit, update_return };
  link_phase: enum { link_read, link_capture, link_write };

  schedule_word: record
    head: slot_link;
    outstanding: credit;
    limit: limit_value;
    link: connection_link;
    successor_round: boolean;
    state: connection_state;
  end;

  enqueue_word: record
    tail: slot_link;
    depth: queue_depth;
  end;

  descriptor: record
    owner: connection;
    order: sequence;
  end;

  pool_entry: record
    data: descriptor;
    next: slot_link;
  end;

  descriptor_write: record
    valid: boolean;
    target: slot;
    data: descriptor;
  end;

  link_entry: record
    target: slot;
    next: slot;
  end;

  slot_message: record
    owner: connection;
    head: slot;
  end;

  dequeue_stage_register: record
    valid: boolean;
    owner: connection;
    target: slot;
  end;

  response: record
    data: descriptor;
    next: slot_link;
    empty: boolean;
  end;

  pending_entry: record
    owner: connection;
    head: slot_link;
    has_word: boolean;
    word: schedule_word;
    returned: boolean;
  end;

  check_register: record
    valid: boolean;
    from_table: boolean;
    from_ring: boolean;
    use_slot: boolean;
    owner: connection;
    head: slot_link;
    word: schedule_word;
    join_round: boolean;
  end;

  flight_entry: record
    owner: connection;
    word: schedule_word;
    action: check_action;
    join_round: boolean;
  end;

  join_register: record
    valid: boolean;
    owner: connection;
    word: schedule_word;
  end;

  wait_list: record
    count: connection_count;
    head: connection;
    tail: connection;
    word: schedule_word;
    out: pending_count_type;
  end;

  update_register: record
    valid: boolean;
    kind: update_kind;
    owner: connection;
    value: limit_value;
  end;

  limit_register: record
    taken: boolean;
    issued: boolean;
    value: limit_value;
  end;

  grant_port: record
    count: 0..PORT_DEPTH;
    tags: array [0..PORT_DEPTH-1] of tag;
  end;

var
  -- queue manager
  enqueue_table: array [connection] of enqueue_word;
  pool: array [slot] of pool_entry;
  slot_free: array [slot] of boolean;
  doorbell: connection_link;
  enqueue_stage: connection_link;
  descriptor_queue: descriptor_write;
  links: array [0..LINK_DEPTH-1] of link_entry;
  link_count: 0..LINK_DEPTH;
  link_state: link_phase;
  link_descriptor: descriptor;
  activations: array [0..ACTIVATION_DEPTH-1] of slot_message;
  activation_count: 0..ACTIVATION_DEPTH;
  requests: array [0..REQUEST_DEPTH-1] of slot_message;
  request_count: 0..REQUEST_DEPTH;
  dequeue_stage: dequeue_stage_register;
  responses: array [0..RESPONSE_DEPTH-1] of response;
  response_count: 0..RESPONSE_DEPTH;

  -- scheduler
  schedule_table: array [connection] of schedule_word;
  pending_list: array [0..PENDING_SIZE-1] of pending_entry;
  pending_count: pending_count_type;
  head_valid: boolean;
  head_wait: boolean;
  head_owner: connection;
  head_round: boolean;
  ring_count: connection_count;
  tail_owner: connection;
  tail_word: schedule_word;
  round: boolean;
  pending_phase: boolean;
  pending_budget: pending_count_type;
  check: check_register;
  flight: array [0..FLIGHT_DEPTH-1] of flight_entry;
  flight_count: 0..FLIGHT_DEPTH;
  join: join_register;
  waits: array [port] of wait_list;
  return_any: boolean;
  return_port: port;
  update: update_register;
  limit: limit_register;
  limit_spent: boolean;
  credit_left: array [port] of 0..PORT_DEPTH;
  tag_room: 0..TAGS;

  -- completion unit, grant ports and engines
  tag_live: array [tag] of boolean;
  tag_wait: boolean;
  inflight_table: array [tag] of connection;
  ports: array [port] of grant_port;
  engine_holds: array [tag] of boolean;
  captured: array [tag] of boolean;
  credits_due: array [0..CREDIT_QUEUE-1] of connection;
  credit_count: 0..CREDIT_QUEUE;

  -- ring selections in the current round
  served: array [connection] of boolean;

  -- reference order
  enqueued: array [connection] of sequence;
  granted: array [connection] of sequence;

function port_of(c: connection): port;
begin
  return c % PORTS;
end;

-- Live copy of a schedule word

function in_tail(c: connection): boolean;
begin
  return ring_count != 0 & tail_owner = c;
end;

function in_wait(c: connection): boolean;
begin
  return waits[port_of(c)].count != 0 & waits[port_of(c)].tail = c;
end;

function pending_word_index(c: connection): 0..PENDING_SIZE;
var found: 0..PENDING_SIZE;
begin
  found := PENDING_SIZE;
  for i: 0..PENDING_SIZE-1 do
    if i < pending_count then
      if pending_list[i].owner = c & pending_list[i].has_word then
        found := i;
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

function read_word(c: connection): schedule_word;
var i: 0..PENDING_SIZE;
begin
  i := pending_word_index(c);
  if in_tail(c) then
    return tail_word;
  elsif in_wait(c) then
    return waits[port_of(c)].word;
  elsif i < PENDING_SIZE then
    return pending_list[i].word;
  else
    return schedule_table[c];
  end;
end;

function in_flight(c: connection): boolean;
begin
  return (check.valid & check.owner = c)
    | (join.valid & join.owner = c)
    | (exists i: 0..FLIGHT_DEPTH-1 do i < flight_count & flight[i].owner = c end);
end;

function held(c: connection): boolean;
begin
  return (update.valid & update.owner = c) | (HOLD_IN_FLIGHT & in_flight(c));
end;

-- Start state

procedure initialize();
begin
  undefine enqueue_table;
  undefine schedule_table;
  for c: connection do
    enqueue_table[c].tail := SLOTS;
    enqueue_table[c].depth := 0;
    schedule_table[c].head := SLOTS;
    schedule_table[c].outstanding := 0;
    schedule_table[c].limit := (c = 0 ? FIRST_LIMIT : MAX_LIMIT);
    schedule_table[c].link := CONNECTIONS;
    schedule_table[c].successor_round := false;
    schedule_table[c].state := idle;
    served[c] := false;
    enqueued[c] := 0;
    granted[c] := 0;
  end;
  undefine pool;
  for s: slot do
    slot_free[s] := true;
  end;
  doorbell := CONNECTIONS;
  enqueue_stage := CONNECTIONS;
  undefine descriptor_queue;
  descriptor_queue.valid := false;
  undefine links;
  link_count := 0;
  link_state := link_read;
  undefine link_descriptor;
  undefine activations;
  activation_count := 0;
  undefine requests;
  request_count := 0;
  undefine dequeue_stage;
  dequeue_stage.valid := false;
  undefine responses;
  response_count := 0;

  undefine pending_list;
  pending_count := 0;
  head_valid := false;
  head_wait := false;
  undefine head_owner;
  undefine head_round;
  ring_count := 0;
  undefine tail_owner;
  undefine tail_word;
  round := false;
  pending_phase := false;
  pending_budget := 0;
  undefine check;
  check.valid := false;
  undefine flight;
  flight_count := 0;
  undefine join;
  join.valid := false;
  undefine waits;
  for p: port do
    waits[p].count := 0;
    waits[p].out := 0;
    credit_left[p] := PORT_DEPTH;
    ports[p].count := 0;
  end;
  return_any := false;
  undefine return_port;
  undefine update;
  update.valid := false;
  undefine limit;
  limit.taken := false;
  limit.issued := false;
  limit_spent := false;
  tag_room := TAGS;

  for t: tag do
    tag_live[t] := false;
    engine_holds[t] := false;
    captured[t] := false;
  end;
  tag_wait := false;
  undefine inflight_table;
  undefine credits_due;
  credit_count := 0;
end;

startstate "reset"
begin
  initialize();
end;

-- Ring and wait-list appends

procedure append_to_ring(c: connection; w: schedule_word; join_round: boolean);
var word: schedule_word;
begin
  word := w;
  word.state := ring;
  undefine word.link;
  undefine word.successor_round;
  if ring_count = 0 then
    head_valid := true;
    head_owner := c;
    head_round := join_round;
  else
    tail_word.link := c;
    tail_word.successor_round := join_round;
    schedule_table[tail_owner] := tail_word;
  end;
  tail_owner := c;
  tail_word := word;
  undefine schedule_table[c];
end;

-- Forget finished sequences and clear unused registers

procedure canonicalize();
var work: boolean;
begin
  for c: connection do
    work := enqueue_table[c].depth > 0
      | enqueue_stage = c
      | (exists i: 0..REQUEST_DEPTH-1 do i < request_count & requests[i].owner = c end)
      | (dequeue_stage.valid & dequeue_stage.owner = c)
      | (exists i: 0..RESPONSE_DEPTH-1 do i < response_count & responses[i].data.owner = c end)
      | (exists i: 0..FLIGHT_DEPTH-1 do i < flight_count & flight[i].owner = c & flight[i].action = action_grant end)
      | (check.valid & check.owner = c);
    if !work then
      enqueued[c] := 0;
      granted[c] := 0;
    end;
  end;
  for p: port do
    if waits[p].count = 0 then
      undefine waits[p].head;
      undefine waits[p].tail;
      undefine waits[p].word;
    end;
  end;
  if !return_any then
    undefine return_port;
  end;
end;

-- Clock

rule "clock"
  true
==>
var
  -- completions and reads of the schedule port
  completion_valid: boolean;
  completion_owner: connection;
  completion_read: boolean;
  return_conn: connection;
  return_read: boolean;
  limit_read: boolean;

  -- update stage
  update_word: schedule_word;
  update_head: slot_link;
  update_changes: boolean;
  update_unpark: boolean;
  update_in_table: boolean;
  update_tail: boolean;
  update_wait: boolean;
  update_list: 0..PENDING_SIZE;
  update_port: port;
  update_returning: boolean;
  update_to_pending: boolean;
  update_to_join: boolean;
  waiting_before: connection_count;

  -- check stage
  check_word: schedule_word;
  check_grant: boolean;
  check_outcome: check_action;
  check_port: port;
  new_request: boolean;
  request_item: slot_message;

  -- resolution
  resolve_join: boolean;
  resolve_grant: boolean;
  resolve_other: boolean;
  resolve_append: boolean;
  resolve_wait: boolean;
  resolve_entry: flight_entry;
  resolve_response: response;
  resolve_word: schedule_word;
  resolve_port: port;
  tag_available: boolean;
  taken: tag;
  found: boolean;

  -- selection
  pending_any: boolean;
  round_over: boolean;
  select_ok: boolean;
  want_pending: boolean;
  want_ring: boolean;
  start_pending: boolean;
  end_pending: boolean;
  ring_single: boolean;
  candidate: connection;
  candidate_table: boolean;
  conflict: boolean;
  port_ok: boolean;
  select_take: boolean;
  select_ring: boolean;
  select_pending: boolean;
  select_entry: pending_entry;
  return_done: boolean;
  activation_push: boolean;
  returns_next: boolean;
  return_port_next: port;

  -- queue manager
  dequeue_wants: boolean;
  dequeue_issue: boolean;
  enqueue_open: boolean;
  enqueue_issue: boolean;
  bank_descriptor: boolean;
  bank_link: boolean;
  free_slot: slot_link;
  stage_word: pool_entry;
  stage_next: slot_link;
  context: enqueue_word;
  link_hit: array [0..LINK_DEPTH-1] of boolean;
  link_keep: array [0..LINK_DEPTH-1] of boolean;
  kept_count: 0..LINK_DEPTH;
  new_links: array [0..LINK_DEPTH-1] of link_entry;
  head_kept: boolean;
  phase_before: link_phase;
  answer: response;
  unit_busy: boolean;
begin
  -- scheduler reads
  completion_valid := credit_count > 0;
  if completion_valid then
    completion_owner := credits_due[0];
  end;
  completion_read := false;
  if completion_valid then
    cover "completion waits for its connection in flight" HOLD_IN_FLIGHT & in_flight(completion_owner);
    completion_read := !held(completion_owner);
  end;

  return_read := false;
  if return_any then
    if waits[return_port].count = 0 then
      error "return from an empty wait list";
    end;
    return_conn := waits[return_port].head;
    return_read := !completion_read
      & !(update.valid & update.owner = return_conn)
      & pending_count < PENDING_SIZE;
  end;

  -- update stage
  update_changes := false;
  update_unpark := false;
  update_to_pending := false;
  update_to_join := false;
  update_returning := false;
  update_tail := false;
  update_wait := false;
  update_list := PENDING_SIZE;
  update_port := 0;
  resolve_port := 0;
  activation_push := activation_count > 0 & pending_count != PENDING_SIZE;
  cover "activation waits for a full pending list" activation_count > 0 & pending_count = PENDING_SIZE;
  if update.valid then
    update_word := read_word(update.owner);
    update_port := port_of(update.owner);
    update_head := update_word.head;
    update_tail := in_tail(update.owner);
    update_wait := in_wait(update.owner);
    update_list := pending_word_index(update.owner);
    update_in_table := !update_tail & !update_wait & update_list = PENDING_SIZE;
    if update.kind = update_completion then
      if update_word.outstanding = 0 then
        error "completion finds outstanding at 0";
      end;
      update_word.outstanding := update_word.outstanding - 1;
      update_changes := true;
    elsif update.kind = update_limit then
      cover "limit write to a ring member" update_tail | (update_in_table & update_word.state = ring);
      update_word.limit := update.value;
      update_changes := true;
    else
      update_returning := true;
    end;
    update_unpark := update_returning
      | (update_changes & update_in_table & update_word.state = parked
         & update_word.outstanding < update_word.limit);
    if update_unpark then
      update_word.state := pending;
    end;
    update_to_pending := update_unpark & pending_count + (activation_push ? 1 : 0) <= PENDING_SIZE - 1;
    update_to_join := update_unpark & !update_to_pending;
    cover "unpark joins through the table" update_to_join & !update_returning;
    cover "return joins through the table" update_to_join & update_returning;
    cover "update for the ring's tail" update_changes & update_tail;
    cover "update for a wait-list tail" update_changes & update_wait;
    cover "update for a pending entry with a word" update_changes & update_list < PENDING_SIZE;
  end;

  -- check stage
  check_grant := false;
  new_request := false;
  if check.valid then
    if check.from_table then
      check_word := read_word(check.owner);
    else
      check_word := check.word;
    end;
    if check.use_slot & check.from_table & check_word.state != idle then
      error "activation for a connection that is not idle";
    end;
    if !check.use_slot & check_word.state != ring then
      error "ring head is not in the ring state";
    end;
    if check.use_slot then
      check_word.head := check.head;
    end;
    check_port := port_of(check.owner);
    if check_word.outstanding >= check_word.limit then
      check_outcome := action_park;
      cover "activation parks at its limit" check.use_slot & check.from_table;
      cover "ring connection parks after a limit write" !check.use_slot;
    elsif credit_left[check_port] = 0 then
      check_outcome := action_pass;
      cover "pass over from the ring" !check.use_slot;
      cover "pass over from the pending list" check.use_slot;
    else
      check_outcome := action_grant;
      check_grant := true;
      if check_word.head = SLOTS then
        error "grant without a head slot";
      end;
      check_word.outstanding := check_word.outstanding + 1;
      new_request := true;
      request_item.owner := check.owner;
      request_item.head := check_word.head;
    end;
  end;

  -- resolution
  tag_available := !tag_wait & exists t: tag do !tag_live[t] end;
  resolve_join := join.valid;
  resolve_grant := false;
  resolve_other := false;
  if !resolve_join & flight_count > 0 then
    resolve_entry := flight[0];
    resolve_port := port_of(resolve_entry.owner);
    if resolve_entry.action = action_grant then
      resolve_grant := response_count > 0 & tag_available;
    else
      resolve_other := true;
    end;
  end;
  resolve_append := resolve_join;
  resolve_wait := false;
  if resolve_other then
    resolve_wait := resolve_entry.action = action_pass;
  end;
  if resolve_grant then
    resolve_response := responses[0];
    resolve_word := resolve_entry.word;
    resolve_word.head := resolve_response.next;
    resolve_append := !resolve_response.empty & resolve_word.outstanding < resolve_word.limit;
  end;

  -- selection
  pending_any := pending_count != 0;
  round_over := head_valid & head_round != round;
  select_ok := !head_wait & (check.valid ? 1 : 0) + flight_count < FLIGHT_DEPTH
    & (tag_room != 0 | !RESERVE_TAG_AT_SELECTION);
  if pending_phase then
    want_pending := pending_any & pending_budget != 0;
  else
    want_pending := !head_valid & ring_count = 0 & pending_any;
  end;
  want_ring := !pending_phase & head_valid & (!round_over | !pending_any);
  start_pending := !pending_phase & round_over & pending_any & select_ok;
  end_pending := pending_phase & (!pending_any | pending_budget = 0);
  ring_single := ring_count = 1;
  select_take := false;
  if want_ring | want_pending then
    if want_ring then
      candidate := head_owner;
      candidate_table := !ring_single;
    else
      candidate := pending_list[0].owner;
      candidate_table := !pending_list[0].has_word;
    end;
    conflict := (update.valid & update.owner = candidate) | in_flight(candidate)
      | (completion_read & completion_owner = candidate)
      | (want_ring & ring_single & resolve_append);
    port_ok := !candidate_table | (!completion_read & !return_read);
    select_take := select_ok & !conflict & port_ok;
  end;
  select_ring := select_take & want_ring;
  select_pending := select_take & !want_ring;

  limit_read := limit.taken & !limit.issued & !completion_read & !return_read & !select_take
    & !held(LIMIT_CONNECTION);
  cover "limit access waits for its connection in flight"
    limit.taken & !limit.issued & HOLD_IN_FLIGHT & in_flight(LIMIT_CONNECTION);

  -- wait-list returns, chosen a cycle ahead
  returns_next := false;
  for p: port do
    if !returns_next & RETURN_FROM_WAIT_LIST & waits[p].count != 0 & credit_left[p] > waits[p].out
       & !(return_read & return_port = p)
       & !(update.valid & update_returning & update_port = p) then
      returns_next := true;
      return_port_next := p;
    end;
  end;

  -- queue manager decisions
  dequeue_wants := request_count > 0;
  dequeue_issue := false;
  if dequeue_wants then
    dequeue_issue := !(descriptor_queue.valid & descriptor_queue.target = requests[0].head);
  end;
  free_slot := SLOTS;
  for s: slot do
    if slot_free[s] & free_slot = SLOTS then
      free_slot := s;
    end;
  end;
  enqueue_open := enqueue_stage = CONNECTIONS & !descriptor_queue.valid & link_count < LINK_DEPTH
    & activation_count < ACTIVATION_DEPTH & free_slot != SLOTS;
  enqueue_issue := doorbell != CONNECTIONS & !dequeue_wants & enqueue_open;
  bank_descriptor := descriptor_queue.valid & !dequeue_issue;
  bank_link := link_count > 0 & link_state != link_capture & !dequeue_wants & !descriptor_queue.valid;

  -- queue manager: dequeue stage reads
  for i: 0..LINK_DEPTH-1 do
    link_hit[i] := false;
  end;
  if dequeue_stage.valid then
    if slot_free[dequeue_stage.target] then
      error "dequeue reads a free slot";
    end;
    stage_word := pool[dequeue_stage.target];
    stage_next := stage_word.next;
    if BYPASS_QUEUED_LINK then
      for i: 0..LINK_DEPTH-1 do
        if i < link_count then
          if links[i].target = dequeue_stage.target then
            link_hit[i] := true;
          end;
        end;
      end;
      if link_hit[0] then
        stage_next := links[0].next;
      elsif link_hit[1] then
        stage_next := links[1].next;
      end;
      cover "dequeue takes its next pointer from a queued link" link_hit[0] | link_hit[1];
    end;
  end;

  -- queue manager: pool bank and link queue
  phase_before := link_state;
  if link_count > 0 then
    if phase_before = link_capture then
      if slot_free[links[0].target] then
        error "tail read of a free slot";
      end;
      link_descriptor := pool[links[0].target].data;
    elsif bank_link & phase_before = link_write then
      if slot_free[links[0].target] then
        error "tail write to a freed slot";
      end;
      pool[links[0].target].data := link_descriptor;
      pool[links[0].target].next := links[0].next;
    end;
  end;
  if bank_descriptor then
    pool[descriptor_queue.target].data := descriptor_queue.data;
    pool[descriptor_queue.target].next := SLOTS;
    undefine descriptor_queue;
    descriptor_queue.valid := false;
  end;

  -- drop the links a dequeue took and retire the written one
  kept_count := 0;
  undefine new_links;
  head_kept := false;
  for i: 0..LINK_DEPTH-1 do
    link_keep[i] := i < link_count & !link_hit[i];
  end;
  if link_keep[0] & bank_link & phase_before = link_write then
    link_keep[0] := false;
  end;
  for i: 0..LINK_DEPTH-1 do
    if link_keep[i] then
      new_links[kept_count] := links[i];
      if i = 0 then
        head_kept := true;
      end;
      kept_count := kept_count + 1;
    end;
  end;
  links := new_links;
  link_count := kept_count;
  if head_kept then
    if phase_before = link_read & bank_link then
      link_state := link_capture;
    elsif phase_before = link_capture then
      link_state := link_write;
    end;
  else
    link_state := link_read;
    undefine link_descriptor;
  end;

  -- queue manager: dequeue stage writes
  if dequeue_stage.valid then
    context := enqueue_table[dequeue_stage.owner];
    if context.depth = 0 then
      error "grant finds an empty queue";
    end;
    answer.data := stage_word.data;
    answer.empty := context.depth = 1;
    if answer.empty then
      answer.next := SLOTS;
      enqueue_table[dequeue_stage.owner].tail := SLOTS;
    else
      answer.next := stage_next;
    end;
    enqueue_table[dequeue_stage.owner].depth := context.depth - 1;
    undefine pool[dequeue_stage.target];
    slot_free[dequeue_stage.target] := true;
    assert response_count < RESPONSE_DEPTH "response queue overflow";
    responses[response_count] := answer;
    response_count := response_count + 1;
  end;

  -- queue manager: enqueue stage
  if enqueue_stage != CONNECTIONS then
    context := enqueue_table[enqueue_stage];
    slot_free[free_slot] := false;
    descriptor_queue.valid := true;
    descriptor_queue.target := free_slot;
    descriptor_queue.data.owner := enqueue_stage;
    descriptor_queue.data.order := enqueued[enqueue_stage];
    enqueued[enqueue_stage] := (enqueued[enqueue_stage] + 1) % SEQUENCES;
    if context.depth = 0 then
      activations[activation_count].owner := enqueue_stage;
      activations[activation_count].head := free_slot;
      activation_count := activation_count + 1;
    else
      links[link_count].target := context.tail;
      links[link_count].next := free_slot;
      link_count := link_count + 1;
    end;
    enqueue_table[enqueue_stage].tail := free_slot;
    enqueue_table[enqueue_stage].depth := context.depth + 1;
    enqueue_stage := CONNECTIONS;
  end;

  -- queue manager: issue
  undefine dequeue_stage;
  dequeue_stage.valid := false;
  if dequeue_issue then
    dequeue_stage.valid := true;
    dequeue_stage.owner := requests[0].owner;
    dequeue_stage.target := requests[0].head;
    for i: 0..REQUEST_DEPTH-1 do
      if i + 1 < request_count then
        requests[i] := requests[i + 1];
      end;
    end;
    request_count := request_count - 1;
    undefine requests[request_count];
  end;
  if enqueue_issue then
    enqueue_stage := doorbell;
    doorbell := CONNECTIONS;
  end;

  -- scheduler: register copies updated by the update stage
  if update.valid & update_changes then
    if update_tail then
      if UPDATE_TAIL_REGISTER then
        tail_word := update_word;
      else
        schedule_table[update.owner] := update_word;
      end;
    elsif update_wait then
      waits[update_port].word := update_word;
    elsif update_list < PENDING_SIZE then
      if UPDATE_PENDING_ENTRY then
        pending_list[update_list].word := update_word;
      else
        schedule_table[update.owner] := update_word;
      end;
    elsif !update_unpark then
      schedule_table[update.owner] := update_word;
    end;
  end;

  -- scheduler: returns leave the wait list
  if update.valid & update_returning then
    cover "return from a wait list" true;
    if waits[update_port].head != update.owner then
      error "return is not the head of its wait list";
    end;
    if waits[update_port].count > 1 then
      waits[update_port].head := update_word.link;
    end;
    waits[update_port].count := waits[update_port].count - 1;
    if update_to_join then
      waits[update_port].out := waits[update_port].out - 1;
    end;
  end;

  -- scheduler: limit access done
  if update.valid & update.kind = update_limit then
    limit.taken := false;
    limit.issued := false;
    undefine limit.value;
  end;

  -- scheduler: resolution writes
  if resolve_join then
    append_to_ring(join.owner, join.word, !round);
    undefine join;
    join.valid := false;
  elsif resolve_grant | resolve_other then
    for i: 0..FLIGHT_DEPTH-1 do
      if i + 1 < flight_count then
        flight[i] := flight[i + 1];
      end;
    end;
    flight_count := flight_count - 1;
    undefine flight[flight_count];
  end;
  if resolve_grant then
    -- check the descriptor, take the tag and push the grant
    if resolve_response.data.owner != resolve_entry.owner then
      error "grant carries another connection's descriptor";
    end;
    if resolve_response.data.order != granted[resolve_entry.owner] then
      error "grant out of order";
    end;
    granted[resolve_entry.owner] := (granted[resolve_entry.owner] + 1) % SEQUENCES;
    found := false;
    for t: tag do
      if !found & !tag_live[t] then
        taken := t;
        found := true;
      end;
    end;
    tag_live[taken] := true;
    inflight_table[taken] := resolve_entry.owner;
    assert ports[resolve_port].count < PORT_DEPTH "grant into a full port";
    ports[resolve_port].tags[ports[resolve_port].count] := taken;
    ports[resolve_port].count := ports[resolve_port].count + 1;
    limit_spent := false;
    for i: 0..RESPONSE_DEPTH-1 do
      if i + 1 < response_count then
        responses[i] := responses[i + 1];
      end;
    end;
    response_count := response_count - 1;
    undefine responses[response_count];

    if resolve_response.empty then
      resolve_word.state := idle;
      resolve_word.head := SLOTS;
      schedule_table[resolve_entry.owner] := resolve_word;
    elsif resolve_append then
      append_to_ring(resolve_entry.owner, resolve_word, resolve_entry.join_round);
    else
      resolve_word.state := parked;
      schedule_table[resolve_entry.owner] := resolve_word;
    end;
  end;
  tag_wait := resolve_grant;
  if resolve_other then
    if RESERVE_TAG_AT_SELECTION then
      tag_room := tag_room + 1;
    end;
    if resolve_entry.action = action_park then
      resolve_word := resolve_entry.word;
      resolve_word.state := parked;
      schedule_table[resolve_entry.owner] := resolve_word;
    else
      -- pass over into the port's wait list, linked behind its tail
      resolve_word := resolve_entry.word;
      resolve_word.state := ring;
      undefine resolve_word.link;
      undefine resolve_word.successor_round;
      waiting_before := waits[resolve_port].count;
      -- a port with one connection never has two waiting
      cover "pass over behind another waiting connection" waiting_before != 0 | CONNECTIONS <= PORTS;
      if waiting_before != 0 then
        waits[resolve_port].word.link := resolve_entry.owner;
        schedule_table[waits[resolve_port].tail] := waits[resolve_port].word;
      else
        waits[resolve_port].head := resolve_entry.owner;
      end;
      waits[resolve_port].tail := resolve_entry.owner;
      waits[resolve_port].word := resolve_word;
      waits[resolve_port].count := waits[resolve_port].count + 1;
      undefine schedule_table[resolve_entry.owner];
    end;
  end;

  -- scheduler: check stage writes
  if check.valid then
    assert flight_count < FLIGHT_DEPTH "flight list overflow";
    flight[flight_count].owner := check.owner;
    flight[flight_count].word := check_word;
    flight[flight_count].action := check_outcome;
    flight[flight_count].join_round := check.join_round;
    flight_count := flight_count + 1;
    if check.from_ring then
      head_valid := true;
      head_wait := false;
      head_owner := check_word.link;
      head_round := check_word.successor_round;
    end;
    if check.from_table then
      undefine schedule_table[check.owner];
    end;
    if check_grant then
      credit_left[check_port] := credit_left[check_port] - 1;
      assert request_count < REQUEST_DEPTH "dequeue request overflow";
      requests[request_count] := request_item;
      request_count := request_count + 1;
    end;
    undefine check;
    check.valid := false;
  end;

  -- scheduler: pending list
  if select_pending then
    select_entry := pending_list[0];
    return_done := pending_list[0].returned;
    for i: 0..PENDING_SIZE-1 do
      if i + 1 < pending_count then
        pending_list[i] := pending_list[i + 1];
      end;
    end;
    pending_count := pending_count - 1;
    undefine pending_list[pending_count];
    if return_done then
      waits[port_of(select_entry.owner)].out := waits[port_of(select_entry.owner)].out - 1;
    end;
  end;
  if activation_push then
    pending_list[pending_count].owner := activations[0].owner;
    pending_list[pending_count].head := activations[0].head;
    pending_list[pending_count].has_word := false;
    undefine pending_list[pending_count].word;
    pending_list[pending_count].returned := false;
    pending_count := pending_count + 1;
    for i: 0..ACTIVATION_DEPTH-1 do
      if i + 1 < activation_count then
        activations[i] := activations[i + 1];
      end;
    end;
    activation_count := activation_count - 1;
    undefine activations[activation_count];
  end;
  if update_to_pending then
    pending_list[pending_count].owner := update.owner;
    pending_list[pending_count].head := update_head;
    pending_list[pending_count].has_word := true;
    pending_list[pending_count].word := update_word;
    pending_list[pending_count].returned := update_returning;
    pending_count := pending_count + 1;
    undefine schedule_table[update.owner];
  end;
  if update_to_join then
    join.valid := true;
    join.owner := update.owner;
    join.word := update_word;
    undefine schedule_table[update.owner];
  end;

  -- scheduler: ring and round registers
  if select_ring then
    if round_over then
      round := head_round;
      for c: connection do
        served[c] := false;
      end;
    end;
    assert !served[candidate] "second grant in one round";
    served[candidate] := true;
  end;
  if start_pending then
    pending_phase := true;
    pending_budget := pending_count;
  elsif end_pending then
    pending_phase := false;
    round := !round;
    for c: connection do
      served[c] := false;
    end;
  elsif select_pending & pending_phase then
    pending_budget := pending_budget - 1;
  end;

  -- scheduler: selection
  if select_take then
    check.valid := true;
    check.from_table := candidate_table;
    check.from_ring := want_ring & !ring_single;
    check.use_slot := !want_ring;
    check.owner := candidate;
    if want_ring then
      if JOIN_NEXT_ROUND then
        check.join_round := !head_round;
      else
        check.join_round := head_round;
      end;
      if ring_single then
        check.word := tail_word;
      end;
    else
      check.join_round := !round;
      check.head := select_entry.head;
      if select_entry.has_word then
        check.word := select_entry.word;
      end;
    end;
    if RESERVE_TAG_AT_SELECTION then
      tag_room := tag_room - 1;
    end;
    if select_ring then
      if !resolve_append then
        ring_count := ring_count - 1;
      end;
      head_valid := false;
      head_wait := !ring_single;
      undefine head_owner;
      undefine head_round;
      if ring_count = 0 then
        undefine tail_owner;
        undefine tail_word;
      end;
    end;
  end;
  if resolve_append & !select_ring then
    ring_count := ring_count + 1;
  end;

  -- scheduler: read-port stages
  undefine update;
  update.valid := false;
  if completion_read then
    update.valid := true;
    update.kind := update_completion;
    update.owner := completion_owner;
    for i: 0..CREDIT_QUEUE-1 do
      if i + 1 < credit_count then
        credits_due[i] := credits_due[i + 1];
      end;
    end;
    credit_count := credit_count - 1;
    undefine credits_due[credit_count];
    if RESERVE_TAG_AT_SELECTION then
      tag_room := tag_room + 1;
    end;
    limit_spent := false;
  elsif return_read then
    update.valid := true;
    update.kind := update_return;
    update.owner := return_conn;
    waits[return_port].out := waits[return_port].out + 1;
  elsif limit_read then
    update.valid := true;
    update.kind := update_limit;
    update.owner := LIMIT_CONNECTION;
    update.value := limit.value;
    limit.issued := true;
  end;
  return_any := returns_next;
  if returns_next then
    return_port := return_port_next;
  end;

  -- completion unit: free a tag and offer its credit
  unit_busy := false;
  for t: tag do
    if !unit_busy & captured[t] & credit_count < CREDIT_QUEUE then
      captured[t] := false;
      tag_live[t] := false;
      credits_due[credit_count] := inflight_table[t];
      credit_count := credit_count + 1;
      undefine inflight_table[t];
      unit_busy := true;
    end;
  end;

  canonicalize();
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
    !limit.taken & !limit_spent
  ==>
  begin
    limit.taken := true;
    limit.issued := false;
    limit.value := v;
    limit_spent := true;
  end;
end;

ruleset p: port do
  rule "engine takes grant"
    ports[p].count > 0
  ==>
  begin
    engine_holds[ports[p].tags[0]] := true;
    for i: 0..PORT_DEPTH-1 do
      if i + 1 < ports[p].count then
        ports[p].tags[i] := ports[p].tags[i + 1];
      end;
    end;
    ports[p].count := ports[p].count - 1;
    undefine ports[p].tags[ports[p].count];
    credit_left[p] := credit_left[p] + 1;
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

-- Checks on a quiet pipeline

function quiet(): boolean;
begin
  return !check.valid & flight_count = 0 & !update.valid & !join.valid
    & request_count = 0 & !dequeue_stage.valid & response_count = 0
    & enqueue_stage = CONNECTIONS & !descriptor_queue.valid & link_count = 0
    & activation_count = 0 & !limit.taken;
end;

function live_head(c: connection): slot_link;
var i: 0..PENDING_SIZE;
    w: schedule_word;
begin
  i := pending_index(c);
  if i < PENDING_SIZE then
    return pending_list[i].head;
  end;
  w := read_word(c);
  return w.head;
end;

function credits_match(): boolean;
var held_tags: 0..TAGS + CREDIT_QUEUE;
    w: schedule_word;
begin
  for c: connection do
    held_tags := 0;
    for t: tag do
      if tag_live[t] then
        if inflight_table[t] = c then
          held_tags := held_tags + 1;
        end;
      end;
    end;
    for i: 0..CREDIT_QUEUE-1 do
      if i < credit_count then
        if credits_due[i] = c then
          held_tags := held_tags + 1;
        end;
      end;
    end;
    w := read_word(c);
    if held_tags != w.outstanding then
      return false;
    end;
  end;
  return true;
end;

function slots_owned_once(): boolean;
var seen: array [slot] of boolean;
    cursor: slot_link;
    last: slot_link;
begin
  for s: slot do
    seen[s] := slot_free[s];
  end;
  for c: connection do
    if enqueue_table[c].depth > 0 then
      cursor := live_head(c);
      last := SLOTS;
      for k: 1..SLOTS do
        if k <= enqueue_table[c].depth then
          if cursor = SLOTS then
            return false;
          end;
          if seen[cursor] then
            return false;
          end;
          if pool[cursor].data.owner != c then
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

-- Memberships: 0 none, 1 ring, 2 wait list, 3 pending list
function lists_consistent(): boolean;
var where: array [connection] of 0..3;
    cursor: connection;
    w: schedule_word;
    i: 0..PENDING_SIZE;
begin
  for c: connection do
    where[c] := 0;
  end;
  if (ring_count != 0) != head_valid | head_wait then
    return false;
  end;
  if ring_count != 0 then
    cursor := head_owner;
    for k: 1..CONNECTIONS do
      if k <= ring_count then
        if where[cursor] != 0 then
          return false;
        end;
        where[cursor] := 1;
        if k = ring_count then
          if cursor != tail_owner then
            return false;
          end;
        else
          if cursor = tail_owner then
            return false;
          end;
          cursor := schedule_table[cursor].link;
        end;
      end;
    end;
  end;
  for p: port do
    if waits[p].count != 0 then
      cursor := waits[p].head;
      for k: 1..CONNECTIONS do
        if k <= waits[p].count then
          if where[cursor] != 0 | port_of(cursor) != p then
            return false;
          end;
          where[cursor] := 2;
          if k = waits[p].count then
            if cursor != waits[p].tail then
              return false;
            end;
          else
            if cursor = waits[p].tail then
              return false;
            end;
            cursor := schedule_table[cursor].link;
          end;
        end;
      end;
    end;
  end;
  for k: 0..PENDING_SIZE-1 do
    if k < pending_count then
      if where[pending_list[k].owner] != 0 then
        return false;
      end;
      where[pending_list[k].owner] := 3;
    end;
  end;
  for c: connection do
    w := read_word(c);
    i := pending_index(c);
    if where[c] = 1 | where[c] = 2 then
      if w.state != ring then
        return false;
      end;
    elsif where[c] = 3 then
      if pending_list[i].has_word then
        if w.state != pending then
          return false;
        end;
      elsif w.state != idle then
        return false;
      end;
    else
      if w.state = idle & enqueue_table[c].depth > 0 then
        return false;
      end;
      if w.state = parked & !(enqueue_table[c].depth > 0 & w.outstanding >= w.limit) then
        return false;
      end;
      if w.state = ring | w.state = pending then
        return false;
      end;
    end;
  end;
  return true;
end;

function returns_counted(): boolean;
var n: pending_count_type;
begin
  for p: port do
    n := 0;
    for k: 0..PENDING_SIZE-1 do
      if k < pending_count then
        if pending_list[k].returned & port_of(pending_list[k].owner) = p then
          n := n + 1;
        end;
      end;
    end;
    if n != waits[p].out then
      return false;
    end;
  end;
  return true;
end;

function live_tags(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag do
    if tag_live[t] then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "credits match live tags"
  quiet() -> credits_match();

invariant "every slot has exactly one owner"
  quiet() -> slots_owned_once();

invariant "ring, wait lists and pending list match the states"
  quiet() -> lists_consistent();

invariant "every live tag is at a port, an engine or the completion input"
  quiet() -> forall t: tag do
    tag_live[t] = ((exists p: port do exists i: 0..PORT_DEPTH-1 do i < ports[p].count & ports[p].tags[i] = t end end)
                   | engine_holds[t] | captured[t])
  end;

invariant "tag reservations match the free tags"
  quiet() & RESERVE_TAG_AT_SELECTION -> tag_room + live_tags() + credit_count = TAGS;

invariant "port credits match the port entries"
  quiet() -> forall p: port do credit_left[p] + ports[p].count = PORT_DEPTH end;

invariant "returns under way match the returned entries"
  quiet() -> returns_counted();

function drained_at_limit_one(): boolean;
var w: schedule_word;
begin
  if !quiet() | ring_count != 0 | pending_count != 0 then
    return false;
  end;
  for c: connection do
    if enqueue_table[c].depth != 0 | waits[port_of(c)].count != 0 then
      return false;
    end;
    w := read_word(c);
    if w.outstanding != 0 then
      return false;
    end;
  end;
  w := read_word(LIMIT_CONNECTION);
  return w.limit = 1;
end;

cover "drained after a limit change"
  drained_at_limit_one();
