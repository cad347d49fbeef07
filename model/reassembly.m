const
  NUM_CONN: 2;
  NUM_CTX: 2;
  NUM_ENGINES: 2;
  WINDOW: 4;                       -- lines of one unit
  STREAM: 6;                       -- units in each connection's stream
  HEADER: 2;                       -- header units at the start of a PDU
  MAX_SEG: 2;
  FIFO_DEPTH: 2;
  STATUS_DEPTH: 2;                 -- release words waiting for the egress
  MAX_SEGMENTS: 3;                 -- first presentations, re-presentations are extra
  MAX_RESETS: 1;

type
  conn_t: scalarset(NUM_CONN);
  ctx_t: 0..NUM_CTX-1;
  engine_t: scalarset(NUM_ENGINES);
  seq_t: 0..STREAM;
  sum_t: 0..STREAM+WINDOW;
  unit_t: 0..STREAM-1;
  line_t: 0..WINDOW-1;
  len_t: 0..MAX_SEG;
  epoch_t: 0..MAX_RESETS;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;

  descriptor_t: record
    ctx: ctx_t;
    conn: conn_t;
    seq: seq_t;
    len: len_t;
    open: boolean;
    close: boolean;
  end;

  line_data_t: record
    conn: conn_t;
    epoch: epoch_t;
    seq: unit_t;
  end;

  source_t: record
    owed: array[unit_t] of boolean;       -- presented and not reported dropped
    reported: array[unit_t] of boolean;   -- reported dropped and not yet presented again
    zero_close_sent: boolean;
    zero_close_seq: seq_t;
    zero_close_reported: boolean;
    close_sent: boolean;
    fin: seq_t;                           -- no byte at or past it is presented
    gave_up: boolean;                     -- bytes past a zero-length close given up
  end;

  binding_t: record
    valid: boolean;
    conn: conn_t;
  end;

  context_t: record
    bound: boolean;
    conn: conn_t;
    epoch: epoch_t;
    rcv_nxt: seq_t;
    island_valid: boolean;
    island_start: seq_t;
    island_end: seq_t;
    close_pending: boolean;
    close_zero: boolean;
    close_end: seq_t;
    reset_close: boolean;          -- closed by an rx reset
    release_pending: boolean;
    drain: seq_t;
    need: seq_t;
    busy: boolean;
  end;

  engine_state_t: record
    active: boolean;
    ctx: ctx_t;
  end;

var
  epoch: epoch_t;
  resets: 0..MAX_RESETS;
  segments_left: 0..MAX_SEGMENTS;
  source: array[conn_t] of source_t;
  delivered: array[epoch_t] of array[conn_t] of seq_t;

  binding: array[ctx_t] of binding_t;
  available: array[ctx_t] of boolean;

  fifo: array[fifo_index_t] of descriptor_t;
  fifo_count: fifo_count_t;

  release_valid: boolean;
  release_ctx: ctx_t;
  status_words: array[ctx_t] of 0..STATUS_DEPTH;     -- ST_CTX_CLOSED or ST_CTX_FREED queued
  report_valid: boolean;
  report_conn: conn_t;
  report_epoch: epoch_t;
  report_seq: seq_t;
  report_len: seq_t;

  context: array[ctx_t] of context_t;
  window: array[ctx_t] of array[line_t] of line_data_t;   -- undefined where the hole map bit is clear

  segment_valid: boolean;
  segment_ctx: ctx_t;
  segment_next: seq_t;
  segment_end: seq_t;

  engine: array[engine_t] of engine_state_t;

-- SEQUENCE HELPERS

function min_seq(a: sum_t; b: sum_t): seq_t;
begin
  if a < b then return a; else return b; endif;
end;

function max_seq(a: seq_t; b: seq_t): seq_t;
begin
  if a > b then return a; else return b; endif;
end;

function header_start(s: seq_t): boolean;
begin
  return s = 0 | s = HEADER + 1;
end;

function line_of(s: seq_t): line_t;
begin
  return s % WINDOW;
end;

function final(c: ctx_t): boolean;
begin
  return context[c].close_pending
       & (context[c].close_zero | context[c].rcv_nxt = context[c].close_end);
end;

