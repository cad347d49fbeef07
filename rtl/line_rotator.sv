// Two-stage byte rotator that turns segment beats into window-aligned lines.
module line_rotator
  import rxde_pkg::*;
(
  input  logic               clk,
  input  logic               first_enable,   // stage 1 takes a beat
  input  logic               second_enable,  // stage 2 makes a line
  input  logic               carry_enable,   // stage 2 takes a real beat
  input  logic               flush,          // stage 2 sends the carried tail alone
  input  logic [PORT_DW-1:0] beat,
  input  logic [5:0]         rotate,
  output logic [PORT_DW-1:0] line
);

  localparam int LINE_BITS = 8 * LINE_BYTES;

  // COARSE STAGE, MULTIPLES OF 8 BYTES
  logic [2*LINE_BITS-1:0] beat_twice;
  logic [LINE_BITS-1:0]   coarse;
  logic [LINE_BITS-1:0]   coarse_q;
  logic [5:0]             rotate_q;

  assign beat_twice = {beat, beat};
  assign coarse = beat_twice[LINE_BITS - 64 * rotate[5:3] +: LINE_BITS];

  always_ff @(posedge clk) begin
    if (first_enable) begin
      coarse_q <= coarse;
      rotate_q <= rotate;
    end
  end

  // FINE STAGE, 0 TO 7 BYTES
  logic [2*LINE_BITS-1:0] coarse_twice;
  logic [LINE_BITS-1:0]   fine;
  logic [LINE_BYTES-1:0]  from_fine;
  logic [LINE_BITS-1:0]   merged;
  logic [LINE_BITS-1:0]   carry_q;
  logic [LINE_BITS-1:0]   line_q;

  assign coarse_twice = {coarse_q, coarse_q};
  assign fine = coarse_twice[LINE_BITS - 8 * rotate_q[2:0] +: LINE_BITS];
  assign from_fine = {LINE_BYTES{1'b1}} << rotate_q;

  // Bytes below the rotate amount belong to the previous beat of the segment.
  always_comb begin
    for (int b = 0; b < LINE_BYTES; b++) begin
      merged[8*b +: 8] = from_fine[b] ? fine[8*b +: 8] : carry_q[8*b +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (second_enable) begin
      line_q <= flush ? carry_q : merged;
    end
    if (carry_enable) begin
      carry_q <= fine;
    end
  end

  assign line = line_q;

endmodule
