// West port, connection binding and descriptor creation on rx_clk.
module ingress
  import rxde_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_rst_n,     // core reset synchronized to clk
  input  logic                  accept_enable,

  // WEST PORT
  input  logic                  seg_valid,
  output logic                  seg_ready,
  input  logic [PORT_DW-1:0]    seg_data,
  input  logic                  seg_first,
  input  logic                  seg_last,
  input  logic [CONN_W-1:0]     seg_conn,
  input  logic [SEQ_W-1:0]      seg_seq,
  input  logic [LEN_W-1:0]      seg_len,
  input  logic                  seg_open,
  input  logic                  seg_close,
  input  logic                  seg_proto,
  input  logic                  seg_hdgst,
  input  logic                  seg_ddgst,

  // WEST DROP REPORT
  output logic                  seg_drop_valid,
  output logic [CONN_W-1:0]     seg_drop_conn,
  output logic [SEQ_W-1:0]      seg_drop_seq,
  output logic [LEN_W-1:0]      seg_drop_len,

  // SEGMENT FIFO
  input  logic                  fifo_reset,
  input  logic                  fifo_room,
  output logic                  push_desc,
  output logic [DESC_W-1:0]     push_desc_data,
  output logic                  push_beat,
  output logic [PORT_DW-1:0]    push_data,

  // RETURNS FROM THE CORE
  input  logic                  release_valid,
  input  logic [NUM_CTX-1:0]    release_mask,
  input  logic                  core_drop_valid,
  input  logic [CONN_W-1:0]     core_drop_conn,
  input  logic [SEQ_W-1:0]      core_drop_seq,
  input  logic [LEN_W-1:0]      core_drop_len,
  output logic                  core_drop_take,

  // COUNTER EVENTS
  output logic                  ev_seg_accepted,
  output logic                  ev_seg_unbound,
  output logic                  ev_seg_no_ctx,
  output logic [CTX_W:0]        bound_count
);

  logic clear;

  // The crossing reset also clears the bindings, since the core frees every context
  // after either reset.
  assign clear = !rst_n || fifo_reset;

  // WEST PORT REGISTERS
  logic               seg_ready_q;
  logic               take;
  logic               port_valid_q;
  logic [PORT_DW-1:0] port_data_q;
  logic               port_first_q;
  logic               port_last_q;
  logic [CONN_W-1:0]  port_conn_q;
  logic [SEQ_W-1:0]   port_seq_q;
  logic [LEN_W-1:0]   port_len_q;
  logic               port_open_q;
  logic               port_close_q;
  logic               port_proto_q;
  logic               port_hdgst_q;
  logic               port_ddgst_q;

  // Both resets mask seg_ready directly because the ready flop clears a cycle later. The
  // core reset reaches clear only through the peer reset handshake, a few cycles after it starts.
  assign seg_ready = seg_ready_q && !clear && core_rst_n;
  assign take = seg_valid && seg_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      seg_ready_q <= 1'b0;
      port_valid_q <= 1'b0;
    end else begin
      seg_ready_q <= accept_enable && fifo_room;
      port_valid_q <= take;
    end
  end

  // The payload registers load in every cycle, because they are read only in the cycle after a take.
  always_ff @(posedge clk) begin
    port_data_q <= seg_data;
    port_first_q <= seg_first;
    port_last_q <= seg_last;
    port_conn_q <= seg_conn;
    port_seq_q <= seg_seq;
    port_len_q <= seg_len;
    port_open_q <= seg_open;
    port_close_q <= seg_close;
    port_proto_q <= seg_proto;
    port_hdgst_q <= seg_hdgst;
    port_ddgst_q <= seg_ddgst;
  end

  // BINDING LOOKUP
  logic [NUM_CTX-1:0] bound_q;
  logic [CONN_W-1:0]  bound_conn_q [NUM_CTX];
  logic [NUM_CTX-1:0] available_q;
  logic [NUM_CTX-1:0] released;
  logic [NUM_CTX-1:0] hit_vector;
  logic               hit;
  logic [CTX_W-1:0]   hit_ctx;
  logic               any_free;
  logic [CTX_W-1:0]   free_ctx;

  // A context released in this cycle no longer matches its old connection.
  assign released = release_valid ? release_mask : '0;

  always_comb begin
    hit_ctx = '0;
    for (int c = 0; c < NUM_CTX; c++) begin
      hit_vector[c] = bound_q[c] && !released[c] && (bound_conn_q[c] == port_conn_q);
      if (hit_vector[c]) begin
        hit_ctx = hit_ctx | CTX_W'(c);
      end
    end
  end

  assign hit = |hit_vector;

  always_comb begin
    free_ctx = '0;
    for (int c = NUM_CTX - 1; c >= 0; c--) begin
      if (available_q[c]) begin
        free_ctx = CTX_W'(c);
      end
    end
  end

  assign any_free = |available_q;

  // SEGMENT OUTCOME
  logic               first;
  logic               allocate;
  logic               keep_first;
  logic               keep_beat;
  logic               in_segment_q;
  logic               keep_segment_q;
  logic [NUM_CTX-1:0] allocate_mask;
  desc_t              new_desc;

  assign first = port_valid_q && port_first_q;
  assign allocate = first && !hit && port_open_q && any_free;
  assign keep_first = hit || allocate;
  assign allocate_mask = allocate ? (NUM_CTX'(1) << free_ctx) : '0;

  // Beats without a segment start, as after a reset in mid-segment, are dropped here.
  assign keep_beat = first ? (keep_first && (port_len_q != '0))
                           : (port_valid_q && in_segment_q && keep_segment_q);

  always_comb begin
    new_desc.kind = keep_first ? DESC_DATA : (port_open_q ? DESC_NO_CTX : DESC_UNBOUND);
    new_desc.ddgst = port_ddgst_q;
    new_desc.hdgst = port_hdgst_q;
    new_desc.proto = port_proto_q;
    new_desc.close = port_close_q;
    new_desc.open = allocate;
    new_desc.len = port_len_q;
    new_desc.seq = port_seq_q;
    new_desc.conn = port_conn_q;
    new_desc.ctx = hit ? hit_ctx : (allocate ? free_ctx : '0);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      in_segment_q <= 1'b0;
      keep_segment_q <= 1'b0;
      bound_q <= '0;
      available_q <= '0;
    end else begin
      if (first) begin
        in_segment_q <= !port_last_q;
        keep_segment_q <= keep_first;
      end else if (port_valid_q && port_last_q) begin
        in_segment_q <= 1'b0;
      end
      bound_q <= (bound_q & ~released) | allocate_mask;
      available_q <= (available_q | released) & ~allocate_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      bound_conn_q[free_ctx] <= port_conn_q;
    end
  end

  // FIFO PUSH
  // The port registers feed the FIFO directly. The lookup decides the push within the same rx cycle.
  assign push_desc = first && !clear;
  assign push_desc_data = new_desc;
  assign push_beat = keep_beat && !clear;
  assign push_data = port_data_q;

  // DROP REPORT MERGE
  logic              discard;
  logic              drop_valid_q;
  logic [CONN_W-1:0] drop_conn_q;
  logic [SEQ_W-1:0]  drop_seq_q;
  logic [LEN_W-1:0]  drop_len_q;

  // Local discards take the report port first. A crossed report then waits in its
  // mailbox and stalls the writer.
  assign discard = first && !keep_first;
  assign core_drop_take = core_drop_valid && !discard && !clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      drop_valid_q <= 1'b0;
    end else begin
      drop_valid_q <= discard || core_drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (discard) begin
      drop_conn_q <= port_conn_q;
      drop_seq_q <= port_seq_q;
      drop_len_q <= port_len_q;
    end else if (core_drop_valid) begin
      drop_conn_q <= core_drop_conn;
      drop_seq_q <= core_drop_seq;
      drop_len_q <= core_drop_len;
    end
  end

  // The reset masks the report directly. At power-up the OCC can hold the rx tree for two
  // cycles while its test-mode synchronizer settles, and the flop clears only on an edge.
  assign seg_drop_valid = drop_valid_q && rst_n;
  assign seg_drop_conn = drop_conn_q;
  assign seg_drop_seq = drop_seq_q;
  assign seg_drop_len = drop_len_q;

  // COUNTER EVENTS
  logic              accepted_q;
  logic              unbound_q;
  logic              no_ctx_q;
  logic [CTX_W:0]    bound_count_q;
  logic [CTX_W:0]    bound_total;

  always_comb begin
    bound_total = '0;
    for (int c = 0; c < NUM_CTX; c++) begin
      bound_total = bound_total + (CTX_W + 1)'(bound_q[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      accepted_q <= 1'b0;
      unbound_q <= 1'b0;
      no_ctx_q <= 1'b0;
      bound_count_q <= '0;
    end else begin
      accepted_q <= first && keep_first;
      unbound_q <= discard && !port_open_q;
      no_ctx_q <= discard && port_open_q;
      bound_count_q <= bound_total;
    end
  end

  assign ev_seg_accepted = accepted_q;
  assign ev_seg_unbound = unbound_q;
  assign ev_seg_no_ctx = no_ctx_q;
  assign bound_count = bound_count_q;

endmodule
