-- Context pipeline

const
  INDEXES: 2;
  GENERATIONS: 2;
  VERSIONS: 2;
  SLOTS: 2;
  BYPASS: 2;
  SRR_C0: 2;
  LATEST_SRR_C0: 3;
  SLOT_RUN: false;
  COMMANDS: 2;
  ENDS: 2;
  TIMEOUT: 1;

  -- fault switches, 0 is the design
  FAULT: 0;
  OLDEST_WINS: 1;
  KEY_BEFORE_SELECT: 2;
  EARLY_READ: 3;
  SHARED_LAST_SLOT: 4;
  RESERVATION_LAG: 5;
  NO_SRR_FLAG: 6;
  STUCK_SRR_FLAG: 7;
  NO_ENDING_FLAG: 8;

type
  port_t: 0..1;
  index_t: scalarset(INDEXES);
  gen_t: scalarset(GENERATIONS);
  version_t: scalarset(VERSIONS);
  slot_t: 0..SLOTS-1;
  age_t: 0..LATEST_SRR_C0;
  since_t: 0..4;
  op_t: enum { OP_OPEN, OP_UPDATE, OP_CLOSE, OP_SRR };

  -- low macro word holds the decision fields, high word the rest
  low_t: record
    gen: gen_t;
    open: boolean;
    rewinding: boolean;
  end;

  high_t: record
    count: version_t;
  end;

  context_t: record
    low: low_t;
    high: high_t;
  end;

  request_t: record
    op: op_t;
    index: index_t;
    gen: gen_t;
    age: age_t;
  end;

  latch_t: record
    valid: boolean;
    request: request_t;
  end;

  stage_t: record
    valid: boolean;
    request: request_t;
    data: context_t;
  end;

  result_t: record
    valid: boolean;
    index: index_t;
    value: context_t;
    written: boolean;
  end;

  rx_phase_t: enum {
    RX_IDLE, SRR_FLAG, SRR_LAST, SRR_PRESENT, BAD_SRR_FLAG, BAD_SRR_LAST,
    FRAME_LAST, FRAME_PRESENT
  };

  grant_t: record
    valid: boolean;
    slot: slot_t;
  end;

  -- port 0 in full
  port_state_t: record
    low: array[index_t] of low_t;
    high: array[index_t] of high_t;
    reference: array[index_t] of context_t;
    c1: stage_t;
    c2: stage_t;
    c3: stage_t;
    bypass: array[0..BYPASS-1] of result_t;
    rx_phase: rx_phase_t;
    rx_pending: request_t;
    rx_since: since_t;
    rx_request: latch_t;
    tx_request: latch_t;
  end;

  -- the recovery controller and the transmit sequencer of port 0
  slot_gen_t: scalarset(2);
  ticks_t: 0..TIMEOUT;
  command_index_t: 0..COMMANDS-1;
  end_index_t: 0..ENDS-1;
  kind_t: enum { KIND_EMPTY, KIND_WINDOW, KIND_XFER, KIND_REFETCH };
  rewind_phase_t: enum { REWIND_IDLE, REWIND_QUERY, REWIND_SEND };
  resend_phase_t: enum { RESEND_IDLE, RESEND_WAITING, RESEND_FLIGHT };
  refetch_phase_t: enum {
    REFETCH_IDLE, REFETCH_QUEUED, REFETCH_SENT, REFETCH_MARKED, REFETCH_LOOKUP
  };
  tx_op_t: enum { TX_END, TX_RESEND, TX_LIVE };

  -- one allocation of a slot
  recovery_t: record
    valid: boolean;
    slot: slot_t;
    generation: slot_gen_t;
  end;

  command_t: record
    valid: boolean;
    slot: slot_t;
    kind: kind_t;
    generation: slot_gen_t;
  end;

  tx_request_t: record
    valid: boolean;
    op: tx_op_t;
    slot: slot_t;
    generation: slot_gen_t;
  end;

  -- a marked frame's lookup from C1 to its result
  lookup_t: record
    stage: 0..4;
    slot: slot_t;
    generation: slot_gen_t;
    ended: boolean;
  end;

  -- a port seen from the recovery controller
  peer_state_t: record
    flagged: boolean;
    flag_cycle: 0..3;
    srr_c1: boolean;
    srr_c2: boolean;
    srr_c3: boolean;
    since: since_t;
    reservation: grant_t;
    alloc: command_t;
    rewind: command_t;
    stop: recovery_t;
  end;

  slot_entry_t: record
    busy: boolean;
    port: port_t;
    generation: slot_gen_t;
    timer: ticks_t;
    expiring: boolean;
    stop_pending: boolean;
    timed_out: boolean;
  end;

  -- The generation fields are not in the design. They name the allocation
  -- that a command, request or done belongs to.
  sequencer_t: record
    held: array[slot_t] of boolean;
    busy: array[slot_t] of boolean;
    generation: array[slot_t] of slot_gen_t;
    done_pending: array[slot_t] of boolean;
    done_generation: array[slot_t] of slot_gen_t;
    ending: array[slot_t] of boolean;
    end_held: array[slot_t] of boolean;
    done: recovery_t;
    commands: array[command_index_t] of command_t;
    command_count: 0..COMMANDS;
    space: boolean;
    head_ending: boolean;
    rewind: rewind_phase_t;
    stopping: boolean;
    last_issued: boolean;
    resend: resend_phase_t;
    xfer_busy: boolean;
    xfer_emitting: boolean;
    request: tx_request_t;
    ends: array[end_index_t] of recovery_t;
    end_count: 0..ENDS;
    refetch: array[slot_t] of refetch_phase_t;
    refetch_generation: array[slot_t] of slot_gen_t;
    live_outstanding: boolean;
    lookup: lookup_t;
  end;

  -- inputs of one port in one cycle
  choice_t: record
    ready: boolean;
    go: boolean;
    outcome: boolean;
  end;

  slot_flags_t: array[slot_t] of boolean;
  slot_gens_t: array[slot_t] of slot_gen_t;
  peer_table_t: array[port_t] of peer_state_t;
  slot_table_t: array[slot_t] of slot_entry_t;
  sequencer_table_t: array[port_t] of sequencer_t;
  choice_table_t: array[port_t] of choice_t;

