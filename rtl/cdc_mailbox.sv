// Four-phase handshake that carries one word from a source clock to a destination clock.
module cdc_mailbox #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_reset,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_reset,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data,
  input  logic             dst_take
);

  logic             request;
  logic             acknowledge;
  logic             request_seen;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held;       // stable while request is high
  logic             capture;

  // SOURCE SIDE
  sync_bit u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // A new word waits for the previous acknowledge to fall, which also covers a reset of
  // either side in mid-transfer.
  assign src_ready = !src_reset && !request && !acknowledge_seen;

  always_ff @(posedge src_clk) begin
    if (src_reset) begin
      request <= 1'b0;
    end else if (src_valid && src_ready) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      held <= src_data;
    end
  end

  // DESTINATION SIDE
  sync_bit u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign capture = request_seen && !acknowledge && (!dst_valid || dst_take);

  always_ff @(posedge dst_clk) begin
    if (dst_reset) begin
      acknowledge <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      acknowledge <= request_seen && (acknowledge || capture);
      if (capture) begin
        dst_valid <= 1'b1;
      end else if (dst_take) begin
        dst_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge dst_clk) begin
    if (capture) begin
      dst_data <= held;
    end
  end

endmodule
