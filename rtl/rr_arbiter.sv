// Round-robin arbiter with a one-hot grant.
module rr_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,  // grant taken, move past it
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] eligible_q;  // positions after the last grant
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] request_first;

  // LOWEST SET BIT
  assign masked = request & eligible_q;
  assign masked_first = masked & (~masked + WIDTH'(1));
  assign request_first = request & (~request + WIDTH'(1));
  assign grant = (|masked) ? masked_first : request_first;

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_q <= '0;
    end else if (advance && (|request)) begin
      eligible_q <= ~(grant | (grant - WIDTH'(1)));
    end
  end

endmodule
