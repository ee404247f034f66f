-- Exchange recovery messages

const
  EXCHANGES: 1;
  LENGTH: 3;
  WINDOW: 3;
  TAGS: 2;
  SLOTS: 1;
  LINK_DEPTH: 3;
  LINK_SIZE: LINK_DEPTH + 2*EXCHANGES;
  DMA_DEPTH: 2;
  BUILT_DEPTH: 2;
  LOSSES: 2;
  TIMEOUTS: 2;
  TRIES: 5;
  RESPIN: false;
  HOST_RETRIES: false;

  -- fault switches, 0 is the design
  FAULT: 0;
  NO_TAG_CHECK: 1;
  TIMEOUT_CLEARS_WAIT: 2;
  STOP_KEEPS_OFFSET: 3;
  INITIATIVE_IN_READ_ONLY: 4;
  DMA_DROPS_ANSWER: 5;
  XFER_KEEPS_SLOT: 6;
  NO_DATA_AFTER_RSP: 7;

type
  exchange_t: scalarset(EXCHANGES);
  offset_t: 0..LENGTH;
  data_offset_t: 0..LENGTH-1;
  tag_t: 0..TAGS-1;
  seq_t: 0..2*TRIES+TIMEOUTS;
  tries_t: 0..TRIES;
  position_t: 0..WINDOW-1;

  kind_t: enum { READ, WRITE, NODATA };
  state_t: enum { IDLE, S_READ, S_WRITE, S_NODATA, RSP_SENT, RSP_HELD, CLOSED };
  iu_t: enum { IU_DATA, IU_XFER, IU_STATUS };

  frame_type_t: enum {
    F_CMND, F_DATA, F_CONF, F_REC, F_SRR,
    F_XFER, F_RSP, F_REC_ACC, F_REC_RJT, F_SRR_ACC, F_SRR_RJT
  };

  -- a frame on either link or on dma_tx
  frame_t: record
    class: frame_type_t;
    exchange: exchange_t;
    kind: kind_t;
    offset: offset_t;
    data_exchange: exchange_t;
    data_offset: data_offset_t;
    seq: seq_t;
    count: offset_t;
    iu: iu_t;
    state: state_t;
    conf: boolean;
    initiative: boolean;
    last: boolean;
    marked: boolean;
    tag: tag_t;
  end;

  link_t: record
    count: 0..LINK_SIZE;
    frame: array[0..LINK_SIZE-1] of frame_t;
  end;

  dma_queue_t: record
    count: 0..DMA_DEPTH;
    frame: array[0..DMA_DEPTH-1] of frame_t;
  end;

  built_t: record
    count: 0..BUILT_DEPTH;
    frame: array[0..BUILT_DEPTH-1] of frame_t;
  end;

  context_t: record
    state: state_t;
    offset: offset_t;
    seq: seq_t;
    count: offset_t;
    burst_end: offset_t;
    rewinding: boolean;
    refetch_wait: boolean;
    tag: tag_t;
    slot: boolean;
    owner: boolean;
  end;

  entry_t: record
    valid: boolean;
    exchange: exchange_t;
    offset: data_offset_t;
    data_exchange: exchange_t;
    data_offset: data_offset_t;
  end;

  rewind_t: record
    active: boolean;
    exchange: exchange_t;
    position: position_t;
    finish: offset_t;
  end;

  refetch_t: record
    valid: boolean;
    exchange: exchange_t;
    iu: iu_t;
    offset: offset_t;
    tag: tag_t;
  end;

  dma_t: record
    kind: kind_t;
    next: offset_t;
    response_due: boolean;
    conf_chosen: boolean;
    conf: boolean;
    mark: boolean;
    mark_tag: tag_t;
    received: offset_t;
    transfer_ready: boolean;
  end;

  pending_t: enum { P_NONE, P_REC, P_SRR };

  host_t: record
    started: boolean;
    done: boolean;
    aborted: boolean;
    gave_up: boolean;
    held: boolean;
    after_response: boolean;
    asked: boolean;
    kind: kind_t;
    received: array[data_offset_t] of boolean;
    to_send: offset_t;
    owner: boolean;
    response: boolean;
    conf: boolean;
    seq: seq_t;
    base: offset_t;
    next_count: offset_t;
    pending: pending_t;
    progress: boolean;
    gap: boolean;
    srr_iu: iu_t;
    tries: tries_t;
  end;

