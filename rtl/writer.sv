// Reassembly writer: puts segment bytes at their sequence offsets and keeps each context's frontier.
module writer
  import rxde_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            rx_side_reset,

  // FIFO READ SIDE
  input  logic                            desc_valid,
  input  logic [DESC_W-1:0]               desc,
  output logic                            desc_pop,
  input  logic                            beat_valid,
  input  logic [PORT_DW-1:0]              beat_data,
  output logic                            beat_pop,

  // CONTEXTS
  output logic [NUM_CTX-1:0]              ctx_bound,
  output logic [NUM_CTX-1:0]              ctx_final,
  output logic [NUM_CTX*SEQ_W-1:0]        ctx_rcv_nxt,
  output logic [NUM_CTX*CONN_W-1:0]       ctx_conn,
  output logic [NUM_CTX-1:0]              ctx_proto,
  output logic [NUM_CTX-1:0]              ctx_hdgst,
  output logic [NUM_CTX-1:0]              ctx_ddgst,
  output logic [NUM_CTX-1:0]              ctx_bind,
  output logic [NUM_CTX-1:0]              ctx_close_reset,
  output logic [NUM_CTX*WINDOW_LINES-1:0] ctx_hole,
  input  logic [NUM_CTX*SEQ_W-1:0]        ctx_drain,
  input  logic [NUM_CTX-1:0]              ctx_busy,

  // BANKS
  output logic                            wr_valid,
  output logic [1:0]                      wr_group,
  output logic [3:0]                      wr_lanes,
  output logic [BANK_AW-1:0]              wr_addr,
  output logic [PORT_DW-1:0]              wr_data,
  output logic                            rmw_valid,
  output logic [3:0]                      rmw_bank,
  output logic [BANK_AW-1:0]              rmw_addr,
  input  logic [BANK_DW-1:0]              rmw_data,

  // STATUS WORDS
  output logic                            ws_valid,
  input  logic                            ws_ready,
  output logic [PORT_DW-1:0]              ws_data,
  output logic [CTX_W-1:0]                ws_ctx,
  output logic [CONN_W-1:0]               ws_conn,

  // DROP REPORTS AND RELEASES
  output logic                            drp_valid,
  input  logic                            drp_ready,
  output logic [CONN_W-1:0]               drp_conn,
  output logic [SEQ_W-1:0]                drp_seq,
  output logic [LEN_W-1:0]                drp_len,
  output logic                            rel_valid,
  input  logic                            rel_ready,
  output logic [CTX_W-1:0]                rel_ctx,

  output logic [NUM_DROP_REASONS-1:0]     ev_drop
);

  localparam int LINE_SHIFT = $clog2(LINE_BYTES);
  localparam int LANE_SHIFT = $clog2(BEAT_BYTES);
  localparam int LANES = LINE_BYTES / BEAT_BYTES;
  localparam int LINE_NUM_W = SEQ_W - LINE_SHIFT;
  localparam int LINE_IDX_W = $clog2(WINDOW_LINES);
  localparam int COUNT_W = 8;  // lines of one segment, at most 145
  localparam int QUEUE_DEPTH = 2;
  localparam int ROTATE_COPIES = 8;
  localparam int ISLAND_W = 12;   // islands lie within 2 KB past rcv_nxt
  localparam int CLOSE_W = 16;    // a close end lies less than 64 KB past rcv_nxt
  localparam int NEAR_W = 12;     // rcv_nxt and the window end lie within 2 KB past the drain pointer
  localparam int ROOM_W = 8;      // a written line lies at most 33 lines past the drain line

  typedef struct packed {
    logic [7:0]        code;
    logic [CTX_W-1:0]  ctx;
    logic [CONN_W-1:0] conn;
    logic [SEQ_W-1:0]  seq;
    logic [LEN_W-1:0]  len;
  } status_t;

  typedef struct packed {
    logic [CONN_W-1:0] conn;
    logic [SEQ_W-1:0]  seq;
    logic [LEN_W-1:0]  len;
  } report_t;

  typedef enum logic [2:0] {
    RELEASE_IDLE,
    RELEASE_READ,
    RELEASE_ISLAND,
    RELEASE_CLOSE,
    RELEASE_SETTLE
  } release_state_t;

  // HELPERS
  function automatic logic seq_lt(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] difference;
    difference = a - b;
    return difference[SEQ_W-1];
  endfunction

  function automatic logic seq_le(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    return !seq_lt(b, a);
  endfunction

  function automatic logic [SEQ_W-1:0] window_end_of(input logic [LINE_NUM_W-1:0] line_number);
    return {line_number + LINE_NUM_W'(WINDOW_LINES), LINE_SHIFT'(0)};
  endfunction

  // Full sequence of a value kept as its low bits, which lies in [base, base + 2**width).
  // The carried-up base is formed beside the compare to keep the context read short.
  function automatic logic [SEQ_W-1:0] ahead_of(input logic [SEQ_W-1:0] base, input logic [15:0] low,
                                                input int width);
    logic [SEQ_W-1:0] mask;
    logic [SEQ_W-1:0] low_bits;
    logic [SEQ_W-1:0] same;
    logic [SEQ_W-1:0] next;
    mask = (SEQ_W'(1) << width) - 1'b1;
    low_bits = SEQ_W'(low) & mask;
    same = base & ~mask;
    next = same + (SEQ_W'(1) << width);
    return ((low_bits < (base & mask)) ? next : same) | low_bits;
  endfunction

  function automatic logic [CTX_W-1:0] lowest_index(input logic [NUM_CTX-1:0] bits);
    logic [CTX_W-1:0] index;
    index = '0;
    for (int c = NUM_CTX - 1; c >= 0; c--) begin
      if (bits[c]) begin
        index = CTX_W'(c);
      end
    end
    return index;
  endfunction

  function automatic logic [1:0] lowest_lane(input logic [LANES-1:0] lanes);
    logic [1:0] lane;
    lane = 2'd3;
    for (int b = LANES - 1; b >= 0; b--) begin
      if (lanes[b]) begin
        lane = 2'(b);
      end
    end
    return lane;
  endfunction

  // Lines in [from_line, to_line), counted round the window.
  function automatic logic [WINDOW_LINES-1:0] lines_between(input logic [LINE_IDX_W-1:0] from_line,
                                                           input logic [LINE_IDX_W-1:0] to_line);
    logic [WINDOW_LINES-1:0] below_from;
    logic [WINDOW_LINES-1:0] below_to;
    below_from = (WINDOW_LINES'(1) << from_line) - 1'b1;
    below_to = (WINDOW_LINES'(1) << to_line) - 1'b1;
    if (from_line <= to_line) begin
      return below_to & ~below_from;
    end
    return below_to | ~below_from;
  endfunction

  // INPUTS
  desc_t            head;
  logic [SEQ_W-1:0] drain_of [NUM_CTX];

  assign head = desc;

  for (genvar c = 0; c < NUM_CTX; c++) begin : g_drain
    assign drain_of[c] = ctx_drain[c*SEQ_W +: SEQ_W];
  end

  // CONTEXT STATE
  logic [NUM_CTX-1:0]      bound;
  logic [NUM_CTX-1:0]      proto;
  logic [NUM_CTX-1:0]      hdgst;
  logic [NUM_CTX-1:0]      ddgst;
  logic [CONN_W-1:0]       conn [NUM_CTX];
  logic [SEQ_W-1:0]        rcv_nxt [NUM_CTX];
  logic [NUM_CTX-1:0]      island_valid;
  logic [ISLAND_W-1:0]     island_start [NUM_CTX];
  logic [ISLAND_W-1:0]     island_end [NUM_CTX];
  logic [NUM_CTX-1:0]      close_pending;
  logic [NUM_CTX-1:0]      close_zero;     // zero-length close seen
  logic [NUM_CTX-1:0]      close_reached;  // rcv_nxt has reached close_end
  logic [NUM_CTX-1:0]      close_reset;    // close forced by an rx reset
  logic [CLOSE_W-1:0]      close_end [NUM_CTX];
  logic [WINDOW_LINES-1:0] hole [NUM_CTX];
  logic [LINE_IDX_W-1:0]   drain_line_q [NUM_CTX];
  logic [NUM_CTX-1:0]      release_pending;
  logic [NUM_CTX-1:0]      release_word_held;  // release word not yet taken by the egress
  logic [NUM_CTX-1:0]      bind_pulse;
  logic [NUM_CTX-1:0]      bind_settle;

  // PIPELINE CONTROL
  logic             s0_valid;
  logic             s3_valid;
  logic [CTX_W-1:0] s3_ctx;
  logic             s3_data;
  logic             s3_load;
  logic             s3_done;
  logic             bind_load;
  logic             x_take;
  logic             line_write;
  logic             release_idle;
  logic             release_wanted;
  logic             release_wanted_q;
  logic             release_apply;
  logic [NUM_CTX-1:0] release_candidates;
  logic             status_room;
  logic             report_room;
  logic             abort_pending;

  // DESCRIPTOR STAGE
  logic [1:0]         s0_kind;
  logic               s0_data;     // DESC_DATA, the only kind that names a real context
  logic               s0_open;
  logic               s0_close;
  logic               s0_proto;
  logic               s0_hdgst;
  logic               s0_ddgst;
  logic [LEN_W-1:0]   s0_len;
  logic               s0_has_data;
  logic [SEQ_W-1:0]   s0_seq;
  logic [SEQ_W-LEN_W-1:0] s0_seq_up;  // high part of the sequence plus one, for the end sum
  logic [CONN_W-1:0]  s0_conn;
  logic [CTX_W-1:0]   s0_ctx;
  logic [COUNT_W-1:0] s0_beats;
  logic               s0_extra;    // the segment needs one more line than beats
  logic [1:0]         s0_age;      // cycles since the context state was last changed under it
  logic               s0_fed;      // its beats are handed to the feeder
  logic [COUNT_W-1:0] head_beats;
  logic [5:0]         head_span;
  logic [6:0]         head_tail;
  logic               head_extra;

  assign head_beats = (head.kind == DESC_DATA) ? COUNT_W'((head.len + LEN_W'(LINE_BYTES - 1)) >> LINE_SHIFT) : '0;
  assign head_span = head.len[LINE_SHIFT-1:0] - 1'b1;
  assign head_tail = {1'b0, head.seq[LINE_SHIFT-1:0]} + {1'b0, head_span};
  assign head_extra = head_tail[LINE_SHIFT];

  assign desc_pop = desc_valid && !s0_valid && !rx_side_reset && !abort_pending && release_idle && !release_wanted_q;

  always_ff @(posedge clk) begin
    if (!rst_n || rx_side_reset) begin
      s0_valid <= 1'b0;
    end else if (desc_pop) begin
      s0_valid <= 1'b1;
    end else if (s3_load) begin
      s0_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      s0_kind <= head.kind;
      s0_data <= head.kind == DESC_DATA;
      s0_open <= head.open;
      s0_close <= head.close;
      s0_proto <= head.proto;
      s0_hdgst <= head.hdgst;
      s0_ddgst <= head.ddgst;
      s0_len <= head.len;
      s0_has_data <= head.len != '0;
      s0_seq <= head.seq;
      s0_seq_up <= head.seq[SEQ_W-1:LEN_W] + 1'b1;
      s0_conn <= head.conn;
      s0_ctx <= head.ctx;
      s0_beats <= head_beats;
      s0_extra <= head_extra;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || desc_pop || (s3_valid && s3_data && s3_ctx == s0_ctx)) begin
      s0_age <= 2'd0;
    end else if (s0_age != 2'd2) begin
      s0_age <= s0_age + 2'd1;
    end
  end

  // BEAT FEEDER
  logic               feed_valid;
  logic [COUNT_W-1:0] feed_left;
  logic [6*ROTATE_COPIES-1:0] feed_rotate;  // copies keep the rotator's select fan-out low
  logic               feed_extra;
  logic               feed_from_head;
  logic               feed_from_stage;
  logic               advance;
  logic               advance_input;

  assign feed_from_head = desc_pop && !feed_valid;
  assign feed_from_stage = s0_valid && !s0_fed && !feed_valid;
  assign beat_pop = feed_valid && beat_valid && advance_input && !rx_side_reset;

  always_ff @(posedge clk) begin
    if (!rst_n || rx_side_reset) begin
      feed_valid <= 1'b0;
    end else if (feed_from_head) begin
      feed_valid <= head_beats != '0;
    end else if (feed_from_stage) begin
      feed_valid <= s0_beats != '0;
    end else if (beat_pop && feed_left == COUNT_W'(1)) begin
      feed_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (feed_from_head) begin
      feed_left <= head_beats;
      feed_rotate <= {ROTATE_COPIES{head.seq[LINE_SHIFT-1:0]}};
      feed_extra <= head_extra;
    end else if (feed_from_stage) begin
      feed_left <= s0_beats;
      feed_rotate <= {ROTATE_COPIES{s0_seq[LINE_SHIFT-1:0]}};
      feed_extra <= s0_extra;
    end else if (beat_pop) begin
      feed_left <= feed_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      s0_fed <= !feed_valid;
    end else if (feed_from_stage) begin
      s0_fed <= 1'b1;
    end
  end

  // LINE REGISTER
  // The rotator works on the FIFO's own output register, so a beat is rotated in the
  // cycle that it is popped.
  logic               r2_valid;
  logic               r2_last;
  logic               flush_pending;  // the carried tail of a segment still has to go out as a line
  logic               feed_last;
  logic               old_enable;
  logic [1:0]         rmw_lane_two;
  logic [BEAT_BYTES-1:0] old_bytes;
  logic [PORT_DW-1:0] line;

  assign feed_last = feed_left == COUNT_W'(1);
  assign advance = !r2_valid || x_take;
  assign advance_input = advance && !flush_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || rx_side_reset) begin
      r2_valid <= 1'b0;
      flush_pending <= 1'b0;
    end else if (advance) begin
      if (flush_pending) begin
        r2_valid <= 1'b1;
        flush_pending <= 1'b0;
      end else begin
        r2_valid <= beat_pop;
        flush_pending <= beat_pop && feed_last && feed_extra;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      r2_last <= flush_pending || (feed_last && !feed_extra);
    end
  end

  line_rotator #(
    .ROTATE_COPIES (ROTATE_COPIES)
  ) u_rotator (
    .clk          (clk),
    .take         (advance),
    .carry_enable (beat_pop),
    .flush        (flush_pending),
    .beat         (beat_data),
    .rotate       (feed_rotate),
    .old_enable   (old_enable),
    .old_lane     (rmw_lane_two),
    .old_bytes    (old_bytes),
    .old_data     (rmw_data),
    .line         (line)
  );

  // CONTEXT READ
  // One registered mux serves the descriptor stage and, while no descriptor waits, a release.
  logic [CTX_W-1:0]   s1_select;
  logic               release_start;
  logic [CTX_W-1:0]   release_ctx_q;
  logic               s1_bound;
  logic [CONN_W-1:0]  s1_conn;
  logic [SEQ_W-1:0]   s1_rcv_nxt;
  logic               s1_island_valid;
  logic [SEQ_W-1:0]   s1_island_start;
  logic [SEQ_W-1:0]   s1_island_end;
  logic [SEQ_W-1:0]   s1_close_end;
  logic               s1_close_reset;
  logic               s1_drain_behind;
  logic [SEQ_W-1:0]   s1_window_end;
  logic [SEQ_W-1:0]   s1_seq_window_end;
  logic [SEQ_W-1:0]   s1_end;
  logic [COUNT_W-1:0] s1_last_line;
  logic [LEN_W-1:0]   s0_span;
  logic [LEN_W:0]     end_low;
  logic               end_carry;

  // The select has its own register so the mux does not wait on the release decode. A pop
  // and a release start never fall in one cycle.
  always_ff @(posedge clk) begin
    if (desc_pop) begin
      s1_select <= head.ctx;
    end else if (release_start) begin
      s1_select <= lowest_index(release_candidates);
    end
  end
  assign s0_span = LEN_W'(s0_seq[LINE_SHIFT-1:0]) + s0_len - 1'b1;
  assign end_low = {1'b0, s0_seq[LEN_W-1:0]} + {1'b0, s0_len};
  assign end_carry = end_low[LEN_W];

  logic [SEQ_W-1:0]  read_rcv_nxt;
  logic [NEAR_W-1:0] read_drain;
  logic [NEAR_W-1:0] read_window_end;

  assign read_rcv_nxt = rcv_nxt[s1_select];
  assign read_drain = drain_of[s1_select][NEAR_W-1:0];
  assign read_window_end = {read_drain[NEAR_W-1:LINE_SHIFT] + (NEAR_W-LINE_SHIFT)'(WINDOW_LINES), LINE_SHIFT'(0)};

  always_ff @(posedge clk) begin
    s1_bound <= bound[s1_select];
    s1_conn <= conn[s1_select];
    s1_rcv_nxt <= read_rcv_nxt;
    s1_island_valid <= island_valid[s1_select];
    s1_island_start <= ahead_of(read_rcv_nxt, 16'(island_start[s1_select]), ISLAND_W);
    s1_island_end <= ahead_of(read_rcv_nxt, 16'(island_end[s1_select]), ISLAND_W);
    s1_close_end <= ahead_of(read_rcv_nxt, 16'(close_end[s1_select]), CLOSE_W);
    s1_close_reset <= close_reset[s1_select];
    s1_drain_behind <= read_drain != read_rcv_nxt[NEAR_W-1:0];
    s1_window_end <= ahead_of(read_rcv_nxt, 16'(read_window_end), NEAR_W);
    s1_seq_window_end <= window_end_of(s0_seq[SEQ_W-1:LINE_SHIFT]);
    s1_end <= {end_carry ? s0_seq_up : s0_seq[SEQ_W-1:LEN_W], end_low[LEN_W-1:0]};
    s1_last_line <= COUNT_W'(s0_span >> LINE_SHIFT);
  end

  // SEGMENT CHECKS
  logic               check_binding;
  logic               check_owned;
  logic [SEQ_W-1:0]   check_frontier;
  logic [SEQ_W-1:0]   check_window_end;
  logic               check_island;
  logic [SEQ_W-1:0]   head_lane_start;
  logic [SEQ_W-1:0]   tail_lane_last;

  logic               s2_binding;
  logic               s2_owned;
  logic [SEQ_W-1:0]   s2_frontier;
  logic [SEQ_W-1:0]   s2_window_end;
  logic               s2_island_valid;
  logic [ISLAND_W-1:0] s2_island_start;
  logic [SEQ_W-1:0]   s2_island_end;
  logic [SEQ_W-1:0]   s2_end;
  logic [COUNT_W-1:0] s2_last_line;
  logic               s2_duplicate;
  logic               s2_start_in;
  logic               s2_beyond;
  logic               s2_tail_out;
  logic               s2_island_start_le_end;
  logic               s2_seq_le_island_end;
  logic               s2_seq_le_island_start;
  logic               s2_island_end_le_end;
  logic               s2_head_below_frontier;
  logic               s2_head_below_island_end;
  logic               s2_island_start_below_seq;
  logic               s2_island_start_in_tail;
  logic               s2_drain_behind;
  logic               s2_close_end_le_end;
  logic               s2_close_end_le_island_end;
  logic [COUNT_W-1:0] s2_first_line_in;
  logic [COUNT_W-1:0] s2_last_line_trim;
  logic [LEN_W-1:0]   s2_tail_length;

  always_comb begin
    check_binding = s0_kind == DESC_DATA && s0_open && !s1_bound;
    check_owned = s0_kind == DESC_DATA && (check_binding || (s1_bound && s1_conn == s0_conn));
    check_frontier = check_binding ? s0_seq : s1_rcv_nxt;
    check_window_end = check_binding ? s1_seq_window_end : s1_window_end;
    check_island = !check_binding && s1_island_valid;
    head_lane_start = {s0_seq[SEQ_W-1:LANE_SHIFT], LANE_SHIFT'(0)};
    tail_lane_last = s1_end | SEQ_W'(BEAT_BYTES - 1);
  end

  always_ff @(posedge clk) begin
    s2_binding <= check_binding;
    s2_owned <= check_owned;
    s2_frontier <= check_frontier;
    s2_window_end <= check_window_end;
    s2_island_valid <= check_island;
    s2_island_start <= s1_island_start[ISLAND_W-1:0];
    s2_island_end <= s1_island_end;
    s2_end <= s1_end;
    s2_last_line <= s1_last_line;
    s2_duplicate <= seq_le(s1_end, check_frontier);
    s2_start_in <= seq_le(s0_seq, check_frontier);
    s2_beyond <= seq_le(check_window_end, s0_seq);
    s2_tail_out <= seq_lt(check_window_end, s1_end);
    s2_island_start_le_end <= seq_le(s1_island_start, s1_end);
    s2_seq_le_island_end <= seq_le(s0_seq, s1_island_end);
    s2_seq_le_island_start <= seq_le(s0_seq, s1_island_start);
    s2_island_end_le_end <= seq_le(s1_island_end, s1_end);
    s2_head_below_frontier <= seq_lt(head_lane_start, check_frontier);
    s2_head_below_island_end <= seq_lt(head_lane_start, s1_island_end);
    s2_island_start_below_seq <= seq_lt(s1_island_start, s0_seq);
    s2_island_start_in_tail <= seq_le(s1_island_start, tail_lane_last);
    s2_drain_behind <= !check_binding && s1_drain_behind;
    s2_close_end_le_end <= seq_le(s1_close_end, s1_end);
    s2_close_end_le_island_end <= seq_le(s1_close_end, s1_island_end);
    s2_first_line_in <= check_frontier[LINE_SHIFT +: COUNT_W] - s0_seq[LINE_SHIFT +: COUNT_W];
    s2_last_line_trim <= check_window_end[LINE_SHIFT +: COUNT_W] - s0_seq[LINE_SHIFT +: COUNT_W] - 1'b1;
    s2_tail_length <= s1_end[LEN_W-1:0] - check_window_end[LEN_W-1:0];
  end

  // SEGMENT DECISION
  logic               has_data;
  logic               decide_in_order;
  logic               decide_touch;
  logic               decide_out_of_order;
  logic               decide_trimmed;
  logic               decide_write;
  logic [SEQ_W-1:0]   decide_start;
  logic [SEQ_W-1:0]   decide_stop;
  logic [5:0]         decide_stop_last;
  logic [COUNT_W-1:0] decide_first_line;
  logic [COUNT_W-1:0] decide_last_line;
  logic               decide_merge;
  logic [SEQ_W-1:0]   decide_frontier;
  logic               decide_rmw_head;
  logic               decide_rmw_tail;
  logic [ISLAND_W-1:0] decide_island_start;
  logic [ISLAND_W-1:0] decide_island_end;
  logic               decide_close;
  logic               decide_close_end;   // the close stores its end
  logic               decide_close_zero;  // the close releases at rcv_nxt
  logic               decide_reached_update;
  logic               decide_reached;
  logic               status_need;
  logic               report_need;
  status_t            segment_status;
  report_t            segment_report;

  always_comb begin
    has_data = s0_has_data;
    decide_in_order = s2_owned && has_data && !s2_duplicate && s2_start_in;
    decide_touch = !s2_island_valid || (s2_seq_le_island_end && (s2_tail_out || s2_island_start_le_end));
    decide_out_of_order = s2_owned && has_data && !s2_start_in && !s2_beyond && decide_touch;
    decide_trimmed = decide_out_of_order && s2_tail_out;
    decide_write = decide_in_order || decide_out_of_order;
    decide_start = s2_start_in ? s2_frontier : s0_seq;
    decide_stop = decide_trimmed ? s2_window_end : s2_end;
    decide_stop_last = decide_stop[LINE_SHIFT-1:0] - 1'b1;
    decide_first_line = decide_in_order ? s2_first_line_in : '0;
    decide_last_line = decide_trimmed ? s2_last_line_trim : s2_last_line;
    decide_merge = decide_in_order && s2_island_valid && s2_island_start_le_end;
    decide_frontier = (decide_merge && !s2_island_end_le_end) ? s2_island_end : s2_end;

    // A partly written beat keeps its other bytes only where they hold undrained data.
    decide_rmw_head = decide_start[LANE_SHIFT-1:0] != '0 &&
                      (s2_start_in ? s2_drain_behind
                                   : ((s2_head_below_frontier && s2_drain_behind) ||
                                      (s2_island_valid && s2_head_below_island_end && s2_island_start_below_seq)));
    decide_rmw_tail = decide_stop[LANE_SHIFT-1:0] != '0 && s2_island_valid && !s2_island_end_le_end &&
                      s2_island_start_in_tail;

    decide_island_start = (s2_island_valid && !s2_seq_le_island_start) ? s2_island_start
                                                                         : s0_seq[ISLAND_W-1:0];
    decide_island_end = decide_trimmed ? s2_window_end[ISLAND_W-1:0]
                      : ((s2_island_valid && !s2_island_end_le_end) ? s2_island_end[ISLAND_W-1:0]
                                                                    : s2_end[ISLAND_W-1:0]);

    // A zero-length close past rcv_nxt is the end of a stream with bytes still to come, so it
    // stores its sequence as a close with data does. At or behind rcv_nxt it releases there.
    decide_close = s2_owned && s0_close;
    decide_close_end = decide_close && (has_data || !s2_duplicate);
    decide_close_zero = decide_close && !has_data && s2_duplicate;
    decide_reached_update = decide_close_end || decide_in_order;
    if (decide_close_end) begin
      decide_reached = decide_in_order || s2_duplicate;
    end else if (decide_merge && !s2_island_end_le_end) begin
      decide_reached = s2_close_end_le_island_end;
    end else begin
      decide_reached = s2_close_end_le_end;
    end

    // drop status and west report
    segment_status.code = ST_DROP_UNBOUND;
    segment_status.ctx = s0_ctx;
    segment_status.conn = s0_conn;
    segment_status.seq = s0_seq;
    segment_status.len = s0_len;
    status_need = 1'b0;
    report_need = 1'b0;
    if (s0_kind != DESC_DATA) begin
      status_need = 1'b1;
      segment_status.code = (s0_kind == DESC_NO_CTX) ? ST_DROP_NO_CTX : ST_DROP_UNBOUND;
    end else if (!s2_owned) begin
      status_need = 1'b1;
      report_need = has_data;
    end else if (!has_data || decide_in_order) begin
      status_need = 1'b0;
    end else if (s2_duplicate) begin
      status_need = 1'b1;
      segment_status.code = ST_DROP_DUPLICATE;
    end else if (s2_beyond) begin
      status_need = 1'b1;
      report_need = 1'b1;
      segment_status.code = ST_DROP_WINDOW;
    end else if (!decide_touch) begin
      status_need = 1'b1;
      report_need = 1'b1;
      segment_status.code = ST_DROP_SECOND_ISLAND;
    end else if (s2_tail_out) begin
      status_need = 1'b1;
      report_need = 1'b1;
      segment_status.code = ST_DROP_WINDOW;
      segment_status.seq = s2_window_end;
      segment_status.len = s2_tail_length;
    end
    segment_report.conn = s0_conn;
    segment_report.seq = segment_status.seq;
    segment_report.len = segment_status.len;
  end

  assign s3_load = s0_valid && s0_fed && s0_age == 2'd2 && !s3_valid && !rx_side_reset &&
                   (!status_need || (status_room && !abort_pending)) && (!report_need || report_room);
  assign bind_load = s3_load && s2_binding;

  // LINE CONTROL
  logic                  s3_no_lines;
  logic                  s3_in_order;
  logic                  s3_write;
  logic                  s3_fits;         // every line of an in-order segment is inside the window
  logic [COUNT_W-1:0]    s3_head_left;    // lines to skip before the first written one
  logic [COUNT_W-1:0]    s3_write_left;   // written lines still to go
  logic                  s3_first_pending;
  logic                  s3_written;
  logic [LANES-1:0]      s3_lanes_head;
  logic [LANES-1:0]      s3_lanes_tail;
  logic [3:0]            s3_head_byte;    // first new byte of the head beat
  logic [3:0]            s3_tail_byte;    // last new byte of the tail beat
  logic [1:0]            s3_head_lane;
  logic [1:0]            s3_tail_lane;
  logic                  s3_rmw_head;
  logic                  s3_rmw_tail;
  logic [SEQ_W-1:0]      s3_frontier;     // rcv_nxt after the last line
  logic                  s3_merge;
  logic [ISLAND_W-1:0]   s3_island_start;
  logic [ISLAND_W-1:0]   s3_island_end;
  logic                  s3_close;
  logic                  s3_close_zero;
  logic [CLOSE_W-1:0]    s3_close_end;
  logic                  s3_reached_update;
  logic                  s3_reached;
  logic [SEQ_W-1:0]      s3_start;
  logic [SEQ_W-1:0]      s3_stop;
  logic [CONN_W-1:0]     s3_conn;
  logic [LINE_NUM_W-1:0] s3_line;
  logic [LINE_NUM_W-1:0] s3_line_next;
  logic [1:0]            s3_settle;

  always_ff @(posedge clk) begin
    if (!rst_n || rx_side_reset) begin
      s3_valid <= 1'b0;
    end else if (s3_load) begin
      s3_valid <= 1'b1;
    end else if (s3_done) begin
      s3_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_load) begin
      s3_ctx <= s0_ctx;
      s3_conn <= s0_conn;
      s3_data <= s0_data;
      s3_no_lines <= !s0_data || !has_data;
      s3_in_order <= decide_in_order;
      s3_write <= decide_write;
      s3_fits <= !s2_tail_out;
      s3_head_left <= decide_first_line;
      s3_write_left <= decide_write ? decide_last_line - decide_first_line + 1'b1 : '0;
      s3_first_pending <= 1'b1;
      s3_written <= 1'b0;
      s3_lanes_head <= LANES'(4'hF << decide_start[LINE_SHIFT-1:LANE_SHIFT]);
      s3_lanes_tail <= LANES'(4'hF >> (2'd3 - decide_stop_last[LINE_SHIFT-1:LANE_SHIFT]));
      s3_head_byte <= decide_start[LANE_SHIFT-1:0];
      s3_tail_byte <= decide_stop_last[LANE_SHIFT-1:0];
      s3_head_lane <= decide_start[LINE_SHIFT-1:LANE_SHIFT];
      s3_tail_lane <= decide_stop_last[LINE_SHIFT-1:LANE_SHIFT];
      s3_rmw_head <= decide_rmw_head;
      s3_rmw_tail <= decide_rmw_tail;
      s3_frontier <= decide_frontier;
      s3_merge <= decide_merge;
      s3_island_start <= decide_island_start;
      s3_island_end <= decide_island_end;
      s3_close <= decide_close;
      s3_close_zero <= decide_close_zero;
      s3_close_end <= s2_end[CLOSE_W-1:0];
      s3_reached_update <= decide_reached_update;
      s3_reached <= decide_reached;
      s3_start <= decide_start;
      s3_stop <= decide_stop;
      s3_line <= s0_seq[SEQ_W-1:LINE_SHIFT];
      s3_line_next <= s0_seq[SEQ_W-1:LINE_SHIFT] + 1'b1;
    end else if (x_take) begin
      if (s3_head_left != '0) begin
        s3_head_left <= s3_head_left - 1'b1;
      end else if (s3_write_left != '0) begin
        s3_write_left <= s3_write_left - 1'b1;
        s3_first_pending <= 1'b0;
        s3_written <= 1'b1;
      end
      s3_line <= s3_line_next;
      s3_line_next <= s3_line_next + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_load) begin
      s3_settle <= 2'd0;
    end else if (s3_settle != 2'd3) begin
      s3_settle <= s3_settle + 2'd1;
    end
  end

  // WINDOW ROOM
  // The room flags lag the line pointer by a cycle: after a taken line the two-line flag
  // vouches for the new line. A segment that does not fit waits three cycles for them.
  logic [ROOM_W-1:0]     room_line_q;
  logic [ROOM_W-1:0]     room_difference;
  logic                  room_one_q;
  logic                  room_two_q;
  logic                  took_q;

  assign room_difference = room_line_q - s3_line[ROOM_W-1:0];

  always_ff @(posedge clk) begin
    room_line_q <= drain_of[s3_ctx][LINE_SHIFT +: ROOM_W] + ROOM_W'(WINDOW_LINES);
    room_one_q <= !room_difference[ROOM_W-1] && room_difference != '0;
    room_two_q <= !room_difference[ROOM_W-1] && room_difference[ROOM_W-2:1] != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      took_q <= 1'b0;
    end else begin
      took_q <= x_take;
    end
  end

  // LINE STAGE
  logic                  line_here;
  logic                  writing;
  logic                  first_write;
  logic                  last_write;
  logic [LANES-1:0]      line_lanes;
  logic [LANES-1:0]      rmw_lanes;
  logic                  window_ok;
  logic                  rmw_ready;
  logic [SEQ_W-1:0]      line_frontier;

  assign line_here = r2_valid && s3_valid && !s3_no_lines;
  assign writing = s3_write && s3_head_left == '0 && s3_write_left != '0;
  assign first_write = writing && s3_first_pending;
  assign last_write = writing && s3_write_left == COUNT_W'(1);
  assign line_lanes = (first_write ? s3_lanes_head : '1) & (last_write ? s3_lanes_tail : '1);
  assign rmw_lanes = ((first_write && s3_rmw_head) ? (LANES'(1) << s3_head_lane) : '0) |
                     ((last_write && s3_rmw_tail) ? (LANES'(1) << s3_tail_lane) : '0);
  assign window_ok = !s3_in_order || s3_fits || (s3_settle == 2'd3 && (took_q ? room_two_q : room_one_q));
  assign x_take = line_here && !rx_side_reset && (!writing || (window_ok && rmw_ready));
  assign line_write = x_take && writing;
  assign s3_done = s3_valid && !rx_side_reset && (s3_no_lines || (x_take && r2_last));
  assign line_frontier = last_write ? s3_frontier : {s3_line_next, LINE_SHIFT'(0)};

  // READ-MODIFY-WRITE
  logic                 rmw_start;
  logic                 rmw_started;
  logic [LANES-1:0]     rmw_todo;
  logic [1:0]           rmw_lane;
  logic                 rmw_wait_one;
  logic                 rmw_wait_two;
  logic [1:0]           rmw_lane_one;

  assign rmw_start = line_here && writing && window_ok && rmw_lanes != '0 && !rmw_started && !rx_side_reset;
  assign rmw_lane = lowest_lane(rmw_start ? rmw_lanes : rmw_todo);
  assign rmw_valid = (rmw_start || (rmw_started && rmw_todo != '0)) && !rx_side_reset;
  assign rmw_ready = rmw_lanes == '0 || (rmw_started && rmw_todo == '0 && !rmw_wait_one && !rmw_wait_two);
  assign rmw_bank = {wr_group, rmw_lane};
  assign rmw_addr = wr_addr;

  always_ff @(posedge clk) begin
    if (!rst_n || rx_side_reset || x_take) begin
      rmw_started <= 1'b0;
      rmw_todo <= '0;
    end else if (rmw_start) begin
      rmw_started <= 1'b1;
      rmw_todo <= rmw_lanes & ~(LANES'(1) << rmw_lane);
    end else if (rmw_valid) begin
      rmw_todo <= rmw_todo & ~(LANES'(1) << rmw_lane);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rx_side_reset) begin
      rmw_wait_one <= 1'b0;
      rmw_wait_two <= 1'b0;
    end else begin
      rmw_wait_one <= rmw_valid;
      rmw_wait_two <= rmw_wait_one;
    end
  end

  always_ff @(posedge clk) begin
    rmw_lane_one <= rmw_lane;
    rmw_lane_two <= rmw_lane_one;
  end

  // Old bytes are those of the returned beat that the segment does not cover.
  always_comb begin
    old_bytes = '0;
    if (first_write && rmw_lane_two == s3_head_lane) begin
      old_bytes = old_bytes | ~({BEAT_BYTES{1'b1}} << s3_head_byte);
    end
    if (last_write && rmw_lane_two == s3_tail_lane) begin
      old_bytes = old_bytes | ~({BEAT_BYTES{1'b1}} >> (4'd15 - s3_tail_byte));
    end
  end

  assign old_enable = rmw_wait_two;

  // BANK WRITE
  assign wr_valid = line_write;
  assign wr_group = s3_line[1:0] + s3_ctx[1:0];
  assign wr_lanes = line_lanes;
  assign wr_addr = {s3_ctx, s3_line[LINE_IDX_W-1:2]};
  assign wr_data = line;

  // RX RESET
  logic    rx_reset_seen;
  logic    abort_start;
  logic    abort_line_pending;
  logic    abort_desc_pending;
  logic    abort_push;
  status_t abort_line_entry;
  status_t abort_desc_entry;

  assign abort_start = rx_side_reset && !rx_reset_seen;
  assign abort_pending = abort_line_pending || abort_desc_pending;
  assign abort_push = abort_pending && status_room;

  // The cut segment's fields stay in the descriptor and line stages until both words are
  // queued, because no descriptor is popped while an abort is pending.
  always_comb begin
    abort_line_entry.code = ST_DROP_RX_RESET;
    abort_line_entry.ctx = s3_ctx;
    abort_line_entry.conn = s3_conn;
    abort_line_entry.seq = (s3_in_order && s3_written) ? {s3_line, LINE_SHIFT'(0)} : s3_start;
    abort_line_entry.len = LEN_W'(s3_stop - abort_line_entry.seq);
    abort_desc_entry.code = ST_DROP_RX_RESET;
    abort_desc_entry.ctx = s0_ctx;
    abort_desc_entry.conn = s0_conn;
    abort_desc_entry.seq = s0_seq;
    abort_desc_entry.len = s0_len;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_reset_seen <= 1'b0;
      abort_line_pending <= 1'b0;
      abort_desc_pending <= 1'b0;
    end else begin
      rx_reset_seen <= rx_side_reset;
      if (abort_start) begin
        abort_line_pending <= s3_valid && s3_write;
        abort_desc_pending <= s0_valid && s0_kind == DESC_DATA && s0_has_data;
      end else if (abort_push) begin
        if (abort_line_pending) begin
          abort_line_pending <= 1'b0;
        end else begin
          abort_desc_pending <= 1'b0;
        end
      end
    end
  end

  // RELEASE
  release_state_t     release_state;
  logic [NUM_CTX-1:0] release_ready_q;
  logic [NUM_CTX-1:0] inflight;
  logic               release_island_push;
  logic               release_report_push;
  logic               release_close_push;
  status_t            release_status;
  report_t            release_report;

  logic               finished_valid;
  logic [CTX_W-1:0]   finished_ctx;

  // The context of a segment that has just finished stays in flight for one more cycle,
  // because its release condition was registered before the last frontier update. Ingress
  // discards carry context 0 as a placeholder and hold no context.
  assign inflight = ((s0_valid && s0_data) ? (NUM_CTX'(1) << s0_ctx) : '0) |
                    ((s3_valid && s3_data) ? (NUM_CTX'(1) << s3_ctx) : '0) |
                    (finished_valid ? (NUM_CTX'(1) << finished_ctx) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_valid <= 1'b0;
    end else begin
      finished_valid <= s3_done && s3_data;
    end
  end

  always_ff @(posedge clk) begin
    finished_ctx <= s3_ctx;
  end
  assign release_candidates = release_ready_q & ~inflight;
  assign release_wanted = |release_candidates;

  // The port sees the wish a cycle late. A pop in that cycle only makes the release wait for
  // the segment, and a release start waits for the stage to empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_wanted_q <= 1'b0;
    end else begin
      release_wanted_q <= release_wanted;
    end
  end
  assign release_idle = release_state == RELEASE_IDLE;
  assign release_start = release_idle && release_wanted && release_wanted_q && !s0_valid;

  assign release_island_push = release_state == RELEASE_ISLAND && s1_island_valid && status_room && !abort_pending &&
                               (report_room || rx_side_reset || s1_close_reset);
  assign release_report_push = release_island_push && !rx_side_reset && !s1_close_reset;
  assign release_close_push = release_state == RELEASE_CLOSE && status_room && !abort_pending;
  assign release_apply = release_close_push;

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      release_ready_q[c] <= rst_n && bound[c] && ctx_final[c] && !ctx_busy[c] &&
                            drain_of[c][NEAR_W-1:0] == rcv_nxt[c][NEAR_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_state <= RELEASE_IDLE;
    end else begin
      case (release_state)
        RELEASE_IDLE: begin
          if (release_start) begin
            release_state <= RELEASE_READ;
          end
        end
        RELEASE_READ: begin
          release_state <= RELEASE_ISLAND;
        end
        RELEASE_ISLAND: begin
          if (!s1_island_valid || release_island_push) begin
            release_state <= RELEASE_CLOSE;
          end
        end
        RELEASE_CLOSE: begin
          if (release_close_push) begin
            release_state <= RELEASE_SETTLE;
          end
        end
        default: begin
          release_state <= RELEASE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (release_idle) begin
      release_ctx_q <= lowest_index(release_candidates);
    end
  end

  always_comb begin
    release_status.ctx = release_ctx_q;
    release_status.conn = s1_conn;
    if (release_state == RELEASE_ISLAND) begin
      release_status.code = ST_DROP_ISLAND_AT_CLOSE;
      release_status.seq = s1_island_start;
      release_status.len = LEN_W'(s1_island_end - s1_island_start);
    end else begin
      release_status.code = s1_close_reset ? ST_CTX_FREED : ST_CTX_CLOSED;
      release_status.seq = s1_rcv_nxt;
      release_status.len = '0;
    end
    release_report.conn = s1_conn;
    release_report.seq = release_status.seq;
    release_report.len = release_status.len;
  end

  // RELEASE CROSSING
  // A context crosses to the rx side only once its ST_CTX_CLOSED or ST_CTX_FREED has been
  // taken into the east port register. Words of its next binding then leave after it.
  logic               release_word_taken;
  logic [CTX_W-1:0]   release_word_ctx;
  logic [NUM_CTX-1:0] release_crossable;

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (!rst_n) begin
        release_word_held[c] <= 1'b0;
      end else if (release_close_push && release_ctx_q == CTX_W'(c)) begin
        release_word_held[c] <= 1'b1;
      end else if (release_word_taken && release_word_ctx == CTX_W'(c)) begin
        release_word_held[c] <= 1'b0;
      end
    end
  end

  assign release_crossable = release_pending & ~release_word_held;

  always_ff @(posedge clk) begin
    if (!rst_n || rx_side_reset) begin
      rel_valid <= 1'b0;
    end else if (rel_valid) begin
      if (rel_ready) begin
        rel_valid <= 1'b0;
      end
    end else if (release_crossable != '0) begin
      rel_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rel_valid) begin
      rel_ctx <= lowest_index(release_crossable);
    end
  end

  // FRONTIER
  // A bind is taken only while the line stage is empty, so the two writers of rcv_nxt never
  // meet and share one value.
  logic [SEQ_W-1:0]   frontier_next;
  logic [NUM_CTX-1:0] frontier_write;

  assign frontier_next = bind_load ? s0_seq : line_frontier;

  always_comb begin
    for (int c = 0; c < NUM_CTX; c++) begin
      frontier_write[c] = (bind_load && s0_ctx == CTX_W'(c)) || (line_write && s3_in_order && s3_ctx == CTX_W'(c));
    end
  end

  // CONTEXT UPDATES
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (!rst_n) begin
        bound[c] <= 1'b0;
        island_valid[c] <= 1'b0;
        close_pending[c] <= 1'b0;
        close_zero[c] <= 1'b0;
        close_reached[c] <= 1'b0;
        close_reset[c] <= 1'b0;
        release_pending[c] <= 1'b1;
        bind_pulse[c] <= 1'b0;
        bind_settle[c] <= 1'b0;
      end else begin
        bind_pulse[c] <= bind_load && s0_ctx == CTX_W'(c);
        bind_settle[c] <= bind_pulse[c];
        if (bind_load && s0_ctx == CTX_W'(c)) begin
          bound[c] <= 1'b1;
          island_valid[c] <= 1'b0;
          close_pending[c] <= 1'b0;
          close_zero[c] <= 1'b0;
          close_reached[c] <= 1'b0;
          close_reset[c] <= 1'b0;
          release_pending[c] <= 1'b0;
        end else if (release_apply && release_ctx_q == CTX_W'(c)) begin
          bound[c] <= 1'b0;
          island_valid[c] <= 1'b0;
          close_pending[c] <= 1'b0;
          close_zero[c] <= 1'b0;
          close_reached[c] <= 1'b0;
          close_reset[c] <= 1'b0;
          release_pending[c] <= 1'b1;
        end else begin
          if (s3_done && s3_ctx == CTX_W'(c)) begin
            if (s3_merge) begin
              island_valid[c] <= 1'b0;
            end else if (s3_write && !s3_in_order) begin
              island_valid[c] <= 1'b1;
            end
            if (s3_close) begin
              close_pending[c] <= 1'b1;
            end
            if (s3_close_zero) begin
              close_zero[c] <= 1'b1;
            end
            // Once reached, a close end stays behind rcv_nxt, where its low bits no longer
            // place it, so the flag is only cleared by a new close.
            if (s3_close && !s3_close_zero) begin
              close_reached[c] <= s3_reached;
            end else if (s3_reached_update) begin
              close_reached[c] <= close_reached[c] || s3_reached;
            end
          end
          if (rx_side_reset) begin
            if (bound[c]) begin
              close_pending[c] <= 1'b1;
              close_zero[c] <= 1'b1;
              close_reset[c] <= 1'b1;
            end else begin
              release_pending[c] <= 1'b1;
            end
          end
          if (rel_valid && rel_ready && rel_ctx == CTX_W'(c)) begin
            release_pending[c] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (frontier_write[c]) begin
        rcv_nxt[c] <= frontier_next;
      end
      if (bind_load && s0_ctx == CTX_W'(c)) begin
        conn[c] <= s0_conn;
        proto[c] <= s0_proto;
        hdgst[c] <= s0_hdgst;
        ddgst[c] <= s0_ddgst;
      end else begin
        if (s3_done && s3_write && !s3_in_order && s3_ctx == CTX_W'(c)) begin
          island_start[c] <= s3_island_start;
          island_end[c] <= s3_island_end;
        end
        if (s3_done && s3_close && !s3_close_zero && s3_ctx == CTX_W'(c)) begin
          close_end[c] <= s3_close_end;
        end
      end
    end
  end

  // HOLE MAP
  // The drain line is followed from the third cycle after a bind, when the scheduler's drain
  // pointer holds the new sequence.
  logic [WINDOW_LINES-1:0] left_lines [NUM_CTX];

  always_comb begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (bound[c] && !bind_pulse[c] && !bind_settle[c]) begin
        left_lines[c] = lines_between(drain_line_q[c], drain_of[c][LINE_SHIFT +: LINE_IDX_W]);
      end else begin
        left_lines[c] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (bind_load && s0_ctx == CTX_W'(c)) begin
        drain_line_q[c] <= s0_seq[LINE_SHIFT +: LINE_IDX_W];
      end else if (!bind_pulse[c] && !bind_settle[c]) begin
        drain_line_q[c] <= drain_of[c][LINE_SHIFT +: LINE_IDX_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (!rst_n || (bind_load && s0_ctx == CTX_W'(c))) begin
        hole[c] <= '0;
      end else if (line_write && s3_ctx == CTX_W'(c)) begin
        hole[c] <= (hole[c] & ~left_lines[c]) | (WINDOW_LINES'(1) << s3_line[LINE_IDX_W-1:0]);
      end else begin
        hole[c] <= hole[c] & ~left_lines[c];
      end
    end
  end

  // STATUS WORDS
  logic    status_push;
  status_t status_entry;
  status_t status_head;

  assign status_push = abort_push || (s3_load && status_need) || release_island_push || release_close_push;

  always_comb begin
    if (abort_push) begin
      status_entry = abort_line_pending ? abort_line_entry : abort_desc_entry;
    end else if (s3_load && status_need) begin
      status_entry = segment_status;
    end else begin
      status_entry = release_status;
    end
  end

  writer_queue #(
    .WIDTH ($bits(status_t)),
    .DEPTH (QUEUE_DEPTH)
  ) u_status_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .push      (status_push),
    .push_data (status_entry),
    .room      (status_room),
    .pop       (ws_ready),
    .valid     (ws_valid),
    .head      (status_head)
  );

  always_comb begin
    ws_data = '0;
    ws_data[7:0] = status_head.code;
    ws_data[STATUS_SEQ_LSB +: SEQ_W] = status_head.seq;
    ws_data[STATUS_LEN_LSB +: LEN_W] = status_head.len;
  end

  assign ws_ctx = status_head.ctx;
  assign ws_conn = status_head.conn;

  // release word taken by the egress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_word_taken <= 1'b0;
    end else begin
      release_word_taken <= ws_valid && ws_ready &&
                            (status_head.code == ST_CTX_CLOSED || status_head.code == ST_CTX_FREED);
    end
  end

  always_ff @(posedge clk) begin
    release_word_ctx <= status_head.ctx;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_drop <= '0;
    end else if (status_push && status_entry.code[7:4] == 4'h1) begin
      ev_drop <= NUM_DROP_REASONS'(1) << status_entry.code[2:0];
    end else begin
      ev_drop <= '0;
    end
  end

  // DROP REPORTS
  // Reports are discarded while the rx side is in reset, since nobody there takes them.
  logic    report_push;
  logic    report_valid;
  report_t report_entry;
  report_t report_head;

  assign report_push = (s3_load && report_need) || release_report_push;
  assign report_entry = (s3_load && report_need) ? segment_report : release_report;
  assign drp_valid = report_valid && !rx_side_reset;
  assign drp_conn = report_head.conn;
  assign drp_seq = report_head.seq;
  assign drp_len = report_head.len;

  writer_queue #(
    .WIDTH ($bits(report_t)),
    .DEPTH (QUEUE_DEPTH)
  ) u_report_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (rx_side_reset),
    .push      (report_push),
    .push_data (report_entry),
    .room      (report_room),
    .pop       (drp_ready && !rx_side_reset),
    .valid     (report_valid),
    .head      (report_head)
  );

  // CONTEXT OUTPUTS
  assign ctx_bound = bound;
  assign ctx_final = close_pending & (close_zero | close_reached);
  assign ctx_proto = proto;
  assign ctx_hdgst = hdgst;
  assign ctx_ddgst = ddgst;
  assign ctx_bind = bind_pulse;
  assign ctx_close_reset = close_reset;

  for (genvar c = 0; c < NUM_CTX; c++) begin : g_context_out
    assign ctx_rcv_nxt[c*SEQ_W +: SEQ_W] = rcv_nxt[c];
    assign ctx_conn[c*CONN_W +: CONN_W] = conn[c];
    assign ctx_hole[c*WINDOW_LINES +: WINDOW_LINES] = hole[c];
  end

endmodule
