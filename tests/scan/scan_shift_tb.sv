`timescale 1ps/1ps

module scan_shift_tb;

  // CLOCKS
  localparam int CORE_HIGH = 354;
  localparam int CORE_LOW = 355;
  localparam int RX_HALF = 640;
  localparam int RING_HALF = 5000;
  localparam int SCAN_HALF = 5000;
  localparam int CHAIN_COUNT = 16;
  localparam int PATTERN_BITS = 128;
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

  // PORTS
  logic core_rst_n = 1'b1;
  logic rx_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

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
  logic eg_ready = 1'b0;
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
  logic ring_out_ready = 1'b0;
  logic [31:0] ring_out_data;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic occ_core_en = 1'b0;
  logic occ_rx_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  eupheme_rxde dut (.*);

  // CHAIN LIST
  // One line a chain, as the stitch reports it: "chain INDEX DOMAIN LENGTH flops".
  int errors = 0;
  int chain_length [CHAIN_COUNT];
  string chain_domain [CHAIN_COUNT];

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("ERROR: %s", message);
  endfunction

  task automatic read_chains(string file_name);
    int file;
    string line;
    int index;
    int length;
    string domain;
    string unit;

    foreach (chain_length[chain])
      chain_length[chain] = 0;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail($sformatf("no chain list %s", file_name));
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() <= 1)
        continue;
      if ($sscanf(line, "chain %d %s %d %s", index, domain, length, unit) != 4 || unit != "flops") begin
        fail($sformatf("chain list line not understood: %s", line));
      end else if (index < 0 || index >= CHAIN_COUNT || length < 1) begin
        fail($sformatf("chain %0d of length %0d is out of range", index, length));
      end else if (chain_length[index] != 0) begin
        fail($sformatf("chain %0d is listed twice", index));
      end else begin
        chain_length[index] = length;
        chain_domain[index] = domain;
      end
    end
    $fclose(file);
    foreach (chain_length[chain])
      if (chain_length[chain] == 0)
        fail($sformatf("chain %0d is missing from %s", chain, file_name));
  endtask

  // SHIFT
  // Each SDFH stores SI and drives QN, so a chain of odd length returns its input inverted.
  // A bit presented before rising edge k is at scan_out after rising edge k + length - 1.
  string chain_file = "scan_chains.txt";
  int longest = 0;
  int shortest = 0;
  int intact = 0;
  int broken [CHAIN_COUNT];

  initial begin
    int cycles;
    int first;
    logic [CHAIN_COUNT-1:0] pattern [$];
    logic [CHAIN_COUNT-1:0] seen;

    void'($value$plusargs("chains=%s", chain_file));
    read_chains(chain_file);
    foreach (chain_length[chain]) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      if (chain_length[chain] > 0 && (shortest == 0 || chain_length[chain] < shortest))
        shortest = chain_length[chain];
    end

    if (errors == 0) begin
      test_mode = 1'b1;
      #(2 * SCAN_HALF);
      scan_en = 1'b1;
      #(2 * SCAN_HALF);

      // Flops only take rising edges, so scan_out is read just before each falling edge.
      cycles = longest + PATTERN_BITS;
      for (int k = 0; k < cycles; k++) begin
        pattern.push_back(CHAIN_COUNT'($urandom));
        scan_in = pattern[k];
        #SCAN_HALF;
        scan_clk = 1'b1;
        #SCAN_HALF;
        seen = scan_out;
        scan_clk = 1'b0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          first = k - chain_length[chain] + 1;
          if (first >= 0 && seen[chain] !== (pattern[first][chain] ^ chain_length[chain][0])) begin
            broken[chain]++;
            if (broken[chain] == 1)
              fail($sformatf("chain %0d (%s, %0d flops): bit %0d came out as %b", chain, chain_domain[chain],
                             chain_length[chain], first, seen[chain]));
          end
        end
      end

      foreach (broken[chain])
        if (broken[chain] == 0)
          intact++;
      $display("scan: %0d chains of %0d to %0d flops, %0d shift cycles, %0d intact", CHAIN_COUNT, shortest, longest,
               cycles, intact);
    end

    // SUMMARY
    $display("FIGURE scan_broken_chains %0d", CHAIN_COUNT - intact);
    if (errors == 0) begin
      $display("PASS scan shift");
      $finish;
    end
    $display("FAIL scan shift: %0d errors", errors);
    $fatal(1, "scan shift simulation failed");
  end

endmodule
