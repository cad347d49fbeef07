// Two-input clock mux built from one AO22 cell.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  logic select_n;

  // Select may change only while both clocks are low, because the AO22 has no hazard cover.
  INVx2_ASAP7_75t_SL u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk)
  );

endmodule