function ready(c: ctx_t): boolean;
begin
  return context[c].bound
       & !context[c].busy
       & context[c].drain != context[c].rcv_nxt
       & (isundefined(context[c].need) | context[c].rcv_nxt >= context[c].need | final(c));
end;

function status_count(): 0..STATUS_DEPTH*NUM_CTX;
var
  n: 0..STATUS_DEPTH*NUM_CTX;
begin
  n := 0;
  for c: ctx_t do
    n := n + status_words[c];
  endfor;
  return n;
end;

function owed_from(k: conn_t; s: seq_t): boolean;
begin
  for u: unit_t do
    if u >= s & source[k].owed[u] then
      return true;
    endif;
  endfor;
  return false;
end;

function hole_start(k: conn_t; x: seq_t): boolean;
begin
  if x >= STREAM then
    return false;
  endif;
  if source[k].owed[x] then
    return false;
  endif;
  for u: unit_t do
    if u < x & !source[k].owed[u] then
      return false;
    endif;
  endfor;
  return true;
end;

function all_reported(k: conn_t; s: unit_t; n: len_t): boolean;
begin
  for u: unit_t do
    if u >= s & u < s + n & !source[k].reported[u] then
      return false;
    endif;
  endfor;
  return true;
end;

function held(k: conn_t; u: unit_t): boolean;
begin
  if u < delivered[epoch][k] then
    return true;
  endif;
  for c: ctx_t do
    if context[c].bound & context[c].epoch = epoch & context[c].conn = k then
      if context[c].drain <= u & u < context[c].rcv_nxt then
        return true;
      endif;
      if context[c].island_valid
       & context[c].island_start <= u & u < context[c].island_end then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- CLEARING

procedure clear_context(c: ctx_t);
begin
  context[c].bound := false;
  undefine context[c].conn;
  undefine context[c].epoch;
  undefine context[c].rcv_nxt;
  context[c].island_valid := false;
  undefine context[c].island_start;
  undefine context[c].island_end;
  context[c].close_pending := false;
  context[c].close_zero := false;
  undefine context[c].close_end;
  context[c].reset_close := false;
  undefine context[c].drain;
  undefine context[c].need;
  context[c].busy := false;
end;

procedure clear_source(k: conn_t);
begin
  for u: unit_t do
    source[k].owed[u] := false;
    source[k].reported[u] := false;
  endfor;
  source[k].zero_close_sent := false;
  undefine source[k].zero_close_seq;
  source[k].zero_close_reported := false;
  source[k].close_sent := false;
  source[k].fin := STREAM;
  source[k].gave_up := false;
end;

procedure clear_fifo();
begin
  for i: fifo_index_t do
    undefine fifo[i];
  endfor;
  fifo_count := 0;
end;

procedure clear_release();
begin
  release_valid := false;
  undefine release_ctx;
end;

procedure clear_report();
begin
  report_valid := false;
  undefine report_conn;
  undefine report_epoch;
  undefine report_seq;
  undefine report_len;
end;

procedure clear_segment();
begin
  segment_valid := false;
  undefine segment_ctx;
  undefine segment_next;
  undefine segment_end;
end;

procedure clear_engine(e: engine_t);
begin
  engine[e].active := false;
  undefine engine[e].ctx;
end;

-- WEST DROP REPORT

procedure source_takes_report(k: conn_t; report_from: epoch_t; s: seq_t; n: seq_t);
begin
  if report_from != epoch then
    error "drop report of a connection from before the reset";
  endif;
  if n = 0 then
    source[k].zero_close_reported := true;
  endif;
  for u: unit_t do
    if u >= s & u < s + n then
      source[k].owed[u] := false;
      source[k].reported[u] := true;
    endif;
  endfor;
end;

procedure send_report(c: ctx_t; s: seq_t; n: seq_t);
begin
  assert !report_valid "drop report while the last one is in flight";
  report_valid := true;
  report_conn := context[c].conn;
  report_epoch := context[c].epoch;
  report_seq := s;
  report_len := n;
end;

-- INGRESS

procedure ingress(k: conn_t; s: seq_t; n: len_t; first: boolean; close: boolean);
var
  open: boolean;
  found: boolean;
  c: ctx_t;
  d: descriptor_t;
