// Per-bank arbiter: the writer's write, then its read-modify-write read, then the engines in turn.
module bank_arbiter #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   write_request,
  input  logic                   rmw_request,
  input  logic [NUM_ENGINES-1:0] engine_request,
  output logic                   write_grant,
  output logic                   rmw_grant,
  output logic [NUM_ENGINES-1:0] engine_grant
);

  logic [NUM_ENGINES-1:0] engine_choice;
  logic                   engine_turn;

  assign write_grant = write_request;
  assign rmw_grant = rmw_request && !write_request;
  assign engine_turn = !write_request && !rmw_request;
  assign engine_grant = engine_turn ? engine_choice : '0;

  rr_arbiter #(
    .WIDTH (NUM_ENGINES)
  ) u_engines (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (engine_request),
    .advance (engine_turn),
    .grant   (engine_choice)
  );

endmodule