var
  port: port_state_t;
  peer: peer_table_t;
  slot: slot_table_t;
  sequencer: sequencer_table_t;
  parity: 0..1;
  timeout: ticks_t;

-- Helpers

procedure clear_latch(var l: latch_t);
begin
  l.valid := false;
  undefine l.request;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.request;
  undefine s.data;
end;

procedure clear_grant(var g: grant_t);
begin
  g.valid := false;
  undefine g.slot;
end;

procedure clear_recovery(var r: recovery_t);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.generation;
end;

procedure clear_command(var c: command_t);
begin
  c.valid := false;
  undefine c.slot;
  undefine c.kind;
  undefine c.generation;
end;

function srr_flag(var o: port_state_t): boolean;
begin
  if FAULT = NO_SRR_FLAG then
    return o.rx_request.valid & o.rx_request.request.op = OP_SRR;
  end;
  return o.rx_phase = SRR_FLAG
       | o.rx_phase = SRR_LAST
       | o.rx_phase = SRR_PRESENT
       | o.rx_phase = BAD_SRR_FLAG
       | o.rx_phase = BAD_SRR_LAST
       | (o.rx_request.valid & o.rx_request.request.op = OP_SRR);
end;

function unwritten(var o: port_state_t): 0..BYPASS;
var n: 0..BYPASS;
begin
  n := 0;
  for i: 0..BYPASS-1 do
    if o.bypass[i].valid & !o.bypass[i].written then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_flight(var o: port_state_t): 0..3;
var n: 0..3;
begin
  n := 0;
  if o.c1.valid then n := n + 1; end;
  if o.c2.valid then n := n + 1; end;
  if o.c3.valid then n := n + 1; end;
  return n;
end;

-- Arbiter in C0

-- A read may enter C1 only when every update older than the two bypass
-- entries it will meet at C3 is in the macros. Counting every request in
-- flight as a future update keeps the rule decidable at C0.
function read_allowed(var o: port_state_t): boolean;
begin
  if FAULT = EARLY_READ then
    return true;
  end;
  return unwritten(o) + in_flight(o) <= 2;
end;

function rx_taken(var o: port_state_t): boolean;
begin
  if !o.rx_request.valid | !read_allowed(o) then
    return false;
  end;
  return o.rx_request.request.op = OP_SRR | !srr_flag(o);
end;

function tx_taken(var o: port_state_t): boolean;
begin
  return o.tx_request.valid & !o.rx_request.valid & !srr_flag(o) & read_allowed(o);
end;

-- Decision in C3

function select_context(var o: port_state_t): context_t;
var found: boolean;
    value: context_t;
    first: 0..BYPASS-1;
    last: 0..BYPASS-1;
    step: -1..1;
begin
  found := false;
  value := o.c3.data;
  first := 0;
  last := BYPASS-1;
  step := 1;
  if FAULT = OLDEST_WINS then
    first := BYPASS-1;
    last := 0;
    step := -1;
  end;
  for i := first to last by step do
    if !found & o.bypass[i].valid & o.bypass[i].index = o.c3.request.index then
      if FAULT != KEY_BEFORE_SELECT | o.c3.request.op = OP_OPEN then
        found := true;
        value := o.bypass[i].value;
      elsif o.bypass[i].value.low.gen = o.c3.request.gen then
        found := true;
        value := o.bypass[i].value;
      end;
    end;
  end;
  return value;
end;

-- With two of each, the next generation or version is the other one.
function next_gen(g: gen_t): gen_t;
begin
  for h: gen_t do
    if h != g then
      return h;
    end;
  end;
  return g;
end;

function next_version(v: version_t): version_t;
begin
  for w: version_t do
    if w != v then
      return w;
    end;
  end;
  return v;
end;

function key_hit(c: context_t; r: request_t): boolean;
begin
  if r.op = OP_OPEN then
    return false;
  end;
  return c.low.gen = r.gen;
end;

-- Environment of port 0

-- Commands, confirmations and SRRs come from the receive path, whose
-- frames end at least 4 cycles apart, and 6 for an SRR. The classifier
-- flags an SRR from the cycle after its first payload word, which is the
-- cycle before its last word.
ruleset i: index_t do
rule "receive a command"
  !SLOT_RUN & port.rx_phase = RX_IDLE & port.rx_since >= 3
==>
begin
  undefine port.rx_pending;
  port.rx_pending.op := OP_OPEN;
  port.rx_pending.index := i;
  port.rx_phase := FRAME_LAST;
end;
end;

ruleset i: index_t; g: gen_t do
rule "receive a confirmation"
  !SLOT_RUN & port.rx_phase = RX_IDLE & port.rx_since >= 3
==>
begin
  undefine port.rx_pending;
  port.rx_pending.op := OP_CLOSE;
  port.rx_pending.index := i;
  port.rx_pending.gen := g;
  port.rx_phase := FRAME_LAST;
