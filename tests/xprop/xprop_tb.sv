`timescale 1ps/1ps

module xprop_tb;

  // CLOCKS AND RESET
  localparam int CORE_HIGH = 354;
  localparam int CORE_LOW = 355;
  localparam int RX_HALF = 640;
  localparam int RING_HALF = 5000;
  localparam int SCAN_HALF = 5000;
  localparam int RESET_PS = 80_000;  // minimum length of every reset, 8 ring_clk cycles
  localparam int IDLE_RING_CYCLES = 40;
  localparam int WAIT_LIMIT = 4000;  // cycles of its own clock that a handshake may take
  localparam int MESSAGE_LIMIT = 20;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    #($urandom_range(CORE_HIGH + CORE_LOW, 1));
    forever begin
      core_clk = 1'b1;
      #CORE_HIGH;
      core_clk = 1'b0;
      #CORE_LOW;
    end
  end

  initial begin
    #($urandom_range(2 * RX_HALF, 1));
    forever #RX_HALF rx_clk = !rx_clk;
  end

  initial begin
    #($urandom_range(2 * RING_HALF, 1));
    forever #RING_HALF ring_clk = !ring_clk;
  end

  initial begin
    #($urandom_range(2 * SCAN_HALF, 1));
    forever #SCAN_HALF scan_clk = !scan_clk;
  end

  // PORTS
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic seg_valid = 1'b0;
  logic seg_ready;
  logic [511:0] seg_data = '0;
  logic seg_first = 1'b0;
  logic seg_last = 1'b0;
  logic [11:0] seg_conn = '0;
  logic [31:0] seg_seq = '0;
  logic [13:0] seg_len = '0;
  logic seg_open = 1'b0;
  logic seg_close = 1'b0;
  logic seg_proto = 1'b0;
  logic seg_hdgst = 1'b0;
  logic seg_ddgst = 1'b0;
  logic seg_drop_valid;
  logic [11:0] seg_drop_conn;
  logic [31:0] seg_drop_seq;
  logic [13:0] seg_drop_len;

  logic eg_valid;
  logic eg_ready = 1'b1;
  logic [1:0] eg_kind;
  logic [511:0] eg_data;
  logic [63:0] eg_addr;
  logic [6:0] eg_bytes;
  logic [4:0] eg_ctx;
  logic [11:0] eg_conn;

  logic tag_valid = 1'b0;
  logic tag_ready;
  logic [7:0] tag_index = '0;
  logic [63:0] tag_data = '0;

  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic [31:0] ring_out_data;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic occ_core_en = 1'b0;
  logic occ_rx_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  eupheme_rxde dut (.*);

  // UNKNOWN CHECKS
  // Control outputs leave flops, so each is sampled at the falling edge of its own clock.
  bit checking = 1'b0;
  int errors = 0;
  int samples = 0;
  int unknown_samples = 0;
  int cycles_core = 0;
  int cycles_rx = 0;
  int cycles_ring = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("ERROR at %0t ps: %s", $time, message);
  endfunction

  function automatic void check_known(string name, logic [15:0] value, int width = 1);
    samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      fail($sformatf("%s is %0d'b%s", name, width, $sformatf("%b", value).substr(16 - width, 15)));
    end
  endfunction

  always @(negedge rx_clk) begin
    if (checking) begin
      cycles_rx++;
      check_known("seg_ready", seg_ready);
      check_known("seg_drop_valid", seg_drop_valid);
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      cycles_core++;
      check_known("eg_valid", eg_valid);
      check_known("tag_ready", tag_ready);
      check_known("scan_out", scan_out, 16);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      cycles_ring++;
      check_known("ring_in_ready", ring_in_ready);
      check_known("ring_out_valid", ring_out_valid);
    end
  end

  // TRAFFIC SEEN
  int egress_words = 0;
  int drop_reports = 0;
  int ring_words_out = 0;

  always @(posedge core_clk)
    if (checking && eg_valid === 1'b1 && eg_ready === 1'b1)
      egress_words++;

  always @(posedge rx_clk)
    if (checking && seg_drop_valid === 1'b1)
      drop_reports++;

  always @(posedge ring_clk)
    if (checking && ring_out_valid === 1'b1 && ring_out_ready === 1'b1)
      ring_words_out++;

  // TRANSFERS
  // Inputs change shortly after a rising edge. A transfer happens at the rising edge after
  // a falling edge at which ready was seen high.
  task automatic ring_word(logic [31:0] word);
    int waited = 0;
    logic taken;

    @(posedge ring_clk);
    #100;
    ring_in_data = word;
    ring_in_valid = 1'b1;
    do begin
      @(negedge ring_clk);
      taken = ring_in_ready;
      @(posedge ring_clk);
      waited++;
    end while (taken !== 1'b1 && waited < WAIT_LIMIT);
    if (taken !== 1'b1)
      fail($sformatf("ring word %h not taken", word));
    #100;
    ring_in_valid = 1'b0;
  endtask

  task automatic install_tag(logic [7:0] index, logic [63:0] entry);
    int waited = 0;
    logic taken;

    @(posedge core_clk);
    #50;
    tag_index = index;
    tag_data = entry;
    tag_valid = 1'b1;
    do begin
      @(negedge core_clk);
      taken = tag_ready;
      @(posedge core_clk);
      waited++;
    end while (taken !== 1'b1 && waited < WAIT_LIMIT);
    if (taken !== 1'b1)
      fail($sformatf("tag install %0d not taken", index));
    #50;
    tag_valid = 1'b0;
  endtask

  // A segment of up to 64 bytes, one beat.
  task automatic send_segment(logic [11:0] conn, logic [31:0] seq, logic [13:0] length, bit open, bit close,
                              logic [511:0] data);
    int waited = 0;
    logic taken;

    @(posedge rx_clk);
    #100;
    seg_data = data;
    seg_first = 1'b1;
    seg_last = 1'b1;
    seg_conn = conn;
    seg_seq = seq;
    seg_len = length;
    seg_open = open;
    seg_close = close;
    seg_valid = 1'b1;
    do begin
      @(negedge rx_clk);
      taken = seg_ready;
      @(posedge rx_clk);
      waited++;
    end while (taken !== 1'b1 && waited < WAIT_LIMIT);
    if (taken !== 1'b1)
      fail($sformatf("segment of connection %0d at %0d not taken", conn, seq));
    #100;
    seg_valid = 1'b0;
    seg_first = 1'b0;
    seg_last = 1'b0;
    seg_open = 1'b0;
    seg_close = 1'b0;
  endtask

  // NVMe/TCP common header {type, flags, hlen, pdo, plen}, little-endian.
  function automatic logic [511:0] nvme_header(logic [7:0] kind, logic [7:0] header_length, logic [31:0] pdu_length);
    logic [511:0] data = '0;

    data[7:0] = kind;
    data[23:16] = header_length;
    data[63:32] = pdu_length;
    return data;
  endfunction

  // TEST SEQUENCE
  string label = "rtl";

  initial begin
    logic [511:0] data;

    void'($value$plusargs("label=%s", label));

    // All three resets together at their minimum length, with every clock running.
    #RESET_PS;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;

    repeat (IDLE_RING_CYCLES)
      @(posedge ring_clk);

    // A register read in each domain, and a word passed on down the ring.
    ring_word({1'b0, 1'b0, 6'd0, 8'h00, 16'h0000});
    ring_word({1'b0, 1'b0, 6'd0, 8'h80, 16'h0000});
    ring_word({1'b0, 1'b1, 6'd3, 8'h01, 16'h1234});

    // Tag 5 of connection 7, then a response capsule and a data PDU that uses it.
    install_tag(8'd5, {1'b1, 12'd7, 8'd0, 43'h100});
    send_segment(12'd7, 32'd1000, 14'd24, 1'b1, 1'b0, nvme_header(8'h05, 8'd24, 32'd24));
    data = nvme_header(8'h07, 8'd24, 32'd56);
    data[31:24] = 8'd24;
    data[79:64] = 16'd5;
    data[159:128] = 32'd32;
    data[511:192] = {10{32'hA5C3_0F1E}};
    send_segment(12'd7, 32'd1024, 14'd56, 1'b0, 1'b0, data);

    // A segment of a connection that was never opened, then a close with no data.
    send_segment(12'd9, 32'd77, 14'd40, 1'b0, 1'b0, {16{32'hDEAD_BEEF}});
    send_segment(12'd7, 32'd1080, 14'd0, 1'b0, 1'b1, '0);

    repeat (IDLE_RING_CYCLES)
      @(posedge ring_clk);
    checking = 1'b0;

    // SUMMARY
    $display("xprop: %0d samples over %0d core, %0d rx and %0d ring cycles after reset", samples, cycles_core,
             cycles_rx, cycles_ring);
    $display("xprop: %0d egress words, %0d drop reports, %0d ring words out", egress_words, drop_reports,
             ring_words_out);
    $display("FIGURE xprop_unknown_samples %0d", unknown_samples);
    if (errors == 0) begin
      $display("PASS xprop %s", label);
      $finish;
    end
    $display("FAIL xprop %s: %0d errors", label, errors);
    $fatal(1, "four-state reset simulation failed");
  end

endmodule
