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
  input  logic [NUM_ENGINES-1:0]         give_back
);

  // The writer keeps rcv_nxt within one window of the drain pointer, and an engine only asks for the rest of a
  // header that starts at its drain pointer. The undrained length (the lag) and the need, held as an offset
  // from the drain pointer, therefore fit in LAG_W bits.
  localparam int LAG_W = $clog2(WINDOW_BYTES) + 1;

  // CONTEXT STATE
  logic [SEQ_W-1:0]       drain_q [NUM_CTX];
  logic [LAG_W-1:0]       need_offset_q [NUM_CTX];
  logic [NUM_CTX-1:0]     fresh_q;
  logic [NUM_CTX-1:0]     busy_q;
  logic [NUM_CTX-1:0]     ready_q;
  logic [NUM_CTX-1:0]     ready_next;
  logic [LAG_W-1:0]       lag [NUM_CTX];

  // ENGINE STATE
  logic [NUM_ENGINES-1:0] engine_busy_q;
  logic [NUM_CTX-1:0]     owner_q [NUM_ENGINES];  // one-hot context held
  logic [LAG_W-1:0]       engine_drain_q [NUM_ENGINES];  // low bits of the held context's drain pointer
  logic [SEQ_W-1:0]       cur_rcv_nxt_q [NUM_ENGINES];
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
  logic [NUM_ENGINES-1:0] engine_idle;
  logic [NUM_ENGINES-1:0] engine_grant;
  logic                   grant_fire;

  // CHOSEN CONTEXT
  logic [CTX_W-1:0]       chosen_ctx;
  logic [SEQ_W-1:0]       chosen_drain;
  logic [SEQ_W-1:0]       chosen_rcv_nxt;
  logic [CONN_W-1:0]      chosen_conn;
  logic                   chosen_fresh;
  logic                   chosen_proto;
  logic                   chosen_hdgst;
  logic                   chosen_ddgst;
  logic                   chosen_final;

  // ENGINE WRITES
  logic [LAG_W-1:0]       drain_base [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] need_pending_q;
  logic [LAG_W-1:0]       need_offset_pending_q [NUM_ENGINES];
  logic [NUM_CTX-1:0]     need_target_q [NUM_ENGINES];
  logic [NUM_CTX-1:0]     drain_hit;
  logic [NUM_CTX-1:0]     need_hit;
  logic [NUM_CTX-1:0]     give_back_hit;
  logic [SEQ_W-1:0]       drain_write [NUM_CTX];
  logic [LAG_W-1:0]       need_write [NUM_CTX];

  // HELD CONTEXT LOOKUP
  logic [SEQ_W-1:0]       held_rcv_nxt [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] held_final;

  // READY RULE
  // The rule is registered, so the arbiter sees it one cycle late. A context granted in that cycle is already
  // marked busy, and the busy mask below keeps it from a second engine.
  always_comb begin
    for (int c = 0; c < NUM_CTX; c++) begin
      lag[c] = ctx_rcv_nxt[c*SEQ_W +: LAG_W] - drain_q[c][LAG_W-1:0];
      ready_next[c] = ctx_bound[c]
                   && !ctx_bind[c]
                   && !busy_q[c]
                   && !need_hit[c]
                   && (lag[c] != '0)
                   && ((lag[c] >= need_offset_q[c]) || ctx_final[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (rst_n && ctx_bound[c] && !ctx_bind[c]) begin
        assert ((ctx_rcv_nxt[c*SEQ_W +: SEQ_W] - drain_q[c]) <= SEQ_W'(WINDOW_BYTES));
      end
    end
  end

  // CONTEXT AND ENGINE CHOICE
  // An engine that gives back in this cycle can take its next context at once.
  assign candidate = ready_q & ~busy_q & ctx_bound;
  assign engine_idle = ~engine_busy_q | give_back;
  assign grant_fire = (|candidate) && (|engine_idle);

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
    chosen_rcv_nxt = '0;
    chosen_conn = '0;
    chosen_fresh = 1'b0;
    chosen_proto = 1'b0;
    chosen_hdgst = 1'b0;
    chosen_ddgst = 1'b0;
    chosen_final = 1'b0;
    for (int c = 0; c < NUM_CTX; c++) begin
      chosen_ctx = chosen_ctx | ({CTX_W{context_grant[c]}} & CTX_W'(c));
      chosen_drain = chosen_drain | ({SEQ_W{context_grant[c]}} & drain_q[c]);
      chosen_rcv_nxt = chosen_rcv_nxt | ({SEQ_W{context_grant[c]}} & ctx_rcv_nxt[c*SEQ_W +: SEQ_W]);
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

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (grant_fire && engine_grant[e]) begin
        engine_drain_q[e] <= chosen_drain[LAG_W-1:0];
      end else if (drain_we[e]) begin
        engine_drain_q[e] <= drain_value[e*SEQ_W +: LAG_W];
      end
    end
  end

  // NEED AS OFFSET
  // The offset is formed in the cycle of the need write and reaches the context one cycle later, which keeps the
  // subtraction apart from the fan-out to every context. The ready rule waits for it.
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      drain_base[e] = drain_we[e] ? drain_value[e*SEQ_W +: LAG_W] : engine_drain_q[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (!rst_n) begin
        need_pending_q[e] <= 1'b0;
      end else begin
        need_pending_q[e] <= need_we[e] && engine_busy_q[e];
      end
      need_offset_pending_q[e] <= need_value[e*SEQ_W +: LAG_W] - drain_base[e];
      need_target_q[e] <= owner_q[e];
    end
  end

  // ENGINE WRITES BY CONTEXT
  always_comb begin
    for (int c = 0; c < NUM_CTX; c++) begin
      drain_hit[c] = 1'b0;
      need_hit[c] = 1'b0;
      give_back_hit[c] = 1'b0;
      drain_write[c] = '0;
      need_write[c] = '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        drain_hit[c] = drain_hit[c] | (owner_q[e][c] & drain_we[e]);
        need_hit[c] = need_hit[c] | (need_target_q[e][c] & need_pending_q[e]);
        give_back_hit[c] = give_back_hit[c] | (owner_q[e][c] & give_back[e]);
        drain_write[c] = drain_write[c] | ({SEQ_W{owner_q[e][c]}} & drain_value[e*SEQ_W +: SEQ_W]);
        need_write[c] = need_write[c] | ({LAG_W{need_target_q[e][c]}} & need_offset_pending_q[e]);
      end
    end
  end

  // DRAIN POINTER AND NEED
  // While a context is unbound the drain pointer follows rcv_nxt, so a bind finds it at the opening sequence.
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (!ctx_bound[c] || ctx_bind[c]) begin
        drain_q[c] <= ctx_rcv_nxt[c*SEQ_W +: SEQ_W];
      end else if (drain_hit[c]) begin
        drain_q[c] <= drain_write[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (!rst_n || !ctx_bound[c] || ctx_bind[c]) begin
        need_offset_q[c] <= '0;
      end else if (drain_hit[c]) begin
        need_offset_q[c] <= '0;
      end else if (need_hit[c]) begin
        need_offset_q[c] <= need_write[c];
      end
    end
  end

  // BUSY AND FRESH
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CTX; c++) begin
      if (!rst_n) begin
        busy_q[c] <= 1'b0;
        fresh_q[c] <= 1'b0;
      end else begin
        if (grant_fire && context_grant[c]) begin
          busy_q[c] <= 1'b1;
        end else if (give_back_hit[c]) begin
          busy_q[c] <= 1'b0;
        end
        if (ctx_bind[c]) begin
          fresh_q[c] <= 1'b1;
        end else if (give_back_hit[c]) begin
          fresh_q[c] <= 1'b0;
        end
      end
    end
  end

  // LIVE FRONTIER OF HELD CONTEXT
  // Registered, so an engine sees rcv_nxt and final one cycle late. rcv_nxt only grows, so the delay is safe.
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      held_rcv_nxt[e] = '0;
      held_final[e] = 1'b0;
      for (int c = 0; c < NUM_CTX; c++) begin
        held_rcv_nxt[e] = held_rcv_nxt[e] | ({SEQ_W{owner_q[e][c]}} & ctx_rcv_nxt[c*SEQ_W +: SEQ_W]);
        held_final[e] = held_final[e] | (owner_q[e][c] & ctx_final[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (grant_fire && engine_grant[e]) begin
        cur_rcv_nxt_q[e] <= chosen_rcv_nxt;
      end else begin
        cur_rcv_nxt_q[e] <= held_rcv_nxt[e];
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

  // OUTPUTS
  always_comb begin
    for (int c = 0; c < NUM_CTX; c++) begin
      ctx_drain[c*SEQ_W +: SEQ_W] = drain_q[c];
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
      cur_rcv_nxt[e*SEQ_W +: SEQ_W] = cur_rcv_nxt_q[e];
    end
  end

  assign ctx_busy = busy_q;
  assign gnt_valid = gnt_valid_q;
  assign cur_final = cur_final_q;

endmodule