end;
end;

ruleset i: index_t; g: gen_t do
rule "receive an SRR"
  !SLOT_RUN & port.rx_phase = RX_IDLE & port.rx_since >= 4
==>
begin
  undefine port.rx_pending;
  port.rx_pending.op := OP_SRR;
  port.rx_pending.index := i;
  port.rx_pending.gen := g;
  port.rx_phase := SRR_FLAG;
end;
end;

-- A flagged SRR whose last word carries err, or that is cut short, asks
-- for no decision.
rule "receive an SRR that ends bad"
  !SLOT_RUN & port.rx_phase = RX_IDLE & port.rx_since >= 4
==>
begin
  port.rx_phase := BAD_SRR_FLAG;
end;

-- Environment of the recovery controller

-- The SRRs of port 0 are flagged at least 5 cycles apart, one cycle closer
-- than SRR frames can come. An SRR is flagged for four cycles up to its C0
-- cycle.
ruleset p: port_t do
rule "SRR is flagged"
  SLOT_RUN & p = 0 & !peer[p].flagged & peer[p].since >= 4
==>
begin
  peer[p].flagged := true;
  peer[p].flag_cycle := 0;
end;
end;

-- The SRRs of port 1 only compete for slots, so they are followed from C3.
ruleset p: port_t do
rule "SRR reaches C3"
  SLOT_RUN & p = 1 & !peer[p].srr_c3 & peer[p].since >= 4
==>
begin
  peer[p].srr_c3 := true;
end;
end;

-- An accepted SRR asks for one kind of recovery, chosen as it is allocated.
ruleset p: port_t; k: kind_t do
rule "SRR asks for a recovery"
  SLOT_RUN & peer[p].alloc.valid & isundefined(peer[p].alloc.kind)
  & (p = 0 | k = KIND_EMPTY)
==>
begin
  peer[p].alloc.kind := k;
end;
end;

-- The DMA answers a presented refetch with its marked frame at any time.
ruleset p: port_t; s: slot_t do
rule "marked frame arrives"
  SLOT_RUN & sequencer[p].refetch[s] = REFETCH_SENT
==>
begin
  sequencer[p].refetch[s] := REFETCH_MARKED;
end;
end;

-- Pipeline of port 0

procedure step_pipeline();
var
  old: port_state_t;
  r: request_t;
  selected: context_t;
  next: context_t;
  writes: boolean;
  hit: boolean;
  rx_go: boolean;
  tx_go: boolean;
  oldest: -1..BYPASS-1;
begin
  old := port;
  rx_go := rx_taken(old);
  tx_go := tx_taken(old) & !rx_go;

  -- Decide in C3
  writes := false;
  if old.c3.valid then
    r := old.c3.request;
    selected := select_context(old);
    hit := key_hit(selected, r);
    if hit & !key_hit(old.reference[r.index], r) then
      error "a request revives a dead exchange";
    end;
    assert selected = old.reference[r.index] "C3 decides on a stale context";
    next := selected;
    switch r.op
    case OP_OPEN:
      -- An exchange under recovery counts as open.
      if !selected.low.open & !selected.low.rewinding then
        next.low.gen := next_gen(selected.low.gen);
        next.low.open := true;
        next.high.count := next_version(selected.high.count);
        writes := true;
      end;
    case OP_UPDATE:
      if hit & selected.low.open then
        next.low.rewinding := false;
        next.high.count := next_version(selected.high.count);
        writes := true;
      end;
    case OP_CLOSE:
      if hit & selected.low.open then
        next.low.open := false;
        writes := true;
      end;
    case OP_SRR:
      if hit & selected.low.open & !selected.low.rewinding then
        next.low.rewinding := true;
        writes := true;
      end;
    end;
    if writes then
      port.reference[r.index] := next;
    end;
  end;

  -- Issue into C1, else write back the oldest result
  if rx_go | tx_go then
    if rx_go then
      r := old.rx_request.request;
      if r.op = OP_SRR & r.age > SRR_C0 then
        error "an SRR misses its C0 cycle";
      end;
      clear_latch(port.rx_request);
    else
      r := old.tx_request.request;
      clear_latch(port.tx_request);
    end;
    undefine r.age;
    port.c1.valid := true;
    port.c1.request := r;
    port.c1.data.low := old.low[r.index];
    port.c1.data.high := old.high[r.index];
  else
    clear_stage(port.c1);
    oldest := -1;
    for i: 0..BYPASS-1 do
      if old.bypass[i].valid & !old.bypass[i].written then
        oldest := i;
      end;
    end;
    if oldest >= 0 then
      port.low[old.bypass[oldest].index] := old.bypass[oldest].value.low;
      port.high[old.bypass[oldest].index] := old.bypass[oldest].value.high;
      port.bypass[oldest].written := true;
    end;
  end;

  -- Advance C1 to C3
  port.c2 := old.c1;
  port.c3 := old.c2;

  -- Push the new result, which replaces the older entry
  if writes then
    if port.bypass[BYPASS-1].valid & !port.bypass[BYPASS-1].written then
      error "an unwritten result leaves the bypass";
    end;
    for i := BYPASS-1 to 1 by -1 do
      port.bypass[i] := port.bypass[i-1];
    end;
    port.bypass[0].valid := true;
    port.bypass[0].index := old.c3.request.index;
    port.bypass[0].value := next;
    port.bypass[0].written := false;
  end;

  -- Age a waiting SRR
  if !rx_go & old.rx_request.valid & old.rx_request.request.op = OP_SRR then
    if old.rx_request.request.age = LATEST_SRR_C0 then
      error "an SRR misses its rewind command bound";
    end;
    port.rx_request.request.age := old.rx_request.request.age + 1;
  end;

  -- Step the classifier
  switch old.rx_phase
  case RX_IDLE:
    if port.rx_since < 4 then
      port.rx_since := port.rx_since + 1;
    end;
  case SRR_FLAG:
    port.rx_phase := SRR_LAST;
  case SRR_LAST:
    port.rx_since := 0;
    port.rx_pending.age := 1;
    port.rx_phase := SRR_PRESENT;
  case BAD_SRR_FLAG:
    port.rx_phase := BAD_SRR_LAST;
  case BAD_SRR_LAST:
    if FAULT != STUCK_SRR_FLAG then
      port.rx_since := 0;
      port.rx_phase := RX_IDLE;
    end;
  case FRAME_LAST:
    port.rx_since := 0;
    port.rx_phase := FRAME_PRESENT;
  case SRR_PRESENT, FRAME_PRESENT:
    if port.rx_since < 4 then
      port.rx_since := port.rx_since + 1;
    end;
    if old.rx_phase = SRR_PRESENT then
      if port.rx_pending.age = LATEST_SRR_C0 then
        error "an SRR misses its rewind command bound";
      end;
      port.rx_pending.age := port.rx_pending.age + 1;
    end;
    if !port.rx_request.valid then
      port.rx_request.valid := true;
      port.rx_request.request := port.rx_pending;
      undefine port.rx_pending;
      port.rx_phase := RX_IDLE;
    end;
  end;