var
  link_rx: link_t;
  link_tx: link_t;
  dma_tx: dma_queue_t;
  built: built_t;
  refetch: refetch_t;
  context: array[exchange_t] of context_t;
  window: array[position_t] of entry_t;
  rewind: rewind_t;
  tag_busy: array[tag_t] of boolean;
  slots_busy: 0..SLOTS;
  dma: array[exchange_t] of dma_t;
  host: array[exchange_t] of host_t;
  losses: 0..LOSSES;
  timeouts: 0..TIMEOUTS;

-- Queues

procedure push_link(var l: link_t; f: frame_t);
begin
  assert l.count < LINK_SIZE "link queue overflow";
  l.frame[l.count] := f;
  l.count := l.count + 1;
end;

procedure drop_link(var l: link_t; i: 0..LINK_SIZE-1);
begin
  for j := 0 to LINK_SIZE-2 do
    if j >= i then
      l.frame[j] := l.frame[j+1];
    end;
  end;
  undefine l.frame[LINK_SIZE-1];
  l.count := l.count - 1;
end;

procedure pop_dma(var q: dma_queue_t);
begin
  for j := 0 to DMA_DEPTH-2 do
    q.frame[j] := q.frame[j+1];
  end;
  undefine q.frame[DMA_DEPTH-1];
  q.count := q.count - 1;
end;

procedure pop_built(var q: built_t);
begin
  for j := 0 to BUILT_DEPTH-2 do
    q.frame[j] := q.frame[j+1];
  end;
  undefine q.frame[BUILT_DEPTH-1];
  q.count := q.count - 1;
end;

procedure push_built(f: frame_t);
begin
  assert built.count < BUILT_DEPTH "built frame queue overflow";
  built.frame[built.count] := f;
  built.count := built.count + 1;
end;

function reply(t: frame_type_t; x: exchange_t): frame_t;
var f: frame_t;
begin
  undefine f;
  f.class := t;
  f.exchange := x;
  return f;
end;

function link_holds(l: link_t; x: exchange_t): boolean;
begin
  for i := 0 to LINK_SIZE-1 do
    if i < l.count then
      if l.frame[i].exchange = x then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Recovery resources

procedure end_recovery(x: exchange_t);
begin
  if context[x].slot then
    context[x].slot := false;
    slots_busy := slots_busy - 1;
  end;
  context[x].rewinding := false;
end;

function free_tag(): -1..TAGS-1;
begin
  for t: tag_t do
    if !tag_busy[t] then
      return t;
    end;
  end;
  return -1;
end;

-- A rewind from the window needs X and every later offset up to the
-- context's offset in consecutive entries, and X may not be the oldest
-- entry, whose words a live frame under way may be overwriting.
function window_start(x: exchange_t; offset: offset_t): -1..WINDOW-1;
var finish: offset_t;
begin
  finish := context[x].offset;
  for p: position_t do
    if p > 0 & window[p].valid & window[p].exchange = x & window[p].offset = offset then
      if p + finish - offset - 1 <= WINDOW - 1 then
        for k := 0 to WINDOW - 1 do
          if k < finish - offset then
            if !(window[p + k].valid & window[p + k].exchange = x
                 & window[p + k].offset = offset + k) then
              return -1;
            end;
          end;
        end;
        return p;
      end;
    end;
  end;
  return -1;
end;

-- Host

ruleset x: exchange_t; k: kind_t do
rule "host sends a command"
  !host[x].started & link_rx.count < LINK_DEPTH
==>
var f: frame_t;
begin
  host[x].started := true;
  host[x].kind := k;
  f := reply(F_CMND, x);
  f.kind := k;
  push_link(link_rx, f);
end;
end;

