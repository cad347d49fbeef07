// Saved engine state of every context in three 32x46 macros.
module ctx_state
  import rxde_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  output logic                           sweep_done,

  // SAVE PORTS
  input  logic [NUM_ENGINES-1:0]         sv_req,
  input  logic [NUM_ENGINES*CTX_W-1:0]   sv_ctx,
  input  logic [NUM_ENGINES*STATE_W-1:0] sv_data,
  output logic [NUM_ENGINES-1:0]         sv_gnt,

  // RESTORE PORTS
  input  logic [NUM_ENGINES-1:0]         rs_req,
  input  logic [NUM_ENGINES*CTX_W-1:0]   rs_ctx,
  output logic [NUM_ENGINES-1:0]         rs_gnt,
  output logic [NUM_ENGINES*STATE_W-1:0] rs_data
);

  localparam int MACRO_W = 46;
  localparam int NUM_MACROS = STATE_W / MACRO_W;

  // SWEEP
  logic                   sweep_busy_q;
  logic [CTX_W-1:0]       sweep_index_q;

  // ARBITRATION
  logic [NUM_ENGINES-1:0] save_request;
  logic [NUM_ENGINES-1:0] restore_request;
  logic [NUM_ENGINES-1:0] save_grant;
  logic [NUM_ENGINES-1:0] restore_grant;
  logic                   save_fire;
  logic                   restore_fire;
  logic [CTX_W-1:0]       save_ctx;
  logic [CTX_W-1:0]       restore_ctx;
  logic [STATE_W-1:0]     save_data;

  // MACRO INPUT REGISTERS
  logic                   mem_ce_q;
  logic                   mem_we_q;
  logic [CTX_W-1:0]       mem_addr_q;
  logic [STATE_W-1:0]     mem_wdata_q;
  logic [STATE_W-1:0]     mem_rdata;

  // ZERO SWEEP AFTER RESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy_q <= 1'b1;
      sweep_index_q <= '0;
    end else if (sweep_busy_q) begin
      sweep_index_q <= sweep_index_q + CTX_W'(1);
      if (sweep_index_q == CTX_W'(NUM_CTX - 1)) begin
        sweep_busy_q <= 1'b0;
      end
    end
  end

  assign sweep_done = !sweep_busy_q;

  // SAVES BEFORE RESTORES
  assign save_request = sweep_busy_q ? '0 : sv_req;
  assign restore_request = (sweep_busy_q || (|sv_req)) ? '0 : rs_req;
  assign save_fire = |save_request;
  assign restore_fire = |restore_request;

  rr_arbiter #(
    .WIDTH(NUM_ENGINES)
  ) u_save_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(save_request),
    .advance(save_fire),
    .grant(save_grant)
  );

  rr_arbiter #(
    .WIDTH(NUM_ENGINES)
  ) u_restore_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(restore_request),
    .advance(restore_fire),
    .grant(restore_grant)
  );

  assign sv_gnt = save_grant;
  assign rs_gnt = restore_grant;

  // REQUEST MUX
  always_comb begin
    save_ctx = '0;
    restore_ctx = '0;
    save_data = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      save_ctx = save_ctx | ({CTX_W{save_grant[e]}} & sv_ctx[e*CTX_W +: CTX_W]);
      restore_ctx = restore_ctx | ({CTX_W{restore_grant[e]}} & rs_ctx[e*CTX_W +: CTX_W]);
      save_data = save_data | ({STATE_W{save_grant[e]}} & sv_data[e*STATE_W +: STATE_W]);
    end
  end

  // MACRO INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce_q <= 1'b0;
      mem_we_q <= 1'b0;
    end else begin
      mem_ce_q <= sweep_busy_q || save_fire || restore_fire;
      mem_we_q <= sweep_busy_q || save_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_busy_q) begin
      mem_addr_q <= sweep_index_q;
      mem_wdata_q <= '0;
    end else if (save_fire) begin
      mem_addr_q <= save_ctx;
      mem_wdata_q <= save_data;
    end else begin
      mem_addr_q <= restore_ctx;
    end
  end

  // STATE MACROS
  for (genvar k = 0; k < NUM_MACROS; k++) begin : g_macro
    sram_state u_sram (
      .clk(clk),
      .ce(mem_ce_q),
      .we(mem_we_q),
      .addr(mem_addr_q),
      .wdata(mem_wdata_q[k*MACRO_W +: MACRO_W]),
      .rdata(mem_rdata[k*MACRO_W +: MACRO_W])
    );
  end

  // RESTORE DATA
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      rs_data[e*STATE_W +: STATE_W] = mem_rdata;
    end
  end

endmodule
