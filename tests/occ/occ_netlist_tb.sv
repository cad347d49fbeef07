`timescale 1ps/1ps

module occ_netlist_tb;

  // CLOCKS
  // core_clk has an odd period in picoseconds, so its phases are 354 and 355 ps and the
  // shortest phase allowed at its OCC output is 354 ps.
  localparam int CORE_HIGH = 354;
  localparam int CORE_LOW = 355;
  localparam int RX_HIGH = 640;
  localparam int RX_LOW = 640;
  localparam int SCAN_HALF = 5000;
  localparam int PAIR_CYCLES = 6;  // scan_en fall to the end of the second pulse
  localparam int PHASE_BINS = 16;
  localparam int MESSAGE_LIMIT = 20;

  localparam int PERIOD [2] = '{CORE_HIGH + CORE_LOW, RX_HIGH + RX_LOW};
  localparam int SHORTEST [2] = '{CORE_HIGH, RX_HIGH};
  localparam string DOMAIN [2] = '{"core", "rx"};

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic occ_core_en = 1'b0;
  logic occ_rx_en = 1'b0;
  longint clock_start [2];

  initial begin
    #($urandom_range(PERIOD[0], 1));
    clock_start[0] = $time;
    forever begin
      core_clk = 1'b1;
      #CORE_HIGH;
      core_clk = 1'b0;
      #CORE_LOW;
    end
  end

  initial begin
    #($urandom_range(PERIOD[1], 1));
    clock_start[1] = $time;
    forever begin
      rx_clk = 1'b1;
      #RX_HIGH;
      rx_clk = 1'b0;
      #RX_LOW;
    end
  end

  // DESIGN UNDER TEST
  wire core_occ_clk;
  wire rx_occ_clk;

`ifdef BLOCK_NETLIST
  eupheme_rxde dut (
    .seg_valid      (1'b0),
    .seg_ready      (),
    .seg_data       ('0),
    .seg_first      (1'b0),
    .seg_last       (1'b0),
    .seg_conn       ('0),
    .seg_seq        ('0),
    .seg_len        ('0),
    .seg_open       (1'b0),
    .seg_close      (1'b0),
    .seg_proto      (1'b0),
    .seg_hdgst      (1'b0),
    .seg_ddgst      (1'b0),
    .seg_drop_valid (),
    .seg_drop_conn  (),
    .seg_drop_seq   (),
    .seg_drop_len   (),
    .eg_valid       (),
    .eg_ready       (1'b0),
    .eg_kind        (),
    .eg_data        (),
    .eg_addr        (),
    .eg_bytes       (),
    .eg_ctx         (),
    .eg_conn        (),
    .tag_valid      (1'b0),
    .tag_ready      (),
    .tag_index      ('0),
    .tag_data       ('0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_ready (1'b0),
    .ring_out_data  (),
    .core_clk       (core_clk),
    .rx_clk         (rx_clk),
    .ring_clk       (1'b0),
    .scan_clk       (scan_clk),
    .core_rst_n     (1'b0),
    .rx_rst_n       (1'b0),
    .ring_rst_n     (1'b0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .occ_core_en    (occ_core_en),
    .occ_rx_en      (occ_rx_en),
    .scan_in        ('0),
    .scan_out       ()
  );

  assign core_occ_clk = dut.\u_occ_core.occ_clock_mux.u_mux .Y;
  assign rx_occ_clk = dut.\u_occ_rx.occ_clock_mux.u_mux .Y;
`else
  // The OCC netlist alone, connected as the block top connects its two instances.
  occ u_occ_core (
    .func_clk   (core_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (occ_core_en),
    .clk_out    ()
  );

  occ u_occ_rx (
    .func_clk   (rx_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .occ_enable (occ_rx_en),
    .clk_out    ()
  );

  assign core_occ_clk = u_occ_core.\occ_clock_mux.u_mux .Y;
  assign rx_occ_clk = u_occ_rx.\occ_clock_mux.u_mux .Y;
`endif

  // CHECK STATE
  typedef enum logic [2:0] {SETTLE, FUNC, SHIFT, CAPTURE, CHANGE} window_t;

  window_t window = SETTLE;
  wire [1:0] func_clock = {rx_clk, core_clk};
  wire [1:0] occ_clock = {rx_occ_clk, core_occ_clk};
  wire [1:0] occ_enable = {occ_rx_en, occ_core_en};

  int errors = 0;
  int checks = 0;
  int shortest_phase = 1_000_000;
  int pulses [2];
  longint pulse_time [2][2];
  int shift_edges [2];
  int captures = 0;
  int captures_alone [2];
  int captures_both = 0;
  int captures_none = 0;
  int mode_changes = 0;
  bit [PHASE_BINS-1:0] phase_seen [4][2];  // by change kind, then domain

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("ERROR at %0t ps: %s", $time, message);
  endfunction

  // OUTPUT WATCHES
  for (genvar i = 0; i < 2; i++) begin : watch
    longint last_edge = -1;

    // Every phase at the output, in every mode and across every change, is checked.
    always @(occ_clock[i]) begin
      if (window == SETTLE) begin
        last_edge = $time;
      end else if ($isunknown(occ_clock[i])) begin
        fail($sformatf("%s OCC output is unknown", DOMAIN[i]));
      end else begin
        if (last_edge >= 0) begin
          if ($time - last_edge < shortest_phase)
            shortest_phase = $time - last_edge;
          if ($time - last_edge < SHORTEST[i])
            fail($sformatf("%s OCC output %s phase of %0d ps", DOMAIN[i], occ_clock[i] ? "low" : "high",
                           $time - last_edge));
        end
        last_edge = $time;
      end
    end

    always @(func_clock[i]) begin
      if (window == FUNC) begin
        #1;
        checks++;
        if (occ_clock[i] !== func_clock[i])
          fail($sformatf("%s OCC output does not follow its functional clock", DOMAIN[i]));
      end
    end

    always @(scan_clk) begin
      if (window == SHIFT) begin
        #1;
        checks++;
        if (occ_clock[i] !== scan_clk)
          fail($sformatf("%s OCC output does not follow scan_clk in shift", DOMAIN[i]));
      end
    end

    always @(posedge occ_clock[i]) begin
      if (window == CAPTURE) begin
        if (pulses[i] < 2)
          pulse_time[i][pulses[i]] = $time;
        pulses[i]++;
      end else if (window == SHIFT) begin
        shift_edges[i]++;
      end
    end
  end

  // STIMULUS HELPERS
  // Changes of test_mode and scan_en land at random times, so at random phases of both
  // functional clocks. The phase of each change is recorded by kind.
  localparam int TEST_MODE_RISE = 0;
  localparam int TEST_MODE_FALL = 1;
  localparam int SCAN_EN_RISE = 2;
  localparam int SCAN_EN_FALL = 3;

  task automatic record_phase(int kind);
    mode_changes++;
    for (int i = 0; i < 2; i++)
      phase_seen[kind][i][(($time - clock_start[i]) % PERIOD[i]) * PHASE_BINS / PERIOD[i]] = 1'b1;
  endtask

  task automatic random_wait(int least, int most);
    #($urandom_range(most, least));
  endtask

  task automatic scan_pulses(int count);
    for (int i = 0; i < 2; i++)
      shift_edges[i] = 0;
    repeat (count) begin
      #SCAN_HALF;
      scan_clk = 1'b1;
      #SCAN_HALF;
      scan_clk = 1'b0;
    end
    for (int i = 0; i < 2; i++) begin
      checks++;
      if (shift_edges[i] != count)
        fail($sformatf("%s OCC passed %0d of %0d scan_clk pulses", DOMAIN[i], shift_edges[i], count));
    end
  endtask

  task automatic start_capture();
    longint fall_time;

    random_wait(100, 3 * PERIOD[1]);
    for (int i = 0; i < 2; i++)
      pulses[i] = 0;
    window = CAPTURE;
    scan_en = 1'b0;
    fall_time = $time;
    record_phase(SCAN_EN_FALL);

    // The tester holds scan_en low for at least one scan_clk period. A scan_clk pulse for
    // the ring domain may come after the pulse pair and must not reach either OCC output.
    if ($urandom_range(1, 0)) begin
      #(8 * PERIOD[1]);
      scan_clk = 1'b1;
      #SCAN_HALF;
      scan_clk = 1'b0;
      random_wait(100, 3 * PERIOD[1]);
    end else begin
      random_wait(2 * SCAN_HALF, 2 * SCAN_HALF + 3 * PERIOD[1]);
    end
    window = CHANGE;

    captures++;
    if (occ_enable == 2'b11)
      captures_both++;
    else if (occ_enable == 2'b00)
      captures_none++;
    else
      captures_alone[occ_enable[1]]++;
    for (int i = 0; i < 2; i++) begin
      checks++;
      if (pulses[i] != (occ_enable[i] ? 2 : 0))
        fail($sformatf("%s OCC gave %0d pulses in a capture with its enable %b", DOMAIN[i], pulses[i],
                       occ_enable[i]));
      else if (pulses[i] == 2 && pulse_time[i][1] - pulse_time[i][0] != PERIOD[i])
        fail($sformatf("%s OCC capture pulses %0d ps apart", DOMAIN[i], pulse_time[i][1] - pulse_time[i][0]));
      else if (pulses[i] == 2 && pulse_time[i][1] - fall_time > PAIR_CYCLES * PERIOD[i])
        fail($sformatf("%s OCC pulse pair ends %0d ps after scan_en falls", DOMAIN[i], pulse_time[i][1] - fall_time));
    end
  endtask

  // FUNCTIONAL MODE
  // scan_clk and scan_en move at random while test_mode is low, and neither may reach the
  // outputs. scan_en then stays low for a scan_clk period before test_mode may rise, because
  // a fall inside the synchronizer's reach would start a capture in test mode.
  task automatic functional(int steps);
    window = FUNC;
    repeat (steps) begin
      random_wait(200, 2 * PERIOD[1]);
      case ($urandom_range(2, 0))
        0: scan_clk = !scan_clk;
        1: scan_en = !scan_en;
        default: ;
      endcase
    end
    scan_clk = 1'b0;
    scan_en = 1'b0;
    random_wait(2 * SCAN_HALF, 2 * SCAN_HALF + PERIOD[1]);
    window = CHANGE;
  endtask

  // TEST SEQUENCE
  // Each trial goes from functional mode through shift and capture with every enable
  // setting, in random order, and back.
  int trials = 256;

  initial begin
    logic [1:0] settings [4];

    void'($value$plusargs("trials=%d", trials));
    #(10 * PERIOD[1]);
    window = FUNC;

    for (int trial = 0; trial < trials; trial++) begin
      functional($urandom_range(30, 10));

      random_wait(0, 3 * PERIOD[1]);
      test_mode = 1'b1;
      record_phase(TEST_MODE_RISE);
      // The gate follows test_mode through a synchronizer, so scan_en waits a scan_clk period.
      random_wait(2 * SCAN_HALF, 2 * SCAN_HALF + 2 * PERIOD[1]);
      scan_en = 1'b1;
      record_phase(SCAN_EN_RISE);
      window = SHIFT;

      settings = '{2'b01, 2'b10, 2'b11, 2'b00};
      settings.shuffle();
      foreach (settings[pattern]) begin
        {occ_rx_en, occ_core_en} = settings[pattern];
        scan_pulses($urandom_range(8, 3));
        start_capture();
        if (pattern < 3) begin
          scan_en = 1'b1;
          record_phase(SCAN_EN_RISE);
          window = SHIFT;
        end
      end

      test_mode = 1'b0;
      record_phase(TEST_MODE_FALL);
      #(2 * SCAN_HALF);
    end

    // PHASE COVERAGE
    for (int kind = 0; kind < 4; kind++)
      for (int i = 0; i < 2; i++)
        if (!(&phase_seen[kind][i]))
          fail($sformatf("change kind %0d met %0d of %0d %s clock phases", kind, $countones(phase_seen[kind][i]),
                         PHASE_BINS, DOMAIN[i]));

    // SUMMARY
    $display("occ: %0d captures (core alone %0d, rx alone %0d, both %0d, none %0d), %0d mode changes, %0d checks",
             captures, captures_alone[0], captures_alone[1], captures_both, captures_none, mode_changes, checks);
    $display("FIGURE occ_shortest_phase_ps %0d", shortest_phase);
    if (errors == 0) begin
      $display("PASS occ netlist simulation");
      $finish;
    end
    $display("FAIL occ netlist simulation: %0d errors", errors);
    $fatal(1, "occ netlist simulation failed");
  end

endmodule