begin
  open := first;
  found := false;
  for i: ctx_t do
    if !found & binding[i].valid & binding[i].conn = k then
      found := true;
      c := i;
    endif;
  endfor;

  if !found & open then
    for i: ctx_t do
      if !found & available[i] then
        found := true;
        c := i;
        available[i] := false;
        binding[i].valid := true;
        binding[i].conn := k;
      endif;
    endfor;
    if !found then
      cover "no free context" true;
      if exists i: ctx_t do status_words[i] > 0 endexists then
        cover "seg_open refused while a release word waits" true;
      endif;
      source_takes_report(k, epoch, s, n);
      return;
    endif;
  elsif !found then
    cover "segment of an unbound connection" true;
    source_takes_report(k, epoch, s, n);
    return;
  else
    open := false;
  endif;

  d.ctx := c;
  d.conn := k;
  d.seq := s;
  d.len := n;
  d.open := open;
  d.close := close;
  fifo[fifo_count] := d;
  fifo_count := fifo_count + 1;
end;

-- WRITER

procedure write_line(c: ctx_t; s: seq_t);
var
  l: line_t;
begin
  l := line_of(s);
  if !isundefined(window[c][l].seq) then
    if window[c][l].seq != s | window[c][l].epoch != context[c].epoch then
      error "write over an undrained line";
    endif;
  endif;
  if s >= WINDOW then
    cover "second lap of the window" true;
  endif;
  window[c][l].conn := context[c].conn;
  window[c][l].epoch := context[c].epoch;
  window[c][l].seq := s;
end;

procedure take_descriptor(d: descriptor_t);
var
  c: ctx_t;
  e: seq_t;
  limit: seq_t;
  keep_end: seq_t;
begin
  c := d.ctx;

  -- binding
  if d.open then
    if context[c].bound then
      error "open descriptor for a bound context";
    endif;
    context[c].bound := true;
    context[c].conn := d.conn;
    context[c].epoch := epoch;
    context[c].rcv_nxt := d.seq;
    context[c].drain := d.seq;
    undefine context[c].need;
    context[c].busy := false;
  elsif !context[c].bound then
    -- Segments taken at the west before the release reached rx still carry this context.
    -- Discard and report them.
    cover "data descriptor behind a release" true;
    report_valid := true;
    report_conn := d.conn;
    report_epoch := epoch;
    report_seq := d.seq;
    report_len := d.len;
    return;
  endif;
  if context[c].conn != d.conn then
    error "descriptor of another connection";
  endif;

  -- close
  if d.close then
    if d.len = 0 & d.seq <= context[c].rcv_nxt then
      if d.seq < context[c].rcv_nxt then
        cover "zero-length close behind rcv_nxt" true;
      else
        cover "zero-length close at rcv_nxt" true;
      endif;
      if context[c].close_pending & !context[c].close_zero then
        cover "zero-length close overrides a stored end" true;
      endif;
      context[c].close_pending := true;
      context[c].close_zero := true;
      undefine context[c].close_end;
    elsif !context[c].close_zero then
      if d.len = 0 then
        cover "zero-length close past rcv_nxt" true;
      endif;
      if context[c].close_pending then
        cover "close replaces a stored end" true;
      endif;
      context[c].close_pending := true;
      context[c].close_end := d.seq + d.len;
    else
      cover "close after a zero-length close ignored" true;
    endif;
  endif;

  if d.len = 0 then
    return;
  endif;
  e := d.seq + d.len;

  -- duplicate
  if e <= context[c].rcv_nxt then
    cover "duplicate dropped" true;
    return;
  endif;

  -- in order, streamed one line at a time
  if d.seq <= context[c].rcv_nxt then
    segment_valid := true;
    segment_ctx := c;
    segment_next := context[c].rcv_nxt;
    segment_end := e;
    return;
  endif;

  -- out of order
  limit := min_seq(context[c].drain + WINDOW, STREAM);
  if d.seq >= limit then
    cover "segment beyond the window dropped" true;
    send_report(c, d.seq, d.len);
    return;
  endif;
  keep_end := min_seq(e, limit);
  if context[c].island_valid
   & (d.seq > context[c].island_end | keep_end < context[c].island_start) then
    cover "second island dropped" true;
    send_report(c, d.seq, d.len);
    return;
  endif;

  for s: unit_t do
    if s >= d.seq & s < keep_end then
      write_line(c, s);
    endif;
  endfor;
  if context[c].island_valid then
    context[c].island_start := min_seq(context[c].island_start, d.seq);
    context[c].island_end := max_seq(context[c].island_end, keep_end);
  else
    context[c].island_valid := true;
    context[c].island_start := d.seq;
    context[c].island_end := keep_end;
  endif;
  if keep_end < e then
    cover "island cut at the window end" true;
    send_report(c, keep_end, e - keep_end);
  endif;