end;

-- Transmit sequencer of port 0

function head_timed_out(var q: sequencer_t; var table: slot_table_t): boolean;
begin
  return q.command_count > 0 & table[q.commands[0].slot].timed_out;
end;

-- The allocation of slot s that the sequencer holds in this cycle, or g
-- when it holds none
function held_generation(var q: sequencer_t; var rewind: command_t; s: slot_t; g: slot_gen_t): slot_gen_t;
begin
  if rewind.valid & rewind.slot = s then
    return rewind.generation;
  elsif q.busy[s] then
    return q.generation[s];
  end;
  return g;
end;

-- Keep the done of the allocation that the sequencer holds when two ends of
-- one slot meet in a cycle, since the design then raises a single done.
procedure set_done(var set: slot_flags_t; var generation: slot_gens_t;
                   var q: sequencer_t; var rewind: command_t; s: slot_t; g: slot_gen_t);
begin
  if !set[s] | g = held_generation(q, rewind, s, g) then
    generation[s] := g;
  end;
  set[s] := true;
end;

procedure step_sequencer(p: port_t; c: choice_t; var q: sequencer_t; var from: peer_state_t;
                         var table: slot_table_t);
var
  n: sequencer_t;
  stop: recovery_t;
  rewind: command_t;
  head: command_t;
  taken: boolean;
  load: boolean;
  present: boolean;
  timed_out: boolean;
  active: boolean;
  rewinds_waiting: boolean;
  stop_held: boolean;
  at_head: boolean;
  end_push: boolean;
  end_kept: boolean;
  xfer_cancel: boolean;
  finished: boolean;
  held_result: boolean;
  resend_wanted: boolean;
  pop: boolean;
  push: boolean;
  mask: boolean;
  live: -1..SLOTS-1;
  pick: -1..SLOTS-1;
  count: 0..COMMANDS;
  set: slot_flags_t;
  set_generation: slot_gens_t;
  started: slot_flags_t;
