// Hands contexts with undrained in-order bytes to idle drain engines.
module drain_sched
  import rxde_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // WRITER STATE
  input  logic [NUM_CTX-1:0]             ctx_bound,
  input  logic [NUM_CTX-1:0]             ctx_final,
  input  logic [NUM_CTX*SEQ_W-1:0]       ctx_rcv_nxt,
  input  logic [NUM_CTX*CONN_W-1:0]      ctx_conn,
  input  logic [NUM_CTX-1:0]             ctx_proto,
  input  logic [NUM_CTX-1:0]             ctx_hdgst,
  input  logic [NUM_CTX-1:0]             ctx_ddgst,
  input  logic [NUM_CTX-1:0]             ctx_bind,
  input  logic [NUM_CTX-1:0]             ctx_close_reset,
  output logic [NUM_CTX*SEQ_W-1:0]       ctx_drain,
  output logic [NUM_CTX-1:0]             ctx_busy,

  // ENGINE GRANTS
  output logic [NUM_ENGINES-1:0]         gnt_valid,
  output logic [NUM_ENGINES*CTX_W-1:0]   gnt_ctx,
  output logic [NUM_ENGINES*SEQ_W-1:0]   gnt_drain,
  output logic [NUM_ENGINES-1:0]         gnt_fresh,
  output logic [NUM_ENGINES-1:0]         gnt_proto,
  output logic [NUM_ENGINES-1:0]         gnt_hdgst,
  output logic [NUM_ENGINES-1:0]         gnt_ddgst,
  output logic [NUM_ENGINES*CONN_W-1:0]  gnt_conn,
  output logic [NUM_ENGINES-1:0]         gnt_final,

  // HELD CONTEXT
  output logic [NUM_ENGINES*SEQ_W-1:0]   cur_rcv_nxt,
  output logic [NUM_ENGINES-1:0]         cur_final,
  input  logic [NUM_ENGINES-1:0]         drain_we,
  input  logic [NUM_ENGINES*SEQ_W-1:0]   drain_value,
  input  logic [NUM_ENGINES-1:0]         need_we,
  input  logic [NUM_ENGINES*SEQ_W-1:0]   need_value,
  input  logic [NUM_ENGINES-1:0]         give_back,
  input  logic [NUM_ENGINES-1:0]         give_back_open
);

  // The writer holds rcv_nxt at most one window ahead of the drain pointer, so the lag fits in LAG_W bits
  // and the low LAG_W bits of the drain pointer, with rcv_nxt, give the whole pointer.
  localparam int LAG_W = $clog2(WINDOW_BYTES) + 1;
  localparam int HIGH_W = SEQ_W - LAG_W;

  // A need lies less than a window from rcv_nxt on either side, so one more bit orders the two.
  localparam int NEED_W = LAG_W + 1;

  // CONTEXT STATE
  logic [LAG_W-1:0]       drain_low_q [NUM_CTX];
  logic [NEED_W-1:0]      need_low_q [NUM_CTX];
  logic [NUM_CTX-1:0]     need_wait_q;
  logic [NUM_CTX-1:0]     fresh_q;
  logic [NUM_CTX-1:0]     open_q;  // saved state inside a PDU
  logic [NUM_CTX-1:0]     ready_q;

  // CONTEXT VIEW
  logic [LAG_W-1:0]       rcv_low [NUM_CTX];
  logic [LAG_W-1:0]       lag [NUM_CTX];
  logic [NUM_CTX-1:0]     differs;
  logic [NUM_CTX-1:0]     behind;  // drain pointer in the 4 KB page below rcv_nxt
  logic [NUM_CTX-1:0]     need_met;
  logic [SEQ_W-1:0]       drain_full [NUM_CTX];
  logic [NUM_CTX-1:0]     busy;
  logic [NUM_CTX-1:0]     cut_due;
  logic [NUM_CTX-1:0]     ready_next;

  // ENGINE STATE
  logic [NUM_ENGINES-1:0] engine_busy_q;
  logic [NUM_CTX-1:0]     owner_q [NUM_ENGINES];  // one-hot context held
  logic [LAG_W-1:0]       rcv_low_q [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] cur_final_q;

  // GRANT REGISTERS
  logic [NUM_ENGINES-1:0] gnt_valid_q;
  logic [CTX_W-1:0]       grant_ctx_q;
  logic [SEQ_W-1:0]       grant_drain_q;
  logic [CONN_W-1:0]      grant_conn_q;
  logic                   grant_fresh_q;
  logic                   grant_proto_q;
  logic                   grant_hdgst_q;
  logic                   grant_ddgst_q;
  logic                   grant_final_q;

  // ARBITRATION
  logic [NUM_CTX-1:0]     candidate;
  logic [NUM_CTX-1:0]     context_grant;
  logic [NUM_CTX-1:0]     granted;
  logic [NUM_ENGINES-1:0] engine_idle;
  logic [NUM_ENGINES-1:0] engine_grant;
  logic                   grant_fire;

  // CHOSEN CONTEXT
  logic [CTX_W-1:0]       chosen_ctx;
  logic [SEQ_W-1:0]       chosen_drain;
  logic [LAG_W-1:0]       chosen_rcv_low;
  logic [CONN_W-1:0]      chosen_conn;
  logic                   chosen_fresh;
  logic                   chosen_proto;
  logic                   chosen_hdgst;
  logic                   chosen_ddgst;
  logic                   chosen_final;

  // ENGINE WRITES
  logic [NUM_CTX-1:0]     drain_hit;
  logic [NUM_CTX-1:0]     need_hit;
  logic [NUM_CTX-1:0]     give_back_hit;
  logic [NUM_CTX-1:0]     give_back_open_hit;
  logic [LAG_W-1:0]       drain_write [NUM_CTX];
  logic [NEED_W-1:0]      need_write [NUM_CTX];

  // HELD CONTEXT LOOKUP
  logic [LAG_W-1:0]       held_rcv_low [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] held_final;
  logic [SEQ_W-1:0]       engine_base [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] engine_carry;

  // DRAIN POINTER FROM ITS LOW BITS
  always_comb begin
    for (int c = 0; c < NUM_CTX; c++) begin
      rcv_low[c] = ctx_rcv_nxt[c*SEQ_W +: LAG_W];
      lag[c] = rcv_low[c] - drain_low_q[c];
      differs[c] = rcv_low[c] != drain_low_q[c];
      behind[c] = drain_low_q[c] > rcv_low[c];
      drain_full[c] = {ctx_rcv_nxt[c*SEQ_W + LAG_W +: HIGH_W] - HIGH_W'(behind[c]), drain_low_q[c]};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (rst_n && ctx_bound[c] && !ctx_bind[c]) begin
        assert (lag[c] <= LAG_W'(WINDOW_BYTES));
      end
    end
  end

  // BUSY
  always_comb begin
    busy = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      busy = busy | owner_q[e];
    end
  end

  // CUT PDU
  // A close can find the drain already at rcv_nxt with the saved state inside a PDU. The context is then made
  // ready once more, so that an engine restores it and sends ST_PDU_TRUNCATED, and it counts as busy to the
  // writer so that the release waits for that give-back. The close that an rx reset forces is left out.
  assign cut_due = ctx_final & ~ctx_close_reset & open_q;

  // READY RULE
  // The rule is registered, so the arbiter sees it one cycle late. A context granted in that cycle is already
  // marked busy, and the busy mask below keeps it from a second engine.
  always_comb begin
    for (int c = 0; c < NUM_CTX; c++) begin
      ready_next[c] = ctx_bound[c]
                   && !ctx_bind[c]
                   && !busy[c]
                   && ((differs[c] && (!need_wait_q[c] || need_met[c] || ctx_final[c])) || cut_due[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // CONTEXT AND ENGINE CHOICE
  // An engine that gives back in this cycle can take its next context at once.
  assign candidate = ready_q & ~busy;
  assign engine_idle = ~engine_busy_q | give_back;
  assign grant_fire = (|candidate) && (|engine_idle);
  assign granted = grant_fire ? context_grant : '0;

  rr_arbiter #(
    .WIDTH(NUM_CTX)
  ) u_context_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(candidate),
    .advance(grant_fire),
    .grant(context_grant)
  );

  rr_arbiter #(
    .WIDTH(NUM_ENGINES)
  ) u_engine_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(engine_idle),
    .advance(grant_fire),
    .grant(engine_grant)
  );

  // CHOSEN CONTEXT MUX
  always_comb begin
    chosen_ctx = '0;
    chosen_drain = '0;
    chosen_rcv_low = '0;
    chosen_conn = '0;
    chosen_fresh = 1'b0;
    chosen_proto = 1'b0;
    chosen_hdgst = 1'b0;
    chosen_ddgst = 1'b0;
    chosen_final = 1'b0;
    for (int c = 0; c < NUM_CTX; c++) begin
      chosen_ctx = chosen_ctx | ({CTX_W{context_grant[c]}} & CTX_W'(c));
      chosen_drain = chosen_drain | ({SEQ_W{context_grant[c]}} & drain_full[c]);
      chosen_rcv_low = chosen_rcv_low | ({LAG_W{context_grant[c]}} & rcv_low[c]);
      chosen_conn = chosen_conn | ({CONN_W{context_grant[c]}} & ctx_conn[c*CONN_W +: CONN_W]);
      chosen_fresh = chosen_fresh | (context_grant[c] & fresh_q[c]);
      chosen_proto = chosen_proto | (context_grant[c] & ctx_proto[c]);
      chosen_hdgst = chosen_hdgst | (context_grant[c] & ctx_hdgst[c]);
      chosen_ddgst = chosen_ddgst | (context_grant[c] & ctx_ddgst[c]);
      chosen_final = chosen_final | (context_grant[c] & ctx_final[c]);
    end
  end

  // GRANT OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid_q <= '0;
    end else begin
      gnt_valid_q <= grant_fire ? engine_grant : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_fire) begin
      grant_ctx_q <= chosen_ctx;
      grant_drain_q <= chosen_drain;
      grant_conn_q <= chosen_conn;
      grant_fresh_q <= chosen_fresh;
      grant_proto_q <= chosen_proto;
      grant_hdgst_q <= chosen_hdgst;
      grant_ddgst_q <= chosen_ddgst;
      grant_final_q <= chosen_final;
    end
  end

  // ENGINE OWNERSHIP
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (!rst_n) begin
        engine_busy_q[e] <= 1'b0;
        owner_q[e] <= '0;
      end else if (grant_fire && engine_grant[e]) begin
        engine_busy_q[e] <= 1'b1;
        owner_q[e] <= context_grant;
      end else if (give_back[e]) begin
        engine_busy_q[e] <= 1'b0;
        owner_q[e] <= '0;
      end
    end
  end

  // ENGINE WRITES BY CONTEXT
  always_comb begin
    for (int c = 0; c < NUM_CTX; c++) begin
      drain_hit[c] = 1'b0;
      need_hit[c] = 1'b0;
      give_back_hit[c] = 1'b0;
      give_back_open_hit[c] = 1'b0;
      drain_write[c] = '0;
      need_write[c] = '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        drain_hit[c] = drain_hit[c] | (owner_q[e][c] & drain_we[e]);
        need_hit[c] = need_hit[c] | (owner_q[e][c] & need_we[e]);
        give_back_hit[c] = give_back_hit[c] | (owner_q[e][c] & give_back[e]);
        give_back_open_hit[c] = give_back_open_hit[c] | (owner_q[e][c] & give_back[e] & give_back_open[e]);
        drain_write[c] = drain_write[c] | ({LAG_W{owner_q[e][c]}} & drain_value[e*SEQ_W +: LAG_W]);
        need_write[c] = need_write[c] | ({NEED_W{owner_q[e][c]}} & need_value[e*SEQ_W +: NEED_W]);
      end
    end
  end

  // DRAIN POINTER AND NEED
  // While a context is unbound the drain pointer follows rcv_nxt, so a bind finds it at the opening sequence.
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (!ctx_bound[c] || ctx_bind[c]) begin
        drain_low_q[c] <= rcv_low[c];
      end else if (drain_hit[c]) begin
        drain_low_q[c] <= drain_write[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (!rst_n || !ctx_bound[c] || ctx_bind[c] || granted[c]) begin
        need_wait_q[c] <= 1'b0;
      end else if (need_hit[c]) begin
        need_wait_q[c] <= 1'b1;
      end
      if (need_hit[c]) begin
        need_low_q[c] <= need_write[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CTX; c++) begin
      logic [NEED_W-1:0] beyond;
      beyond = ctx_rcv_nxt[c*SEQ_W +: NEED_W] - need_low_q[c];
      need_met[c] = !beyond[NEED_W-1];
    end
  end

  // FRESH
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (!rst_n) begin
        fresh_q[c] <= 1'b0;
      end else if (ctx_bind[c]) begin
        fresh_q[c] <= 1'b1;
      end else if (give_back_hit[c]) begin
        fresh_q[c] <= 1'b0;
      end
    end
  end

  // OPEN PDU
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (!rst_n || !ctx_bound[c] || ctx_bind[c]) begin
        open_q[c] <= 1'b0;
      end else if (give_back_hit[c]) begin
        open_q[c] <= give_back_open_hit[c];
      end
    end
  end

  // LIVE FRONTIER OF HELD CONTEXT
  // Only the low bits of rcv_nxt are held, one cycle late. The engine's own drain pointer gives the rest,
  // because rcv_nxt lies at most one window ahead of it. drain_value holds that pointer from the cycle after
  // gnt_valid, and the granted pointer stands in for it in the cycle of gnt_valid.
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      held_rcv_low[e] = '0;
      held_final[e] = 1'b0;
      for (int c = 0; c < NUM_CTX; c++) begin
        held_rcv_low[e] = held_rcv_low[e] | ({LAG_W{owner_q[e][c]}} & rcv_low[c]);
        held_final[e] = held_final[e] | (owner_q[e][c] & ctx_final[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (grant_fire && engine_grant[e]) begin
        rcv_low_q[e] <= chosen_rcv_low;
      end else begin
        rcv_low_q[e] <= held_rcv_low[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (!rst_n) begin
        cur_final_q[e] <= 1'b0;
      end else if (grant_fire && engine_grant[e]) begin
        cur_final_q[e] <= chosen_final;
      end else begin
        cur_final_q[e] <= held_final[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      engine_base[e] = gnt_valid_q[e] ? grant_drain_q : drain_value[e*SEQ_W +: SEQ_W];
      engine_carry[e] = rcv_low_q[e] < engine_base[e][LAG_W-1:0];
    end
  end

  // OUTPUTS
  always_comb begin
    for (int c = 0; c < NUM_CTX; c++) begin
      ctx_drain[c*SEQ_W +: SEQ_W] = drain_full[c];
    end
    for (int e = 0; e < NUM_ENGINES; e++) begin
      gnt_ctx[e*CTX_W +: CTX_W] = grant_ctx_q;
      gnt_drain[e*SEQ_W +: SEQ_W] = grant_drain_q;
      gnt_conn[e*CONN_W +: CONN_W] = grant_conn_q;
      gnt_fresh[e] = grant_fresh_q;
      gnt_proto[e] = grant_proto_q;
      gnt_hdgst[e] = grant_hdgst_q;
      gnt_ddgst[e] = grant_ddgst_q;
      gnt_final[e] = grant_final_q;
      cur_rcv_nxt[e*SEQ_W +: SEQ_W] = {engine_base[e][SEQ_W-1:LAG_W] + HIGH_W'(engine_carry[e]), rcv_low_q[e]};
    end
  end

  assign ctx_busy = busy | cut_due;
  assign gnt_valid = gnt_valid_q;
  assign cur_final = cur_final_q;

endmodule
