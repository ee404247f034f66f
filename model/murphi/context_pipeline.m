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

  -- fault switches, 0 is the design
  FAULT: 0;
  OLDEST_WINS: 1;
  KEY_BEFORE_SELECT: 2;
  EARLY_READ: 3;
  SHARED_LAST_SLOT: 4;
  RESERVATION_LAG: 5;
  NO_SRR_FLAG: 6;
  STUCK_SRR_FLAG: 7;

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

  -- a port seen from the recovery controller
  peer_state_t: record
    srr_c2: boolean;
    srr_c3: boolean;
    since: since_t;
    reservation: grant_t;
    alloc: grant_t;
    done: grant_t;
  end;

  slot_entry_t: record
    busy: boolean;
    port: port_t;
    ending: boolean;
  end;

var
  port: port_state_t;
  peer: array[port_t] of peer_state_t;
  slot: array[slot_t] of slot_entry_t;
  parity: 0..1;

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

-- The SRRs of one port reach C2 at least 5 cycles apart, one cycle closer
-- than SRR frames can come.
ruleset p: port_t do
rule "SRR reaches C2"
  SLOT_RUN & !peer[p].srr_c2 & peer[p].since >= 4
==>
begin
  peer[p].srr_c2 := true;
end;
end;

ruleset p: port_t; s: slot_t do
rule "recovery ends"
  SLOT_RUN & slot[s].busy & slot[s].port = p & !slot[s].ending & !peer[p].done.valid
==>
begin
  slot[s].ending := true;
  peer[p].done.valid := true;
  peer[p].done.slot := s;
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

-- Recovery controller

procedure step_slots();
var
  old_peer: array[port_t] of peer_state_t;
  old_slot: array[slot_t] of slot_entry_t;
  free_count: 0..SLOTS;
  first_free: -1..SLOTS-1;
  second_free: -1..SLOTS-1;
  excluded: array[slot_t] of boolean;
begin
  old_peer := peer;
  old_slot := slot;

  -- Decide SRRs in C3
  for p: port_t do
    peer[p].srr_c3 := old_peer[p].srr_c2;
    peer[p].srr_c2 := false;
    if old_peer[p].srr_c2 then
      peer[p].since := 0;
    elsif peer[p].since < 4 then
      peer[p].since := peer[p].since + 1;
    end;
    clear_grant(peer[p].alloc);
    if old_peer[p].srr_c3 & old_peer[p].reservation.valid then
      peer[p].alloc.valid := true;
      peer[p].alloc.slot := old_peer[p].reservation.slot;
    end;
    clear_grant(peer[p].done);
  end;

  -- Allocate and free slots
  for p: port_t do
    if old_peer[p].alloc.valid then
      if old_slot[old_peer[p].alloc.slot].busy
         | (p = 1 & old_peer[0].alloc.valid
            & old_peer[0].alloc.slot = old_peer[1].alloc.slot) then
        error "both ports take one slot";
      end;
      slot[old_peer[p].alloc.slot].busy := true;
      slot[old_peer[p].alloc.slot].port := p;
      slot[old_peer[p].alloc.slot].ending := false;
    end;
  end;
  for p: port_t do
    if old_peer[p].done.valid then
      undefine slot[old_peer[p].done.slot];
      slot[old_peer[p].done.slot].busy := false;
    end;
  end;

  -- Reserve slots for the next cycle
  -- A slot offered to a port whose C3 holds an SRR can be allocated in the
  -- next cycle before it shows busy, so it is offered to nobody then.
  for s: slot_t do
    excluded[s] := false;
  end;
  if FAULT != RESERVATION_LAG then
    for p: port_t do
      if old_peer[p].srr_c3 & old_peer[p].reservation.valid then
        excluded[old_peer[p].reservation.slot] := true;
      end;
    end;
  end;
  free_count := 0;
  first_free := -1;
  second_free := -1;
  for s: slot_t do
    if !slot[s].busy & !excluded[s] then
      free_count := free_count + 1;
      if first_free = -1 then
        first_free := s;
      elsif second_free = -1 then
        second_free := s;
      end;
    end;
  end;
  parity := 1 - parity;
  for p: port_t do
    clear_grant(peer[p].reservation);
  end;
  if free_count >= 2 then
    peer[0].reservation.valid := true;
    peer[0].reservation.slot := first_free;
    peer[1].reservation.valid := true;
    peer[1].reservation.slot := second_free;
  elsif free_count = 1 then
    for p: port_t do
      if p = parity | FAULT = SHARED_LAST_SLOT then
        peer[p].reservation.valid := true;
        peer[p].reservation.slot := first_free;
      end;
    end;
  end;
end;

-- Clock

-- The pipeline run has a slot reserved in every cycle, because an SRR
-- without one writes nothing, as a miss does. The slot run checks the
-- reservation.
rule "clock"
  true
==>
begin
  if SLOT_RUN then
    step_slots();
  else
    step_pipeline();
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

ruleset g: gen_t; v: version_t do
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
    peer[p].srr_c2 := false;
    peer[p].srr_c3 := false;
    peer[p].since := 4;
    clear_grant(peer[p].reservation);
    clear_grant(peer[p].alloc);
    clear_grant(peer[p].done);
  end;
  for s: slot_t do
    undefine slot[s];
    slot[s].busy := false;
  end;
  parity := 0;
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
