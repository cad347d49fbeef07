module engine_checks
  import rxde_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  digest_enable,
  input  logic                  lookup_enable,
  input  logic                  success_check_enable,
  input  logic                  gnt_valid,
  input  logic [CTX_W-1:0]      gnt_ctx,
  input  logic [SEQ_W-1:0]      gnt_drain,
  input  logic                  gnt_fresh,
  input  logic                  gnt_proto,
  input  logic                  gnt_hdgst,
  input  logic                  gnt_ddgst,
  input  logic [CONN_W-1:0]     gnt_conn,
  input  logic                  gnt_final,
  input  logic [SEQ_W-1:0]      cur_rcv_nxt,
  input  logic                  cur_final,
  input  logic                  rd_gnt,
  input  logic                  rd_valid,
  input  logic [BANK_DW-1:0]    rd_data,
  input  logic                  sv_gnt,
  input  logic                  rs_gnt,
  input  logic [STATE_W-1:0]    rs_data,
  input  logic                  lk_gnt,
  input  logic [TAG_DW-1:0]     lk_data,
  input  logic                  ew_ready
);

  engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .digest_enable  (digest_enable),
    .lookup_enable  (lookup_enable),
    .success_check_enable (success_check_enable),
    .gnt_valid      (gnt_valid),
    .gnt_ctx        (gnt_ctx),
    .gnt_drain      (gnt_drain),
    .gnt_fresh      (gnt_fresh),
    .gnt_proto      (gnt_proto),
    .gnt_hdgst      (gnt_hdgst),
    .gnt_ddgst      (gnt_ddgst),
    .gnt_conn       (gnt_conn),
    .gnt_final      (gnt_final),
    .cur_rcv_nxt    (cur_rcv_nxt),
    .cur_final      (cur_final),
    .drain_we       (),
    .drain_value    (),
    .need_we        (),
    .need_value     (),
    .give_back      (),
    .give_back_open (),
    .rd_req         (),
    .rd_bank        (),
    .rd_addr        (),
    .rd_gnt         (rd_gnt),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .sv_req         (),
    .sv_ctx         (),
    .sv_data        (),
    .sv_gnt         (sv_gnt),
    .rs_req         (),
    .rs_ctx         (),
    .rs_gnt         (rs_gnt),
    .rs_data        (rs_data),
    .lk_req         (),
    .lk_index       (),
    .lk_gnt         (lk_gnt),
    .lk_data        (lk_data),
    .ew_valid       (),
    .ew_ready       (ew_ready),
    .ew_kind        (),
    .ew_data        (),
    .ew_addr        (),
    .ew_bytes       (),
    .ew_ctx         (),
    .ew_conn        (),
    .ev_pdu_done    (),
    .ev_hdgst_error (),
    .ev_ddgst_error (),
    .ev_tag_miss    ()
  );

  // ENGINE STATES
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] RESTORE = 3'd1;
  localparam logic [2:0] RUN = 3'd2;
  localparam logic [2:0] STOP = 3'd3;
  localparam logic [2:0] SAVE = 3'd4;
  localparam logic [2:0] RETURN = 3'd5;

  logic reader_quiet;
  assign reader_quiet = !dut.u_reader.running && !dut.u_reader.request_live && !dut.u_reader.head_valid
                     && !dut.u_reader.return_live && dut.u_reader.queued == 3'd0
                     && !dut.u_reader.flight_live[0] && !dut.u_reader.flight_live[1]
                     && !dut.u_reader.flight_live[2] && !dut.u_reader.flight_live[3];

  // HELD BETWEEN CONTEXTS
  // The reader is stopped with the engine and started only by a grant, and a restore runs
  // its counter only in RESTORE.
  always_comb begin
    assert (dut.state <= RETURN);
    if (dut.state inside {IDLE, STOP, SAVE, RETURN})
      assert (reader_quiet);
    if (dut.state != RESTORE)
      assert (dut.restore_wait == 2'd0 && !dut.restore_take && !dut.restore_load);
  end

  // GRANT FLAGS
  // The engine loads final_seen from gnt_final in the cycle after the grant reaches it, and
  // reads final_seen only through truncate, which acts only with stop_now. No engine can stop
  // in that cycle, so the grant's copy of the final flag is never used.
  logic grant_taken = 1'b0;

  always_ff @(posedge clk) begin
    grant_taken <= dut.state == IDLE && gnt_valid;
  end

  always_comb begin
    if (grant_taken)
      assert (!dut.stop_now);
  end

  // REACHED ON FREE INPUTS
  always_comb begin
    cover (grant_taken && dut.state == RUN);
    cover (dut.stop_now && dut.truncate);
  end

endmodule