ruleset x: exchange_t do
rule "host sends write data"
  host[x].owner & host[x].to_send < LENGTH & link_rx.count < LINK_DEPTH
==>
var f: frame_t;
begin
  f := reply(F_DATA, x);
  f.offset := host[x].to_send;
  f.data_exchange := x;
  f.data_offset := host[x].to_send;
  f.last := host[x].to_send = LENGTH - 1;
  push_link(link_rx, f);
  host[x].to_send := host[x].to_send + 1;
  if host[x].to_send = LENGTH then
    host[x].owner := false;
  end;
end;
end;

function first_missing(x: exchange_t): offset_t;
begin
  for o: data_offset_t do
    if !host[x].received[o] then
      return o;
    end;
  end;
  return LENGTH;
end;

procedure send_srr(x: exchange_t; iu: iu_t; offset: offset_t);
var f: frame_t;
begin
  f := reply(F_SRR, x);
  f.iu := iu;
  f.offset := offset;
  push_link(link_rx, f);
  host[x].pending := P_SRR;
  host[x].asked := true;
  host[x].gap := false;
  host[x].owner := false;
  host[x].srr_iu := iu;
  host[x].tries := host[x].tries - 1;
end;

-- The host may ask for any offset up to its first missing one.
ruleset x: exchange_t; o: data_offset_t do
rule "host sees a gap and sends SRR for data"
  host[x].started & host[x].kind = READ & !host[x].done & host[x].pending = P_NONE
  & host[x].tries > 0 & link_rx.count < LINK_DEPTH
  & host[x].gap & o <= first_missing(x)
==>
begin
  send_srr(x, IU_DATA, o);
end;
end;

procedure host_check_done(x: exchange_t);
var f: frame_t;
begin
  if !host[x].done & host[x].response & (host[x].kind != READ | first_missing(x) = LENGTH) then
    if host[x].conf then
      f := reply(F_CONF, x);
      push_link(link_rx, f);
    end;
    host[x].done := true;
  end;
end;

-- The host takes every frame that reaches it, whether or not its link to
-- the drive has room. A reply may use the room that the host keeps free
-- there, two frames for each exchange.
ruleset x: exchange_t do
rule "host receives"
  link_tx.count > 0 & link_tx.frame[0].exchange = x
