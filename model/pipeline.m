const
  NUM_CTX: 2;
  NUM_ENGINES: 2;
  WINDOW: 2;                       -- lines of one beat
  STREAM: 4;                       -- beats in each context's stream
  HEADER: 2;                       -- header beats at the start of the stream
  QUEUE_DEPTH: 2;                  -- egress words and reads in flight per engine
  NUM_GROUPS: 4;

type
  ctx_t: 0..NUM_CTX-1;
  engine_t: 0..NUM_ENGINES-1;
  seq_t: 0..STREAM;
  unit_t: 0..STREAM-1;
  line_t: 0..WINDOW-1;
  group_t: 0..NUM_GROUPS-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;

  word_t: record
    ctx: ctx_t;
    seq: unit_t;
  end;

  context_t: record
    rcv_nxt: seq_t;
    island_valid: boolean;
    island_start: seq_t;
    island_end: seq_t;
    drain: seq_t;
    need: seq_t;                   -- undefined unless the engine waits for a header
    busy: boolean;
    saved: seq_t;                  -- drain pointer that the saved state belongs to
    hole: array[line_t] of boolean;
    line: array[line_t] of unit_t; -- undefined where nothing was written
    presented: array[unit_t] of boolean;
    delivered: seq_t;
  end;

  writer_stage_t: record
    valid: boolean;
    ctx: ctx_t;
    seq: unit_t;
  end;

  phase_t: enum {
    RESTORE_REQUEST, RESTORE_WAIT, RESTORE_DATA, RUN, LAST_READS, SAVE_REQUEST, QUEUE_WAIT
  };

  slot_t: record
    valid: boolean;
    ctx: ctx_t;
    phase: phase_t;
  end;

  read_t: record
    valid: boolean;
    word: word_t;
  end;

  engine_state_t: record
    current: slot_t;
    next: slot_t;                  -- granted while the current context finishes
    read: array[0..1] of read_t;   -- bank read data two cycles after the grant
    queue: array[queue_index_t] of word_t;
    queue_count: queue_count_t;
  end;

  state_t: record
    context: array[ctx_t] of context_t;
    decide: writer_stage_t;
    write: writer_stage_t;
    engine: array[engine_t] of engine_state_t;
  end;

var
  st: state_t;

-- HELPERS

function line_of(s: seq_t): line_t;
begin
  return s % WINDOW;
end;

function group_of(c: ctx_t; s: seq_t): group_t;
begin
  return (line_of(s) + c) % NUM_GROUPS;
end;

function ready(now: state_t; c: ctx_t): boolean;
begin
  return !now.context[c].busy
       & now.context[c].drain != now.context[c].rcv_nxt
       & (isundefined(now.context[c].need) | now.context[c].rcv_nxt >= now.context[c].need);
end;

function finishing(slot: slot_t): boolean;
begin
  return slot.phase = LAST_READS | slot.phase = SAVE_REQUEST | slot.phase = QUEUE_WAIT;
end;

function can_take_grant(now: state_t; e: engine_t): boolean;
begin
  return !now.engine[e].next.valid
       & (!now.engine[e].current.valid | finishing(now.engine[e].current));
end;

function outstanding(now: state_t; e: engine_t): queue_count_t;
var
  n: 0..QUEUE_DEPTH+2;
begin
  n := now.engine[e].queue_count;
  for i: 0..1 do
    if now.engine[e].read[i].valid then
      n := n + 1;
    endif;
  endfor;
  if n > QUEUE_DEPTH then
    return QUEUE_DEPTH;
  endif;
  return n;
end;

-- beat to read this cycle, STREAM for none
function next_read(now: state_t; e: engine_t): seq_t;
var
  c: ctx_t;
  p: seq_t;
begin
  if !now.engine[e].current.valid | now.engine[e].current.phase != RUN then
    return STREAM;
  endif;
  c := now.engine[e].current.ctx;
  p := now.context[c].drain;
  if p = now.context[c].rcv_nxt then
    return STREAM;
  endif;
  if p = 0 & HEADER > now.context[c].rcv_nxt then
    return STREAM;
  endif;
  return p;
end;

function wants_port(now: state_t; e: engine_t; save: boolean): boolean;
begin
  if save then
    return now.engine[e].current.valid & now.engine[e].current.phase = SAVE_REQUEST;
  endif;
  return (now.engine[e].current.valid & now.engine[e].current.phase = RESTORE_REQUEST)
       | (now.engine[e].next.valid & now.engine[e].next.phase = RESTORE_REQUEST);