end;

procedure release(c: ctx_t);
begin
  if !context[c].close_zero then
    cover "close at a stored end released" true;
    if context[c].close_end < STREAM then
      cover "zero-length close past a hole released at its end" true;
    endif;
  endif;
  if context[c].island_valid then
    cover "close drops the island" true;
    for s: unit_t do
      if s >= context[c].island_start & s < context[c].island_end then
        undefine window[c][line_of(s)];
      endif;
    endfor;
    -- No west report after an rx reset, because the offload engine has restarted the
    -- connection and would take the range for its new stream.
    if !context[c].reset_close then
      send_report(c, context[c].island_start,
                  context[c].island_end - context[c].island_start);
    endif;
  endif;

  if delivered[context[c].epoch][context[c].conn] != context[c].drain then
    error "context released ahead of its data";
  endif;
  if !context[c].reset_close & !source[context[c].conn].gave_up
   & delivered[context[c].epoch][context[c].conn] < source[context[c].conn].fin then
    error "context released ahead of its stream end";
  endif;

  clear_context(c);
  status_words[c] := status_words[c] + 1;
  context[c].release_pending := true;
end;

-- RESETS

procedure reset_rx_side();
begin
  for i: ctx_t do
    binding[i].valid := false;
    undefine binding[i].conn;
    available[i] := false;
  endfor;
  clear_fifo();
  clear_release();
  clear_report();
end;

procedure start_epoch();
begin
  epoch := epoch + 1;
  resets := resets + 1;
  for k: conn_t do
    clear_source(k);
  endfor;
end;

-- START

startstate
begin
  epoch := 0;
  resets := 0;
  segments_left := MAX_SEGMENTS;
  for k: conn_t do
    clear_source(k);
  endfor;
  for x: epoch_t do
    for k: conn_t do
      delivered[x][k] := 0;
    endfor;
  endfor;
  reset_rx_side();
  for c: ctx_t do
    clear_context(c);
    context[c].release_pending := true;
    status_words[c] := 0;
    for l: line_t do
      undefine window[c][l];
    endfor;
  endfor;
  clear_segment();
  for e: engine_t do
    clear_engine(e);
  endfor;
end;

-- OFFLOAD ENGINE

procedure present(k: conn_t; s: unit_t; n: len_t; close: boolean);
var
  open: boolean;
begin
  open := s = 0 & !source[k].owed[0];
  for u: unit_t do
    if u >= s & u < s + n then
      source[k].owed[u] := true;
      source[k].reported[u] := false;
    endif;
  endfor;
  ingress(k, s, n, open, close);
end;

-- seg_open is never set once the connection's close has been presented, because after the
-- release it would bind the connection again and repeat its first PDU.

ruleset k: conn_t; s: unit_t; n: 1..MAX_SEG; close: boolean do
  rule "present segment"
    segments_left > 0
    & s + n <= source[k].fin
    & (close -> s + n = STREAM)
    & (close -> source[k].owed[0] | s = 0)
    & (s = 0 -> !source[k].close_sent)
    & fifo_count < FIFO_DEPTH
  ==>
  begin
    segments_left := segments_left - 1;
    if close then
      source[k].close_sent := true;
    endif;
    present(k, s, n, close);
  end;

  rule "present reported bytes again"
    s + n <= source[k].fin
    & all_reported(k, s, n)
    & fifo_count < FIFO_DEPTH
  ==>
  begin
    present(k, s, n, s + n = STREAM & source[k].close_sent);
  end;
end;

-- A zero-length close is the FIN of the stream when no presented byte lies at or past its
-- sequence. Otherwise it gives up the bytes past it, and its sequence is either delivered
-- already or the first byte that the offload engine has not presented. No byte at or past a
-- close that may land past rcv_nxt is presented afterwards.