==>
var f: frame_t;
begin
  f := link_tx.frame[0];
  drop_link(link_tx, 0);
  if host[x].pending = P_REC & f.class != F_REC_ACC & f.class != F_REC_RJT then
    host[x].progress := true;
  end;
  switch f.class
  case F_DATA:
    if host[x].kind != READ | (host[x].done & !host[x].asked) then
      error "host receives data that it does not expect";
    end;
    if f.data_exchange != x | f.data_offset != f.offset then
      error "data frame carries data of another offset";
    end;
    if f.seq < host[x].seq then
      error "data frame of an older sequence";
    end;
    if f.seq > host[x].seq then
      if f.count > f.offset then
        error "data frame out of order in its sequence";
      end;
      host[x].seq := f.seq;
      host[x].base := f.offset - f.count;
      host[x].next_count := f.count;
    end;
    if f.count < host[x].next_count | f.offset != host[x].base + f.count then
      error "data frame out of order in its sequence";
    end;
    host[x].next_count := f.count + 1;
    if f.offset > first_missing(x) & host[x].pending != P_SRR then
      host[x].gap := true;
    end;
    host[x].received[f.offset] := true;
    host_check_done(x);
  case F_XFER:
    if host[x].kind != WRITE | host[x].done then
      error "host receives a transfer-ready that it does not expect";
    end;
    if host[x].owner then
      error "transfer-ready while the host holds the sequence initiative";
    end;
    host[x].owner := true;
    host[x].to_send := f.offset;
  case F_RSP:
    -- An SRR may bring the response once more.
    if (host[x].done | host[x].response) & !host[x].asked then
      error "host receives a response that it does not expect";
    end;
    if host[x].owner then
      error "response while the host holds the sequence initiative";
    end;
    host[x].response := true;
    host[x].conf := f.conf;
    host[x].held := f.conf;
    host[x].after_response := true;
    if host[x].kind = READ & first_missing(x) < LENGTH & host[x].pending != P_SRR then
      host[x].gap := true;
    end;
    host_check_done(x);
  case F_REC_ACC:
    if host[x].pending != P_REC then
      error "host receives a REC reply that it does not expect";
    end;
    host[x].pending := P_NONE;
    -- Act only on an answer that is newer than the last frame received. A
    -- read that is open again took an SRR for data whose LS_ACC was lost.
    if !host[x].done & !host[x].progress
       & (f.state = RSP_SENT | f.state = RSP_HELD | f.state = CLOSED) then
      host[x].held := f.state = RSP_HELD;
      host[x].after_response := true;
    elsif !host[x].done & !host[x].progress & f.state = S_READ then
      host[x].after_response := false;
    end;
    if !host[x].done & !host[x].progress & host[x].tries > 0 then
      if host[x].kind = READ & first_missing(x) < f.offset then
        send_srr(x, IU_DATA, first_missing(x));
      elsif HOST_RETRIES & host[x].kind = READ & f.state = S_READ
            & first_missing(x) < LENGTH then
        host[x].gap := true;
      elsif host[x].kind = WRITE & f.state = S_WRITE & !f.initiative then
        send_srr(x, IU_XFER, f.offset);
      elsif !host[x].response
            & (f.state = RSP_SENT | f.state = RSP_HELD | f.state = CLOSED) then
        send_srr(x, IU_STATUS, 0);
      end;
    end;
  case F_REC_RJT:
    if host[x].pending != P_REC | host[x].done then
      error "host receives a REC reply that it does not expect";
    end;
    host[x].pending := P_NONE;
    if !host[x].progress then
      host[x].started := false;
    end;
  case F_SRR_ACC:
    if host[x].pending != P_SRR & !host[x].asked then
      error "host receives an SRR reply that it does not expect";
    end;
    -- A reply to an SRR that the host has given up on changes nothing.
    if host[x].pending = P_SRR then
      host[x].pending := P_NONE;
      if host[x].srr_iu = IU_DATA & !host[x].done then
        host[x].response := false;
        host[x].after_response := false;
      end;
      undefine host[x].srr_iu;
    end;
  case F_SRR_RJT:
    if host[x].pending != P_SRR & !host[x].asked then
      error "host receives an SRR reply that it does not expect";
    end;
    -- The base design keeps a response that waits for FCP_CONF, so the
    -- host can only abort the exchange.
    if host[x].pending = P_SRR then
      host[x].pending := P_NONE;
      if host[x].srr_iu = IU_STATUS & host[x].held & !RESPIN then
        host[x].aborted := true;
        host[x].done := true;
      end;
      -- Data that is still missing once the response has come is given
      -- up when the drive rejects the SRR for it.
      if host[x].srr_iu = IU_DATA & host[x].after_response & !host[x].done then
        host[x].gave_up := true;
        host[x].done := true;
      end;
      undefine host[x].srr_iu;
    end;
  else
    error "host receives a frame that only the drive receives";
  end;
end;
end;

-- Links

ruleset i: 0..LINK_SIZE-1 do
rule "lose a frame sent to the drive"
  losses < LOSSES & i < link_rx.count
==>
begin
  drop_link(link_rx, i);
  losses := losses + 1;
end;

rule "lose a frame sent to the host"
  losses < LOSSES & i < link_tx.count
==>
begin
  drop_link(link_tx, i);
  losses := losses + 1;
end;
end;

-- Engine receive path

procedure start_refetch(x: exchange_t; iu: iu_t; offset: offset_t; t: tag_t);
begin
  context[x].refetch_wait := true;
  context[x].tag := t;
  tag_busy[t] := true;
  refetch.valid := true;
  refetch.exchange := x;
  refetch.iu := iu;
  refetch.offset := offset;
  refetch.tag := t;
end;

procedure rewind_data(x: exchange_t; offset: offset_t);
begin
  context[x].offset := offset;
  context[x].seq := context[x].seq + 1;
  context[x].count := 0;