end;

procedure clear_slot(var slot: slot_t);
begin
  slot.valid := false;
  undefine slot.ctx;
  undefine slot.phase;
end;

procedure clear_stage(var stage: writer_stage_t);
begin
  stage.valid := false;
  undefine stage.ctx;
  undefine stage.seq;
end;

procedure clear_read(var read: read_t);
begin
  read.valid := false;
  undefine read.word;
end;

-- START

startstate
begin
  for c: ctx_t do
    st.context[c].rcv_nxt := 0;
    st.context[c].island_valid := false;
    undefine st.context[c].island_start;
    undefine st.context[c].island_end;
    st.context[c].drain := 0;
    undefine st.context[c].need;
    st.context[c].busy := false;
    st.context[c].saved := 0;
    for l: line_t do
      st.context[c].hole[l] := false;
      undefine st.context[c].line[l];
    endfor;
    for u: unit_t do
      st.context[c].presented[u] := false;
    endfor;
    st.context[c].delivered := 0;
  endfor;
  clear_stage(st.decide);
  clear_stage(st.write);
  for e: engine_t do
    clear_slot(st.engine[e].current);
    clear_slot(st.engine[e].next);
    for i: 0..1 do
      clear_read(st.engine[e].read[i]);
    endfor;
    for i: queue_index_t do
      undefine st.engine[e].queue[i];
    endfor;
    st.engine[e].queue_count := 0;
  endfor;
end;

-- CYCLE
-- The ruleset picks the inputs of each cycle. A value one past the last engine or beat means
-- none (no offered beat, no grant, eg_ready low).

ruleset offer_ctx: ctx_t; offer_seq: 0..STREAM; grant_ctx: ctx_t; grant_engine: 0..NUM_ENGINES;
        winner: engine_t; egress_engine: 0..NUM_ENGINES do
rule "core cycle"
  (offer_seq < STREAM -> !st.context[offer_ctx].presented[offer_seq])
  & (offer_seq = STREAM -> offer_ctx = 0)
  & (grant_engine < NUM_ENGINES -> ready(st, grant_ctx) & can_take_grant(st, grant_engine))
  & (grant_engine = NUM_ENGINES -> grant_ctx = 0)
  & (egress_engine < NUM_ENGINES -> st.engine[egress_engine].queue_count > 0)
==>
var
  now: state_t;
  c: ctx_t;
  u: seq_t;
  l: line_t;
  write_group: 0..NUM_GROUPS;
  stall: boolean;
  port_busy: boolean;
  port_save: boolean;
  read_group: array[engine_t] of 0..NUM_GROUPS;
  read_seq: array[engine_t] of seq_t;
  gave_back: boolean;