begin
  n := q;
  stop := from.stop;
  rewind := from.rewind;
  taken := q.request.valid & c.ready;
  load := !q.request.valid | taken;
  present := q.command_count > 0;
  undefine head;
  if present then
    head := q.commands[0];
  end;
  timed_out := head_timed_out(q, table);
  active := q.rewind != REWIND_IDLE;
  rewinds_waiting := false;
  for i: command_index_t do
    if i < q.command_count & q.commands[i].valid
       & (q.commands[i].kind = KIND_WINDOW | q.commands[i].kind = KIND_XFER) then
      rewinds_waiting := true;
    end;
  end;
  for s: slot_t do
    set[s] := false;
    undefine set_generation[s];
    started[s] := false;
  end;

  -- Take a stop for a held slot
  -- The port drops a stop that meets the done of its slot. The sequencer
  -- ignores one for a slot that is not busy, whose done is pending or whose
  -- head end request has been picked, and release 1.1 has no flag for the last.
  stop_held := false;
  at_head := false;
  if stop.valid then
    stop_held := q.held[stop.slot] & !(q.done.valid & q.done.slot = stop.slot)
               & q.busy[stop.slot] & !q.done_pending[stop.slot]
               & (FAULT = NO_ENDING_FLAG | !q.ending[stop.slot]);
    at_head := present & head.slot = stop.slot
             & (active | q.head_ending | q.xfer_emitting);
  end;
  end_push := stop_held & !at_head;
  end_kept := end_push & q.end_count != ENDS;
  if end_push & !end_kept then
    error "an end request is lost";
  end;

  -- Cancel the queued commands of a stopped slot
  xfer_cancel := false;
  if end_push then
    for i: command_index_t do
      if i < q.command_count & q.commands[i].valid & q.commands[i].slot = stop.slot then
        n.commands[i].valid := false;
        if q.commands[i].kind = KIND_XFER then
          xfer_cancel := true;
        end;
      end;
    end;
  end;

  -- Collect the ends of this cycle
  if rewind.valid & rewind.kind = KIND_EMPTY then
    set_done(set, set_generation, q, rewind, rewind.slot, rewind.generation);
  end;
  finished := q.resend = RESEND_FLIGHT;
  if finished & q.last_issued then
    set_done(set, set_generation, q, rewind, head.slot, head.generation);
  end;
  if q.lookup.stage = 4 & q.lookup.ended then
    held_result := q.end_held[q.lookup.slot] | (end_kept & stop.slot = q.lookup.slot);
    if !held_result then
      set_done(set, set_generation, q, rewind, q.lookup.slot, q.lookup.generation);
    end;
  end;
  if taken & q.request.op = TX_END then
    set_done(set, set_generation, q, rewind, q.request.slot, q.request.generation);
  end;

  -- Mark the ends as pending and raise one done, lowest slot first
  pick := -1;
  for s: slot_t do
    if pick = -1 & q.done_pending[s] then
      pick := s;
    end;
  end;
  for s: slot_t do
    mask := q.busy[s] | (rewind.valid & rewind.slot = s);
    if set[s] & mask then
      if !q.done_pending[s]
         | set_generation[s] = held_generation(q, rewind, s, set_generation[s]) then
        n.done_generation[s] := set_generation[s];
      end;
      n.done_pending[s] := true;
    end;
  end;
  clear_recovery(n.done);
  if pick >= 0 then
    n.done.valid := true;
    n.done.slot := pick;
    n.done.generation := q.done_generation[pick];
    n.busy[pick] := false;
    undefine n.generation[pick];
    n.done_pending[pick] := false;
    undefine n.done_generation[pick];
  end;
  if rewind.valid then
    n.busy[rewind.slot] := true;
    n.generation[rewind.slot] := rewind.generation;
  end;

  -- Track the slots that the port holds
  for s: slot_t do
    if from.alloc.valid & from.alloc.slot = s then
      n.held[s] := true;
    elsif q.done.valid & q.done.slot = s then
      n.held[s] := false;
    end;
  end;

  -- Pick the next context request
  resend_wanted := q.rewind = REWIND_SEND & !q.stopping & !timed_out & !q.last_issued
                 & q.resend = RESEND_IDLE;
  live := -1;
  if !rewinds_waiting & !active & !q.head_ending & !q.live_outstanding then
    for s: slot_t do
      if live = -1 & q.refetch[s] = REFETCH_MARKED then
        live := s;
      end;
    end;
  end;
  pop := false;
  if load then
    n.request.valid := false;
    undefine n.request.op;
    undefine n.request.slot;
    undefine n.request.generation;
    if q.end_count != 0 then
      n.request.valid := true;
      n.request.op := TX_END;
      n.request.slot := q.ends[0].slot;
      n.request.generation := q.ends[0].generation;
    elsif q.head_ending then
      n.request.valid := true;
      n.request.op := TX_END;
      n.request.slot := head.slot;
      n.request.generation := head.generation;
      n.head_ending := false;
      started[head.slot] := true;
      pop := true;
    elsif resend_wanted then
      n.request.valid := true;
      n.request.op := TX_RESEND;
      n.resend := RESEND_WAITING;
      n.last_issued := c.outcome;
    elsif live >= 0 then
      n.request.valid := true;
      n.request.op := TX_LIVE;
      n.request.slot := live;
      n.request.generation := q.refetch_generation[live];
      n.refetch[live] := REFETCH_LOOKUP;
      n.live_outstanding := true;
    end;
  end;

  -- Move the end queue
  count := 0;
  for i: end_index_t do
    clear_recovery(n.ends[i]);
  end;
  for i: end_index_t do
    if i < q.end_count & !(i = 0 & load) then
      n.ends[count] := q.ends[i];
      count := count + 1;
    end;
  end;
  if end_kept then
    n.ends[count] := stop;
    count := count + 1;
  end;
  n.end_count := count;

  -- Start, stop and end the window rewind
  if q.rewind = REWIND_IDLE then
    if present & head.valid & head.kind = KIND_WINDOW & !q.head_ending & !timed_out
       & !q.live_outstanding & c.go then
      n.rewind := REWIND_QUERY;
      n.stopping := false;
      n.last_issued := false;
    end;
  elsif q.rewind = REWIND_QUERY then
    if c.outcome then
      n.rewind := REWIND_SEND;
    else
      n.rewind := REWIND_IDLE;
      n.head_ending := true;
    end;
  end;
  if stop_held & at_head & active & !q.last_issued then
    n.stopping := true;
  end;
  if active & q.stopping & q.resend = RESEND_IDLE then
    n.rewind := REWIND_IDLE;
    n.stopping := false;
    n.head_ending := true;
  end;
  if finished then
    n.resend := RESEND_IDLE;
    if q.last_issued then
      n.rewind := REWIND_IDLE;
      pop := true;
    end;
  end;

  -- Send the transfer-ready frame
  if q.xfer_emitting then
    n.xfer_emitting := false;
    n.xfer_busy := false;
    n.head_ending := true;
  elsif present & head.valid & head.kind = KIND_XFER & !q.head_ending & !timed_out & c.go then
    n.xfer_emitting := true;
  end;
  if xfer_cancel then
    n.xfer_busy := false;
  end;

  -- Present a refetch, or drop a cancelled head
  if present & head.valid & head.kind = KIND_REFETCH & !timed_out & c.go then
    pop := true;
    if q.refetch[head.slot] = REFETCH_QUEUED & q.refetch_generation[head.slot] = head.generation then
      n.refetch[head.slot] := REFETCH_SENT;
    end;
  end;
  if present & !head.valid then
    pop := true;
  end;

  -- Step the marked frame's lookup
  if q.lookup.stage = 4 then
    n.lookup.stage := 0;
    undefine n.lookup.slot;
    undefine n.lookup.generation;
    undefine n.lookup.ended;
    n.live_outstanding := false;
  elsif q.lookup.stage > 0 then
    n.lookup.stage := q.lookup.stage + 1;
  end;

  -- Decide the request that the context takes
  -- Requests are decided in the order they are taken, so the decision is
  -- made here and its result comes four cycles later.
  if taken then
    switch q.request.op
    case TX_END:
      if q.refetch[q.request.slot] != REFETCH_IDLE
         & q.refetch_generation[q.request.slot] = q.request.generation then
        n.refetch[q.request.slot] := REFETCH_IDLE;
        undefine n.refetch_generation[q.request.slot];
      end;
    case TX_RESEND:
      n.resend := RESEND_FLIGHT;
    case TX_LIVE:
      n.lookup.stage := 1;
      n.lookup.slot := q.request.slot;
      n.lookup.generation := q.request.generation;
      n.lookup.ended := q.refetch[q.request.slot] = REFETCH_LOOKUP
                      & q.refetch_generation[q.request.slot] = q.request.generation;
      if n.lookup.ended then
        n.refetch[q.request.slot] := REFETCH_IDLE;
        undefine n.refetch_generation[q.request.slot];
      end;
    end;
  end;

  -- Retire the head and queue the new command
  count := q.command_count;
  if pop then
    for i: command_index_t do
      if i + 1 < count then
        n.commands[i] := n.commands[i + 1];
      end;
    end;
    count := count - 1;
    clear_command(n.commands[count]);
  end;
  push := rewind.valid & rewind.kind != KIND_EMPTY;
  if push then
    if q.command_count = COMMANDS then
      error "a rewind command is lost";
    end;
    n.commands[count] := rewind;
    count := count + 1;
    if rewind.kind = KIND_XFER then
      n.xfer_busy := true;
    end;
    if rewind.kind = KIND_REFETCH then
      n.refetch[rewind.slot] := REFETCH_QUEUED;
      n.refetch_generation[rewind.slot] := rewind.generation;
    end;
  end;
  n.command_count := count;
  n.space := q.command_count + (push ? 1 : 0) != COMMANDS
           & !(q.xfer_busy | (push & rewind.kind = KIND_XFER));

  -- Mark the slots whose head end request has been picked
  for s: slot_t do
    n.ending[s] := (q.ending[s] | started[s]) & pick != s;
    n.end_held[s] := (q.end_held[s] | (end_kept & stop.slot = s)) & pick != s;
  end;

  sequencer[p] := n;