end;

procedure decide_srr(x: exchange_t; iu: iu_t; offset: offset_t);
var accept: boolean;
    start: -1..WINDOW-1;
    t: -1..TAGS-1;
    c: context_t;
begin
  c := context[x];
  accept := false;
  t := free_tag();
  if !c.slot & slots_busy < SLOTS then
    switch iu
    case IU_DATA:
      if c.state = S_READ & offset = c.offset then
        accept := true;
        rewind_data(x, offset);
      elsif c.state = S_READ & offset < c.offset then
        start := window_start(x, offset);
        if start >= 0 then
          accept := true;
          context[x].rewinding := true;
          rewind.active := true;
          rewind.exchange := x;
          rewind.position := start;
          rewind.finish := c.offset;
        elsif t >= 0 then
          accept := true;
          start_refetch(x, IU_DATA, offset, t);
        end;
      elsif FAULT != NO_DATA_AFTER_RSP & c.state = RSP_SENT & offset < c.offset & t >= 0 then
        -- Data lost behind a response is refetched, and the response with it.
        -- A response that waits for FCP_CONF is never followed by data again.
        accept := true;
        context[x].state := S_READ;
        start_refetch(x, IU_DATA, offset, t);
      end;
      if accept & offset < c.offset then
        rewind_data(x, offset);
        context[x].slot := true;
        slots_busy := slots_busy + 1;
      end;
    case IU_XFER:
      if c.state = S_WRITE & offset <= c.offset & offset < c.burst_end then
        accept := true;
        context[x].offset := offset;
        context[x].slot := true;
        slots_busy := slots_busy + 1;
      end;
    case IU_STATUS:
      if (c.state = RSP_SENT | (RESPIN & c.state = RSP_HELD)) & t >= 0 then
        accept := true;
        start_refetch(x, IU_STATUS, 0, t);
        context[x].slot := true;
        slots_busy := slots_busy + 1;
      end;
    end;
  end;

  -- Answer, then build the transfer-ready
  if accept then
    context[x].owner := true;
    push_built(reply(F_SRR_ACC, x));
    if iu = IU_XFER then
      push_built(reply(F_XFER, x));
      built.frame[built.count - 1].offset := offset;
    end;
  else
    push_built(reply(F_SRR_RJT, x));
  end;
end;

-- E_STAT bit 30 of a REC answer
function drive_holds_initiative(c: context_t): boolean;
begin
  if FAULT = INITIATIVE_IN_READ_ONLY then
    return c.state = S_READ;
  end;
  return c.state = S_READ | c.state = S_NODATA | (c.state = S_WRITE & c.burst_end = c.offset);
end;

ruleset x: exchange_t do
rule "engine receives"
  link_rx.count > 0 & link_rx.frame[0].exchange = x
  & built.count + 2 <= BUILT_DEPTH & !refetch.valid
==>
var f: frame_t;
    r: frame_t;
begin
  f := link_rx.frame[0];
  drop_link(link_rx, 0);
  switch f.class
  case F_CMND:
    if context[x].state != IDLE then
      error "command for an open exchange";
    end;
    switch f.kind
    case READ:
      context[x].state := S_READ;
    case WRITE:
      context[x].state := S_WRITE;
    case NODATA:
      context[x].state := S_NODATA;
    end;
    context[x].offset := 0;
    context[x].seq := 0;
    context[x].count := 0;
    context[x].burst_end := 0;
    context[x].owner := true;
    dma[x].kind := f.kind;
    dma[x].next := 0;
    dma[x].response_due := true;
    dma[x].conf_chosen := false;
    dma[x].mark := false;
    dma[x].received := 0;
    dma[x].transfer_ready := false;
  case F_DATA:
    if context[x].state = S_WRITE & f.offset = context[x].offset then
      context[x].offset := context[x].offset + 1;
      dma[x].received := context[x].offset;
    end;
    if f.last then
      context[x].owner := true;
    end;
  case F_CONF:
    if context[x].state = RSP_HELD then
      context[x].state := CLOSED;
    end;
  case F_REC:
    if context[x].state = IDLE then
      push_built(reply(F_REC_RJT, x));
    else
      r := reply(F_REC_ACC, x);
      r.offset := context[x].offset;
      r.state := context[x].state;
      r.initiative := drive_holds_initiative(context[x]);
      push_built(r);
    end;
  case F_SRR:
    decide_srr(x, f.iu, f.offset);
  else
    error "engine receives a frame that only the host receives";
  end;