begin
  now := st;

  -- WRITER WRITE STAGE
  write_group := NUM_GROUPS;
  if now.write.valid then
    c := now.write.ctx;
    u := now.write.seq;
    l := line_of(u);
    write_group := group_of(c, u);
    if !isundefined(now.context[c].line[l]) then
      error "write over an undrained line";
    endif;
    st.context[c].line[l] := u;
    st.context[c].hole[l] := true;
    if u = now.context[c].rcv_nxt then
      st.context[c].rcv_nxt := u + 1;
      if now.context[c].island_valid & now.context[c].island_start = u + 1 then
        st.context[c].rcv_nxt := now.context[c].island_end;
        st.context[c].island_valid := false;
        undefine st.context[c].island_start;
        undefine st.context[c].island_end;
      endif;
    elsif !now.context[c].island_valid then
      st.context[c].island_valid := true;
      st.context[c].island_start := u;
      st.context[c].island_end := u + 1;
    elsif u + 1 = now.context[c].island_start then
      st.context[c].island_start := u;
    elsif u = now.context[c].island_end then
      st.context[c].island_end := u + 1;
    else
      error "write stage got a beat outside the island";
    endif;
  endif;
  clear_stage(st.write);

  -- WRITER DECISION STAGE
  stall := false;
  if now.decide.valid then
    c := now.decide.ctx;
    u := now.decide.seq;
    if u >= now.context[c].drain + WINDOW then
      if u = now.context[c].rcv_nxt | (now.write.valid & now.write.ctx = c & now.write.seq + 1 = u) then
        cover "writer waits for the drain" true;
        stall := true;
      else
        st.context[c].presented[u] := false;
      endif;
    elsif u > now.context[c].rcv_nxt
        & !(now.write.valid & now.write.ctx = c & now.write.seq + 1 = u)
        & now.context[c].island_valid
        & u + 1 != now.context[c].island_start & u != now.context[c].island_end then
      st.context[c].presented[u] := false;
    else
      st.write := now.decide;
    endif;
  endif;
  if !stall then
    clear_stage(st.decide);
    if offer_seq < STREAM then
      st.decide.valid := true;
      st.decide.ctx := offer_ctx;
      st.decide.seq := offer_seq;
      st.context[offer_ctx].presented[offer_seq] := true;
    endif;
  endif;

  -- CONTEXT STATE PORT
  port_save := exists e: engine_t do wants_port(now, e, true) endexists;
  if port_save & exists e: engine_t do wants_port(now, e, false) endexists then
    cover "save ahead of a restore" true;
  endif;
  port_busy := false;
  for pass: 0..1 do
    for e: engine_t do
      if !port_busy & (pass = 0 -> e = winner) & wants_port(now, e, port_save) then
        port_busy := true;
        if port_save then
          c := now.engine[e].current.ctx;
          st.context[c].saved := now.context[c].drain;
          st.engine[e].current.phase := QUEUE_WAIT;
        elsif now.engine[e].current.valid & now.engine[e].current.phase = RESTORE_REQUEST then
          st.engine[e].current.phase := RESTORE_WAIT;
        else
          st.engine[e].next.phase := RESTORE_WAIT;
        endif;
      endif;
    endfor;
  endfor;

  -- BANK READS
  for e: engine_t do
    read_seq[e] := next_read(now, e);
    read_group[e] := NUM_GROUPS;
    if read_seq[e] < STREAM & outstanding(now, e) < QUEUE_DEPTH then
      read_group[e] := group_of(now.engine[e].current.ctx, read_seq[e]);
    endif;
  endfor;
  for e: engine_t do
    if read_group[e] = write_group then
      cover "read loses the bank to the writer" true;
      read_group[e] := NUM_GROUPS;
    endif;
  endfor;
  for e: engine_t do
    if e != winner & read_group[e] < NUM_GROUPS & read_group[e] = read_group[winner] then
      read_group[e] := NUM_GROUPS;
    endif;
  endfor;

  -- ENGINES
  for e: engine_t do
    st.engine[e].read[1] := now.engine[e].read[0];
    clear_read(st.engine[e].read[0]);

    -- read data into the egress queue
    if now.engine[e].read[1].valid then
      st.engine[e].queue[now.engine[e].queue_count] := now.engine[e].read[1].word;
      st.engine[e].queue_count := now.engine[e].queue_count + 1;
    endif;

    -- restore data
    if now.engine[e].current.valid then
      switch now.engine[e].current.phase
      case RESTORE_WAIT:
        st.engine[e].current.phase := RESTORE_DATA;
      case RESTORE_DATA:
        c := now.engine[e].current.ctx;
        if now.context[c].saved != now.context[c].drain then
          error "restored state does not match the drain pointer";
        endif;
        st.engine[e].current.phase := RUN;
      endswitch;
    endif;
    if now.engine[e].next.valid then
      switch now.engine[e].next.phase
      case RESTORE_WAIT:
        st.engine[e].next.phase := RESTORE_DATA;
      case RESTORE_DATA:
        c := now.engine[e].next.ctx;
        if now.context[c].saved != now.context[c].drain then
          error "restored state does not match the drain pointer";
        endif;
        st.engine[e].next.phase := RUN;
      endswitch;
    endif;

    -- beat read or hand back
    if now.engine[e].current.valid & now.engine[e].current.phase = RUN then
      c := now.engine[e].current.ctx;
      u := read_seq[e];
      if u < STREAM then
        if read_group[e] < NUM_GROUPS then
          l := line_of(u);
          if !now.context[c].hole[l] | isundefined(now.context[c].line[l]) then
            error "read of an empty line";
          endif;
          if now.context[c].line[l] != u then
            error "read of a stale line";
          endif;
          st.engine[e].read[0].valid := true;
          st.engine[e].read[0].word.ctx := c;
          st.engine[e].read[0].word.seq := u;
          st.context[c].drain := u + 1;
          st.context[c].hole[l] := false;
          undefine st.context[c].line[l];
        endif;
      else
        st.engine[e].current.phase := LAST_READS;
      endif;
    endif;
    if now.engine[e].current.valid & now.engine[e].current.phase = LAST_READS
     & !now.engine[e].read[0].valid & !now.engine[e].read[1].valid then
      st.engine[e].current.phase := SAVE_REQUEST;
    endif;

    -- give back once the save is written and no word is left
    gave_back := false;
    if now.engine[e].current.valid & now.engine[e].current.phase = QUEUE_WAIT
     & now.engine[e].queue_count = 0 then
      c := now.engine[e].current.ctx;
      st.context[c].busy := false;
      if now.context[c].drain = 0 & HEADER > now.context[c].rcv_nxt then
        cover "engine waits for a header" true;
        st.context[c].need := HEADER;
      else
        undefine st.context[c].need;
      endif;
      clear_slot(st.engine[e].current);
      gave_back := true;
    endif;
    if (!now.engine[e].current.valid | gave_back) & now.engine[e].next.valid then
      st.engine[e].current := st.engine[e].next;
      clear_slot(st.engine[e].next);
    endif;
  endfor;

  -- EGRESS
  if egress_engine < NUM_ENGINES then
    c := now.engine[egress_engine].queue[0].ctx;
    u := now.engine[egress_engine].queue[0].seq;
    if u != now.context[c].delivered then
      error "word out of stream order";
    endif;
    st.context[c].delivered := u + 1;
    for i: queue_index_t do
      if i + 1 < QUEUE_DEPTH then
        st.engine[egress_engine].queue[i] := st.engine[egress_engine].queue[i + 1];
      endif;
    endfor;
    undefine st.engine[egress_engine].queue[st.engine[egress_engine].queue_count - 1];
    st.engine[egress_engine].queue_count := st.engine[egress_engine].queue_count - 1;
  endif;

  -- SCHEDULER
  if grant_engine < NUM_ENGINES then
    st.context[grant_ctx].busy := true;
    if !now.engine[grant_engine].current.valid then
      st.engine[grant_engine].current.valid := true;
      st.engine[grant_engine].current.ctx := grant_ctx;
      st.engine[grant_engine].current.phase := RESTORE_REQUEST;
    else
      cover "grant while the last line drains" true;
      st.engine[grant_engine].next.valid := true;
      st.engine[grant_engine].next.ctx := grant_ctx;
      st.engine[grant_engine].next.phase := RESTORE_REQUEST;
    endif;
  endif;
