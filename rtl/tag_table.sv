// Command and task tag table with its install port and engine lookups.
module tag_table
  import rxde_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  output logic                          sweep_done,

  // TAG INSTALL PORT
  input  logic                          tag_valid,
  output logic                          tag_ready,
  input  logic [TAG_AW-1:0]             tag_index,
  input  logic [TAG_DW-1:0]             tag_data,

  // ENGINE LOOKUPS
  input  logic [NUM_ENGINES-1:0]        lk_req,
  input  logic [NUM_ENGINES*TAG_AW-1:0] lk_index,
  output logic [NUM_ENGINES-1:0]        lk_gnt,
  output logic [NUM_ENGINES*TAG_DW-1:0] lk_data
);

  localparam int NUM_TAGS = 2 ** TAG_AW;

  // SWEEP
  logic                   sweep_busy_q;
  logic [TAG_AW-1:0]      sweep_index_q;

  // INSTALL PORT REGISTERS
  logic                   tag_ready_q;
  logic                   install_valid_q;
  logic [TAG_AW-1:0]      install_index_q;
  logic [TAG_DW-1:0]      install_data_q;

  // LOOKUP ARBITRATION
  logic [NUM_ENGINES-1:0] lookup_request;
  logic [NUM_ENGINES-1:0] lookup_grant;
  logic                   lookup_fire;
  logic [TAG_AW-1:0]      lookup_index;

  // MACRO INPUT REGISTERS
  logic                   mem_ce_q;
  logic                   mem_we_q;
  logic [TAG_AW-1:0]      mem_addr_q;
  logic [TAG_DW-1:0]      mem_wdata_q;
  logic [TAG_DW-1:0]      mem_rdata;

  // READ FORWARDING
  logic                   forward_q;
  logic [TAG_DW-1:0]      read_data;

  // ZERO SWEEP AFTER RESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy_q <= 1'b1;
      sweep_index_q <= '0;
    end else if (sweep_busy_q) begin
      sweep_index_q <= sweep_index_q + TAG_AW'(1);
      if (sweep_index_q == TAG_AW'(NUM_TAGS - 1)) begin
        sweep_busy_q <= 1'b0;
      end
    end
  end

  assign sweep_done = !sweep_busy_q;

  // INSTALL PORT REGISTERS
  // The install inputs arrive late in the cycle, so they go straight into flops. An install is always written in
  // the next cycle, which lets tag_ready stay high from the end of the sweep on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_ready_q <= 1'b0;
      install_valid_q <= 1'b0;
    end else begin
      tag_ready_q <= !sweep_busy_q;
      install_valid_q <= tag_valid && tag_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    install_index_q <= tag_index;
    install_data_q <= tag_data;
  end

  // The synchronized reset asserts between edges, so it also gates the ready at once. Otherwise an install
  // offered in the cycle that the reset begins would be taken by a table in reset.
  assign tag_ready = tag_ready_q && rst_n;

  // INSTALLS BEFORE LOOKUPS
  assign lookup_request = (sweep_busy_q || install_valid_q) ? '0 : lk_req;
  assign lookup_fire = |lookup_request;

  rr_arbiter #(
    .WIDTH(NUM_ENGINES)
  ) u_lookup_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(lookup_request),
    .advance(lookup_fire),
    .grant(lookup_grant)
  );

  assign lk_gnt = lookup_grant;

  always_comb begin
    lookup_index = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      lookup_index = lookup_index | ({TAG_AW{lookup_grant[e]}} & lk_index[e*TAG_AW +: TAG_AW]);
    end
  end

  // MACRO INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce_q <= 1'b0;
      mem_we_q <= 1'b0;
    end else begin
      mem_ce_q <= sweep_busy_q || install_valid_q || lookup_fire;
      mem_we_q <= sweep_busy_q || install_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_busy_q) begin
      mem_addr_q <= sweep_index_q;
      mem_wdata_q <= '0;
    end else if (install_valid_q) begin
      mem_addr_q <= install_index_q;
      mem_wdata_q <= install_data_q;
    end else begin
      mem_addr_q <= lookup_index;
    end
  end

  // TAG MACRO
  sram_tag u_sram (
    .clk(clk),
    .ce(mem_ce_q),
    .we(mem_we_q),
    .addr(mem_addr_q),
    .wdata(mem_wdata_q),
    .rdata(mem_rdata)
  );

  // READ FORWARDING
  // A lookup granted in the cycle of an install at the port reads the macro one cycle before that install is
  // written. Its data is taken from the write register instead, so the lookup returns the new entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_q <= 1'b0;
    end else begin
      forward_q <= mem_ce_q && !mem_we_q && install_valid_q && (install_index_q == mem_addr_q);
    end
  end

  assign read_data = forward_q ? mem_wdata_q : mem_rdata;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      lk_data[e*TAG_DW +: TAG_DW] = read_data;
    end
  end

endmodule