end;

-- Port 1 ends each recovery once, at any time after its rewind command, and
-- ignores stops.
procedure step_other_port(p: port_t; c: choice_t; var q: sequencer_t; var from: peer_state_t);
var
  n: sequencer_t;
  found: boolean;
begin
  n := q;
  clear_recovery(n.done);
  found := false;
  if c.go then
    for s: slot_t do
      if q.busy[s] & (c.outcome | !found) then
        found := true;
        n.done.valid := true;
        n.done.slot := s;
        n.done.generation := q.generation[s];
      end;
    end;
    n.busy[n.done.slot] := false;
    undefine n.generation[n.done.slot];
  end;
  if from.rewind.valid then
    n.busy[from.rewind.slot] := true;
    n.generation[from.rewind.slot] := from.rewind.generation;
  end;
  sequencer[p] := n;
end;

-- Recovery controller

function first_generation(): slot_gen_t;
begin
  for h: slot_gen_t do
    return h;
  end;
end;

-- With two generations, the next allocation of a slot takes the other one.
function other_generation(g: slot_gen_t): slot_gen_t;
begin
  for h: slot_gen_t do
    if h != g then
      return h;
    end;
  end;
  return g;
end;

procedure step_slots(tick: boolean; choice: choice_table_t);
var
  old_peer: peer_table_t;
  old_slot: slot_table_t;
  old_sequencer: sequencer_table_t;
  release: slot_flags_t;
  allocate: slot_flags_t;
  taken: slot_flags_t;
  busy_next: slot_flags_t;
  expire: boolean;
  zero_next: boolean;
  offered: boolean;
  found: boolean;
  done: recovery_t;
  free_count: 0..SLOTS;
  lowest: -1..SLOTS-1;
  highest: -1..SLOTS-1;