end;
end;

-- DMA

function dma_frame(x: exchange_t): frame_type_t;
begin
  if dma[x].kind = READ & dma[x].next < LENGTH then
    return F_DATA;
  elsif dma[x].kind = WRITE & !dma[x].transfer_ready then
    return F_XFER;
  else
    return F_RSP;
  end;
end;

function dma_ready(x: exchange_t): boolean;
begin
  switch dma[x].kind
  case READ:
    return dma[x].next < LENGTH | dma[x].response_due;
  case WRITE:
    return !dma[x].transfer_ready | (dma[x].received = LENGTH & dma[x].response_due);
  case NODATA:
    return dma[x].response_due;
  end;
end;

-- The first response of an exchange asks for confirmation or not, and a
-- resent one repeats that choice.
ruleset x: exchange_t; conf: boolean do
rule "DMA sends a frame"
  !isundefined(dma[x].kind) & dma_tx.count < DMA_DEPTH & dma_ready(x)
  & (conf -> (dma_frame(x) = F_RSP & !dma[x].conf_chosen))
==>
var f: frame_t;
begin
  undefine f;
  f.class := dma_frame(x);
  f.exchange := x;
  f.marked := dma[x].mark;
  if dma[x].mark then
    f.tag := dma[x].mark_tag;
  end;
  switch f.class
  case F_DATA:
    f.data_exchange := x;
    f.data_offset := dma[x].next;
    dma[x].next := dma[x].next + 1;
  case F_XFER:
    f.offset := 0;
    dma[x].transfer_ready := true;
  case F_RSP:
    if !dma[x].conf_chosen then
      dma[x].conf_chosen := true;
      dma[x].conf := conf;
    end;
    f.conf := dma[x].conf;
    dma[x].response_due := false;
  end;
  dma[x].mark := false;
  undefine dma[x].mark_tag;
  dma_tx.frame[dma_tx.count] := f;
  dma_tx.count := dma_tx.count + 1;
end;
end;

-- The DMA drops what it queued for the exchange and resends from the
-- offset, data and then the response, or the response alone.
rule "DMA takes a refetch request"
  refetch.valid & (!dma[refetch.exchange].mark | FAULT = DMA_DROPS_ANSWER)
==>
var x: exchange_t;
begin
  x := refetch.exchange;
  if refetch.iu = IU_DATA then
    dma[x].next := refetch.offset;
  end;
  dma[x].response_due := true;
  dma[x].mark := true;
  dma[x].mark_tag := refetch.tag;
  undefine refetch;
  refetch.valid := false;
end;

-- The host times out only when nothing of the exchange is under way
-- anywhere, since REC_TOV is longer than the drive's own delays.
function stalled(x: exchange_t): boolean;
begin
  if link_holds(link_rx, x) | link_holds(link_tx, x) | built.count > 0 then
    return false;
  end;
  for i := 0 to DMA_DEPTH-1 do
    if i < dma_tx.count then
      if dma_tx.frame[i].exchange = x then
        return false;
      end;
    end;
  end;
  if rewind.active then
    return false;
  end;
  -- The DMA may hold back a transfer-ready for buffer space, or be slow to
  -- answer a refetch, and REC_TOV is longer than the slot time-out.
  if isundefined(dma[x].kind) then
    return true;
  end;
  if (refetch.valid & refetch.exchange = x) | dma[x].mark then
    return !context[x].slot;
  end;
  return !dma_ready(x) | (dma[x].kind = WRITE & !dma[x].transfer_ready);
end;

