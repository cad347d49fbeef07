`timescale 1ps/1ps

module occ_timed_tb;

  // CLOCKS
  // core_clk has an odd period in picoseconds, so its phases are 354 and 355 ps.
  localparam int CORE_HIGH = 354;
  localparam int CORE_LOW = 355;
  localparam int RX_HIGH = 640;
  localparam int RX_LOW = 640;
  localparam int SCAN_HALF = 5000;
  localparam int PAIR_CYCLES = 6;      // scan_en fall to the second pulse at the OCC
  localparam int LATENCY_LIMIT = 380;  // clock pin to flop
  localparam int SETTLE_TIME = 20_000;
  localparam int PHASE_BINS = 16;
  localparam int MESSAGE_LIMIT = 20;

  localparam int PERIOD [2] = '{CORE_HIGH + CORE_LOW, RX_HIGH + RX_LOW};
  localparam int HALF [2] = '{CORE_HIGH, RX_HIGH};
  localparam int RUNT_FLOOR [2] = '{HALF[0] * 9 / 10, HALF[1] * 9 / 10};
  localparam string DOMAIN [2] = '{"core", "rx"};

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic occ_core_en = 1'b0;
  logic occ_rx_en = 1'b0;
  longint clock_start [2];
  longint clock_rise [2] = '{-1, -1};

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

  always @(posedge core_clk) clock_rise[0] = $time;
  always @(posedge rx_clk) clock_rise[1] = $time;

  // DESIGN UNDER TEST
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

  // PROBES
  // Point 0 of each domain is the OCC output and the others are the sampled flop clock
  // pins, which the include names.
  `include "occ_leaves.svh"

  localparam int POINTS = LEAVES + 1;

  wire [POINTS-1:0] probe [2];
  assign probe[0] = {leaf_clock[0], dut.\u_occ_core.occ_clock_mux.u_mux .Y};
  assign probe[1] = {leaf_clock[1], dut.\u_occ_rx.occ_clock_mux.u_mux .Y};

  function automatic string point_name(int i, int p);
    if (p == 0)
      return $sformatf("%s OCC output", DOMAIN[i]);
    return $sformatf("%s leaf %s", DOMAIN[i], i == 0 ? CORE_LEAF_NAME[p - 1] : RX_LEAF_NAME[p - 1]);
  endfunction

  // CHECK STATE
  typedef enum logic [2:0] {SETTLE, FUNC, SHIFT, CAPTURE, CHANGE} window_t;

  window_t window = SETTLE;
  int epoch = 0;
  wire [1:0] occ_enable = {occ_rx_en, occ_core_en};

  // Periods and phases are held to the skew of the clock report for each tree.
  real skew [2];
  string corner = "";
  int errors = 0;
  int checks = 0;

  int shift_rises [2][POINTS];
  int capture_rises [2][POINTS];
  longint capture_time [2][POINTS][2];
  longint shortest_high [2][POINTS][2];  // by domain, point, then functional or test mode
  longint shortest_low [2][POINTS][2];
  longint spacing_least [2][2];  // by domain, then output or leaves
  longint spacing_most [2][2];
  longint insertion_least [2];
  longint insertion_most [2];

  int captures = 0;
  int captures_alone [2];
  int captures_both = 0;
  int captures_none = 0;

  localparam int FUNC_TO_SHIFT = 0;
  localparam int SHIFT_TO_CAPTURE = 1;
  localparam int CAPTURE_TO_SHIFT = 2;
  localparam int SHIFT_TO_FUNC = 3;
  int changes [4];

  localparam int TEST_MODE_RISE = 0;
  localparam int TEST_MODE_FALL = 1;
  localparam int SCAN_EN_RISE = 2;
  localparam int SCAN_EN_FALL = 3;
  bit [PHASE_BINS-1:0] phase_seen [4][2];  // by pin change, then domain

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("ERROR at %0t ps: %s", $time, message);
  endfunction

  initial begin
    for (int i = 0; i < 2; i++) begin
      insertion_least[i] = 1_000_000;
      insertion_most[i] = 0;
      for (int side = 0; side < 2; side++) begin
        spacing_least[i][side] = 1_000_000;
        spacing_most[i][side] = 0;
      end
      for (int p = 0; p < POINTS; p++)
        for (int mode = 0; mode < 2; mode++) begin
          shortest_high[i][p][mode] = 1_000_000;
          shortest_low[i][p][mode] = 1_000_000;
        end
    end
  end

  // POINT WATCHES
  for (genvar i = 0; i < 2; i++) begin : domain
    for (genvar p = 0; p < POINTS; p++) begin : point
      longint last_edge = -1;
      longint last_rise = -1;
      int rise_epoch = -1;

      // No phase after settling may be a runt, in any mode or across any change, and rising
      // edges are never closer than the functional period. The floor is 90% of the half
      // period: a latch caught at its edge gives tens of ps, while the trees' own rise and
      // fall delays move a leaf's functional phases up to 17 ps off the half period, more
      // than the skew. Changes are held to each point's own functional phases below.
      always @(probe[i][p]) begin
        longint phase;
        longint interval;

        if (window != SETTLE) begin
          checks++;
          if ($isunknown(probe[i][p])) begin
            fail($sformatf("%s is unknown", point_name(i, p)));
          end else begin
            phase = $time - last_edge;
            if (probe[i][p]) begin
              if (phase < shortest_low[i][p][window != FUNC])
                shortest_low[i][p][window != FUNC] = phase;
            end else begin
              if (phase < shortest_high[i][p][window != FUNC])
                shortest_high[i][p][window != FUNC] = phase;
            end
            if (phase < RUNT_FLOOR[i])
              fail($sformatf("%s %s phase of %0d ps", point_name(i, p), probe[i][p] ? "low" : "high", phase));

            if (probe[i][p]) begin
              interval = $time - last_rise;
              if (last_rise >= 0 && interval < PERIOD[i] - skew[i])
                fail($sformatf("%s rising edges %0d ps apart", point_name(i, p), interval));
              case (window)
                FUNC: begin
                  if (rise_epoch == epoch && interval > PERIOD[i] + skew[i])
                    fail($sformatf("%s missed a functional pulse: rising edges %0d ps apart", point_name(i, p),
                                   interval));
                  if (p > 0) begin
                    if ($time - clock_rise[i] < insertion_least[i])
                      insertion_least[i] = $time - clock_rise[i];
                    if ($time - clock_rise[i] > insertion_most[i])
                      insertion_most[i] = $time - clock_rise[i];
                  end
                end
                SHIFT: shift_rises[i][p]++;
                CAPTURE: begin
                  if (capture_rises[i][p] < 2)
                    capture_time[i][p][capture_rises[i][p]] = $time;
                  capture_rises[i][p]++;
                end
                default: ;
              endcase
              last_rise = $time;
              rise_epoch = epoch;
            end
          end
        end
        last_edge = $time;
      end
    end
  end

  // STIMULUS HELPERS
  // Changes of test_mode and scan_en land at random times, so at random phases of both
  // functional clocks and of scan_clk. The phase of each change is recorded by kind, and
  // the time of each test_mode change is printed for the timing-check report.
  task automatic pin_change(int kind);
    if (kind == TEST_MODE_RISE || kind == TEST_MODE_FALL)
      $display("CHANGE test_mode %b at %0t ps", test_mode, $time);
    for (int i = 0; i < 2; i++)
      phase_seen[kind][i][(($time - clock_start[i]) % PERIOD[i]) * PHASE_BINS / PERIOD[i]] = 1'b1;
  endtask

  task automatic random_wait(int least, int most);
    #($urandom_range(most, least));
  endtask

  task automatic open_window(window_t kind);
    window = kind;
    epoch++;
  endtask

  task automatic scan_pulses(int count);
    for (int i = 0; i < 2; i++)
      for (int p = 0; p < POINTS; p++)
        shift_rises[i][p] = 0;
    repeat (count) begin
      #SCAN_HALF;
      scan_clk = 1'b1;
      #SCAN_HALF;
      scan_clk = 1'b0;
    end
    for (int i = 0; i < 2; i++)
      for (int p = 0; p < POINTS; p++) begin
        checks++;
        if (shift_rises[i][p] != count)
          fail($sformatf("%s passed %0d of %0d scan_clk pulses", point_name(i, p), shift_rises[i][p], count));
      end
  endtask

  task automatic capture();
    longint fall_time;
    longint spacing;

    random_wait(100, 3 * PERIOD[1]);
    for (int i = 0; i < 2; i++)
      for (int p = 0; p < POINTS; p++)
        capture_rises[i][p] = 0;
    open_window(CAPTURE);
    scan_en = 1'b0;
    fall_time = $time;
    pin_change(SCAN_EN_FALL);
    changes[SHIFT_TO_CAPTURE]++;

    // The tester holds scan_en low for at least one scan_clk period. A scan_clk pulse for
    // the ring domain may come after the pulse pair and must reach neither tree.
    if ($urandom_range(1, 0)) begin
      #(8 * PERIOD[1]);
      scan_clk = 1'b1;
      #SCAN_HALF;
      scan_clk = 1'b0;
      random_wait(100, 3 * PERIOD[1]);
    end else begin
      random_wait(2 * SCAN_HALF, 2 * SCAN_HALF + 3 * PERIOD[1]);
    end
    open_window(CHANGE);

    captures++;
    if (occ_enable == 2'b11)
      captures_both++;
    else if (occ_enable == 2'b00)
      captures_none++;
    else
      captures_alone[occ_enable[1]]++;
    for (int i = 0; i < 2; i++)
      for (int p = 0; p < POINTS; p++) begin
        checks++;
        spacing = capture_time[i][p][1] - capture_time[i][p][0];
        if (capture_rises[i][p] != (occ_enable[i] ? 2 : 0)) begin
          fail($sformatf("%s gave %0d pulses in a capture with its enable %b", point_name(i, p), capture_rises[i][p],
                         occ_enable[i]));
        end else if (capture_rises[i][p] == 2) begin
          if (spacing < spacing_least[i][p > 0])
            spacing_least[i][p > 0] = spacing;
          if (spacing > spacing_most[i][p > 0])
            spacing_most[i][p > 0] = spacing;
          if (spacing < PERIOD[i] - skew[i] || spacing > PERIOD[i] + skew[i])
            fail($sformatf("%s capture pulses %0d ps apart", point_name(i, p), spacing));
          if (capture_time[i][p][1] - fall_time > PAIR_CYCLES * PERIOD[i] + LATENCY_LIMIT)
            fail($sformatf("%s pulse pair ends %0d ps after scan_en falls", point_name(i, p),
                           capture_time[i][p][1] - fall_time));
        end
      end
  endtask

  // FUNCTIONAL MODE
  // scan_en stays low, as the test rules keep it outside test mode. scan_clk moves at
  // random and must reach neither tree.
  task automatic functional(int steps);
    open_window(FUNC);
    repeat (steps) begin
      random_wait(200, 2 * PERIOD[1]);
      if ($urandom_range(1, 0))
        scan_clk = !scan_clk;
    end
    scan_clk = 1'b0;
    random_wait(PERIOD[1], 2 * PERIOD[1]);
    open_window(CHANGE);
  endtask

  // TEST SEQUENCE
  // Each trial enters shift from functional mode, captures with every enable setting in
  // random order with a shift between, and leaves through one more shift and a capture
  // with a random setting.
  int trials = 128;

  initial begin
    logic [1:0] settings [4];

    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("corner=%s", corner));
    if (!$value$plusargs("core_skew_ps=%f", skew[0]) || !$value$plusargs("rx_skew_ps=%f", skew[1]))
      $fatal(1, "the clock report's skews are missing (+core_skew_ps, +rx_skew_ps)");
    #SETTLE_TIME;
    $display("FIGURE occ_settled_ps %0d", $time);

    for (int trial = 0; trial < trials; trial++) begin
      functional($urandom_range(30, 10));

      random_wait(0, 3 * PERIOD[1]);
      test_mode = 1'b1;
      pin_change(TEST_MODE_RISE);
      // The gate follows test_mode through a synchronizer, so scan_en waits a scan_clk period.
      random_wait(2 * SCAN_HALF, 2 * SCAN_HALF + 2 * PERIOD[1]);
      scan_en = 1'b1;
      pin_change(SCAN_EN_RISE);
      changes[FUNC_TO_SHIFT]++;
      open_window(SHIFT);

      settings = '{2'b01, 2'b10, 2'b11, 2'b00};
      settings.shuffle();
      foreach (settings[pattern]) begin
        {occ_rx_en, occ_core_en} = settings[pattern];
        scan_pulses($urandom_range(8, 3));
        capture();
        scan_en = 1'b1;
        pin_change(SCAN_EN_RISE);
        changes[CAPTURE_TO_SHIFT]++;
        open_window(SHIFT);
      end

      {occ_rx_en, occ_core_en} = 2'($urandom_range(3, 0));
      scan_pulses($urandom_range(8, 3));
      capture();
      test_mode = 1'b0;
      pin_change(TEST_MODE_FALL);
      changes[SHIFT_TO_FUNC]++;
      #(2 * SCAN_HALF);
    end

    // PHASE COVERAGE
    for (int kind = 0; kind < 4; kind++)
      for (int i = 0; i < 2; i++)
        if (!(&phase_seen[kind][i]))
          fail($sformatf("pin change %0d met %0d of %0d %s clock phases", kind, $countones(phase_seen[kind][i]),
                         PHASE_BINS, DOMAIN[i]));

    // PHASES AT THE CHANGES
    // Each point's rise and fall delays differ, so its functional phases are a few ps off
    // the half period. No phase in test mode or across a change may be shorter than that
    // point's own in functional mode, beyond rounding.
    for (int i = 0; i < 2; i++)
      for (int p = 0; p < POINTS; p++) begin
        checks++;
        if (shortest_high[i][p][1] < shortest_high[i][p][0] - 1 || shortest_low[i][p][1] < shortest_low[i][p][0] - 1)
          fail($sformatf("%s high and low phases of %0d and %0d ps in test mode and changes, %0d and %0d ps in functional mode",
                         point_name(i, p), shortest_high[i][p][1], shortest_low[i][p][1], shortest_high[i][p][0],
                         shortest_low[i][p][0]));
      end

    // SUMMARY
    $display("occ_timed_%s: %0d trials, %0d captures (core alone %0d, rx alone %0d, both %0d, none %0d), %0d checks",
             corner, trials, captures, captures_alone[0], captures_alone[1], captures_both, captures_none, checks);
    $display("occ_timed_%s: mode changes func to shift %0d, shift to capture %0d, capture to shift %0d, shift to func %0d",
             corner, changes[FUNC_TO_SHIFT], changes[SHIFT_TO_CAPTURE], changes[CAPTURE_TO_SHIFT],
             changes[SHIFT_TO_FUNC]);
    for (int i = 0; i < 2; i++) begin
      longint high [2][2];  // output or leaves, then functional or test mode
      longint low [2][2];

      for (int side = 0; side < 2; side++)
        for (int mode = 0; mode < 2; mode++) begin
          high[side][mode] = 1_000_000;
          low[side][mode] = 1_000_000;
        end
      for (int p = 0; p < POINTS; p++)
        for (int mode = 0; mode < 2; mode++) begin
          if (shortest_high[i][p][mode] < high[p > 0][mode])
            high[p > 0][mode] = shortest_high[i][p][mode];
          if (shortest_low[i][p][mode] < low[p > 0][mode])
            low[p > 0][mode] = shortest_low[i][p][mode];
        end
      $display("occ_timed_%s_%s: shortest high and low phase in functional mode, then in test mode and changes: output %0d %0d, %0d %0d ps; %0d leaves %0d %0d, %0d %0d ps; runt floor %0d ps",
               corner, DOMAIN[i], high[0][0], low[0][0], high[0][1], low[0][1], LEAVES, high[1][0], low[1][0],
               high[1][1], low[1][1], RUNT_FLOOR[i]);
      $display("occ_timed_%s_%s: pairs %0d to %0d ps apart at the output, %0d to %0d ps at the leaves (%0d +/- %.1f ps); insertion %0d to %0d ps",
               corner, DOMAIN[i], spacing_least[i][0], spacing_most[i][0], spacing_least[i][1], spacing_most[i][1],
               PERIOD[i], skew[i], insertion_least[i], insertion_most[i]);
    end
    if (errors == 0) begin
      $display("PASS occ timed simulation");
      $finish;
    end
    $display("FAIL occ timed simulation: %0d errors", errors);
    $fatal(1, "occ timed simulation failed");
  end

endmodule
