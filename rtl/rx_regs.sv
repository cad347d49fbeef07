// Rx-domain registers reached from the register ring.
module rx_regs
  import rxde_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // RING ACCESS
  input  logic              ring_req,
  input  logic [REG_AW-1:0] ring_addr,
  input  logic              ring_write,
  input  logic [REG_DW-1:0] ring_wdata,
  output logic              ring_ack,
  output logic [REG_DW-1:0] ring_rdata,

  // CONTROL
  output logic              accept_enable,

  // COUNTER EVENTS
  input  logic              ev_seg_accepted,
  input  logic              ev_seg_unbound,
  input  logic              ev_seg_no_ctx,
  input  logic [CTX_W:0]    bound_count
);

  localparam int NUM_COUNTERS = 3;

  // No access is taken for about eight ring cycles after a reset. A request that the ring
  // dropped just before the reset has then left the synchronizer, and the read data never
  // changes near the edge where the ring takes it.
  localparam int QUIET_CYCLES = 64;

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
  logic accept_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= RX_CONTROL_RESET[0];
    end else if (write_strobe && ring_addr == REG_RX_CONTROL) begin
      accept_q <= ring_wdata[0];
    end
  end

  assign accept_enable = accept_q;

  // EVENT COUNTERS
  logic [REG_DW-1:0]       counter_q [NUM_COUNTERS];
  logic [NUM_COUNTERS-1:0] event_in;

  assign event_in = {ev_seg_no_ctx, ev_seg_unbound, ev_seg_accepted};

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    logic clear;
    logic [REG_DW-1:0] base;

    assign clear = write_strobe && (ring_addr == REG_RX_ACCEPTED + REG_AW'(i));
    assign base = clear ? '0 : counter_q[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter_q[i] <= '0;
      end else if (event_in[i] && base != '1) begin
        counter_q[i] <= base + 1'b1;
      end else begin
        counter_q[i] <= base;
      end
    end
  end

  // READ DATA
  logic [REG_DW-1:0] read_value;
  logic [REG_DW-1:0] rdata_q;

  always_comb begin
    read_value = '0;
    if (ring_addr == REG_RX_BOUND) begin
      read_value = REG_DW'(bound_count);
    end else if (ring_addr == REG_RX_CONTROL) begin
      read_value = REG_DW'(accept_q);
    end
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (ring_addr == REG_RX_ACCEPTED + REG_AW'(i)) begin
        read_value = counter_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rdata_q <= read_value;
    end
  end

  assign ring_rdata = rdata_q;

endmodule