ruleset x: exchange_t do
rule "host times out and sends REC"
  host[x].started & !host[x].done & !host[x].owner
  & link_rx.count < LINK_DEPTH & stalled(x)
==>
begin
  push_link(link_rx, reply(F_REC, x));
  host[x].pending := P_REC;
  undefine host[x].srr_iu;
  host[x].progress := false;
end;
end;

-- Engine transmit path

function answer_queued(x: exchange_t): boolean;
begin
  for i := 0 to BUILT_DEPTH-1 do
    if i < built.count then
      if built.frame[i].exchange = x & built.frame[i].class = F_SRR_ACC then
        return true;
      end;
    end;
  end;
  return false;
end;

rule "engine sends a built frame"
  built.count > 0 & link_tx.count < LINK_DEPTH
==>
var f: frame_t;
    x: exchange_t;
begin
  f := built.frame[0];
  pop_built(built);
  x := f.exchange;
  if f.class = F_XFER then
    context[x].owner := false;
    if FAULT != XFER_KEEPS_SLOT then
      end_recovery(x);
    end;
  end;
  push_link(link_tx, f);
end;

rule "engine resends from the window"
  built.count = 0 & rewind.active & link_tx.count < LINK_DEPTH
==>
var f: frame_t;
    x: exchange_t;
    e: entry_t;
begin
  x := rewind.exchange;
  assert !answer_queued(x) "a resent frame overtakes its LS_ACC";
  e := window[rewind.position];
  f := reply(F_DATA, x);
  f.offset := context[x].offset;
  f.data_exchange := e.data_exchange;
  f.data_offset := e.data_offset;
  f.seq := context[x].seq;
  f.count := context[x].count;
  push_link(link_tx, f);
  context[x].offset := context[x].offset + 1;
  context[x].count := context[x].count + 1;
  -- The last resent frame ends its sequence.
  if context[x].offset = rewind.finish then
    context[x].seq := context[x].seq + 1;
    context[x].count := 0;
    end_recovery(x);
    undefine rewind;
    rewind.active := false;
  else
    rewind.position := rewind.position + 1;
  end;
end;

procedure release_tag(f: frame_t);
begin
  if f.marked then
    tag_busy[f.tag] := false;
  end;
end;

function window_free(): -1..WINDOW-1;
begin
  for p: position_t do
    if !window[p].valid then
      return p;
    end;
  end;
  return -1;
end;

rule "engine sends a live frame"
  built.count = 0 & !rewind.active & dma_tx.count > 0 & link_tx.count < LINK_DEPTH
  & !context[dma_tx.frame[0].exchange].rewinding
==>
var f: frame_t;
    x: exchange_t;
    c: context_t;
    p: -1..WINDOW-1;
    accept: boolean;
begin
  f := dma_tx.frame[0];
  pop_dma(dma_tx);
  x := f.exchange;
  c := context[x];
  accept := true;
  assert !(f.marked & answer_queued(x)) "a refetched frame overtakes its LS_ACC";

  -- Discard while a refetch is awaited
  if c.refetch_wait then
    if f.marked & (f.tag = c.tag | FAULT = NO_TAG_CHECK) then
      context[x].refetch_wait := false;
      undefine context[x].tag;
      end_recovery(x);
    else
      accept := false;
    end;
  elsif f.marked then
    accept := false;
  end;
  release_tag(f);

  if accept then
    switch f.class
    case F_DATA:
      if context[x].state = S_READ then
        f.offset := context[x].offset;
        f.seq := context[x].seq;
        f.count := context[x].count;
        context[x].offset := context[x].offset + 1;
        context[x].count := context[x].count + 1;
        p := window_free();
        if p = -1 then
          for q := 0 to WINDOW-2 do
            window[q] := window[q+1];
          end;
          p := WINDOW-1;
        end;
        window[p].valid := true;
        window[p].exchange := x;
        window[p].offset := f.offset;
        window[p].data_exchange := f.data_exchange;
        window[p].data_offset := f.data_offset;
      else
        f.offset := f.data_offset;
        f.seq := context[x].seq;
        f.count := f.data_offset;
      end;
    case F_XFER:
      if context[x].state = S_WRITE then
        context[x].burst_end := LENGTH;
      end;
      if !context[x].owner then
        error "drive sends transfer-ready without the sequence initiative";
      end;
      context[x].owner := false;
    case F_RSP:
      -- A refetched response sets the state again, whatever it was.
      if c.refetch_wait
         | context[x].state = S_READ | context[x].state = S_WRITE | context[x].state = S_NODATA then
        if f.conf then
          context[x].state := RSP_HELD;
        else
          context[x].state := RSP_SENT;
        end;
      end;
      context[x].owner := false;
    end;
    f.marked := false;
    undefine f.tag;
    push_link(link_tx, f);
  end;
