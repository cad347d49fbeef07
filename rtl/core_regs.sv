// Core-domain registers reached from the register ring.
module core_regs
  import rxde_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // RING ACCESS
  input  logic                        ring_req,
  input  logic [REG_AW-1:0]           ring_addr,
  input  logic                        ring_write,
  input  logic [REG_DW-1:0]           ring_wdata,
  output logic                        ring_ack,
  output logic [REG_DW-1:0]           ring_rdata,

  // CONTROL
  output logic                        digest_enable,
  output logic                        lookup_enable,
  output logic                        success_check_enable,

  // COUNTER EVENTS
  input  logic [NUM_DROP_REASONS-1:0] ev_drop,
  input  logic [NUM_ENGINES-1:0]      ev_pdu_done,
  input  logic [NUM_ENGINES-1:0]      ev_hdgst_error,
  input  logic [NUM_ENGINES-1:0]      ev_ddgst_error,
  input  logic [NUM_ENGINES-1:0]      ev_tag_miss
);

  localparam int NUM_COUNTERS = NUM_DROP_REASONS + 4;
  localparam int EVENT_W = $clog2(NUM_ENGINES + 1);

  // No access is taken for about nine ring cycles after a reset. A request that the ring
  // dropped just before the reset has then left the synchronizer, and the read data never
  // changes near the edge where the ring takes it.
  localparam int QUIET_CYCLES = 128;

  function automatic logic [EVENT_W-1:0] count_events(input logic [NUM_ENGINES-1:0] events);
    logic [EVENT_W-1:0] total;
    total = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      total = total + EVENT_W'(events[e]);
    end
    return total;
  endfunction

  // QUIET PERIOD
  logic [$clog2(QUIET_CYCLES)-1:0] quiet_count_q;
  logic                            quiet_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count_q <= '0;
      quiet_done_q <= 1'b0;
    end else if (!quiet_done_q) begin
      quiet_count_q <= quiet_count_q + 1'b1;
      quiet_done_q <= (quiet_count_q == '1);
    end
  end

  // RING HANDSHAKE
  logic ring_req_seen;
  logic access;
  logic write_strobe;
  logic ack_q;

  sync_bit u_ring_req_sync (
    .clk (clk),
    .d   (ring_req),
    .q   (ring_req_seen)
  );

  // Address and data come from ring flops that hold still while the request is high.
  assign access = ring_req_seen && !ack_q && quiet_done_q;
  assign write_strobe = access && ring_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= ring_req_seen && (ack_q || access);
    end
  end

  assign ring_ack = ack_q;

  // CONTROL REGISTER
  logic [2:0] control_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q <= CONTROL_RESET[2:0];
    end else if (write_strobe && ring_addr == REG_CONTROL) begin
      control_q <= ring_wdata[2:0];
    end
  end

  assign digest_enable = control_q[0];
  assign lookup_enable = control_q[1];
  assign success_check_enable = control_q[2];

  // EVENT COUNTERS
  logic [REG_DW-1:0]      counter_q [NUM_COUNTERS];
  logic [EVENT_W-1:0]     increment [NUM_COUNTERS];
  logic [NUM_COUNTERS-1:0] counter_clear;

  always_comb begin
    for (int i = 0; i < NUM_DROP_REASONS; i++) begin
      increment[i] = EVENT_W'(ev_drop[i]);
    end
    increment[NUM_DROP_REASONS] = count_events(ev_pdu_done);
    increment[NUM_DROP_REASONS + 1] = count_events(ev_hdgst_error);
    increment[NUM_DROP_REASONS + 2] = count_events(ev_ddgst_error);
    increment[NUM_DROP_REASONS + 3] = count_events(ev_tag_miss);
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      counter_clear[i] = write_strobe && (ring_addr == REG_DROP_BASE + REG_AW'(i));
    end
  end

  // A clear in the cycle of an event leaves that event counted.
  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    logic [REG_DW:0] sum;

    assign sum = (counter_clear[i] ? '0 : {1'b0, counter_q[i]}) + (REG_DW + 1)'(increment[i]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter_q[i] <= '0;
      end else begin
        counter_q[i] <= sum[REG_DW] ? '1 : sum[REG_DW-1:0];
      end
    end
  end

  // READ DATA
  logic [REG_DW-1:0] read_value;
  logic [REG_DW-1:0] rdata_q;

  always_comb begin
    read_value = '0;
    if (ring_addr == REG_ID) begin
      read_value = ID_VALUE;
    end else if (ring_addr == REG_CONTROL) begin
      read_value = REG_DW'(control_q);
    end
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (ring_addr == REG_DROP_BASE + REG_AW'(i)) begin
        read_value = counter_q[i];
      end
    end
  end

  // The read data has no reset. A value read just before a core reset still reaches the
  // ring.
  always_ff @(posedge clk) begin
    if (access) begin
      rdata_q <= read_value;
    end
  end

  assign ring_rdata = rdata_q;

endmodule