begin
  old_peer := peer;
  old_slot := slot;
  old_sequencer := sequencer;

  for p: port_t do
    if p = 0 then
      step_sequencer(p, choice[p], old_sequencer[p], old_peer[p], old_slot);
    else
      step_other_port(p, choice[p], old_sequencer[p], old_peer[p]);
    end;
  end;

  -- Check each done against the allocation that it frees
  for s: slot_t do
    release[s] := false;
    allocate[s] := false;
    taken[s] := false;
  end;
  for p: port_t do
    done := old_sequencer[p].done;
    if done.valid then
      if !old_slot[done.slot].busy | old_slot[done.slot].port != p
         | old_slot[done.slot].generation != done.generation then
        error "done for a slot that its port does not hold";
      end;
      release[done.slot] := true;
    end;
  end;

  -- Allocate the slots of accepted SRRs
  for p: port_t do
    if old_peer[p].alloc.valid then
      if old_slot[old_peer[p].alloc.slot].busy | allocate[old_peer[p].alloc.slot] then
        error "both ports take one slot";
      end;
      allocate[old_peer[p].alloc.slot] := true;
      slot[old_peer[p].alloc.slot].port := p;
    end;
  end;

  -- Choose one stop a port, lowest slot first
  for p: port_t do
    clear_recovery(peer[p].stop);
    found := false;
    for s: slot_t do
      if !found & old_slot[s].stop_pending & !release[s] & old_slot[s].port = p then
        found := true;
        taken[s] := true;
        peer[p].stop.valid := true;
        peer[p].stop.slot := s;
        peer[p].stop.generation := old_slot[s].generation;
      end;
    end;
  end;

  -- Count down the timers and mark the run-out slots
  for s: slot_t do
    busy_next[s] := allocate[s] | (old_slot[s].busy & !release[s]);
    expire := old_slot[s].busy & !old_slot[s].expiring & old_slot[s].timer = 0 & !release[s];
    if allocate[s] then
      slot[s].generation := other_generation(old_slot[s].generation);
      slot[s].timer := timeout;
      zero_next := timeout = 0;
    elsif old_slot[s].busy & tick & old_slot[s].timer != 0 then
      slot[s].timer := old_slot[s].timer - 1;
      zero_next := old_slot[s].timer = 1;
    else
      zero_next := old_slot[s].busy & old_slot[s].timer = 0;
    end;
    slot[s].busy := busy_next[s];
    slot[s].expiring := (old_slot[s].expiring | expire) & !release[s];
    slot[s].stop_pending := (old_slot[s].stop_pending | expire) & !release[s] & !taken[s];
    slot[s].timed_out := busy_next[s] & zero_next;
    if !busy_next[s] then
      undefine slot[s].port;
      undefine slot[s].timer;
    end;
  end;

  -- Reserve slots for the next cycle, the last free one by parity
  free_count := 0;
  lowest := -1;
  highest := -1;
  for s: slot_t do
    if !busy_next[s] then
      free_count := free_count + 1;
      if lowest = -1 then
        lowest := s;
      end;
      highest := s;
    end;
  end;
  for p: port_t do
    clear_grant(peer[p].reservation);
  end;
  if free_count >= 1 then
    if free_count >= 2 | parity = 1 | FAULT = SHARED_LAST_SLOT then
      peer[0].reservation.valid := true;
      peer[0].reservation.slot := lowest;
    end;
    if free_count >= 2 | parity = 0 | FAULT = SHARED_LAST_SLOT then
      peer[1].reservation.valid := true;
      peer[1].reservation.slot := highest;
    end;
  end;
  parity := 1 - parity;

  -- Decide SRRs in C3
  -- A reservation was formed before the other port's allocation in this
  -- cycle was known, so it is withdrawn when that port takes its slot.
  for p: port_t do
    offered := old_peer[p].reservation.valid & old_sequencer[p].space;
    if offered & FAULT != RESERVATION_LAG & old_peer[1 - p].alloc.valid
       & old_peer[1 - p].alloc.slot = old_peer[p].reservation.slot then
      offered := false;
    end;
    clear_command(peer[p].alloc);
    if old_peer[p].srr_c3 & offered then
      peer[p].alloc.valid := true;
      peer[p].alloc.slot := old_peer[p].reservation.slot;
    end;

    -- Forward the allocation as the rewind command
    peer[p].rewind := old_peer[p].alloc;
    if old_peer[p].alloc.valid then
      peer[p].rewind.generation := slot[old_peer[p].alloc.slot].generation;
    end;

    -- Move the SRRs on from their flag to C3
    peer[p].srr_c3 := old_peer[p].srr_c2;
    peer[p].srr_c2 := old_peer[p].srr_c1;
    peer[p].srr_c1 := false;
    if old_peer[p].flagged & old_peer[p].flag_cycle = 3 then
      peer[p].srr_c1 := true;
      peer[p].flagged := false;
      undefine peer[p].flag_cycle;
    elsif old_peer[p].flagged then
      peer[p].flag_cycle := old_peer[p].flag_cycle + 1;
    end;
    if (old_peer[p].flagged & old_peer[p].flag_cycle = 0)
       | (p = 1 & old_peer[p].srr_c3) then
      peer[p].since := 0;
    elsif peer[p].since < 4 then
      peer[p].since := peer[p].since + 1;
    end;
  end;
end;

-- A choice that changes nothing is fixed, so that each successor is
-- reached once. The frame engine waits only before it starts a head command.
function go_used(var q: sequencer_t): boolean;
begin
  if q.command_count = 0 | q.rewind != REWIND_IDLE | q.head_ending | q.xfer_emitting
     | !q.commands[0].valid | head_timed_out(q, slot) then
    return false;
  end;
  return q.commands[0].kind != KIND_WINDOW | !q.live_outstanding;
end;

-- The outcome is whether a window lookup finds the range, or whether a
-- resent frame is the last one.
function outcome_used(var q: sequencer_t; ready: boolean): boolean;
begin
  if q.rewind = REWIND_QUERY then
    return true;
  end;
  return q.rewind = REWIND_SEND & !q.stopping & !head_timed_out(q, slot) & !q.last_issued
       & q.resend = RESEND_IDLE & (!q.request.valid | ready)
       & q.end_count = 0 & !q.head_ending;
end;

