package engine_premises_pkg;

  import rxde_pkg::*;

  // Contexts whose saved word would read PHASE_HEADER had the over-cap write left
  // lost_after low. Shared by the checkers of all engines, since any engine may
  // restore a context that another saved.
  logic [NUM_CTX-1:0] saved_apart = '0;

endpackage

module engine_premises
  import rxde_pkg::*;
  import engine_premises_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic [2:0]           state,
  input logic                 proto,
  input logic [CTX_W-1:0]     ctx,
  input logic                 gnt_valid,
  input logic                 gnt_fresh,
  input logic [CTX_W-1:0]     gnt_ctx,
  input logic                 sv_req,
  input logic                 sv_gnt,
  input logic                 pdu_reset,
  input logic                 grant_load,
  input logic                 restore_take,
  input logic                 restore_head,
  input logic                 restore_load,
  input logic                 lengths_pending,
  input logic [5:0]           pdu_type,
  input logic                 lookup_done,
  input logic                 nvme_over_cap,
  input logic                 decision_go,
  input logic                 bad_length,
  input logic                 hdgst_ok,
  input logic                 status_go,
  input logic                 passed_section,
  input logic [SEQ_W-1:0]     consumed,
  input logic [SEQ_W-1:0]     pdu_start
);

  localparam logic [5:0] ISCSI_DATA_IN = 6'h25;
  localparam logic [2:0] RUN = 3'd2;

  // SET UP
  // The PDU registers have no reset and hold what they had until the first grant
  // sets up a PDU. Until then no decision can be taken and no word leaves. The
  // flag is read as sampled, since a disable condition would see its new value.
  logic set_up = 1'b0;

  always @(posedge clk) begin
    if (pdu_reset === 1'b1) begin
      set_up <= 1'b1;
    end
  end

  // ISCSI DATA FLAG
  // is_data is read only by the tag decision, as candidate, together with
  // lookup_done. After the fields of an iSCSI header that does not name Data-In
  // it is low, where a flag forced high for iSCSI would be high. No lookup may
  // be complete in any cycle in which such a header is held.
  logic other_held;
  logic other_opcode;

  assign other_opcode = lengths_pending ? (proto == PROTO_ISCSI && pdu_type != ISCSI_DATA_IN) : other_held;

  always @(posedge clk) begin
    other_held <= other_opcode && !pdu_reset;
  end

  assert property (@(posedge clk) set_up |-> !(other_opcode && lookup_done))
    else $error("tag lookup complete beside iSCSI opcode %h in context %0d", $sampled(pdu_type), $sampled(ctx));

  // OVER-CAP LOSS FLAG
  // after_apart: lost_after is high only through the write for an over-cap
  // length, so a copy without that write would hold it low. The decision, a new
  // PDU and a restore write the same value into both.
  logic after_apart = 1'b0;
  logic lost_apart = 1'b0;

  always @(posedge clk) begin
    if (pdu_reset || restore_load || (decision_go && (bad_length || !hdgst_ok))) begin
      after_apart <= 1'b0;
    end else if (lengths_pending && proto == PROTO_NVME && nvme_over_cap) begin
      after_apart <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || grant_load || (restore_take && !restore_head)) begin
      lost_apart <= 1'b0;
    end else if (status_go) begin
      lost_apart <= after_apart;
    end
  end

  // While lost differs from the copy's, the engine is out of RUN, so neither a
  // stop, an execute nor a lookup reads it, and nothing of the PDU is consumed,
  // so the drain pointer, the give-back flag and the saved fields agree. Only
  // the saved phase differs.
  assert property (@(posedge clk) set_up && lost_apart |-> state != RUN && !passed_section && consumed == pdu_start)
    else $error("over-cap loss flag read in state %0d of context %0d", $sampled(state), $sampled(ctx));

  // A word saved in that state is never restored. The next grant of its context
  // must be fresh, or come after a core reset, whose sweep rewrites every word.
  always @(posedge clk) begin
    if (!rst_n) begin
      saved_apart <= '0;
    end else begin
      if (sv_req && sv_gnt && lost_apart) begin
        saved_apart[ctx] <= 1'b1;
      end
      if (gnt_valid && gnt_fresh) begin
        saved_apart[gnt_ctx] <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) set_up && rst_n && gnt_valid && !gnt_fresh |-> !saved_apart[gnt_ctx])
    else $error("context %0d restored from a word saved with the over-cap loss flag", $sampled(gnt_ctx));

endmodule

bind engine engine_premises u_premises (
  .clk             (clk),
  .rst_n           (rst_n),
  .state           (state),
  .proto           (proto),
  .ctx             (ctx),
  .gnt_valid       (gnt_valid),
  .gnt_fresh       (gnt_fresh),
  .gnt_ctx         (gnt_ctx),
  .sv_req          (sv_req),
  .sv_gnt          (sv_gnt),
  .pdu_reset       (pdu_reset),
  .grant_load      (grant_load),
  .restore_take    (restore_take),
  .restore_head    (restore_head),
  .restore_load    (restore_load),
  .lengths_pending (lengths_pending),
  .pdu_type        (pdu_type),
  .lookup_done     (lookup_done),
  .nvme_over_cap   (nvme_over_cap),
  .decision_go     (decision_go),
  .bad_length      (bad_length),
  .hdgst_ok        (hdgst_ok),
  .status_go       (status_go),
  .passed_section  (passed_section),
  .consumed        (consumed),
  .pdu_start       (pdu_start)
);
