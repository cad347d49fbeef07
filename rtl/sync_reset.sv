// Reset synchronizer with asynchronous assertion and synchronous release.
module sync_reset (
  input  logic clk,
  input  logic test_mode,
  input  logic arst_n,
  output logic rst_n
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Shift and capture keep the domain out of reset and leave every flop to scan.
  assign rst_n = sync | test_mode;

endmodule
