// Reset handshake that holds both sides of the rx-core crossing until each has seen the other reset.
module peer_reset (
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_ready,       // core sweeps finished after a core reset
  output logic rx_hold,          // resets the rx side of every crossing
  output logic core_hold,        // resets the core side of every crossing
  output logic rx_side_reset     // core domain, rx reset not yet acknowledged
);

  logic rx_request;
  logic rx_acknowledge;
  logic core_request;
  logic core_acknowledge;
  logic core_request_seen;
  logic core_acknowledge_seen;
  logic rx_request_seen;
  logic rx_acknowledge_seen;

  // RX SIDE
  sync_bit u_core_request_sync (
    .clk (rx_clk),
    .d   (core_request),
    .q   (core_request_seen)
  );

  sync_bit u_core_acknowledge_sync (
    .clk (rx_clk),
    .d   (core_acknowledge),
    .q   (core_acknowledge_seen)
  );

  // A request is set by the local reset and held until the peer acknowledges it. A reset
  // of any length therefore runs the whole handshake.
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_request <= 1'b1;
      rx_acknowledge <= 1'b0;
      rx_hold <= 1'b1;
    end else begin
      if (core_acknowledge_seen) begin
        rx_request <= 1'b0;
      end
      rx_acknowledge <= core_request_seen;
      rx_hold <= rx_request | rx_acknowledge | core_request_seen | core_acknowledge_seen;
    end
  end

  // CORE SIDE
  sync_bit u_rx_request_sync (
    .clk (core_clk),
    .d   (rx_request),
    .q   (rx_request_seen)
  );

  sync_bit u_rx_acknowledge_sync (
    .clk (core_clk),
    .d   (rx_acknowledge),
    .q   (rx_acknowledge_seen)
  );

  // The core request also waits for the tag and context sweeps, which keeps seg_ready low
  // until the core can take segments again.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_request <= 1'b1;
      core_acknowledge <= 1'b0;
      core_hold <= 1'b1;
    end else begin
      if (rx_acknowledge_seen && core_ready) begin
        core_request <= 1'b0;
      end
      core_acknowledge <= rx_request_seen;
      core_hold <= core_request | core_acknowledge | rx_request_seen | rx_acknowledge_seen;
    end
  end

  assign rx_side_reset = rx_request_seen;

endmodule
