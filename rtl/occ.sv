// On-chip clock controller for one functional clock root.
module occ (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic occ_enable,
  output logic clk_out
);

  logic       test_mode_synced;
  logic       scan_en_in_test;
  logic       scan_en_synced;
  logic       occ_scan_en_last;
  logic [1:0] occ_pulse;     // two-cycle gate window, bit 1 drives the gate
  logic       gated_clk;

  // TEST MODE
  // test_mode reaches the gate's test pin through a synchronizer on the functional
  // clock. The pin then changes just after a rising edge, while the gate's latch is
  // shut, so entering or leaving test mode cannot cut a pulse short.
  sync_bit occ_test_mode_sync (
    .clk (func_clk),
    .d   (test_mode),
    .q   (test_mode_synced)
  );

  // CAPTURE WINDOW
  // scan_en is seen only in test mode. A fall of scan_en just before test_mode rises
  // would otherwise leave a stale high in the synchronizer and fire a pulse pair.
  assign scan_en_in_test = scan_en & test_mode;

  sync_bit occ_scan_en_sync (
    .clk (func_clk),
    .d   (scan_en_in_test),
    .q   (scan_en_synced)
  );

  // One window opens per fall of scan_en. It is cleared while scan_en is high, which
  // leaves the gate shut for every shift.
  always_ff @(posedge func_clk) begin
    if (!test_mode) begin
      occ_scan_en_last <= 1'b0;
      occ_pulse <= 2'b00;
    end else begin
      occ_scan_en_last <= scan_en_synced;
      if (scan_en_synced) begin
        occ_pulse <= 2'b00;
      end else if (occ_scan_en_last && occ_enable) begin
        occ_pulse <= 2'b11;
      end else begin
        occ_pulse <= {occ_pulse[0], 1'b0};
      end
    end
  end

  // GATE AND MUX
  // The gate is held open through its test pin in functional mode.
  clock_gate occ_clock_gate (
    .clk         (func_clk),
    .enable      (occ_pulse[1]),
    .test_enable (!test_mode_synced),
    .gclk        (gated_clk)
  );

  clock_mux occ_clock_mux (
    .clk0   (gated_clk),
    .clk1   (scan_clk),
    .select (test_mode & scan_en),
    .clk    (clk_out)
  );

endmodule