ruleset k: conn_t; x: seq_t do
  rule "present zero-length close"
    segments_left > 0
    & source[k].owed[0] & !source[k].zero_close_sent & fifo_count < FIFO_DEPTH
    & (!owed_from(k, x) | x <= delivered[epoch][k] | hole_start(k, x))
  ==>
  begin
    segments_left := segments_left - 1;
    source[k].zero_close_sent := true;
    source[k].zero_close_seq := x;
    source[k].close_sent := true;
    if owed_from(k, x) then
      source[k].gave_up := true;
      if x > delivered[epoch][k] then
        source[k].fin := x;
      endif;
    else
      source[k].fin := x;
    endif;
    ingress(k, x, 0, false, true);
  end;
end;

ruleset k: conn_t do
  rule "present zero-length close again"
    source[k].zero_close_reported & fifo_count < FIFO_DEPTH
  ==>
  begin
    source[k].zero_close_reported := false;
    ingress(k, source[k].zero_close_seq, 0, false, true);
  end;
end;

rule "west drop report"
  report_valid
==>
begin
  source_takes_report(report_conn, report_epoch, report_seq, report_len);
  clear_report();
end;

-- RX SIDE

rule "release reaches rx"
  release_valid
==>
begin
  if available[release_ctx] then
    error "release of an available context";
  endif;
  available[release_ctx] := true;
  binding[release_ctx].valid := false;
  undefine binding[release_ctx].conn;
  clear_release();
end;

-- WRITER RULES

rule "writer takes descriptor"
  fifo_count > 0 & !segment_valid & !report_valid
==>
var
  d: descriptor_t;
begin
  d := fifo[0];
  for i: fifo_index_t do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
  take_descriptor(d);
end;

rule "writer streams line"
  segment_valid
  & max_seq(segment_next, context[segment_ctx].rcv_nxt) < context[segment_ctx].drain + WINDOW
==>
var
  c: ctx_t;
  s: seq_t;
begin
  c := segment_ctx;
  s := max_seq(segment_next, context[c].rcv_nxt);
  if s < segment_end then
    write_line(c, s);
    context[c].rcv_nxt := s + 1;
    if context[c].island_valid & context[c].island_start <= context[c].rcv_nxt then
      cover "frontier joins the island" true;
      context[c].rcv_nxt := max_seq(context[c].rcv_nxt, context[c].island_end);
      context[c].island_valid := false;
      undefine context[c].island_start;
      undefine context[c].island_end;
    endif;
  endif;
  segment_next := s + 1;
  if segment_next >= segment_end | context[c].rcv_nxt >= segment_end then
    clear_segment();
  endif;
end;

ruleset c: ctx_t do
  rule "writer releases context"
    context[c].bound & context[c].close_pending & !context[c].busy
    & (context[c].close_zero -> context[c].drain = context[c].rcv_nxt)
    & (!context[c].close_zero -> context[c].drain = context[c].close_end)
    & !(segment_valid & segment_ctx = c)
    & !report_valid
    & status_count() < STATUS_DEPTH
  ==>
  begin
    release(c);
  end;

  -- The release crosses only after the egress has taken its word, so no word of the next
  -- binding of the context can pass the word.
  rule "writer sends release"
    context[c].release_pending & !release_valid & status_words[c] = 0
  ==>
  begin
    context[c].release_pending := false;
    release_valid := true;
    release_ctx := c;
  end;
end;

-- EGRESS
-- Engine words leave as the engine makes them, and release words whenever the egress takes one,
-- so either may go first.

ruleset c: ctx_t do
  rule "egress takes release word"
    status_words[c] > 0
  ==>
  begin
    status_words[c] := status_words[c] - 1;
  end;
end;

procedure egress_word(c: ctx_t);
begin
  if status_words[c] > 0 then
    error "word of a new binding ahead of the release word";
  endif;
end;

-- DRAIN SCHEDULER AND ENGINES

procedure egress_data(c: ctx_t; s: seq_t);
begin
  egress_word(c);
  if s != delivered[context[c].epoch][context[c].conn] then
    error "data word out of stream order";
  endif;
  delivered[context[c].epoch][context[c].conn] := s + 1;
end;

procedure give_back(e: engine_t);
begin
  context[engine[e].ctx].busy := false;
  clear_engine(e);
