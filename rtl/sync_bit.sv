// Two-flop synchronizer for one level signal.
module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;
  logic sync;

  always_ff @(posedge clk) begin
    meta <= d;
    sync <= meta;
  end

  assign q = sync;

endmodule