end;

-- Slot timer

ruleset x: exchange_t do
rule "slot times out"
  timeouts < TIMEOUTS & context[x].slot & (context[x].rewinding | context[x].refetch_wait)
==>
begin
  timeouts := timeouts + 1;
  -- A stopped rewind continues with a new sequence at the offset that
  -- the live frames of the exchange carry.
  if context[x].rewinding then
    if FAULT != STOP_KEEPS_OFFSET then
      context[x].offset := rewind.finish;
      context[x].seq := context[x].seq + 1;
      context[x].count := 0;
    end;
    undefine rewind;
    rewind.active := false;
  end;
  if FAULT = TIMEOUT_CLEARS_WAIT then
    context[x].refetch_wait := false;
    undefine context[x].tag;
  end;
  end_recovery(x);
end;
end;

-- Start

startstate
begin
  undefine link_rx;
  link_rx.count := 0;
  undefine link_tx;
  link_tx.count := 0;
  undefine dma_tx;
  dma_tx.count := 0;
  undefine built;
  built.count := 0;
  undefine refetch;
  refetch.valid := false;
  for x: exchange_t do
    undefine context[x];
    context[x].state := IDLE;
    context[x].offset := 0;
    context[x].seq := 0;
    context[x].count := 0;
    context[x].burst_end := 0;
    context[x].rewinding := false;
    context[x].refetch_wait := false;
    context[x].slot := false;
    context[x].owner := false;
    undefine dma[x];
    undefine host[x];
    host[x].started := false;
    host[x].done := false;
    host[x].aborted := false;
    host[x].gave_up := false;
    host[x].held := false;
    host[x].after_response := false;
    host[x].asked := false;
    for o: data_offset_t do
      host[x].received[o] := false;
    end;
    host[x].to_send := LENGTH;
    host[x].owner := false;
    host[x].response := false;
    host[x].conf := false;
    host[x].gap := false;
    host[x].seq := 0;
    host[x].base := 0;
    host[x].next_count := 0;
    host[x].pending := P_NONE;
    host[x].tries := TRIES;
  end;
  for p: position_t do
    undefine window[p];
    window[p].valid := false;
  end;
  undefine rewind;
  rewind.active := false;
  for t: tag_t do
    tag_busy[t] := false;
  end;
  slots_busy := 0;
  losses := 0;
  timeouts := 0;
end;

-- Properties

invariant "one owner of the sequence initiative"
  forall x: exchange_t do !(host[x].owner & context[x].owner) end;

invariant "an exchange is aborted only for a held response"
  forall x: exchange_t do host[x].aborted -> (host[x].held & !RESPIN) end;

invariant "lost data is given up only after a held response"
  forall x: exchange_t do host[x].gave_up -> host[x].held end;

invariant "every busy tag has its answer under way"
  forall t: tag_t do
    tag_busy[t] ->
      ((refetch.valid & refetch.tag = t)
       | (exists x: exchange_t do
            !isundefined(dma[x].kind) & dma[x].mark & dma[x].mark_tag = t end)
       | (exists i: 0..DMA_DEPTH-1 do
            i < dma_tx.count & dma_tx.frame[i].marked & dma_tx.frame[i].tag = t end))
  end;

liveness "every exchange completes"
  forall x: exchange_t do host[x].done end;
