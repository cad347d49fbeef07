// Segment crossing from rx_clk to core_clk with its reset handshake and the return crossings.
module seg_fifo
  import rxde_pkg::*;
(
  input  logic                  rx_clk,
  input  logic                  rx_rst_n,
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  core_ready,

  // RX WRITE SIDE
  input  logic                  push_desc,
  input  logic [DESC_W-1:0]     push_desc_data,
  input  logic                  push_beat,
  input  logic [PORT_DW-1:0]    push_data,
  output logic                  fifo_room,
  output logic                  fifo_reset,

  // RX END OF THE RETURN CROSSINGS
  output logic                  release_valid,
  output logic [NUM_CTX-1:0]    release_mask,
  output logic                  core_drop_valid,
  output logic [CONN_W-1:0]     core_drop_conn,
  output logic [SEQ_W-1:0]      core_drop_seq,
  output logic [LEN_W-1:0]      core_drop_len,
  input  logic                  core_drop_take,

  // CORE READ SIDE
  output logic                  desc_valid,
  output logic [DESC_W-1:0]     desc,
  input  logic                  desc_pop,
  output logic                  beat_valid,
  output logic [PORT_DW-1:0]    beat_data,
  input  logic                  beat_pop,
  output logic                  rx_side_reset,

  // CORE END OF THE RETURN CROSSINGS
  input  logic                  rel_valid,
  input  logic [CTX_W-1:0]      rel_ctx,
  output logic                  rel_ready,
  input  logic                  drp_valid,
  input  logic [CONN_W-1:0]     drp_conn,
  input  logic [SEQ_W-1:0]      drp_seq,
  input  logic [LEN_W-1:0]      drp_len,
  output logic                  drp_ready
);

  localparam int DATA_AW = $clog2(DATA_FIFO_DEPTH);
  localparam int DESC_AW = $clog2(DESC_FIFO_DEPTH);
  localparam int DROP_W = CONN_W + SEQ_W + LEN_W;

  // Room is kept for the four beats that can be in the ingress pipeline or on the port
  // when seg_ready is registered.
  localparam int IN_FLIGHT = 4;

  function automatic logic [DATA_AW:0] data_gray(input logic [DATA_AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DESC_AW:0] desc_gray(input logic [DESC_AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DATA_AW:0] data_binary(input logic [DATA_AW:0] gray);
    logic [DATA_AW:0] value;
    value[DATA_AW] = gray[DATA_AW];
    for (int i = DATA_AW - 1; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic logic [DESC_AW:0] desc_binary(input logic [DESC_AW:0] gray);
    logic [DESC_AW:0] value;
    value[DESC_AW] = gray[DESC_AW];
    for (int i = DESC_AW - 1; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  logic rx_hold;
  logic core_hold;

  // RESET HANDSHAKE
  peer_reset u_peer_reset (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .core_ready    (core_ready),
    .rx_hold       (rx_hold),
    .core_hold     (core_hold),
    .rx_side_reset (rx_side_reset)
  );

  assign fifo_reset = rx_hold;

  // RX POINTERS
  logic [DATA_AW:0]  data_wptr_q;
  logic [DATA_AW:0]  data_wgray_q;
  logic [DESC_AW:0]  desc_wptr_q;
  logic [DESC_AW:0]  desc_wgray_q;
  logic [DATA_AW:0]  data_rgray_seen;
  logic [DESC_AW:0]  desc_rgray_seen;
  logic [DATA_AW:0]  data_rptr_seen_q;
  logic [DESC_AW:0]  desc_rptr_seen_q;
  logic [DATA_AW:0]  data_used;
  logic [DESC_AW:0]  desc_used;
  logic              beat_write;
  logic              desc_write;

  assign beat_write = push_beat && !rx_hold;
  assign desc_write = push_desc && !rx_hold;

  // The Gray pointer is taken from the binary one a cycle later. An entry is then in the
  // macro a full rx cycle before the core can see it.
  always_ff @(posedge rx_clk) begin
    if (rx_hold) begin
      data_wptr_q <= '0;
      data_wgray_q <= '0;
      desc_wptr_q <= '0;
      desc_wgray_q <= '0;
      data_rptr_seen_q <= '0;
      desc_rptr_seen_q <= '0;
    end else begin
      if (beat_write) begin
        data_wptr_q <= data_wptr_q + 1'b1;
      end
      if (desc_write) begin
        desc_wptr_q <= desc_wptr_q + 1'b1;
      end
      data_wgray_q <= data_gray(data_wptr_q);
      desc_wgray_q <= desc_gray(desc_wptr_q);
      data_rptr_seen_q <= data_binary(data_rgray_seen);
      desc_rptr_seen_q <= desc_binary(desc_rgray_seen);
    end
  end

  assign data_used = data_wptr_q - data_rptr_seen_q;
  assign desc_used = desc_wptr_q - desc_rptr_seen_q;
  assign fifo_room = (data_used <= (DATA_AW + 1)'(DATA_FIFO_DEPTH - IN_FLIGHT))
                  && (desc_used <= (DESC_AW + 1)'(DESC_FIFO_DEPTH - IN_FLIGHT));

  // DESCRIPTOR STORAGE
  logic [DESC_W-1:0] desc_mem [DESC_FIFO_DEPTH];

  always_ff @(posedge rx_clk) begin
    if (desc_write) begin
      desc_mem[desc_wptr_q[DESC_AW-1:0]] <= push_desc_data;
    end
  end

  // POINTER SYNCHRONIZERS
  logic [DATA_AW:0] data_rgray_q;
  logic [DESC_AW:0] desc_rgray_q;
  logic [DATA_AW:0] data_wgray_seen;
  logic [DESC_AW:0] desc_wgray_seen;

  for (genvar i = 0; i <= DATA_AW; i++) begin : g_data_sync
    sync_bit u_wptr_sync (
      .clk (core_clk),
      .d   (data_wgray_q[i]),
      .q   (data_wgray_seen[i])
    );

    sync_bit u_rptr_sync (
      .clk (rx_clk),
      .d   (data_rgray_q[i]),
      .q   (data_rgray_seen[i])
    );
  end

  for (genvar i = 0; i <= DESC_AW; i++) begin : g_desc_sync
    sync_bit u_wptr_sync (
      .clk (core_clk),
      .d   (desc_wgray_q[i]),
      .q   (desc_wgray_seen[i])
    );

    sync_bit u_rptr_sync (
      .clk (rx_clk),
      .d   (desc_rgray_q[i]),
      .q   (desc_rgray_seen[i])
    );
  end

  // DATA MACROS
  logic [DATA_AW:0]   data_rptr_q;
  logic               read_issue;
  logic [PORT_DW-1:0] read_data;

  for (genvar k = 0; k < FIFO_SLICES; k++) begin : g_slice
    sram_fifo u_sram (
      .wclk  (rx_clk),
      .we    (beat_write),
      .waddr (data_wptr_q[DATA_AW-1:0]),
      .wdata (push_data[k*64 +: 64]),
      .rclk  (core_clk),
      .re    (read_issue),
      .raddr (data_rptr_q[DATA_AW-1:0]),
      .rdata (read_data[k*64 +: 64])
    );
  end

  // CORE BEAT READ
  // Each beat is registered before the writer sees it because the macro's clock-to-output
  // leaves no time for the rotator. While that register is full the next beat waits on the
  // macro outputs, which hold between reads.
  logic               data_available;
  logic               read_held_q;     // macro outputs hold a beat not yet registered
  logic               beat_valid_q;
  logic               beat_move;
  logic [PORT_DW-1:0] beat_q;

  assign data_available = (data_wgray_seen != data_rgray_q) && !core_hold;
  assign beat_move = read_held_q && (!beat_valid_q || beat_pop);
  assign read_issue = data_available && (!read_held_q || beat_move);

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      data_rptr_q <= '0;
      data_rgray_q <= '0;
      read_held_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      if (read_issue) begin
        data_rptr_q <= data_rptr_q + 1'b1;
        data_rgray_q <= data_gray(data_rptr_q + 1'b1);
      end
      read_held_q <= read_issue || (read_held_q && !beat_move);
      beat_valid_q <= beat_move || (beat_valid_q && !beat_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_move) begin
      beat_q <= read_data;
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat_data = beat_q;

  // CORE DESCRIPTOR READ
  // The head entry is shown straight from the flops. It is written a full rx cycle before its Gray pointer
  // moves, so it is steady by the time the core can see it.
  logic [DESC_AW:0]  desc_rptr_q;

  assign desc_valid = (desc_wgray_seen != desc_rgray_q) && !core_hold;

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      desc_rptr_q <= '0;
      desc_rgray_q <= '0;
    end else if (desc_pop && desc_valid) begin
      desc_rptr_q <= desc_rptr_q + 1'b1;
      desc_rgray_q <= desc_gray(desc_rptr_q + 1'b1);
    end
  end

  assign desc = desc_mem[desc_rptr_q[DESC_AW-1:0]];

  // RELEASE CROSSING
  // Releases gather into a mask. The 32 releases after a core reset then cross in one or
  // two handshakes.
  logic [NUM_CTX-1:0] release_pending_q;
  logic               release_send;
  logic               release_src_ready;
  logic [NUM_CTX-1:0] release_new;

  assign rel_ready = !core_hold;
  assign release_new = (rel_valid && !core_hold) ? (NUM_CTX'(1) << rel_ctx) : '0;
  assign release_send = (|release_pending_q) && release_src_ready;

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      release_pending_q <= '0;
    end else begin
      release_pending_q <= (release_send ? '0 : release_pending_q) | release_new;
    end
  end

  cdc_mailbox #(
    .WIDTH (NUM_CTX)
  ) u_release_mailbox (
    .src_clk   (core_clk),
    .src_reset (core_hold),
    .src_valid (|release_pending_q),
    .src_ready (release_src_ready),
    .src_data  (release_pending_q),
    .dst_clk   (rx_clk),
    .dst_reset (rx_hold),
    .dst_valid (release_valid),
    .dst_data  (release_mask),
    .dst_take  (1'b1)
  );

  // DROP REPORT CROSSING
  logic [DROP_W-1:0] drop_word;

  cdc_mailbox #(
    .WIDTH (DROP_W)
  ) u_drop_mailbox (
    .src_clk   (core_clk),
    .src_reset (core_hold),
    .src_valid (drp_valid),
    .src_ready (drp_ready),
    .src_data  ({drp_conn, drp_seq, drp_len}),
    .dst_clk   (rx_clk),
    .dst_reset (rx_hold),
    .dst_valid (core_drop_valid),
    .dst_data  (drop_word),
    .dst_take  (core_drop_take)
  );

  assign {core_drop_conn, core_drop_seq, core_drop_len} = drop_word;

endmodule