end;

ruleset e: engine_t; c: ctx_t do
  rule "scheduler grants context"
    !engine[e].active & ready(c)
  ==>
  begin
    engine[e].active := true;
    engine[e].ctx := c;
    context[c].busy := true;
  end;
end;

ruleset e: engine_t do
  rule "engine step"
    engine[e].active
  ==>
  var
    c: ctx_t;
    p: seq_t;
    l: line_t;
  begin
    c := engine[e].ctx;
    p := context[c].drain;

    -- caught up
    if p = context[c].rcv_nxt then
      undefine context[c].need;
      give_back(e);
      return;
    endif;

    -- header not complete
    if header_start(p) & p + HEADER > context[c].rcv_nxt then
      if final(c) then
        cover "header cut short by a close" true;
        egress_word(c);
        for s: unit_t do
          if s >= p & s < context[c].rcv_nxt then
            undefine window[c][line_of(s)];
          endif;
        endfor;
        delivered[context[c].epoch][context[c].conn] := context[c].rcv_nxt;
        context[c].drain := context[c].rcv_nxt;
      else
        cover "engine waits for a header" true;
        context[c].need := p + HEADER;
        give_back(e);
      endif;
      return;
    endif;

    -- one line
    l := line_of(p);
    if isundefined(window[c][l].seq) then
      error "read of an empty line";
    endif;
    if window[c][l].seq != p | window[c][l].epoch != context[c].epoch
     | window[c][l].conn != context[c].conn then
      error "read of a stale line";
    endif;
    egress_data(c, p);
    undefine window[c][l];
    context[c].drain := p + 1;
  end;
end;

-- RESETS

rule "rx reset"
  resets < MAX_RESETS
==>
begin
  start_epoch();
  reset_rx_side();
  clear_segment();
  for c: ctx_t do
    if context[c].bound then
      context[c].close_pending := true;
      context[c].close_zero := true;
      undefine context[c].close_end;
      context[c].reset_close := true;
    else
      context[c].release_pending := true;
    endif;
  endfor;
end;

rule "core reset"
  resets < MAX_RESETS
==>
begin
  start_epoch();
  reset_rx_side();
  clear_segment();
  for c: ctx_t do
    clear_context(c);
    context[c].release_pending := true;
    status_words[c] := 0;
    for l: line_t do
      undefine window[c][l];
    endfor;
  endfor;
  for e: engine_t do
    clear_engine(e);
  endfor;
end;

-- PROPERTIES

invariant "one engine per context"
  forall c: ctx_t do
    context[c].busy
    = exists e: engine_t do engine[e].active & engine[e].ctx = c endexists
  endforall
  & forall e1: engine_t do forall e2: engine_t do
      (e1 != e2 & engine[e1].active & engine[e2].active) -> engine[e1].ctx != engine[e2].ctx
    endforall endforall;

invariant "one context per connection"
  forall c1: ctx_t do forall c2: ctx_t do
    (c1 != c2 & context[c1].bound & context[c2].bound & context[c1].epoch = context[c2].epoch)
    -> context[c1].conn != context[c2].conn
  endforall endforall;

invariant "frontier inside the window"
  forall c: ctx_t do
    context[c].bound
    -> (context[c].drain <= context[c].rcv_nxt & context[c].rcv_nxt <= context[c].drain + WINDOW)
  endforall;

invariant "frontier within a stored end"
  forall c: ctx_t do
    (context[c].bound & context[c].close_pending & !context[c].close_zero)
    -> context[c].rcv_nxt <= context[c].close_end
  endforall;

liveness "every context drains and every close releases"
  fifo_count = 0 & !segment_valid & !release_valid & !report_valid & status_count() = 0
  & forall e: engine_t do !engine[e].active endforall
  & forall c: ctx_t do
      !context[c].release_pending
      & (context[c].bound -> !final(c) & !ready(c))
      & (!context[c].bound -> available[c])
    endforall
  & forall k: conn_t do
      forall u: unit_t do source[k].owed[u] -> held(k, u) endforall
    endforall;

cover "writer waits for the drain"
  segment_valid
  & max_seq(segment_next, context[segment_ctx].rcv_nxt) >= context[segment_ctx].drain + WINDOW;
