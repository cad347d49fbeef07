// Merges engine and status words onto the east egress port.
module egress
  import rxde_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // ENGINE WORD PORTS
  input  logic [NUM_ENGINES-1:0]         ew_valid,
  output logic [NUM_ENGINES-1:0]         ew_ready,
  input  logic [NUM_ENGINES*2-1:0]       ew_kind,
  input  logic [NUM_ENGINES*PORT_DW-1:0] ew_data,
  input  logic [NUM_ENGINES*ADDR_W-1:0]  ew_addr,
  input  logic [NUM_ENGINES*7-1:0]       ew_bytes,
  input  logic [NUM_ENGINES*CTX_W-1:0]   ew_ctx,
  input  logic [NUM_ENGINES*CONN_W-1:0]  ew_conn,

  // WRITER STATUS PORT
  input  logic                           ws_valid,
  output logic                           ws_ready,
  input  logic [PORT_DW-1:0]             ws_data,
  input  logic [CTX_W-1:0]               ws_ctx,
  input  logic [CONN_W-1:0]              ws_conn,

  // EAST PORT
  output logic                           eg_valid,
  input  logic                           eg_ready,
  output logic [1:0]                     eg_kind,
  output logic [PORT_DW-1:0]             eg_data,
  output logic [ADDR_W-1:0]              eg_addr,
  output logic [6:0]                     eg_bytes,
  output logic [CTX_W-1:0]               eg_ctx,
  output logic [CONN_W-1:0]              eg_conn
);

  localparam int NUM_SOURCES = NUM_ENGINES + 1;
  localparam int WORD_W = 2 + PORT_DW + ADDR_W + 7 + CTX_W + CONN_W;

  // SOURCES
  logic [NUM_SOURCES-1:0] source_valid;
  logic [NUM_SOURCES-1:0] source_grant;
  logic [WORD_W-1:0]      source_word [NUM_SOURCES];
  logic [WORD_W-1:0]      chosen_word;

  // PORT REGISTER
  logic                   port_valid_q;
  logic [WORD_W-1:0]      port_word_q;
  logic                   port_open;
  logic                   port_fire;

  // SOURCE WORDS
  // The writer sends status words only, with no address and the whole word counted.
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      source_word[e] = {ew_kind[e*2 +: 2],
                        ew_data[e*PORT_DW +: PORT_DW],
                        ew_addr[e*ADDR_W +: ADDR_W],
                        ew_bytes[e*7 +: 7],
                        ew_ctx[e*CTX_W +: CTX_W],
                        ew_conn[e*CONN_W +: CONN_W]};
    end
    source_word[NUM_ENGINES] = {KIND_STATUS, ws_data, ADDR_W'(0), 7'(LINE_BYTES), ws_ctx, ws_conn};
  end

  assign source_valid = {ws_valid, ew_valid};

  // MERGE ARBITRATION
  // The port register takes the chosen source word directly. eg_ready therefore reaches the source readies
  // through one gate and the load enable of the port register, and nothing else, so it stays inside the
  // port budget without a skid register.
  assign port_open = !port_valid_q || eg_ready;
  assign port_fire = port_open && (|source_valid);

  rr_arbiter #(
    .WIDTH(NUM_SOURCES)
  ) u_source_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(source_valid),
    .advance(port_fire),
    .grant(source_grant)
  );

  assign ew_ready = port_open ? source_grant[NUM_ENGINES-1:0] : '0;
  assign ws_ready = port_open && source_grant[NUM_ENGINES];

  always_comb begin
    chosen_word = '0;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      chosen_word = chosen_word | ({WORD_W{source_grant[s]}} & source_word[s]);
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else if (port_open) begin
      port_valid_q <= |source_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_open) begin
      port_word_q <= chosen_word;
    end
  end

  // EAST PORT
  // Masked by the reset as well as cleared, since at power-up the OCC can hold the core
  // tree for two cycles and the flop clears only on an edge.
  assign eg_valid = port_valid_q && rst_n;
  assign {eg_kind, eg_data, eg_addr, eg_bytes, eg_ctx, eg_conn} = port_word_q;

endmodule
