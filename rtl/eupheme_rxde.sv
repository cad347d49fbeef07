// Receive PDU framer and digest engine for one 400G port.
module eupheme_rxde
  import rxde_pkg::*;
#(
  parameter int NUM_ENGINES = 3
) (
  // SEGMENTS IN
  input  logic                seg_valid,
  output logic                seg_ready,
  input  logic [PORT_DW-1:0]  seg_data,
  input  logic                seg_first,
  input  logic                seg_last,
  input  logic [CONN_W-1:0]   seg_conn,
  input  logic [SEQ_W-1:0]    seg_seq,
  input  logic [LEN_W-1:0]    seg_len,
  input  logic                seg_open,
  input  logic                seg_close,
  input  logic                seg_proto,
  input  logic                seg_hdgst,
  input  logic                seg_ddgst,

  // SEGMENT DROP REPORT
  output logic                seg_drop_valid,
  output logic [CONN_W-1:0]   seg_drop_conn,
  output logic [SEQ_W-1:0]    seg_drop_seq,
  output logic [LEN_W-1:0]    seg_drop_len,

  // EGRESS
  output logic                eg_valid,
  input  logic                eg_ready,
  output logic [1:0]          eg_kind,
  output logic [PORT_DW-1:0]  eg_data,
  output logic [ADDR_W-1:0]   eg_addr,
  output logic [6:0]          eg_bytes,
  output logic [CTX_W-1:0]    eg_ctx,
  output logic [CONN_W-1:0]   eg_conn,

  // TAG INSTALL
  input  logic                tag_valid,
  output logic                tag_ready,
  input  logic [TAG_AW-1:0]   tag_index,
  input  logic [TAG_DW-1:0]   tag_data,

  // REGISTER RING
  input  logic                ring_in_valid,
  output logic                ring_in_ready,
  input  logic [RING_W-1:0]   ring_in_data,
  output logic                ring_out_valid,
  input  logic                ring_out_ready,
  output logic [RING_W-1:0]   ring_out_data,

  // CLOCKS AND RESETS
  input  logic                core_clk,
  input  logic                rx_clk,
  input  logic                ring_clk,
  input  logic                scan_clk,
  input  logic                core_rst_n,
  input  logic                rx_rst_n,
  input  logic                ring_rst_n,

  // TEST
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic                occ_core_en,
  input  logic                occ_rx_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // CLOCK ROOTS
  logic core_root_clk;
  logic rx_root_clk;
  logic ring_root_clk;

  occ u_occ_core (
    .func_clk   (core_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (occ_core_en),
    .clk_out    (core_root_clk)
  );

  occ u_occ_rx (
    .func_clk   (rx_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (occ_rx_en),
    .clk_out    (rx_root_clk)
  );

  clock_mux u_ring_clock_mux (
    .clk0   (ring_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (ring_root_clk)
  );

  // RESET SYNCHRONIZERS
  logic core_reset_n;
  logic rx_reset_n;
  logic ring_reset_n;
  logic core_reset_rx_n;   // core reset on rx_clk, for seg_ready only

  sync_reset u_core_reset_sync (
    .clk       (core_root_clk),
    .test_mode (test_mode),
    .arst_n    (core_rst_n),
    .rst_n     (core_reset_n)
  );

  sync_reset u_rx_reset_sync (
    .clk       (rx_root_clk),
    .test_mode (test_mode),
    .arst_n    (rx_rst_n),
    .rst_n     (rx_reset_n)
  );

  // seg_ready must fall as soon as the core reset starts, long before the peer reset
  // handshake reaches the rx side, so the core reset also has a synchronizer on rx_clk.
  sync_reset u_core_reset_rx_sync (
    .clk       (rx_root_clk),
    .test_mode (test_mode),
    .arst_n    (core_rst_n),
    .rst_n     (core_reset_rx_n)
  );

  sync_reset u_ring_reset_sync (
    .clk       (ring_root_clk),
    .test_mode (test_mode),
    .arst_n    (ring_rst_n),
    .rst_n     (ring_reset_n)
  );

  // Scan chains are stitched into the netlist after placement.
  assign scan_out = '0;

  // INGRESS AND CROSSING
  logic                 accept_enable;
  logic                 fifo_reset;
  logic                 fifo_room;
  logic                 push_desc;
  logic [DESC_W-1:0]    push_desc_data;
  logic                 push_beat;
  logic [PORT_DW-1:0]   push_data;
  logic                 release_valid;
  logic [NUM_CTX-1:0]   release_mask;
  logic                 core_drop_valid;
  logic [CONN_W-1:0]    core_drop_conn;
  logic [SEQ_W-1:0]     core_drop_seq;
  logic [LEN_W-1:0]     core_drop_len;
  logic                 core_drop_take;
  logic                 ev_seg_accepted;
  logic                 ev_seg_unbound;
  logic                 ev_seg_no_ctx;
  logic [CTX_W:0]       bound_count;

  ingress u_ingress (
    .clk             (rx_root_clk),
    .rst_n           (rx_reset_n),
    .core_rst_n      (core_reset_rx_n),
    .accept_enable   (accept_enable),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_data        (seg_data),
    .seg_first       (seg_first),
    .seg_last        (seg_last),
    .seg_conn        (seg_conn),
    .seg_seq         (seg_seq),
    .seg_len         (seg_len),
    .seg_open        (seg_open),
    .seg_close       (seg_close),
    .seg_proto       (seg_proto),
    .seg_hdgst       (seg_hdgst),
    .seg_ddgst       (seg_ddgst),
    .seg_drop_valid  (seg_drop_valid),
    .seg_drop_conn   (seg_drop_conn),
    .seg_drop_seq    (seg_drop_seq),
    .seg_drop_len    (seg_drop_len),
    .fifo_reset      (fifo_reset),
    .fifo_room       (fifo_room),
    .push_desc       (push_desc),
    .push_desc_data  (push_desc_data),
    .push_beat       (push_beat),
    .push_data       (push_data),
    .release_valid   (release_valid),
    .release_mask    (release_mask),
    .core_drop_valid (core_drop_valid),
    .core_drop_conn  (core_drop_conn),
    .core_drop_seq   (core_drop_seq),
    .core_drop_len   (core_drop_len),
    .core_drop_take  (core_drop_take),
    .ev_seg_accepted (ev_seg_accepted),
    .ev_seg_unbound  (ev_seg_unbound),
    .ev_seg_no_ctx   (ev_seg_no_ctx),
    .bound_count     (bound_count)
  );

  logic                 core_ready;
  logic                 ctx_sweep_done;
  logic                 tag_sweep_done;
  logic                 desc_valid;
  logic [DESC_W-1:0]    desc;
  logic                 desc_pop;
  logic                 beat_valid;
  logic [PORT_DW-1:0]   beat_data;
  logic                 beat_pop;
  logic                 rx_side_reset;
  logic                 rel_valid;
  logic [CTX_W-1:0]     rel_ctx;
  logic                 rel_ready;
  logic                 drp_valid;
  logic [CONN_W-1:0]    drp_conn;
  logic [SEQ_W-1:0]     drp_seq;
  logic [LEN_W-1:0]     drp_len;
  logic                 drp_ready;

  assign core_ready = ctx_sweep_done && tag_sweep_done;

  seg_fifo u_seg_fifo (
    .rx_clk          (rx_root_clk),
    .rx_rst_n        (rx_reset_n),
    .core_clk        (core_root_clk),
    .core_rst_n      (core_reset_n),
    .core_ready      (core_ready),
    .push_desc       (push_desc),
    .push_desc_data  (push_desc_data),
    .push_beat       (push_beat),
    .push_data       (push_data),
    .fifo_room       (fifo_room),
    .fifo_reset      (fifo_reset),
    .release_valid   (release_valid),
    .release_mask    (release_mask),
    .core_drop_valid (core_drop_valid),
    .core_drop_conn  (core_drop_conn),
    .core_drop_seq   (core_drop_seq),
    .core_drop_len   (core_drop_len),
    .core_drop_take  (core_drop_take),
    .desc_valid      (desc_valid),
    .desc            (desc),
    .desc_pop        (desc_pop),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_pop        (beat_pop),
    .rx_side_reset   (rx_side_reset),
    .rel_valid       (rel_valid),
    .rel_ctx         (rel_ctx),
    .rel_ready       (rel_ready),
    .drp_valid       (drp_valid),
    .drp_conn        (drp_conn),
    .drp_seq         (drp_seq),
    .drp_len         (drp_len),
    .drp_ready       (drp_ready)
  );

  // WRITER
  logic [NUM_CTX-1:0]          ctx_bound;
  logic [NUM_CTX-1:0]          ctx_final;
  logic [NUM_CTX*SEQ_W-1:0]    ctx_rcv_nxt;
  logic [NUM_CTX*CONN_W-1:0]   ctx_conn;
  logic [NUM_CTX-1:0]          ctx_proto;
  logic [NUM_CTX-1:0]          ctx_hdgst;
  logic [NUM_CTX-1:0]          ctx_ddgst;
  logic [NUM_CTX-1:0]          ctx_bind;
  logic [NUM_CTX-1:0]          ctx_close_reset;
  logic [NUM_CTX*SEQ_W-1:0]    ctx_drain;
  logic [NUM_CTX-1:0]          ctx_busy;
  logic                        wr_valid;
  logic [1:0]                  wr_group;
  logic [3:0]                  wr_lanes;
  logic [BANK_AW-1:0]          wr_addr;
  logic [PORT_DW-1:0]          wr_data;
  logic                        rmw_valid;
  logic [3:0]                  rmw_bank;
  logic [BANK_AW-1:0]          rmw_addr;
  logic [BANK_DW-1:0]          rmw_data;
  logic                        ws_valid;
  logic                        ws_ready;
  logic [PORT_DW-1:0]          ws_data;
  logic [CTX_W-1:0]            ws_ctx;
  logic [CONN_W-1:0]           ws_conn;
  logic [NUM_DROP_REASONS-1:0] ev_drop;

  writer u_writer (
    .clk           (core_root_clk),
    .rst_n         (core_reset_n),
    .desc_valid    (desc_valid),
    .desc          (desc),
    .desc_pop      (desc_pop),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_pop      (beat_pop),
    .rx_side_reset (rx_side_reset),
    .ctx_bound     (ctx_bound),
    .ctx_final     (ctx_final),
    .ctx_rcv_nxt   (ctx_rcv_nxt),
    .ctx_conn      (ctx_conn),
    .ctx_proto     (ctx_proto),
    .ctx_hdgst     (ctx_hdgst),
    .ctx_ddgst     (ctx_ddgst),
    .ctx_bind      (ctx_bind),
    .ctx_close_reset (ctx_close_reset),
    .ctx_hole      (),
    .ctx_drain     (ctx_drain),
    .ctx_busy      (ctx_busy),
    .wr_valid      (wr_valid),
    .wr_group      (wr_group),
    .wr_lanes      (wr_lanes),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .rmw_valid     (rmw_valid),
    .rmw_bank      (rmw_bank),
    .rmw_addr      (rmw_addr),
    .rmw_data      (rmw_data),
    .ws_valid      (ws_valid),
    .ws_ready      (ws_ready),
    .ws_data       (ws_data),
    .ws_ctx        (ws_ctx),
    .ws_conn       (ws_conn),
    .drp_valid     (drp_valid),
    .drp_conn      (drp_conn),
    .drp_seq       (drp_seq),
    .drp_len       (drp_len),
    .drp_ready     (drp_ready),
    .rel_valid     (rel_valid),
    .rel_ctx       (rel_ctx),
    .rel_ready     (rel_ready),
    .ev_drop       (ev_drop)
  );

  // BANKS
  logic [NUM_ENGINES-1:0]         rd_req;
  logic [NUM_ENGINES*4-1:0]       rd_bank;
  logic [NUM_ENGINES*BANK_AW-1:0] rd_addr;
  logic [NUM_ENGINES-1:0]         rd_gnt;
  logic [NUM_ENGINES*BANK_DW-1:0] rd_data;
  logic [NUM_ENGINES-1:0]         rd_valid;

  bank_array #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_bank_array (
    .clk       (core_root_clk),
    .rst_n     (core_reset_n),
    .wr_valid  (wr_valid),
    .wr_group  (wr_group),
    .wr_lanes  (wr_lanes),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rmw_valid (rmw_valid),
    .rmw_bank  (rmw_bank),
    .rmw_addr  (rmw_addr),
    .rmw_data  (rmw_data),
    .rd_req    (rd_req),
    .rd_bank   (rd_bank),
    .rd_addr   (rd_addr),
    .rd_gnt    (rd_gnt),
    .rd_data   (rd_data),
    .rd_valid  (rd_valid)
  );

  // DRAIN SCHEDULER
  logic [NUM_ENGINES-1:0]        gnt_valid;
  logic [NUM_ENGINES*CTX_W-1:0]  gnt_ctx;
  logic [NUM_ENGINES*SEQ_W-1:0]  gnt_drain;
  logic [NUM_ENGINES-1:0]        gnt_fresh;
  logic [NUM_ENGINES-1:0]        gnt_proto;
  logic [NUM_ENGINES-1:0]        gnt_hdgst;
  logic [NUM_ENGINES-1:0]        gnt_ddgst;
  logic [NUM_ENGINES*CONN_W-1:0] gnt_conn;
  logic [NUM_ENGINES-1:0]        gnt_final;
  logic [NUM_ENGINES*SEQ_W-1:0]  cur_rcv_nxt;
  logic [NUM_ENGINES-1:0]        cur_final;
  logic [NUM_ENGINES-1:0]        drain_we;
  logic [NUM_ENGINES*SEQ_W-1:0]  drain_value;
  logic [NUM_ENGINES-1:0]        need_we;
  logic [NUM_ENGINES*SEQ_W-1:0]  need_value;
  logic [NUM_ENGINES-1:0]        give_back;
  logic [NUM_ENGINES-1:0]        give_back_open;

  drain_sched #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_drain_sched (
    .clk         (core_root_clk),
    .rst_n       (core_reset_n),
    .ctx_bound   (ctx_bound),
    .ctx_final   (ctx_final),
    .ctx_rcv_nxt (ctx_rcv_nxt),
    .ctx_conn    (ctx_conn),
    .ctx_proto   (ctx_proto),
    .ctx_hdgst   (ctx_hdgst),
    .ctx_ddgst   (ctx_ddgst),
    .ctx_bind    (ctx_bind),
    .ctx_close_reset (ctx_close_reset),
    .ctx_drain   (ctx_drain),
    .ctx_busy    (ctx_busy),
    .gnt_valid   (gnt_valid),
    .gnt_ctx     (gnt_ctx),
    .gnt_drain   (gnt_drain),
    .gnt_fresh   (gnt_fresh),
    .gnt_proto   (gnt_proto),
    .gnt_hdgst   (gnt_hdgst),
    .gnt_ddgst   (gnt_ddgst),
    .gnt_conn    (gnt_conn),
    .gnt_final   (gnt_final),
    .cur_rcv_nxt (cur_rcv_nxt),
    .cur_final   (cur_final),
    .drain_we    (drain_we),
    .drain_value (drain_value),
    .need_we     (need_we),
    .need_value  (need_value),
    .give_back   (give_back),
    .give_back_open (give_back_open)
  );

  // ENGINES
  logic                           digest_enable;
  logic                           lookup_enable;
  logic                           success_check_enable;
  logic [NUM_ENGINES-1:0]         sv_req;
  logic [NUM_ENGINES*CTX_W-1:0]   sv_ctx;
  logic [NUM_ENGINES*STATE_W-1:0] sv_data;
  logic [NUM_ENGINES-1:0]         sv_gnt;
  logic [NUM_ENGINES-1:0]         rs_req;
  logic [NUM_ENGINES*CTX_W-1:0]   rs_ctx;
  logic [NUM_ENGINES-1:0]         rs_gnt;
  logic [NUM_ENGINES*STATE_W-1:0] rs_data;
  logic [NUM_ENGINES-1:0]         lk_req;
  logic [NUM_ENGINES*TAG_AW-1:0]  lk_index;
  logic [NUM_ENGINES-1:0]         lk_gnt;
  logic [NUM_ENGINES*TAG_DW-1:0]  lk_data;
  logic [NUM_ENGINES-1:0]         ew_valid;
  logic [NUM_ENGINES-1:0]         ew_ready;
  logic [NUM_ENGINES*2-1:0]       ew_kind;
  logic [NUM_ENGINES*PORT_DW-1:0] ew_data;
  logic [NUM_ENGINES*ADDR_W-1:0]  ew_addr;
  logic [NUM_ENGINES*7-1:0]       ew_bytes;
  logic [NUM_ENGINES*CTX_W-1:0]   ew_ctx;
  logic [NUM_ENGINES*CONN_W-1:0]  ew_conn;
  logic [NUM_ENGINES-1:0]         ev_pdu_done;
  logic [NUM_ENGINES-1:0]         ev_hdgst_error;
  logic [NUM_ENGINES-1:0]         ev_ddgst_error;
  logic [NUM_ENGINES-1:0]         ev_tag_miss;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    engine u_engine (
      .clk            (core_root_clk),
      .rst_n          (core_reset_n),
      .digest_enable  (digest_enable),
      .lookup_enable  (lookup_enable),
      .success_check_enable (success_check_enable),
      .rd_req         (rd_req[e]),
      .rd_bank        (rd_bank[e*4 +: 4]),
      .rd_addr        (rd_addr[e*BANK_AW +: BANK_AW]),
      .rd_gnt         (rd_gnt[e]),
      .rd_data        (rd_data[e*BANK_DW +: BANK_DW]),
      .rd_valid       (rd_valid[e]),
      .gnt_valid      (gnt_valid[e]),
      .gnt_ctx        (gnt_ctx[e*CTX_W +: CTX_W]),
      .gnt_drain      (gnt_drain[e*SEQ_W +: SEQ_W]),
      .gnt_fresh      (gnt_fresh[e]),
      .gnt_proto      (gnt_proto[e]),
      .gnt_hdgst      (gnt_hdgst[e]),
      .gnt_ddgst      (gnt_ddgst[e]),
      .gnt_conn       (gnt_conn[e*CONN_W +: CONN_W]),
      .gnt_final      (gnt_final[e]),
      .cur_rcv_nxt    (cur_rcv_nxt[e*SEQ_W +: SEQ_W]),
      .cur_final      (cur_final[e]),
      .drain_we       (drain_we[e]),
      .drain_value    (drain_value[e*SEQ_W +: SEQ_W]),
      .need_we        (need_we[e]),
      .need_value     (need_value[e*SEQ_W +: SEQ_W]),
      .give_back      (give_back[e]),
      .give_back_open (give_back_open[e]),
      .sv_req         (sv_req[e]),
      .sv_ctx         (sv_ctx[e*CTX_W +: CTX_W]),
      .sv_data        (sv_data[e*STATE_W +: STATE_W]),
      .sv_gnt         (sv_gnt[e]),
      .rs_req         (rs_req[e]),
      .rs_ctx         (rs_ctx[e*CTX_W +: CTX_W]),
      .rs_gnt         (rs_gnt[e]),
      .rs_data        (rs_data[e*STATE_W +: STATE_W]),
      .lk_req         (lk_req[e]),
      .lk_index       (lk_index[e*TAG_AW +: TAG_AW]),
      .lk_gnt         (lk_gnt[e]),
      .lk_data        (lk_data[e*TAG_DW +: TAG_DW]),
      .ew_valid       (ew_valid[e]),
      .ew_ready       (ew_ready[e]),
      .ew_kind        (ew_kind[e*2 +: 2]),
      .ew_data        (ew_data[e*PORT_DW +: PORT_DW]),
      .ew_addr        (ew_addr[e*ADDR_W +: ADDR_W]),
      .ew_bytes       (ew_bytes[e*7 +: 7]),
      .ew_ctx         (ew_ctx[e*CTX_W +: CTX_W]),
      .ew_conn        (ew_conn[e*CONN_W +: CONN_W]),
      .ev_pdu_done    (ev_pdu_done[e]),
      .ev_hdgst_error (ev_hdgst_error[e]),
      .ev_ddgst_error (ev_ddgst_error[e]),
      .ev_tag_miss    (ev_tag_miss[e])
    );
  end

  // CONTEXT STATE AND TAG TABLE
  ctx_state #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_ctx_state (
    .clk        (core_root_clk),
    .rst_n      (core_reset_n),
    .sweep_done (ctx_sweep_done),
    .sv_req     (sv_req),
    .sv_ctx     (sv_ctx),
    .sv_data    (sv_data),
    .sv_gnt     (sv_gnt),
    .rs_req     (rs_req),
    .rs_ctx     (rs_ctx),
    .rs_gnt     (rs_gnt),
    .rs_data    (rs_data)
  );

  tag_table #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_tag_table (
    .clk        (core_root_clk),
    .rst_n      (core_reset_n),
    .sweep_done (tag_sweep_done),
    .tag_valid  (tag_valid),
    .tag_ready  (tag_ready),
    .tag_index  (tag_index),
    .tag_data   (tag_data),
    .lk_req     (lk_req),
    .lk_index   (lk_index),
    .lk_gnt     (lk_gnt),
    .lk_data    (lk_data)
  );

  // EGRESS
  egress #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_egress (
    .clk      (core_root_clk),
    .rst_n    (core_reset_n),
    .ew_valid (ew_valid),
    .ew_ready (ew_ready),
    .ew_kind  (ew_kind),
    .ew_data  (ew_data),
    .ew_addr  (ew_addr),
    .ew_bytes (ew_bytes),
    .ew_ctx   (ew_ctx),
    .ew_conn  (ew_conn),
    .ws_valid (ws_valid),
    .ws_ready (ws_ready),
    .ws_data  (ws_data),
    .ws_ctx   (ws_ctx),
    .ws_conn  (ws_conn),
    .eg_valid (eg_valid),
    .eg_ready (eg_ready),
    .eg_kind  (eg_kind),
    .eg_data  (eg_data),
    .eg_addr  (eg_addr),
    .eg_bytes (eg_bytes),
    .eg_ctx   (eg_ctx),
    .eg_conn  (eg_conn)
  );

  // REGISTER RING
  logic [REG_AW-1:0] reg_addr;
  logic              reg_write;
  logic [REG_DW-1:0] reg_wdata;
  logic              core_reg_req;
  logic              core_reg_ack;
  logic [REG_DW-1:0] core_reg_rdata;
  logic              rx_reg_req;
  logic              rx_reg_ack;
  logic [REG_DW-1:0] rx_reg_rdata;

  ring_node u_ring_node (
    .clk            (ring_root_clk),
    .rst_n          (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .reg_addr       (reg_addr),
    .reg_write      (reg_write),
    .reg_wdata      (reg_wdata),
    .core_req       (core_reg_req),
    .core_ack       (core_reg_ack),
    .core_rdata     (core_reg_rdata),
    .rx_req         (rx_reg_req),
    .rx_ack         (rx_reg_ack),
    .rx_rdata       (rx_reg_rdata)
  );

  core_regs #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_core_regs (
    .clk            (core_root_clk),
    .rst_n          (core_reset_n),
    .ring_req       (core_reg_req),
    .ring_addr      (reg_addr),
    .ring_write     (reg_write),
    .ring_wdata     (reg_wdata),
    .ring_ack       (core_reg_ack),
    .ring_rdata     (core_reg_rdata),
    .digest_enable  (digest_enable),
    .lookup_enable  (lookup_enable),
    .success_check_enable (success_check_enable),
    .ev_drop        (ev_drop),
    .ev_pdu_done    (ev_pdu_done),
    .ev_hdgst_error (ev_hdgst_error),
    .ev_ddgst_error (ev_ddgst_error),
    .ev_tag_miss    (ev_tag_miss)
  );

  rx_regs u_rx_regs (
    .clk             (rx_root_clk),
    .rst_n           (rx_reset_n),
    .ring_req        (rx_reg_req),
    .ring_addr       (reg_addr),
    .ring_write      (reg_write),
    .ring_wdata      (reg_wdata),
    .ring_ack        (rx_reg_ack),
    .ring_rdata      (rx_reg_rdata),
    .accept_enable   (accept_enable),
    .ev_seg_accepted (ev_seg_accepted),
    .ev_seg_unbound  (ev_seg_unbound),
    .ev_seg_no_ctx   (ev_seg_no_ctx),
    .bound_count     (bound_count)
  );

endmodule
