// Sixteen reassembly banks with their arbiters, the writer's fan-out and the engines' read crossbar.
module bank_array
  import rxde_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // WRITER
  input  logic                           wr_valid,
  input  logic [1:0]                     wr_group,
  input  logic [3:0]                     wr_lanes,
  input  logic [BANK_AW-1:0]             wr_addr,
  input  logic [PORT_DW-1:0]             wr_data,
  input  logic                           rmw_valid,
  input  logic [3:0]                     rmw_bank,
  input  logic [BANK_AW-1:0]             rmw_addr,
  output logic [BANK_DW-1:0]             rmw_data,

  // ENGINES
  input  logic [NUM_ENGINES-1:0]         rd_req,
  input  logic [NUM_ENGINES*4-1:0]       rd_bank,
  input  logic [NUM_ENGINES*BANK_AW-1:0] rd_addr,
  output logic [NUM_ENGINES-1:0]         rd_gnt,
  output logic [NUM_ENGINES*BANK_DW-1:0] rd_data,
  output logic [NUM_ENGINES-1:0]         rd_valid
);

  localparam int LANES = LINE_BYTES / BEAT_BYTES;
  localparam int BANK_W = $clog2(NUM_BANKS);

  // WRITER REQUESTS
  // These registers sit beside the banks, so the cycle before them is spent on the wire
  // from the writer.
  logic [NUM_BANKS-1:0] write_q;
  logic [BANK_AW-1:0]   write_addr_q;
  logic [BANK_DW-1:0]   write_data_q [LANES];
  logic                 rmw_q;
  logic [BANK_W-1:0]    rmw_bank_q;
  logic [BANK_AW-1:0]   rmw_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      rmw_q <= 1'b0;
    end else begin
      for (int k = 0; k < NUM_BANKS; k++) begin
        write_q[k] <= wr_valid && wr_group == 2'(k / LANES) && wr_lanes[k % LANES];
      end
      rmw_q <= rmw_valid;
    end
  end

  // Address and data are taken every cycle and used only with a request, which saves a hold
  // mux on each of these flops.
  always_ff @(posedge clk) begin
    write_addr_q <= wr_addr;
    for (int b = 0; b < LANES; b++) begin
      write_data_q[b] <= wr_data[b*BANK_DW +: BANK_DW];
    end
    rmw_bank_q <= rmw_bank;
    rmw_addr_q <= rmw_addr;
  end

  // ENGINE REQUESTS
  // Each engine has one request slot at the banks. A new request is taken when the slot is
  // empty or its request wins this cycle, so an engine keeps one read a cycle going.
  logic [NUM_ENGINES-1:0] engine_q;
  logic [BANK_W-1:0]      engine_bank_q [NUM_ENGINES];
  logic [BANK_AW-1:0]     engine_addr_q [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] engine_won;
  logic [NUM_ENGINES-1:0] engine_take;

  assign engine_take = ~engine_q | engine_won;
  assign rd_gnt = rd_req & engine_take;

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (!rst_n) begin
        engine_q[e] <= 1'b0;
      end else if (engine_take[e]) begin
        engine_q[e] <= rd_req[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (engine_take[e]) begin
        engine_bank_q[e] <= rd_bank[e*4 +: 4];
        engine_addr_q[e] <= rd_addr[e*BANK_AW +: BANK_AW];
      end
    end
  end

  // BANKS
  logic [NUM_ENGINES-1:0] engine_grant [NUM_BANKS];
  logic [BANK_DW-1:0]     bank_rdata [NUM_BANKS];

  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_bank
    logic [NUM_ENGINES-1:0] engine_here;
    logic                   rmw_here;
    logic                   write_grant;
    logic                   rmw_grant;
    logic                   bank_ce;
    logic [BANK_AW-1:0]     bank_addr;

    always_comb begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        engine_here[e] = engine_q[e] && engine_bank_q[e] == BANK_W'(k);
      end
    end

    assign rmw_here = rmw_q && rmw_bank_q == BANK_W'(k);

    bank_arbiter #(
      .NUM_ENGINES (NUM_ENGINES)
    ) u_arbiter (
      .clk            (clk),
      .rst_n          (rst_n),
      .write_request  (write_q[k]),
      .rmw_request    (rmw_here),
      .engine_request (engine_here),
      .write_grant    (write_grant),
      .rmw_grant      (rmw_grant),
      .engine_grant   (engine_grant[k])
    );

    assign bank_ce = write_grant || rmw_grant || (|engine_grant[k]);

    always_comb begin
      if (write_grant) begin
        bank_addr = write_addr_q;
      end else if (rmw_grant) begin
        bank_addr = rmw_addr_q;
      end else begin
        bank_addr = '0;
        for (int e = 0; e < NUM_ENGINES; e++) begin
          bank_addr = bank_addr | (engine_grant[k][e] ? engine_addr_q[e] : '0);
        end
      end
    end

    sram_bank u_sram (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (write_grant),
      .addr  (bank_addr),
      .wdata (write_data_q[k % LANES]),
      .rdata (bank_rdata[k])
    );

    // The writer never asks for a read and a write of one bank in one cycle.
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(write_q[k] && rmw_here));
      end
    end
  end

  always_comb begin
    engine_won = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      engine_won = engine_won | engine_grant[k];
    end
  end

  // READ RETURN
  logic [NUM_ENGINES-1:0] return_q;
  logic [BANK_W-1:0]      return_bank_q [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] valid_q;
  logic [BANK_DW-1:0]     data_q [NUM_ENGINES];
  logic [BANK_W-1:0]      rmw_return_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_q <= '0;
      valid_q <= '0;
    end else begin
      return_q <= engine_won;
      valid_q <= return_q;
    end
  end

  // The data registers stand at the engine side of the crossbar.
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      return_bank_q[e] <= engine_bank_q[e];
      data_q[e] <= bank_rdata[return_bank_q[e]];
    end
    rmw_return_bank_q <= rmw_bank_q;
  end

  assign rmw_data = bank_rdata[rmw_return_bank_q];
  assign rd_valid = valid_q;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_read_out
    assign rd_data[e*BANK_DW +: BANK_DW] = data_q[e];
  end

endmodule
