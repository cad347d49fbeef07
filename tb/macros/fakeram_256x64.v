// Project simulation model of the 256x64 single-port SRAM macro.
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [63:0] rd_out;
  input  [7:0] addr_in;
  input  we_in;
  input  [63:0] wd_in;
  input  clk;
  input  ce_in;

  reg [63:0] mem [0:255];

  // A write replaces the whole word and reads the old one. An unknown enable makes
  // the read data unknown, so that four-state runs see the fault.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else if (ce_in !== 1'b0) begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