end;
end;

-- START OVER
-- Begin the streams again once both are delivered, because a finished run would otherwise stutter
-- and be reported as a deadlock.

rule "streams done"
  forall c: ctx_t do st.context[c].delivered = STREAM & !st.context[c].busy endforall
  & !st.decide.valid & !st.write.valid
==>
begin
  for c: ctx_t do
    st.context[c].rcv_nxt := 0;
    st.context[c].drain := 0;
    st.context[c].saved := 0;
    undefine st.context[c].need;
    for u: unit_t do
      st.context[c].presented[u] := false;
    endfor;
    st.context[c].delivered := 0;
  endfor;
end;

-- PROPERTIES

invariant "one engine per context"
  forall c: ctx_t do
    st.context[c].busy
    = exists e: engine_t do
        (st.engine[e].current.valid & st.engine[e].current.ctx = c)
        | (st.engine[e].next.valid & st.engine[e].next.ctx = c)
      endexists
  endforall
  & forall e1: engine_t do forall e2: engine_t do
      e1 != e2 & st.engine[e1].current.valid & st.engine[e2].current.valid
      -> st.engine[e1].current.ctx != st.engine[e2].current.ctx
    endforall endforall
  & forall e: engine_t do
      st.engine[e].current.valid & st.engine[e].next.valid
      -> st.engine[e].current.ctx != st.engine[e].next.ctx
    endforall;

invariant "hole map matches the lines"
  forall c: ctx_t do forall l: line_t do
    st.context[c].hole[l] = !isundefined(st.context[c].line[l])
  endforall endforall;

invariant "frontier inside the window"
  forall c: ctx_t do
    st.context[c].drain <= st.context[c].rcv_nxt
    & st.context[c].rcv_nxt <= st.context[c].drain + WINDOW
  endforall;
