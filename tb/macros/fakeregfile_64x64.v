// Project simulation model of the 64x64 two-clock register file macro.
module fakeregfile_64x64 (rdata_out, raddr_in, ren_in, rclk, wdata_in, waddr_in, wen_in, wmask_in, wclk);
  output reg [63:0] rdata_out;
  input      [5:0]  raddr_in;
  input             ren_in;
  input             rclk;
  input      [63:0] wdata_in;
  input      [5:0]  waddr_in;
  input             wen_in;
  input      [63:0] wmask_in;
  input             wclk;

  reg [63:0] mem [0:63];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'b1)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= mem[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= {64{1'bx}};
  end

endmodule