-- The context takes no transmit request while an SRR is flagged.
function choice_fits(p: port_t; ready: boolean; step: boolean): boolean;
begin
  if p = 1 then
    return true;
  end;
  return (!ready | (sequencer[p].request.valid & !peer[p].flagged))
       & (!step | go_used(sequencer[p]) | outcome_used(sequencer[p], ready));
end;

-- Port 1 ends the recovery of its lowest or of its highest slot.
function other_fits(other: 0..2): boolean;
begin
  switch other
  case 0:
    return true;
  case 1:
    return exists s: slot_t do sequencer[1].busy[s] end;
  else
    return forall s: slot_t do sequencer[1].busy[s] end;
  end;
end;

function tick_used(): boolean;
begin
  return exists s: slot_t do slot[s].busy & slot[s].timer != 0 end;
end;

-- Clock

-- The pipeline run has a slot reserved in every cycle, because an SRR
-- without one writes nothing, as a miss does. The slot run checks the
-- reservation and the release of slots.
rule "clock"
  !SLOT_RUN
==>
begin
  step_pipeline();
end;

-- The prescaler may tick in any cycle, a port's context request may wait
-- any number of cycles, and the frame engine of each port may wait before
-- each of its steps.
ruleset tick: boolean; ready: boolean; step: boolean; other: 0..2 do
rule "clock the slots"
  SLOT_RUN & (!tick | tick_used())
  & !(peer[0].alloc.valid & isundefined(peer[0].alloc.kind))
  & !(peer[1].alloc.valid & isundefined(peer[1].alloc.kind))
  & choice_fits(0, ready, step) & other_fits(other)
==>
var
  choice: choice_table_t;
begin
  choice[0].ready := ready;
  choice[0].go := step;
  choice[0].outcome := step;
  choice[1].ready := false;
  choice[1].go := other > 0;
  choice[1].outcome := other = 2;
  step_slots(tick, choice);
end;
end;

-- A transmit request may come in every cycle. It advances an exchange and
-- ends its recovery, as the last frame resent from the window does.
ruleset i: index_t; g: gen_t do
rule "clock and present a transmit request"
  !SLOT_RUN & (!port.tx_request.valid | tx_taken(port))
==>
begin
  step_pipeline();
  port.tx_request.valid := true;
  undefine port.tx_request.request;
  port.tx_request.request.op := OP_UPDATE;
  port.tx_request.request.index := i;
  port.tx_request.request.gen := g;
end;
end;

-- Start after initialization

ruleset g: gen_t; v: version_t; t: ticks_t do
startstate
begin
  for i: index_t do
    port.low[i].gen := g;
    port.low[i].open := false;
    port.low[i].rewinding := false;
    port.high[i].count := v;
    port.reference[i].low := port.low[i];
    port.reference[i].high := port.high[i];
  end;
  clear_stage(port.c1);
  clear_stage(port.c2);
  clear_stage(port.c3);
  for i: 0..BYPASS-1 do
    undefine port.bypass[i];
    port.bypass[i].valid := false;
  end;
  port.rx_phase := RX_IDLE;
  undefine port.rx_pending;
  port.rx_since := 4;
  clear_latch(port.rx_request);
  clear_latch(port.tx_request);
  for p: port_t do
    peer[p].flagged := false;
    undefine peer[p].flag_cycle;
    peer[p].srr_c1 := false;
    peer[p].srr_c2 := false;
    peer[p].srr_c3 := false;
    peer[p].since := 4;
    clear_grant(peer[p].reservation);
    clear_command(peer[p].alloc);
    clear_command(peer[p].rewind);
    clear_recovery(peer[p].stop);
    undefine sequencer[p];
    for s: slot_t do
      sequencer[p].held[s] := false;
      sequencer[p].busy[s] := false;
      sequencer[p].done_pending[s] := false;
      sequencer[p].ending[s] := false;
      sequencer[p].end_held[s] := false;
      sequencer[p].refetch[s] := REFETCH_IDLE;
    end;
    for i: command_index_t do
      clear_command(sequencer[p].commands[i]);
    end;
    for i: end_index_t do
      clear_recovery(sequencer[p].ends[i]);
    end;
    clear_recovery(sequencer[p].done);
    sequencer[p].command_count := 0;
    sequencer[p].space := true;
    sequencer[p].head_ending := false;
    sequencer[p].rewind := REWIND_IDLE;
    sequencer[p].stopping := false;
    sequencer[p].last_issued := false;
    sequencer[p].resend := RESEND_IDLE;
    sequencer[p].xfer_busy := false;
    sequencer[p].xfer_emitting := false;
    sequencer[p].request.valid := false;
    sequencer[p].end_count := 0;
    sequencer[p].live_outstanding := false;
    sequencer[p].lookup.stage := 0;
  end;
  for s: slot_t do
    undefine slot[s];
    slot[s].busy := false;
    slot[s].generation := first_generation();
    slot[s].expiring := false;
    slot[s].stop_pending := false;
    slot[s].timed_out := false;
  end;
  parity := 0;
  if SLOT_RUN then
    timeout := t;
  else
    timeout := 0;
  end;
end;
end;

-- Properties checked in every state

invariant "macros and reference agree once written"
  forall i: index_t do
    (forall b: 0..BYPASS-1 do
       !(port.bypass[b].valid & port.bypass[b].index = i & !port.bypass[b].written)
     end)
    -> (port.low[i] = port.reference[i].low & port.high[i] = port.reference[i].high)
  end;

liveness "every transmit request is taken"
  !port.tx_request.valid;
