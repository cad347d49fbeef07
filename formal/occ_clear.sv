module occ_clear (
  input logic step,       // the proof script turns flops on it into flops on the proof's own step
  input logic func_clk,
  input logic scan_clk,
  input logic test_mode,
  input logic scan_en,
  input logic occ_enable
);

  logic clk_out;
  logic clk_out_stale;

  occ dut (
    .func_clk   (func_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (occ_enable),
    .clk_out    (clk_out)
  );

  // The same OCC with the window that functional mode clears left at 2'b01.
  occ_stale_window stale (
    .func_clk   (func_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (occ_enable),
    .clk_out    (clk_out_stale)
  );

  // INPUTS AT THE LAST STEP
  logic       started = 1'b0;
  logic       func_clk_q = 1'b0;
  logic       scan_clk_q = 1'b0;
  logic       test_mode_q = 1'b0;
  logic       scan_en_q = 1'b0;
  logic       occ_enable_q = 1'b0;
  logic [2:0] edges_in_function = 3'd0;  // func_clk edges with test_mode low, up to 4
  logic [2:0] edges_since_fall = 3'd7;   // func_clk edges since scan_en fell, up to 7
  logic [2:0] edges_since_test = 3'd7;   // func_clk edges since test_mode changed, up to 7

  always_ff @(posedge step) begin
    started <= 1'b1;
    func_clk_q <= func_clk;
    scan_clk_q <= scan_clk;
    test_mode_q <= test_mode;
    scan_en_q <= scan_en;
    occ_enable_q <= occ_enable;
    if (func_clk && !func_clk_q && !test_mode && edges_in_function != 3'd4)
      edges_in_function <= edges_in_function + 3'd1;
    if (test_mode != test_mode_q)
      edges_since_test <= 3'd0;
    else if (func_clk && !func_clk_q && edges_since_test != 3'd7)
      edges_since_test <= edges_since_test + 3'd1;
    if (scan_en_q && !scan_en)
      edges_since_fall <= 3'd0;
    else if (func_clk && !func_clk_q && edges_since_fall != 3'd7)
      edges_since_fall <= edges_since_fall + 3'd1;
  end

  // TEST RULES
  // The block powers up in functional mode with its clocks running. A window closes within
  // six functional cycles of the scan_en fall, and scan_en then stays low for 10 ns, which is
  // at least 7 cycles of either fast clock, so six edges are assumed. scan_en also stays low
  // for 10 ns after test_mode changes, while the gate's test pin follows it through its
  // synchronizer; three edges are assumed there, the fewest after which the gate has shut.
  always_comb begin
    if (!started) begin
      assume (!test_mode);
      assume (!scan_en);
    end else begin
      assume (occ_enable == occ_enable_q);
      if (test_mode != test_mode_q) begin
        assume (!scan_en && !scan_en_q);
        assume (edges_in_function == 3'd4);
      end
      if (scan_en != scan_en_q)
        assume (!scan_clk && !scan_clk_q);
      if (scan_en && !scan_en_q) begin
        assume (edges_since_fall >= 3'd6);
        assume (edges_since_test >= 3'd3);
      end
    end
  end

  // THE SAME CLOCK
  // After four functional edges from any start both OCCs hold the same synchronizer and
  // latch state. The stale window bit then reaches the gate's enable only in the first
  // cycle of test mode, while the synchronized test pin still holds the gate open.
  always_comb begin
    if (edges_in_function == 3'd4)
      assert (clk_out_stale == clk_out);
  end

  // REACHED UNDER THE RULES
  always_comb begin
    cover (test_mode && dut.occ_pulse == 2'b00 && stale.occ_pulse == 2'b10);
    cover (test_mode && !scan_en && dut.occ_pulse == 2'b10 && clk_out);
  end

endmodule
