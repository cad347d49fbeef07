`timescale 1ns/1ps

module eupheme_rxde_tb;

  import rxde_pkg::*;
  import rxde_ref_pkg::*;

  // RESET LENGTHS AND LIMITS
  localparam real RX_RESET_MIN_NS = 80.0;
  localparam real CORE_RESET_MIN_NS = 80.0;
  localparam real RING_RESET_MIN_NS = 80.0;
  localparam real POWER_UP_RESET_NS = 120.0;
  localparam real RX_PERIOD_NS = 1.28;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int WEST_QUEUE_DEPTH = 3;
  localparam int DRAIN_FILL = 1984;      // never waits on window space
  localparam int DRAIN_AT_ONCE = 3;      // connections drained together in the engine-rate run
  localparam real ENGINE_GBPS_MIN = 162.0;
  localparam real RELEASE_BOUND_NS = 1000.0;  // close to ST_CTX_CLOSED with no other work due

  // CLOCKS
  real core_period_ns = 0.709;
  real core_high_ns;
  real core_low_ns;
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  event core_sample;
  event rx_sample;
  event ring_sample;

  // PORTS
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic occ_core_en = 1'b0;
  logic occ_rx_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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

  eupheme_rxde dut (
    .core_clk(core_clk),
    .rx_clk(rx_clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .rx_rst_n(rx_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .occ_core_en(occ_core_en),
    .occ_rx_en(occ_rx_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_data(seg_data),
    .seg_first(seg_first),
    .seg_last(seg_last),
    .seg_conn(seg_conn),
    .seg_seq(seg_seq),
    .seg_len(seg_len),
    .seg_open(seg_open),
    .seg_close(seg_close),
    .seg_proto(seg_proto),
    .seg_hdgst(seg_hdgst),
    .seg_ddgst(seg_ddgst),
    .seg_drop_valid(seg_drop_valid),
    .seg_drop_conn(seg_drop_conn),
    .seg_drop_seq(seg_drop_seq),
    .seg_drop_len(seg_drop_len),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_kind(eg_kind),
    .eg_data(eg_data),
    .eg_addr(eg_addr),
    .eg_bytes(eg_bytes),
    .eg_ctx(eg_ctx),
    .eg_conn(eg_conn),
    .tag_valid(tag_valid),
    .tag_ready(tag_ready),
    .tag_index(tag_index),
    .tag_data(tag_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data)
  );

  // BENCH STATE
  string test_name = "workload";
  int seed = 1;
  random_source random;
  reference_model model;
  ring_model ring;

  segment west_queue[$];
  segment again_queue[$];
  byte_range again_ranges[$];
  connection again_owners[$];
  longint again_times[$];
  longint again_delay_ps = 0;
  connection reopen_queue[$];
  logic [7:0] tag_queue_index[$];
  logic [63:0] tag_queue_data[$];
  logic [31:0] ring_queue[$];

  segment west_current;
  int west_beat;
  bit west_hold = 0;
  bit ingress_off = 0;
  bit west_manual = 0;
  longint west_accepts = 0;

  // eg_ready: 0 always high, 1 random, 2 long stalls, 3 held low
  int egress_pattern = 0;
  int ring_ready_percent = 100;

  bit measuring = 0;
  longint window_cycles;
  longint window_accepts;
  longint window_idle;

  longint rx_reset_start = -1;
  longint rx_reset_end = -1;
  longint core_reset_start = -1;
  longint core_reset_end = -1;
  bit rx_reset_seen = 0;

  int core_reset_cycles_rx = 0;
  int core_sweep_cycles = 0;
  int next_conn = 1;
  int next_tag_index = 0;
  longint deadline_ns = 200000;
  longint last_activity = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // CLOCK GENERATORS
  // Each generator raises a sample event 1 ps before its rising edge. Monitors read the
  // ports there, so that a ready that a reset drops mid-cycle is seen as the edge sees it.

  initial begin : core_clock
    if ($value$plusargs("period_ns=%f", core_period_ns))
      $display("core_clk period %0.3f ns", core_period_ns);
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    #0.3;
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns - 0.001);
      ->core_sample;
      #0.001;
    end
  end

  initial begin : rx_clock
    #0.1;
    forever begin
      rx_clk = 1'b1;
      #(RX_PERIOD_NS / 2.0);
      rx_clk = 1'b0;
      #(RX_PERIOD_NS / 2.0 - 0.001);
      ->rx_sample;
      #0.001;
    end
  end

  initial begin : ring_clock
    #1.7;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0 - 0.001);
      ->ring_sample;
      #0.001;
    end
  end

  // The tester keeps scan_clk low around each capture, so the generator can be parked low.
  bit scan_clk_hold = 0;
  bit scan_clk_parked = 0;

  initial begin : scan_clock
    #3.3;
    forever begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk_parked = scan_clk_hold;
      while (scan_clk_hold)
        @(scan_clk_hold);
      scan_clk_parked = 0;
    end
  end

  // WEST PORT

  task automatic drive_west();
    if (west_current == null || west_hold) begin
      seg_valid = 1'b0;
      seg_first = 1'b0;
      seg_last = 1'b0;
      return;
    end
    seg_valid = 1'b1;
    seg_data = west_current.beat(west_beat);
    seg_first = west_beat == 0;
    seg_last = west_beat == west_current.beats() - 1;
    seg_conn = west_beat == 0 ? west_current.conn[11:0] : 12'(random.next());
    seg_seq = west_beat == 0 ? west_current.sequence_number : random.next();
    seg_len = west_beat == 0 ? west_current.length[13:0] : 14'(random.next());
    seg_open = west_beat == 0 ? west_current.open : 1'b0;
    seg_close = west_beat == 0 ? west_current.close : 1'b0;
    seg_proto = west_current.protocol;
    seg_hdgst = west_current.header_digest;
    seg_ddgst = west_current.data_digest;
  endtask

  task automatic handle_drop_report();
    int action;
    connection owner;
    byte_range entry;
    longint position;
    action = model.west_report(int'(seg_drop_conn), seg_drop_seq, int'(seg_drop_len), now_ps());
    owner = model.reported;
    if (action == REPORT_PRESENT_AGAIN) begin
      // A function call inside the constructor's arguments came out as 0 in the simulator.
      position = sequence_to_position(owner.isn, seg_drop_seq);
      entry = new(position, int'(seg_drop_len));
      again_ranges.push_back(entry);
      again_owners.push_back(owner);
      again_times.push_back(now_ps() + again_delay_ps);
    end else if (action == REPORT_OPEN_AGAIN) begin
      reopen_queue.push_back(owner);
    end
  endtask

  // Dropped ranges go back once rcv_nxt reaches them, so that a range presented again is
  // always in order and never meets an undecided window. A range from the initial sequence
  // opens the connection unless its close was presented, and a range that ends at a
  // presented close closes it again.
  task automatic release_again_ranges();
    connection owner;
    byte_range entry;
    longint last;
    segment item;
    for (int index = 0; index < again_ranges.size(); index++) begin
      owner = again_owners[index];
      entry = again_ranges[index];
      if (owner.abort_state != ABORT_NONE || owner.released) begin
        again_ranges.delete(index);
        again_owners.delete(index);
        again_times.delete(index);
        index--;
      end else if (owner.rcv_nxt >= entry.position && now_ps() >= again_times[index]) begin
        for (longint first = entry.position; first < entry.position + entry.length; first += 1460) begin
          last = first + 1460 < entry.position + entry.length ? first + 1460 : entry.position + entry.length;
          item = owner.cut(first, int'(last - first), first == 0 && owner.close_state == CLOSE_NONE,
                           last == owner.close_position && owner.close_state == CLOSE_DATA);
          item.represented = 1;
          again_queue.push_back(item);
        end
        again_ranges.delete(index);
        again_owners.delete(index);
        again_times.delete(index);
        index--;
      end
    end
  endtask

  initial begin : west_driver
    bit accepted;
    bit west_gap;
    forever begin
      @(rx_sample);

      // resets
      if (rx_rst_n === 1'b0 && seg_ready === 1'b1)
        fail("seg_ready is high while rx_rst_n is asserted");
      if (ingress_off && seg_ready === 1'b1)
        fail("seg_ready is high while REG_RX_CONTROL holds the ingress off");
      if (core_reset_cycles_rx > 3 && seg_ready === 1'b1)
        fail("seg_ready is high during a core reset");
      if (seg_ready === 1'b1 && core_sweep_cycles < 256)
        fail($sformatf("seg_ready rose %0d core cycles after a core reset, before the tag sweep can end",
                       core_sweep_cycles));

      // drop reports
      if (rx_reset_seen && rx_rst_n === 1'b0 && seg_drop_valid === 1'b1)
        fail("seg_drop_valid is high during an rx reset");
      rx_reset_seen = rx_rst_n === 1'b0;
      if (seg_drop_valid === 1'b1 && rx_rst_n === 1'b1)
        handle_drop_report();

      // accepted beats
      accepted = !west_manual && seg_valid === 1'b1 && seg_ready === 1'b1;
      if (measuring) begin
        window_cycles++;
        if (seg_valid !== 1'b1)
          window_idle++;
        if (accepted)
          window_accepts++;
      end
      if (accepted) begin
        west_accepts++;
        last_activity = now_ps();
        if (west_beat == 0)
          model.segment_accepted(west_current, now_ps() + 1);
        west_beat++;
        if (west_beat == west_current.beats()) begin
          west_current = null;
          west_beat = 0;
        end
      end
      release_again_ranges();
      model.settle_opens(now_ps());

      @(posedge rx_clk);
      #0.1;
      if (west_current == null) begin
        if (again_queue.size() > 0)
          west_current = again_queue.pop_front();
        else if (west_queue.size() > 0)
          west_current = west_queue.pop_front();
        west_beat = 0;
      end
      // Some simulators read a member behind a null handle in one condition, so the gap is read apart.
      west_gap = 0;
      if (west_current != null)
        if (west_beat == 0 && west_current.idle_before > 0)
          west_gap = 1;
      if (west_manual) begin
      end else if (west_gap) begin
        west_current.idle_before--;
        seg_valid = 1'b0;
        seg_first = 1'b0;
        seg_last = 1'b0;
      end else begin
        drive_west();
      end
    end
  end

  // Core cycles since the last core reset ended, for the sweep rule.
  always @(posedge core_clk)
    core_sweep_cycles <= core_rst_n === 1'b0 ? 0 : core_sweep_cycles < 100000 ? core_sweep_cycles + 1 : core_sweep_cycles;

  // Core reset length as seen from the rx side, for the seg_ready rule.
  always @(posedge rx_clk)
    core_reset_cycles_rx <= core_rst_n === 1'b0 ? core_reset_cycles_rx + 1 : 0;

  // EAST PORT

  longint east_load_time = 0;
  bit east_held = 0;
  connection hold_before_last;  // eg_ready falls when only this connection's status word is due
  bit core_reset_seen = 0;

  initial begin : east_monitor
    forever begin
      @(core_sample);
      if (core_rst_n === 1'b0 && tag_ready === 1'b1)
        fail("tag_ready is high while core_rst_n is asserted");
      if (tag_ready === 1'b1 && core_sweep_cycles < 256)
        fail($sformatf("tag_ready rose %0d core cycles after a core reset, before the tag sweep can end",
                       core_sweep_cycles));
      if (core_reset_seen && core_rst_n === 1'b0 && eg_valid === 1'b1)
        fail("eg_valid is high during a core reset");
      core_reset_seen = core_rst_n === 1'b0;

      if (eg_valid === 1'b1 && !east_held)
        east_load_time = now_ps() + 1 - longint'(core_period_ns * 1000.0 + 0.5);
      if (eg_valid === 1'b1 && eg_ready === 1'b1) begin
        last_activity = now_ps();
        model.east_word(int'(eg_kind), eg_data, eg_addr, int'(eg_bytes), int'(eg_ctx), int'(eg_conn),
                        east_load_time);
        east_held = 0;
        if (hold_before_last != null)
          if (hold_before_last.items.size() == 1)
            if (hold_before_last.items[0].kind == KIND_STATUS) begin
              egress_pattern = 3;
              hold_before_last = null;
            end
      end else begin
        east_held = eg_valid === 1'b1;
      end

      core_cycle++;
      if (eg_valid === 1'b1 && eg_ready === 1'b1 && drain_probe)
        note_drain_word();
      if (eg_valid === 1'b1 && eg_ready === 1'b1 && east_log_on)
        note_east_word();

      if (tag_valid === 1'b1 && tag_ready === 1'b1) begin
        model.install_tag(int'(tag_index), tag_data);
        void'(tag_queue_index.pop_front());
        void'(tag_queue_data.pop_front());
      end

      @(posedge core_clk);
      #0.06;
      case (egress_pattern)
        0: eg_ready = 1'b1;
        1: eg_ready = random.chance(70);
        2: eg_ready = egress_stall_step();
        default: eg_ready = 1'b0;
      endcase
      tag_valid = tag_queue_index.size() > 0;
      if (tag_queue_index.size() > 0) begin
        tag_index = tag_queue_index[0];
        tag_data = tag_queue_data[0];
      end
    end
  end

  // Placement and payload bytes of each connection, with the core cycles of its first and last word.
  bit drain_probe = 0;
  longint core_cycle = 0;
  longint drain_first_cycle [int];
  longint drain_last_cycle [int];
  longint drain_bytes [int];

  function automatic void note_drain_word();
    int key = int'(eg_conn);
    if (eg_kind != 2'd0 && eg_kind != 2'd2)
      return;
    if (!drain_first_cycle.exists(key)) begin
      drain_first_cycle[key] = core_cycle;
      drain_bytes[key] = 0;
    end else begin
      drain_bytes[key] += longint'(eg_bytes);
    end
    drain_last_cycle[key] = core_cycle;
  endfunction

  // East words in the order taken, for the directed cases' own checks.
  bit east_log_on = 0;
  int east_kind[$];
  logic [127:0] east_data[$];
  logic [63:0] east_address[$];
  int east_count[$];
  int east_ctx[$];
  int east_conn[$];
  longint east_time[$];

  function automatic void note_east_word();
    east_kind.push_back(int'(eg_kind));
    east_data.push_back(eg_data[127:0]);
    east_address.push_back(eg_addr);
    east_count.push_back(int'(eg_bytes));
    east_ctx.push_back(int'(eg_ctx));
    east_conn.push_back(int'(eg_conn));
    east_time.push_back(now_ps());
  endfunction

  function automatic void east_log_clear();
    east_kind.delete();
    east_data.delete();
    east_address.delete();
    east_count.delete();
    east_ctx.delete();
    east_conn.delete();
    east_time.delete();
  endfunction

  int egress_stall_left = 0;
  bit egress_stall_state = 1;

  function automatic bit egress_stall_step();
    if (egress_stall_left == 0) begin
      egress_stall_state = !egress_stall_state;
      egress_stall_left = egress_stall_state ? random.range(40, 300) : random.range(100, 700);
    end
    egress_stall_left--;
    return egress_stall_state;
  endfunction

  // RING PORTS

  bit ring_reset_seen = 0;

  initial begin : ring_driver
    forever begin
      @(ring_sample);
      if (ring_rst_n === 1'b0 && ring_in_ready === 1'b1)
        fail("ring_in_ready is high while ring_rst_n is asserted");
      if (ring_reset_seen && ring_rst_n === 1'b0 && ring_out_valid === 1'b1)
        fail("ring_out_valid is high during a ring reset");
      ring_reset_seen = ring_rst_n === 1'b0;
      if (ring_in_valid === 1'b1 && ring_in_ready === 1'b1) begin
        ring.request(ring_in_data, now_ps());
        void'(ring_queue.pop_front());
      end
      if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
        last_activity = now_ps();
        ring.response(ring_out_data);
        check_quiet_period();
      end

      @(posedge ring_clk);
      #0.5;
      ring_in_valid = ring_queue.size() > 0;
      if (ring_queue.size() > 0)
        ring_in_data = ring_queue[0];
      ring_out_ready = random.chance(ring_ready_percent);
    end
  end

  // After its reset ends a register unit takes no access for 64 rx_clk or 128 core_clk
  // cycles, so an access taken at the ring port since the reset began answers no earlier.
  function automatic void check_quiet_period();
    bit to_rx;
    longint start;
    longint finish;
    longint quiet;
    if (!ring.last_local)
      return;
    to_rx = ring.last_address[7];
    start = to_rx ? rx_reset_start : core_reset_start;
    finish = to_rx ? rx_reset_end : core_reset_end;
    quiet = to_rx ? 64 * model.rx_period_ps : 128 * model.core_period_ps;
    if (finish >= 0 && ring.last_request_time >= start && now_ps() < finish + quiet)
      fail($sformatf("register %02h answered %0d ps after its reset ended, inside the quiet period",
                     ring.last_address, now_ps() - finish));
  endfunction

  // CONNECTIONS THAT WAIT FOR A CONTEXT

  initial begin : reopen
    connection owner;
    segment item;
    forever begin
      #200;
      if (reopen_queue.size() > 0 && (now_ps() < model.uncertain_until || model.context_free(now_ps()))) begin
        owner = reopen_queue.pop_front();
        if (owner.abort_state != ABORT_NONE || owner.open_state != OPEN_REFUSED)
          continue;
        owner.open_state = OPEN_NONE;
        item = owner.cut(owner.open_position, owner.open_length, 1, owner.open_close);
        item.represented = 1;
        again_queue.push_back(item);
      end
    end
  end

  // WATCHDOG

  // A run fails at its deadline, or after 10 us in which no port moved while work was due.
  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > deadline_ns || now_ps() - last_activity > 10000000) begin
        foreach (model.everyone[index])
          if (!model.everyone[index].settled())
            $display("  %s", model.everyone[index].progress());
        fail($sformatf("watchdog: run %s stopped at %0d ns", test_name, longint'($realtime)));
      end
    end
  end

  // HELPERS

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_rx(int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  function automatic bit queued(connection owner);
    foreach (west_queue[index])
      if (west_queue[index].conn == owner.conn)
        return 1;
    foreach (again_queue[index])
      if (again_queue[index].conn == owner.conn)
        return 1;
    foreach (again_owners[index])
      if (again_owners[index] == owner)
        return 1;
    if (west_current != null && west_current.conn == owner.conn)
      return 1;
    return 0;
  endfunction

  task automatic present(segment item);
    while (west_queue.size() >= WEST_QUEUE_DEPTH)
      @(posedge rx_clk);
    west_queue.push_back(item);
  endtask

  // Waits until the model has seen the connection's open accepted and bound.
  task automatic wait_bound(connection owner);
    while (owner.open_state != OPEN_BOUND && owner.abort_state == ABORT_NONE)
      @(posedge rx_clk);
  endtask

  task automatic wait_idle(connection owner);
    while (queued(owner) || !owner.settled())
      @(posedge core_clk);
  endtask

  function automatic bit bench_idle();
    return west_queue.size() == 0 && again_queue.size() == 0 && again_ranges.size() == 0 &&
           reopen_queue.size() == 0 && west_current == null && tag_queue_index.size() == 0 &&
           ring_queue.size() == 0 && ring_in_valid !== 1'b1;
  endfunction

  task automatic wait_all_settled();
    while (!(bench_idle() && model.all_settled() && ring.required() == 0))
      @(posedge core_clk);
  endtask

  function automatic logic [31:0] random_isn();
    logic [31:0] value = random.next();
    if (random.chance(25))
      value = 32'hFFFF_F000 + random.range(0, 4095);
    return value;
  endfunction

  // Installs a command's tag and returns its value; the low eight bits are unique in the run.
  function automatic logic [31:0] add_command(connection owner);
    logic [31:0] tag;
    longint buffer_address;
    int index = next_tag_index;
    next_tag_index = (next_tag_index + 1) % 256;
    tag = {16'h0, 8'(random.next()), 8'(index)};
    buffer_address = {11'(random.next()), 32'(random.next()), 6'b0};
    tag_queue_index.push_back(8'(index));
    tag_queue_data.push_back(tag_mirror::make_entry(owner.conn, tag, buffer_address));
    owner.command_tags.push_back(tag);
    return tag;
  endfunction

  function automatic connection new_connection(bit protocol, bit header_digest, bit data_digest, int commands);
    connection owner;
    owner = model.open_connection(next_conn, protocol, header_digest, data_digest, random_isn());
    next_conn = next_conn % 4000 + 1;
    for (int index = 0; index < commands; index++)
      void'(add_command(owner));
    return owner;
  endfunction

  task automatic wait_tags();
    while (tag_queue_index.size() > 0)
      @(posedge core_clk);
  endtask

  // Closes after the PDU in progress, so that the close never cuts a PDU.
  task automatic close_connection(connection owner);
    int index;
    longint last;
    wait_bound(owner);
    if (owner.abort_state != ABORT_NONE)
      return;
    index = owner.pdu_at(owner.sent);
    if (index < 0 || owner.pdus[index].start == owner.sent) begin
      present(owner.cut(owner.sent, 0, 0, 1));
      return;
    end
    last = owner.pdus[index].start + owner.pdus[index].total_length;
    while (owner.sent < last) begin
      int length = last - owner.sent > 1460 ? 1460 : int'(last - owner.sent);
      present(owner.next_segment(length, 0, owner.sent + length == last));
    end
  endtask

  function automatic string gbps(longint accepts, longint cycles);
    return $sformatf("%0.2f", 512.0 * accepts / (cycles * RX_PERIOD_NS));
  endfunction

  // RESETS

  task automatic power_up();
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(POWER_UP_RESET_NS);
    core_rst_n = 1'b1;
    #0.37;
    rx_rst_n = 1'b1;
    #1.1;
    ring_rst_n = 1'b1;
    while (tag_ready !== 1'b1)
      @(posedge core_clk);
    model.uncertain_until = now_ps() + 2000000;
    last_activity = now_ps();
  endtask

  // Flushes the bench's own queues of a connection that a reset has cut off.
  task automatic forget_aborted(bit rx);
    segment kept[$];
    foreach (west_queue[index])
      if (west_queue[index].owner.abort_state == ABORT_NONE)
        kept.push_back(west_queue[index]);
    west_queue = kept;
    kept.delete();
    foreach (again_queue[index])
      if (again_queue[index].owner.abort_state == ABORT_NONE)
        kept.push_back(again_queue[index]);
    again_queue = kept;
    if (rx && west_current != null) begin
      west_current = null;
      west_beat = 0;
    end
  endtask

  // Asserts the chosen resets together and releases each after its own length.
  task automatic pulse_resets(bit rx, bit core, bit ring_node, real rx_ns, real core_ns, real ring_ns);
    longint start = now_ps();
    west_hold = 1;
    if (rx)
      rx_rst_n = 1'b0;
    if (core)
      core_rst_n = 1'b0;
    if (ring_node)
      ring_rst_n = 1'b0;
    if (rx) begin
      rx_reset_start = start;
      rx_reset_end = -1;
    end
    if (core) begin
      core_reset_start = start;
      core_reset_end = -1;
    end
    if (rx)
      model.rx_reset(start, start + longint'(rx_ns * 1000.0));
    if (core)
      model.core_reset(start, start + longint'(core_ns * 1000.0));
    if (ring_node)
      ring.reset();
    ring.domain_reset(rx, core);
    if (core && !rx && west_beat > 0)
      model.rx_counts_uncertain = 1;
    if (rx || core)
      forget_aborted(rx);
    if (core) begin
      tag_queue_index.delete();
      tag_queue_data.delete();
    end
    fork
      if (rx) begin
        #(rx_ns);
        rx_rst_n = 1'b1;
        rx_reset_end = now_ps();
      end
      if (core) begin
        #(core_ns);
        core_rst_n = 1'b1;
        core_reset_end = now_ps();
      end
      if (ring_node) begin
        #(ring_ns);
        ring_rst_n = 1'b1;
      end
    join
    west_hold = 0;
  endtask

  // TRAFFIC

  // In-order 1,460-byte segments round-robin over the connections until the given time.
  task automatic run_in_order(connection group[$], int length, real until_ns);
    int turn = 0;
    int skipped = 0;
    while ($realtime < until_ns) begin
      connection owner = group[turn % group.size()];
      turn++;
      if (owner.abort_state == ABORT_NONE && owner.close_state == CLOSE_NONE && owner.sent == 0) begin
        present(owner.next_segment(length, 1, 0));
        skipped = 0;
      end else if (owner.abort_state == ABORT_NONE && owner.close_state == CLOSE_NONE &&
                   owner.open_state == OPEN_BOUND && !owner.question) begin
        present(owner.next_segment(length));
        skipped = 0;
      end else if (++skipped >= group.size()) begin
        @(posedge rx_clk);
        skipped = 0;
      end
    end
  endtask

  task automatic close_all(connection group[$]);
    foreach (group[index])
      if (group[index].abort_state == ABORT_NONE && group[index].close_state == CLOSE_NONE &&
          group[index].sent > 0) begin
        wait_bound(group[index]);
        if (group[index].abort_state == ABORT_NONE)
          close_connection(group[index]);
      end
  endtask

  // Runs a measured window of back-to-back offer and prints the rate, which must reach the
  // given minimum where the rate is a goal.
  task automatic measure(connection group[$], int length, real warm_ns, real window_ns, string figure,
                         real minimum = 0.0);
    real start_ns = $realtime;
    fork
      run_in_order(group, length, start_ns + warm_ns + window_ns + 50.0);
      begin
        #(warm_ns);
        @(posedge rx_clk);
        window_cycles = 0;
        window_accepts = 0;
        window_idle = 0;
        measuring = 1;
        #(window_ns);
        measuring = 0;
        if (window_idle != 0)
          fail($sformatf("the bench left %0d idle cycles in the measured window", window_idle));
        $display("FIGURE %s %s", figure, gbps(window_accepts, window_cycles));
        if (512.0 * window_accepts / (window_cycles * RX_PERIOD_NS) < minimum)
          fail($sformatf("%s is %s Gb/s, below its goal of %0.0f", figure, gbps(window_accepts, window_cycles),
                         minimum));
      end
    join
  endtask

  // REGISTERS

  // One access at this node; returns the response data, the value before the access.
  task automatic access_register(logic [7:0] address, bit write, logic [15:0] value, output logic [15:0] result);
    ring_queue.push_back({1'b0, write, 6'd0, address, write ? value : 16'h0});
    while (ring_queue.size() > 0 || ring.required() > 0)
      @(posedge ring_clk);
    result = ring.last_read[int'(address)];
  endtask

  task automatic expect_register(logic [7:0] address, int expected, string name);
    logic [15:0] value;
    access_register(address, 0, 0, value);
    if (expected > 16'hFFFF)
      expected = 16'hFFFF;
    if (value != 16'(expected))
      fail($sformatf("register %s (%02h) reads %0d, the run gives %0d", name, address, value, expected));
  endtask

  // The counters against the words and reports the run has seen, once the block is idle.
  task automatic check_counters();
    wait_all_settled();
    #500;
    for (int code = 0; code < 7; code++)
      expect_register(REG_DROP_BASE + 8'(code), model.count_of(8'h10 + 8'(code)), $sformatf("drop %02h", 16 + code));
    expect_register(8'h17, 0, "reserved");
    expect_register(REG_PDUS_DONE, model.count_of(ST_PDU_DONE), "PDUs done");
    expect_register(REG_HDGST_ERRORS, model.header_errors, "header digest errors");
    expect_register(REG_DDGST_ERRORS, model.data_errors, "data digest errors");
    expect_register(REG_TAG_MISSES, model.tag_misses, "tag misses");
    if (!model.rx_counts_uncertain) begin
      expect_register(REG_RX_ACCEPTED, model.rx_segments - model.rx_unbound - model.rx_refused, "rx accepted");
      expect_register(REG_RX_UNBOUND, model.rx_unbound, "rx unbound");
      expect_register(REG_RX_NO_CTX, model.rx_refused, "rx no context");
    end
    expect_register(REG_RX_BOUND, model.contexts_held(now_ps(), 0), "rx bound");
    expect_register(REG_ID, ID_VALUE, "identifier");
  endtask

  // Writes REG_CONTROL and applies it to the PDUs generated from then on.
  task automatic set_control(logic [15:0] value);
    logic [15:0] previous;
    access_register(REG_CONTROL, 1, value, previous);
    model.set_control(value);
  endtask

  // CASES FROM THE PROTOCOL MODELS

  // A segment behind a zero-length close, taken before the release or discarded after it
  // (model_data_behind_release).
  task automatic case_data_behind_release();
    connection owner = new_connection(PROTO_NVME, 1, 1, 1);
    wait_tags();
    owner.append(owner.make_data(owner.command_tags[0], 0, 96));
    owner.append(owner.make_data(owner.command_tags[0], 96, 300));
    present(owner.cut(0, 128, 1, 0));
    present(owner.cut(0, 64, 0, 0));
    present(owner.cut(128, 0, 0, 1));
    present(owner.cut(64, 128, 0, 0));
    owner.sent = 192;
    wait_idle(owner);
  endtask

  // A late duplicate after the release is reported but never opens the connection again,
  // and the ID then opens afresh at the same sequence (model_reopen_after_close).
  task automatic case_reopen_after_close();
    connection owner = new_connection(PROTO_NVME, 1, 1, 1);
    connection again;
    wait_tags();
    owner.append(owner.make_data(owner.command_tags[0], 0, 32));
    present(owner.next_segment(64, 1, 0));
    present(owner.cut(64, 0, 0, 1));
    wait_idle(owner);
    #(model.release_settle_ps / 1000.0);
    present(owner.cut(0, 64, 0, 0));
    wait_idle(owner);
    again = model.open_connection(owner.conn, PROTO_NVME, 1, 1, owner.isn);
    again.command_tags = owner.command_tags;
    again.append(again.make_data(again.command_tags[0], 0, 32));
    present(again.next_segment(64, 1, 0));
    close_connection(again);
    wait_idle(again);
  endtask

  // An rx reset closes a context that holds an island, and the island's drop sends no
  // report to the connection opened again under that ID (model_rx_reset_island_report).
  // With the egress held from the first segment on, the engine that holds the context cannot
  // give it back, so the release and the island drop come after the reset handshake ends.
  task automatic case_rx_reset_island_report(bit hold_egress);
    connection owner = new_connection(PROTO_NVME, 1, 1, 1);
    connection again;
    wait_tags();
    owner.append(owner.make_data(owner.command_tags[0], 0, 300));
    if (hold_egress)
      egress_pattern = 3;
    present(owner.cut(0, 64, 1, 0));
    present(owner.cut(128, 64, 0, 0));
    owner.sent = 192;
    while (!owner.island || queued(owner))
      @(posedge rx_clk);
    #200;
    pulse_resets(1, 0, 0, RX_RESET_MIN_NS, 0, 0);
    if (hold_egress) begin
      #400;
      egress_pattern = 0;
    end
    again = model.open_connection(owner.conn, PROTO_NVME, 1, 1, random_isn());
    again.command_tags = owner.command_tags;
    again.append(again.make_data(again.command_tags[0], 0, 96));
    present(again.next_segment(128, 1, 0));
    close_connection(again);
    wait_all_settled();
  endtask

  // SUCCESS WITHOUT LAST_PDU

  function automatic string framing(pdu item);
    if (item.stops_stream())
      return $sformatf("header descriptor and status %02h, rest of the stream discarded", item.stop_code());
    if (item.placed())
      return "placed";
    return "header descriptor and payload";
  endfunction

  function automatic string check_state(pdu item);
    if (item.checks_success)
      return "check on";
    return "check off";
  endfunction

  function automatic string hit_name(bit hit);
    if (hit)
      return "hit";
    return "miss";
  endfunction

  // The command's tag, or one that misses on its high byte
  function automatic logic [15:0] success_tag(connection owner, bit hit);
    logic [15:0] tag = owner.command_tags[0][15:0];
    if (!hit)
      tag[15:8] = tag[15:8] + 8'd1;
    return tag;
  endfunction

  // The PDU sits between a placed PDU and more of the stream, which the engine discards when
  // the PDU stops it.
  task automatic case_success_early(bit hit, bit header_digest, int longest, string label);
    connection owner = new_connection(PROTO_NVME, header_digest, 1, 1);
    pdu item;
    wait_tags();
    owner.append(owner.make_data(owner.command_tags[0], 0, 256));
    item = pdu::nvme_flagged(success_tag(owner, hit), 256, 400, 1, 0, header_digest, 1, random);
    owner.append(item);
    owner.append(owner.make_data(owner.command_tags[0], 656, 200));
    owner.append(pdu::nvme(NVME_CAPSULE_RESPONSE, owner.command_tags[0][15:0], 0, 0, header_digest, 1, random));
    send_cut_randomly(owner, 1, longest);
    close_connection(owner);
    wait_idle(owner);
    $display("case SUCCESS without LAST_PDU, %s, %s, %s: %s", hit_name(hit), label, check_state(item),
             framing(item));
  endtask

  // The first segment ends inside the PDU's header or its digest, so the engine gives the
  // context back there. REG_CONTROL is then written, and the later reading of bit 2 decides.
  // The rest follows in small segments with a pause after each, so that the context is also
  // given back while the engine discards.
  task automatic case_success_split(int split, bit hit, logic [15:0] control);
    connection owner = new_connection(PROTO_NVME, 1, 1, 1);
    pdu item;
    string first_state;
    wait_tags();
    owner.append(owner.make_data(owner.command_tags[0], 0, 100 + split));
    item = pdu::nvme_flagged(success_tag(owner, hit), 0, 300, 1, 0, 1, 1, random);
    owner.append(item);
    owner.append(owner.make_data(owner.command_tags[0], 300, 120));
    present(owner.next_segment(int'(item.start) + split, 1, 0));
    wait_idle(owner);
    wait_core(64);
    first_state = check_state(item);
    if (control != ring.control) begin
      set_control(control);
      item.checks_success = control[2];
    end
    while (owner.sent < owner.stream.size()) begin
      int length = random.range(1, 160);
      if (owner.sent + length > owner.stream.size())
        length = int'(owner.stream.size() - owner.sent);
      present(owner.next_segment(length));
      wait_idle(owner);
      wait_core(64);
    end
    close_connection(owner);
    wait_idle(owner);
    $display("case SUCCESS without LAST_PDU, %s, given back at header byte %0d with the %s, then the %s: %s",
             hit_name(hit), split, first_state, check_state(item), framing(item));
  endtask

  // A close inside the header digest cuts the PDU after the engine has taken its length fields.
  task automatic case_success_truncated();
    connection owner = new_connection(PROTO_NVME, 1, 1, 1);
    wait_tags();
    owner.append(owner.make_data(owner.command_tags[0], 0, 200));
    owner.append(pdu::nvme_flagged(success_tag(owner, 1), 200, 300, 1, 0, 1, 1, random));
    present(owner.next_segment(int'(owner.pdus[1].start) + 26, 1, 0));
    wait_idle(owner);
    wait_core(64);
    present(owner.cut(owner.sent, 0, 0, 1));
    wait_idle(owner);
    $display("case SUCCESS without LAST_PDU, close inside its header digest: status %02h", ST_PDU_TRUNCATED);
  endtask

  // A failed header digest, data past the cap, and a pad up to PDO. The header framed alone
  // must leave once its digest is in, without the pad.
  task automatic case_success_other_rules();
    connection owner;
    pdu item;
    int waited = 0;

    owner = new_connection(PROTO_NVME, 1, 1, 1);
    wait_tags();
    item = pdu::nvme_flagged(success_tag(owner, 1), 0, 300, 1, 0, 1, 1, random);
    item.bad_header_digest = 1;
    item.seal();
    owner.append(item);
    owner.append(owner.make_data(owner.command_tags[0], 300, 100));
    send_cut_randomly(owner, 1);
    close_connection(owner);
    wait_idle(owner);
    $display("case SUCCESS without LAST_PDU, hit, failed header digest: %s", framing(item));

    owner = new_connection(PROTO_NVME, 1, 1, 1);
    wait_tags();
    item = pdu::nvme_over_cap(success_tag(owner, 1), 300, 1, 1, random);
    item.set_success_flags(1, 0);
    owner.append(owner.make_data(owner.command_tags[0], 0, 100));
    owner.append(item);
    send_cut_randomly(owner, 1);
    close_connection(owner);
    wait_idle(owner);
    $display("case SUCCESS without LAST_PDU, hit, data past the cap: %s", framing(item));

    owner = new_connection(PROTO_NVME, 1, 1, 1);
    wait_tags();
    owner.append(owner.make_data(owner.command_tags[0], 0, 100));
    item = pdu::nvme_padded(success_tag(owner, 1), 100, 200, 20, 1, 1, random);
    item.set_success_flags(1, 0);
    owner.append(item);
    present(owner.next_segment(int'(item.start) + 30, 1, 0));
    while (!owner.engine_done && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (!owner.engine_done)
      fail($sformatf("%s: no ST_PDU_MALFORMED while its pad was incomplete; %s", item.describe(), owner.progress()));
    present(owner.next_segment(int'(owner.stream.size() - owner.sent)));
    close_connection(owner);
    wait_idle(owner);
    $display("case SUCCESS without LAST_PDU, hit, 20 pad bytes before PDO, 2 of them in: %s", framing(item));
  endtask

  // With REG_CONTROL bit 2 set, C2HData with SUCCESS and LAST_PDU or with neither, and other
  // PDUs with FLAGS bits 3:2 at 10, are framed as they were before the check.
  task automatic case_success_framed();
    connection owner = new_connection(PROTO_NVME, 1, 1, 1);
    pdu item;
    wait_tags();
    owner.append(pdu::nvme_flagged(success_tag(owner, 1), 0, 300, 1, 1, 1, 1, random));
    owner.append(pdu::nvme_flagged(success_tag(owner, 0), 0, 200, 1, 1, 1, 1, random));
    owner.append(pdu::nvme_flagged(success_tag(owner, 1), 300, 150, 0, 0, 1, 1, random));
    item = pdu::nvme(NVME_CAPSULE_RESPONSE, success_tag(owner, 1), 0, 0, 1, 1, random);
    item.set_success_flags(1, 0);
    owner.append(item);
    item = pdu::nvme(NVME_R2T, success_tag(owner, 1), 0, 0, 1, 1, random);
    item.set_success_flags(1, 0);
    owner.append(item);
    owner.append(pdu::nvme_flagged(success_tag(owner, 1), 450, 100, 1, 1, 1, 1, random));
    send_cut_randomly(owner, 1);
    close_connection(owner);
    wait_idle(owner);
    foreach (owner.pdus[index])
      if (owner.pdus[index].stops_stream())
        fail($sformatf("bench: %s stops the stream", owner.pdus[index].describe()));
    $display("case SUCCESS and LAST_PDU on a hit and a miss, C2HData without SUCCESS, %s",
             "capsule response and R2T with SUCCESS: framed");
  endtask

  // The PDU stops its context's stream, and the next binding of that context is framed from
  // its first PDU. With no other context held, both bindings get the lowest context.
  task automatic case_success_rebind();
    connection owner;
    connection again;
    wait_all_settled();
    #(model.release_settle_ps / 1000.0);
    owner = new_connection(PROTO_NVME, 1, 1, 1);
    wait_tags();
    owner.append(owner.make_data(owner.command_tags[0], 0, 180));
    owner.append(pdu::nvme_flagged(success_tag(owner, 1), 180, 500, 1, 0, 1, 1, random));
    owner.append(owner.make_data(owner.command_tags[0], 680, 220));
    send_cut_randomly(owner, 1);
    close_connection(owner);
    wait_idle(owner);
    #(model.release_settle_ps / 1000.0);

    again = new_connection(PROTO_NVME, 1, 1, 1);
    wait_tags();
    again.append(pdu::nvme_flagged(success_tag(again, 1), 0, 240, 1, 1, 1, 1, random));
    again.append(again.make_data(again.command_tags[0], 240, 300));
    send_cut_randomly(again, 1);
    close_connection(again);
    wait_idle(again);
    if (again.ctx != owner.ctx)
      fail($sformatf("%s opened on context %0d, not on context %0d that %s released", again.name(), again.ctx,
                     owner.ctx, owner.name()));
    $display("case SUCCESS without LAST_PDU, then a new binding of context %0d: %s", again.ctx,
             framing(again.pdus[0]));
  endtask

  // STREAM ENDS, PADS AND RELEASES

  // First logged word of a connection at or after an index, of a kind (-1 for any) and, for
  // a status word, of a code (-1 for any).
  function automatic int east_find(int conn, int kind, int code = -1, int from = 0);
    for (int index = from; index < east_kind.size(); index++)
      if (east_conn[index] == conn && (kind < 0 || east_kind[index] == kind) &&
          (code < 0 || east_kind[index] == KIND_STATUS && int'(east_data[index][7:0]) == code))
        return index;
    return -1;
  endfunction

  function automatic int east_total(int conn, int kind, int code = -1);
    int total = 0;
    for (int index = 0; index < east_kind.size(); index++)
      if (east_conn[index] == conn && east_kind[index] == kind &&
          (code < 0 || int'(east_data[index][7:0]) == code))
        total++;
    return total;
  endfunction

  // Placement and payload bytes of a connection
  function automatic int east_data_bytes(int conn);
    int total = 0;
    for (int index = 0; index < east_kind.size(); index++)
      if (east_conn[index] == conn && (east_kind[index] == KIND_PLACE || east_kind[index] == KIND_PAYLOAD))
        total += east_count[index];
    return total;
  endfunction

  function automatic longint east_position(connection owner, int index);
    return sequence_to_position(owner.isn, east_data[index][STATUS_SEQ_LSB +: 32]);
  endfunction

  task automatic wait_fresh();
    wait_all_settled();
    #(model.release_settle_ps / 1000.0);
    while (now_ps() < model.uncertain_until)
      @(posedge core_clk);
  endtask

  task automatic wait_idle_within(connection owner, real limit_ns, string what);
    real start_ns = $realtime;
    while (queued(owner) || !owner.settled()) begin
      if ($realtime - start_ns > limit_ns)
        fail($sformatf("%s: %s not done within %0.0f ns; %s", what, owner.name(), limit_ns, owner.progress()));
      @(posedge core_clk);
    end
  endtask

  task automatic wait_caught_up(connection owner);
    while (queued(owner) || !owner.caught_up())
      @(posedge core_clk);
  endtask

  task automatic read_counter(logic [7:0] address, output logic [15:0] value);
    access_register(address, 0, 0, value);
  endtask

  // Unbound one-beat segments in every rx_clk cycle while flood_on is set
  bit flood_on = 0;

  task automatic discard_flood(connection source);
    longint position = 0;
    while (flood_on) begin
      present(source.cut(position, 8, 0, 0));
      position += 8;
    end
  endtask

  // Ingress discards carry eg_ctx 0. Context 0 and then context 2 are closed while one is
  // offered in every rx_clk cycle, and each release must come within the bound.
  task automatic case_release_under_discards();
    connection group[$];
    connection source;
    real start_ns[2];
    wait_fresh();
    for (int index = 0; index < 4; index++) begin
      connection owner = new_connection(PROTO_NVME, 1, 1, 1);
      wait_tags();
      owner.append(owner.make_data(owner.command_tags[0], 0, 400));
      present(owner.next_segment(60, 1, 0));
      wait_bound(owner);
      group.push_back(owner);
    end
    foreach (group[index]) begin
      wait_idle(group[index]);
      if (group[index].ctx != index)
        fail($sformatf("%s took context %0d, where %0d was the lowest available", group[index].name(),
                       group[index].ctx, index));
    end

    // flood, then the rest of the streams of contexts 0 and 2 with seg_close
    source = new_connection(PROTO_NVME, 0, 0, 0);
    flood_on = 1;
    fork
      discard_flood(source);
    join_none
    for (int turn = 0; turn < 2; turn++) begin
      connection owner = group[2 * turn];
      #200;
      again_queue.push_back(owner.next_segment(int'(owner.stream.size() - owner.sent), 0, 1));
      start_ns[turn] = $realtime;
      while (!owner.released && $realtime - start_ns[turn] < 3.0 * RELEASE_BOUND_NS)
        @(posedge core_clk);
      if (!owner.released)
        fail($sformatf("context %0d not released within %0.0f ns of its close while unbound segments flowed; %s",
                       2 * turn, 3.0 * RELEASE_BOUND_NS, owner.progress()));
      if (owner.release_time / 1000.0 - start_ns[turn] > RELEASE_BOUND_NS)
        fail($sformatf("context %0d released %0.0f ns after its close while unbound segments flowed, bound %0.0f ns",
                       2 * turn, owner.release_time / 1000.0 - start_ns[turn], RELEASE_BOUND_NS));
    end
    $display("case release under discards: contexts 0 and 2 released %0.0f and %0.0f ns after their closes",
             group[0].release_time / 1000.0 - start_ns[0], group[2].release_time / 1000.0 - start_ns[1]);
    #300;
    flood_on = 0;
    close_connection(group[1]);
    close_connection(group[3]);
    wait_all_settled();
  endtask

  // Connection A on context 0 is drained, and its zero-length close comes while eg_ready is
  // low. B then opens with a whole stream and its close, and its words on context 0 must
  // follow A's ST_CTX_CLOSED. With every other context bound, B can only get context 0.
  task automatic case_binding_order(bit others_bound, bit last_held, int turn = 0);
    connection first;
    connection second;
    connection group[$];
    int closed;
    int opened;
    wait_fresh();
    first = new_connection(PROTO_NVME, 1, 1, 1);
    second = new_connection(PROTO_NVME, 1, 1, 1);
    wait_tags();
    first.append(first.make_data(first.command_tags[0], 0, 300));
    present(first.next_segment(int'(first.stream.size()), 1, 0));
    wait_idle(first);
    if (others_bound) begin
      for (int index = 1; index < NUM_CTX; index++) begin
        connection owner = new_connection(index % 2 ? PROTO_ISCSI : PROTO_NVME, 0, 0, 0);
        owner.append(owner.make_other());
        present(owner.next_segment(int'(owner.stream.size()), 1, 0));
        group.push_back(owner);
      end
      foreach (group[index])
        wait_idle(group[index]);
    end
    second.append(second.make_data(second.command_tags[0], 0, 568));
    second.append(pdu::nvme(NVME_CAPSULE_RESPONSE, second.command_tags[0][15:0], 0, 0, 1, 1, random));
    east_log_clear();
    east_log_on = 1;

    // With A's status word held in the east port register, the engine has given A back and
    // the release waits only on the egress.
    if (last_held) begin
      first.append(first.make_data(first.command_tags[0], 300, 200 + 48 * turn));
      hold_before_last = first;
      present(first.next_segment(int'(first.stream.size() - first.sent)));
      while (egress_pattern != 3)
        @(posedge core_clk);
      #100;
    end
    egress_pattern = 3;
    wait_core(8);
    present(first.cut(first.sent, 0, 0, 1));
    #300;
    model.uncertain_until = now_ps() + 2000000;
    present(second.next_segment(int'(second.stream.size()), 1, 1));
    #500;
    egress_pattern = 0;
    wait_idle(first);
    wait_idle(second);
    east_log_on = 0;

    closed = east_find(first.conn, KIND_STATUS, ST_CTX_CLOSED);
    opened = east_find(second.conn, -1);
    while (opened >= 0 && east_ctx[opened] != first.ctx)
      opened = east_find(second.conn, -1, -1, opened + 1);
    if (closed < 0)
      fail($sformatf("%s: no ST_CTX_CLOSED logged", first.name()));
    if (opened >= 0 && opened < closed)
      fail($sformatf("%s showed a word on context %0d at %0d ns, before ST_CTX_CLOSED of %s at %0d ns",
                     second.name(), first.ctx, east_time[opened] / 1000, first.name(), east_time[closed] / 1000));
    if (others_bound && second.ctx != first.ctx)
      fail($sformatf("%s bound context %0d with only context %0d released", second.name(), second.ctx, first.ctx));
    $display("case binding order, %0d other contexts bound, A's last word %0s: A released context %0d, B took context %0d after it",
             group.size(), last_held ? "held at the port" : "taken", first.ctx, second.ctx);
    close_all(group);
    wait_all_settled();
  endtask

  // A close stored by an island, whose hole fill makes the context final while its engine
  // catches up. The fill's offset from the island is swept in rx_clk cycles, with the
  // island right behind the first segment or three cycles later, each from four phases of
  // core_clk. NVMe/TCP C2HData with PDO 45 cut at 590, or an iSCSI Data-In complete at the
  // island's end.
  task automatic case_final_race(bit protocol);
    int gaps[2] = '{0, 3};
    wait_fresh();
    for (int pass = 0; pass < 8; pass++)
      for (int offset = 0; offset < 12; offset++) begin
        connection owner = new_connection(protocol, protocol, 1, 1);
        pdu item;
        segment piece;
        longint finish;
        int status;
        int expected_bytes;
        wait_tags();
        if (protocol == PROTO_NVME) begin
          item = pdu::nvme_padded(owner.command_tags[0][15:0], 0, 1000, 21, 0, 1, random);
          finish = 590;
          expected_bytes = 590 - 45;
        end else begin
          item = owner.make_data(owner.command_tags[0], 0, 600);
          finish = item.total_length;
          expected_bytes = 600;
        end
        owner.append(item);
        east_log_clear();
        east_log_on = 1;
        @(posedge rx_clk);
        wait_core(pass % 4);
        present(owner.cut(0, 264, 1, 0));
        piece = owner.cut(304, int'(finish - 304), 0, 1);
        piece.idle_before = gaps[pass / 4];
        present(piece);
        piece = owner.cut(264, 40, 0, 0);
        piece.idle_before = offset;
        present(piece);
        owner.sent = finish;
        wait_idle(owner);
        east_log_on = 0;

        status = east_find(owner.conn, KIND_STATUS, protocol == PROTO_NVME ? ST_PDU_TRUNCATED : ST_PDU_DONE);
        if (east_data_bytes(owner.conn) != expected_bytes || status < 0 ||
            east_position(owner, status) != (protocol == PROTO_NVME ? finish : item.total_length))
          fail($sformatf("%s, island gap %0d, phase %0d, fill offset %0d: %0d data bytes and %s, where %0d bytes and %s at %0d were due",
                         owner.name(), gaps[pass / 4], pass % 4, offset, east_data_bytes(owner.conn),
                         status < 0 ? "no such status" : $sformatf("status at %0d", east_position(owner, status)),
                         expected_bytes, protocol == PROTO_NVME ? "ST_PDU_TRUNCATED" : "ST_PDU_DONE", finish));
      end

    // iSCSI: the last segment carries the close and arrives as the engine catches up, 256 or
    // 16 bytes long
    if (protocol == PROTO_ISCSI)
      for (int offset = 0; offset < 96; offset++) begin
        connection owner = new_connection(PROTO_ISCSI, 1, 1, 1);
        pdu item;
        segment piece;
        int status;
        int split;
        wait_tags();
        item = owner.make_data(owner.command_tags[0], 0, 600);
        owner.append(item);
        east_log_clear();
        east_log_on = 1;
        split = offset < 48 ? 400 : 640;
        @(posedge rx_clk);
        wait_core(offset % 4);
        present(owner.cut(0, split, 1, 0));
        piece = owner.cut(split, item.total_length - split, 0, 1);
        piece.idle_before = offset % 48 / 4;
        present(piece);
        owner.sent = item.total_length;
        wait_idle(owner);
        east_log_on = 0;
        status = east_find(owner.conn, KIND_STATUS, ST_PDU_DONE);
        if (east_data_bytes(owner.conn) != 600 || status < 0)
          fail($sformatf("%s, last segment from %0d, %0d cycles behind, phase %0d: %0d data bytes, %s", owner.name(),
                         split, offset % 48 / 4, offset % 4,
                         east_data_bytes(owner.conn), status < 0 ? "no ST_PDU_DONE" : "ST_PDU_DONE"));
      end
    $display("case final context as its engine catches up, %s: every byte up to the close placed",
             protocol == PROTO_NVME ? "C2HData cut at 590" : "Data-In complete at the close");
  endtask

  // A C2HData that misses its tag, with 40 pad bytes up to PDO 64. The first segment ends in
  // the pad or at HLEN, and the rest comes 2 us later: one header descriptor, after the pad.
  task automatic case_pad_descriptor();
    int stops[2] = '{32, 24};
    wait_fresh();
    foreach (stops[turn]) begin
      connection owner = new_connection(PROTO_NVME, 0, 1, 1);
      pdu item;
      logic [15:0] earlier;
      logic [15:0] later;
      longint rest_time;
      int header;
      wait_tags();
      item = pdu::nvme_padded(success_tag(owner, 0), 0, 300, 40, 0, 1, random);
      owner.append(item);
      owner.append(owner.make_data(owner.command_tags[0], 0, 200));
      read_counter(REG_TAG_MISSES, earlier);
      east_log_clear();
      east_log_on = 1;
      present(owner.next_segment(stops[turn], 1, 0));
      #2000;
      rest_time = now_ps();
      present(owner.next_segment(int'(owner.stream.size() - owner.sent)));
      close_connection(owner);
      wait_idle(owner);
      east_log_on = 0;
      read_counter(REG_TAG_MISSES, later);

      header = east_find(owner.conn, KIND_HEADER);
      if (east_total(owner.conn, KIND_HEADER) != 1)
        fail($sformatf("%s, first segment to byte %0d: %0d header descriptors, where one was due", owner.name(),
                       stops[turn], east_total(owner.conn, KIND_HEADER)));
      if (header < 0 || east_time[header] < rest_time)
        fail($sformatf("%s, first segment to byte %0d: header descriptor before the pad came", owner.name(),
                       stops[turn]));
      if (16'(later - earlier) != 16'd1)
        fail($sformatf("%s, first segment to byte %0d: REG_TAG_MISSES rose by %0d, where one miss was due",
                       owner.name(), stops[turn], 16'(later - earlier)));
    end
    $display("case pad of a missed C2HData incomplete: one header descriptor, after the pad");
  endtask

  // Five contexts, as many as the most engines, wait for the pad of a C2HData (PDO 55, tag
  // hit) 1 to 30 bytes in, or are closed there, while four other connections stream. Every
  // other connection must still drain, and a close in the pad gives ST_PDU_TRUNCATED alone
  // with the header fields.
  task automatic case_pad_wait(bit close);
    int stops[5] = '{25, 32, 39, 47, 54};
    connection parked[$];
    connection busy[$];
    real start_ns;
    bit drained = 0;
    wait_fresh();
    for (int index = 0; index < 5; index++) begin
      connection owner = new_connection(PROTO_NVME, 0, 1, 1);
      pdu item;
      wait_tags();
      item = pdu::nvme_padded(owner.command_tags[0][15:0], 0, 200, 31, 0, 1, random);
      owner.append(item);
      owner.append(owner.make_data(owner.command_tags[0], 200, 300));
      present(owner.next_segment(stops[index], 1, 0));
      parked.push_back(owner);
    end
    foreach (parked[index])
      wait_bound(parked[index]);
    wait_core(200);
    east_log_clear();
    east_log_on = 1;
    if (close)
      foreach (parked[index])
        present(parked[index].cut(parked[index].sent, 0, 0, 1));

    for (int index = 0; index < 4; index++)
      busy.push_back(new_connection(index % 2 ? PROTO_ISCSI : PROTO_NVME, 1, 1, 2));
    wait_tags();
    start_ns = $realtime;
    fork
      begin
        run_in_order(busy, 1460, $realtime + 1500.0);
        close_all(busy);
        foreach (busy[index])
          wait_idle(busy[index]);
        drained = 1;
      end
      begin
        while (!drained && $realtime - start_ns < 8000.0)
          @(posedge core_clk);
        if (!drained)
          foreach (busy[index])
            if (queued(busy[index]) || !busy[index].settled())
              fail($sformatf("%s not drained within 8000 ns with %0d contexts %s in the pad; %s", busy[index].name(),
                             parked.size(), close ? "closed" : "waiting", busy[index].progress()));
      end
    join

    if (!close) begin
      foreach (parked[index])
        if (parked[index].released || east_find(parked[index].conn, -1) >= 0)
          fail($sformatf("%s sent words while its pad was incomplete; %s", parked[index].name(),
                         parked[index].progress()));
      foreach (parked[index])
        present(parked[index].next_segment(int'(parked[index].stream.size() - parked[index].sent)));
      foreach (parked[index])
        close_connection(parked[index]);
    end
    foreach (parked[index])
      wait_idle_within(parked[index], 4000.0, "pad");
    east_log_on = 0;

    if (close)
      foreach (parked[index]) begin
        int status = east_find(parked[index].conn, KIND_STATUS, ST_PDU_TRUNCATED);
        if (status < 0 || east_find(parked[index].conn, KIND_HEADER) >= 0 ||
            east_data[status][ST_TYPE_LSB +: 6] != 6'h07 || east_data[status][ST_FLAGS_LSB +: 2] != 2'b01 ||
            east_position(parked[index], status) != stops[index])
          fail($sformatf("%s closed %0d bytes into its pad: %s", parked[index].name(), stops[index] - 24,
                         status < 0 ? "no ST_PDU_TRUNCATED" : $sformatf("status %h", east_data[status])));
      end
    $display("case %0d contexts %s in the pad while others drain", parked.size(), close ? "closed" : "waiting");
  endtask

  // A close in the pad of a C2HData (PDO 36, 100 data bytes) after its header and digest,
  // with a close that carries data or a zero-length one: ST_PDU_TRUNCATED alone, with the
  // type, the flags and the header digest result.
  task automatic case_pad_truncated(bit header_digest, bit hit);
    int header_end = header_digest ? 28 : 24;
    wait_fresh();
    for (int cut = header_end; cut < 36; cut++) begin
      connection owner = new_connection(PROTO_NVME, header_digest, 1, 1);
      pdu item;
      int status;
      wait_tags();
      owner.append(owner.make_data(owner.command_tags[0], 0, 150));
      item = pdu::nvme_padded(success_tag(owner, hit), 150, 100, 36 - header_end, header_digest, 1, random);
      owner.append(item);
      east_log_clear();
      east_log_on = 1;
      if (cut % 2) begin
        present(owner.next_segment(int'(item.start) + cut, 1, 0));
        wait_core(40 + 8 * cut);
        present(owner.cut(owner.sent, 0, 0, 1));
      end else begin
        present(owner.next_segment(int'(item.start) + cut, 1, 1));
      end
      wait_idle(owner);
      east_log_on = 0;
      status = east_find(owner.conn, KIND_STATUS, ST_PDU_TRUNCATED);
      if (status < 0 || east_find(owner.conn, KIND_HEADER) >= 0 ||
          east_data[status][ST_TYPE_LSB +: 6] != 6'h07 || east_data[status][ST_FLAGS_LSB +: 2] != 2'b01 ||
          east_data[status][ST_HDGST_CHECKED_BIT] != header_digest || east_data[status][ST_HDGST_ERROR_BIT] ||
          east_position(owner, status) != item.start + cut)
        fail($sformatf("%s, %s, close at PDU byte %0d in the pad: %s%s", owner.name(), hit_name(hit), cut,
                       status < 0 ? "no ST_PDU_TRUNCATED" : $sformatf("status %h", east_data[status]),
                       east_find(owner.conn, KIND_HEADER) >= 0 ? " after a header descriptor" : ""));
    end
    $display("case close in the pad, %s, %s: ST_PDU_TRUNCATED with the header fields",
             header_digest ? "header digest" : "no header digest", hit_name(hit));
  endtask

  // A FIN as a zero-length close at 3,972, the end of three C2HData of 1,324 bytes, with bytes
  // before it that come later: the bytes past the window end presented again with seg_close
  // 1 us after their report, or the last segment after the FIN. A zero-length close behind
  // rcv_nxt releases at rcv_nxt and drops nothing.
  task automatic case_fin_sequence(int variant);
    connection owner;
    int closed;
    int drop;
    wait_fresh();
    owner = new_connection(PROTO_NVME, 1, 1, 1);
    owner.isn[5:0] = 6'd0;
    wait_tags();
    for (int index = 0; index < 3; index++)
      owner.append(owner.make_data(owner.command_tags[0], index * 1292, 1292));
    east_log_clear();
    east_log_on = 1;
    present(owner.cut(0, 1460, 1, 0));
    wait_caught_up(owner);
    case (variant)
      0: begin
        again_delay_ps = 1000000;
        present(owner.cut(2920, 1052, 0, 0));
        present(owner.cut(1460, 1460, 0, 0));
        present(owner.cut(3972, 0, 0, 1));
        owner.sent = 3972;
        wait_idle(owner);
        again_delay_ps = 0;
        drop = east_find(owner.conn, KIND_STATUS, ST_DROP_WINDOW);
        if (drop < 0 || east_position(owner, drop) != 3456)
          fail($sformatf("%s: the bytes from 3456 were not dropped past the window end", owner.name()));
      end
      1: begin
        present(owner.cut(1460, 1460, 0, 0));
        present(owner.cut(3972, 0, 0, 1));
        owner.sent = 2920;
        wait_caught_up(owner);
        #1000;
        if (owner.released)
          fail($sformatf("%s released before the bytes in front of its FIN came", owner.name()));
        present(owner.cut(2920, 1052, 0, 0));
        owner.sent = 3972;
        wait_idle(owner);
      end
      default: begin
        present(owner.cut(1460, 2512, 0, 0));
        present(owner.cut(3000, 0, 0, 1));
        owner.sent = 3972;
        wait_idle(owner);
      end
    endcase
    east_log_on = 0;
    closed = east_find(owner.conn, KIND_STATUS, ST_CTX_CLOSED);
    if (closed < 0 || east_position(owner, closed) != 3972 || east_total(owner.conn, KIND_STATUS, ST_PDU_DONE) != 3 ||
        east_find(owner.conn, KIND_STATUS, ST_PDU_TRUNCATED) >= 0 || east_data_bytes(owner.conn) != 3 * 1292)
      fail($sformatf("%s, FIN case %0d: %0d PDUs done, %0d data bytes, %s", owner.name(), variant,
                     east_total(owner.conn, KIND_STATUS, ST_PDU_DONE), east_data_bytes(owner.conn),
                     closed < 0 ? "no ST_CTX_CLOSED" : $sformatf("ST_CTX_CLOSED at %0d", east_position(owner, closed))));
    if (variant == 2 && east_total(owner.conn, KIND_STATUS) != 4)
      fail($sformatf("%s: a zero-length close behind rcv_nxt gave a drop word", owner.name()));
    $display("case FIN %s: stream complete to 3972", variant == 0 ? "with the window drop presented again" :
             variant == 1 ? "before the last segment" : "behind rcv_nxt");
  endtask

  // A failed header digest, with a right data digest over 1 to 4 data bytes of a C2HData, or
  // 1 to 12 of an iSCSI Data-In that starts on a 16-byte boundary: bits 11 and 12 clear and
  // no data digest error counted.
  task automatic case_header_failure_data();
    logic [15:0] earlier;
    logic [15:0] later;
    wait_fresh();
    read_counter(REG_DDGST_ERRORS, earlier);
    for (int turn = 0; turn < 20; turn++) begin
      bit protocol = turn >= 8;
      int length = protocol ? turn - 7 : turn % 4 + 1;
      connection owner = new_connection(protocol, 1, 1, 1);
      pdu item;
      int status;
      owner.isn[3:0] = protocol || turn < 4 ? 4'd0 : 4'd8;
      wait_tags();
      item = owner.make_data(owner.command_tags[0], 0, length);
      item.bad_header_digest = 1;
      item.seal();
      owner.append(item);
      owner.append(owner.make_data(owner.command_tags[0], length, 100));
      east_log_clear();
      east_log_on = 1;
      present(owner.next_segment(int'(owner.stream.size()), 1, 0));
      close_connection(owner);
      wait_idle(owner);
      east_log_on = 0;
      status = east_find(owner.conn, KIND_STATUS, ST_PDU_DONE);
      if (status < 0 || !east_data[status][ST_HDGST_CHECKED_BIT] || !east_data[status][ST_HDGST_ERROR_BIT] ||
          east_data[status][ST_DDGST_CHECKED_BIT] || east_data[status][ST_DDGST_ERROR_BIT])
        fail($sformatf("%s, %0d data bytes, failed header digest: %s", item.describe(), length,
                       status < 0 ? "no ST_PDU_DONE" : $sformatf("status %h", east_data[status])));
    end
    read_counter(REG_DDGST_ERRORS, later);
    if (later != earlier)
      fail($sformatf("REG_DDGST_ERRORS rose by %0d over PDUs whose header digest failed", 16'(later - earlier)));
    $display("case failed header digest over short data: data digest bits clear, none counted");
  endtask

  // A C2HTermReq with PDO 0 and its error data after HLEN, between other PDUs, on a binding
  // without digests or with both
  task automatic case_term_request(bit digests, int length);
    connection owner;
    pdu item;
    int header;
    int done;
    wait_fresh();
    owner = new_connection(PROTO_NVME, digests, digests, 1);
    wait_tags();
    owner.append(owner.make_data(owner.command_tags[0], 0, 200));
    item = pdu::nvme_term_request(length, random);
    owner.append(item);
    owner.append(owner.make_data(owner.command_tags[0], 200, 300));
    owner.append(pdu::nvme(NVME_CAPSULE_RESPONSE, owner.command_tags[0][15:0], 0, 0, digests, digests, random));
    east_log_clear();
    east_log_on = 1;
    send_cut_randomly(owner, 1);
    close_connection(owner);
    wait_idle(owner);
    east_log_on = 0;
    header = east_find(owner.conn, KIND_HEADER);
    while (header >= 0 && sequence_to_position(owner.isn, east_address[header][HD_SEQ_LSB +: 32]) != item.start)
      header = east_find(owner.conn, KIND_HEADER, -1, header + 1);
    done = east_total(owner.conn, KIND_STATUS, ST_PDU_DONE);
    if (header < 0 || east_address[header][23:0] != 24'(length) || done != 4 ||
        east_find(owner.conn, KIND_STATUS, ST_PDU_MALFORMED) >= 0)
      fail($sformatf("%s: %s, %0d PDUs done of 4", item.describe(),
                     header < 0 ? "no header descriptor" : $sformatf("header descriptor with eg_addr %h", east_address[header]),
                     done));
    $display("case C2HTermReq with %0d bytes of error data, %s: framed, and the PDUs behind it", length,
             digests ? "digests on" : "no digests");
  endtask

  // TESTS

  task automatic test_workload();
    connection group[$];
    for (int index = 0; index < 12; index++)
      group.push_back(new_connection(index % 2 ? PROTO_ISCSI : PROTO_NVME, index % 3 != 0, index % 4 != 1, 4));
    foreach (group[index]) begin
      group[index].data_lowest = 1024;
      group[index].data_highest = 8192;
    end
    wait_tags();
    measure(group, 1460, 3000.0, 6000.0, "ingress_gbps", 399.0);
    close_all(group);
    wait_all_settled();
  endtask

  task automatic test_latency();
    for (int protocol = 0; protocol < 2; protocol++)
      for (int offset = 0; offset < 16; offset++) begin
        connection owner = new_connection(protocol[0], 1, 1, 1);
        owner.isn[3:0] = 4'(offset);
        wait_tags();
        for (int index = 0; index < 2; index++) begin
          pdu item = owner.make_data(owner.command_tags[0], index * 256, protocol == 0 ? 256 : 264);
          owner.append(item);
          present(owner.next_segment(item.total_length, index == 0, 0));
          while (owner.head <= index)
            @(posedge core_clk);
          wait_core(8);
        end
        close_connection(owner);
        wait_idle(owner);
      end
    if (model.latency_count != 64)
      fail($sformatf("latency measured on %0d PDUs, expected 64", model.latency_count));
    $display("FIGURE latency_ns %0.3f", model.latency_worst_ps / 1000.0);
  endtask

  task automatic test_reorder();
    connection group[$];
    int running;
    egress_pattern = 1;
    for (int index = 0; index < 8; index++)
      group.push_back(new_connection(index % 2 ? PROTO_ISCSI : PROTO_NVME, index % 3 != 2, 1, 4));
    wait_tags();
    running = group.size();
    foreach (group[index]) begin
      fork
        automatic connection owner = group[index];
        begin
          present(owner.next_segment(1460, 1, 0));
          wait_bound(owner);
          for (int step = 0; step < 14; step++)
            reorder_step(owner, step);
          wait_idle(owner);
          close_connection(owner);
          running--;
        end
      join_none
    end
    while (running > 0)
      @(posedge core_clk);
    wait_all_settled();
  endtask

  // One pattern on a connection whose engines have caught up.
  task automatic reorder_step(connection owner, int step);
    longint base;
    int pattern;
    int first;
    wait_idle(owner);
    base = owner.sent;
    pattern = step < 8 ? step : random.range(0, 7);
    case (pattern)
      0: begin // two full segments swapped
        present(owner.cut(base + 1460, 1460, 0, 0));
        present(owner.cut(base, 1460, 0, 0));
        owner.sent = base + 2920;
      end
      1: begin // duplicates, before and overlapping rcv_nxt
        present(owner.next_segment(700));
        present(owner.cut(base, 700, 0, 0));
        present(owner.cut(base + 300, 900, 0, 0));
        owner.sent = base + 1200;
      end
      2: begin // island grown from both ends, then filled
        present(owner.cut(base + 800, 400, 0, 0));
        present(owner.cut(base + 1200, 300, 0, 0));
        present(owner.cut(base + 600, 250, 0, 0));
        present(owner.cut(base, 600, 0, 0));
        owner.sent = base + 1500;
      end
      3: begin // second island
        present(owner.cut(base + 1000, 500, 0, 0));
        present(owner.cut(base + 400, 300, 0, 0));
        present(owner.cut(base, 1000, 0, 0));
        owner.sent = base + 1500;
      end
      4: begin // wholly beyond the window
        present(owner.cut(base + 2300, 500, 0, 0));
        present(owner.cut(base, 1460, 0, 0));
        present(owner.cut(base + 1460, 840, 0, 0));
        owner.sent = base + 2800;
      end
      5: begin // odd sizes, overlapping in order
        first = random.range(1, 63);
        present(owner.next_segment(first));
        present(owner.cut(base, first + 17, 0, 0));
        present(owner.cut(base + first + 17, 1, 0, 0));
        owner.sent = base + first + 18;
        present(owner.next_segment(random.range(64, 1460)));
      end
      6: begin // back-to-back drops past the window, whose reports queue behind each other
        for (int piece = 0; piece < 4; piece++)
          present(owner.cut(base + 2200 + 64 * piece, 64, 0, 0));
        present(owner.cut(base, 1460, 0, 0));
        present(owner.cut(base + 1460, 740, 0, 0));
        owner.sent = base + 2456;
      end
      default: begin // one island at the window edge
        present(owner.cut(base + 1900, 600, 0, 0));
        present(owner.cut(base, 1900, 0, 0));
        owner.sent = base + 2500;
      end
    endcase
  endtask

  // First boundary at or after the position, after the connection has streamed that far.
  function automatic longint boundary_after(connection owner, longint position);
    int index;
    owner.ensure(position + 20000);
    index = owner.pdu_at(position);
    if (index < 0 || owner.pdus[index].start == position)
      return position;
    return owner.pdus[index].start + owner.pdus[index].total_length;
  endfunction

  function automatic connection small_connection(bit protocol, int commands);
    connection owner = new_connection(protocol, 1, 1, commands);
    owner.data_lowest = 100;
    owner.data_highest = 400;
    return owner;
  endfunction

  task automatic test_contexts();
    connection group[$];
    connection busy[$];
    connection owner;
    segment late;
    longint first;
    longint last;

    // open and close with no data
    owner = new_connection(PROTO_NVME, 1, 1, 0);
    present(owner.cut(0, 0, 1, 1));
    wait_idle(owner);
    owner = new_connection(PROTO_ISCSI, 1, 0, 1);
    wait_tags();
    present(owner.next_segment(1000, 1, 0));
    close_connection(owner);
    wait_idle(owner);

    // close behind a hole
    owner = small_connection(PROTO_NVME, 2);
    wait_tags();
    owner.ensure_pdus(5);
    present(owner.next_segment(int'(owner.pdus[2].start), 1, 0));
    wait_idle(owner);
    present(owner.cut(owner.pdus[3].start, 300, 0, 0));
    owner.sent = owner.pdus[3].start + 300;
    present(owner.cut(owner.pdus[2].start, 0, 0, 1));
    wait_idle(owner);

    // out-of-order close that carries data, then a late duplicate
    owner = small_connection(PROTO_ISCSI, 2);
    wait_tags();
    first = boundary_after(owner, 1000);
    last = boundary_after(owner, first + 1000);
    present(owner.next_segment(int'(first), 1, 0));
    wait_idle(owner);
    present(owner.cut(first + 600, int'(last - first - 600), 0, 1));
    present(owner.cut(first, 600, 0, 0));
    owner.sent = last;
    late = owner.cut(first, 600, 0, 0);
    wait_idle(owner);
    wait_rx(400);
    present(late);
    wait_idle(owner);

    case_data_behind_release();
    case_reopen_after_close();

    // close inside a header
    owner = small_connection(PROTO_NVME, 2);
    wait_tags();
    owner.ensure_pdus(3);
    present(owner.next_segment(int'(owner.pdus[1].start) + 10, 1, 0));
    wait_idle(owner);
    present(owner.cut(owner.sent, 0, 0, 1));
    wait_idle(owner);

    // mid-stream segments of a connection that was never opened
    owner = new_connection(PROTO_ISCSI, 0, 0, 0);
    present(owner.cut(3000, 900, 0, 0));
    present(owner.cut(3900, 100, 0, 0));
    present(owner.cut(4000, 0, 0, 1));
    wait_idle(owner);

    // contexts parked inside a header while others run at rate
    for (int index = 0; index < 20; index++) begin
      owner = new_connection(index % 2 ? PROTO_ISCSI : PROTO_NVME, 1, 1, 1);
      wait_tags();
      owner.ensure_pdus(3);
      present(owner.next_segment(int'(owner.pdus[1].start) + 1 + index, 1, 0));
      group.push_back(owner);
    end
    for (int index = 0; index < 8; index++)
      busy.push_back(new_connection(index % 2 ? PROTO_NVME : PROTO_ISCSI, 1, 1, 2));
    wait_tags();
    measure(busy, 1460, 500.0, 2500.0, "parked_gbps", 399.0);
    close_all(group);
    close_all(busy);
    wait_all_settled();

    // the 33rd connection
    #(model.release_settle_ps / 1000.0);
    group.delete();
    for (int index = 0; index < NUM_CTX; index++) begin
      owner = new_connection(index % 2 ? PROTO_ISCSI : PROTO_NVME, 0, 1, 1);
      wait_tags();
      present(owner.next_segment(200, 1, 0));
      group.push_back(owner);
    end
    foreach (group[index])
      wait_bound(group[index]);
    owner = new_connection(PROTO_NVME, 1, 1, 1);
    wait_tags();
    owner.ensure_pdus(2);
    present(owner.next_segment(int'(owner.pdus[0].total_length), 1, 0));
    while (owner.open_state != OPEN_REFUSED || owner.reports_required.size() != 0)
      @(posedge rx_clk);
    close_connection(group[5]);
    group.push_back(owner);
    wait_idle(owner);
    close_all(group);
    wait_all_settled();

    case_success_rebind();
    contexts_stream_ends();
  endtask

  task automatic contexts_stream_ends();
    case_release_under_discards();
    binding_orders();
    for (int variant = 0; variant < 3; variant++)
      case_fin_sequence(variant);
  endtask

  // The held word is tried with several lengths of A's last PDU, which move the engine that
  // B gets against the egress round-robin.
  task automatic binding_orders();
    case_binding_order(0, 0);
    case_binding_order(1, 0);
    for (int turn = 0; turn < 6; turn++)
      case_binding_order(0, 1, turn);
    for (int turn = 0; turn < 3; turn++)
      case_binding_order(1, 1, turn);
  endtask

  task automatic digests_framing();
    case_header_failure_data();
    case_term_request(0, 80);
    case_term_request(1, 128);
    case_pad_truncated(1, 1);
    case_pad_truncated(1, 0);
    case_pad_truncated(0, 1);
    case_pad_truncated(0, 0);
  endtask

  task automatic handoff_waits();
    case_final_race(PROTO_NVME);
    case_final_race(PROTO_ISCSI);
    case_pad_descriptor();
    case_pad_wait(0);
    case_pad_wait(1);
  endtask

  task automatic test_digests();
    connection nvme;
    connection iscsi;
    connection other;
    connection nvme_header;
    connection iscsi_header;
    connection over_cap;
    connection group[$];
    pdu item;
    logic [31:0] tag;
    int outcome[$];

    nvme = new_connection(PROTO_NVME, 1, 1, 3);
    iscsi = new_connection(PROTO_ISCSI, 1, 1, 3);
    other = new_connection(PROTO_NVME, 1, 1, 0);
    nvme_header = new_connection(PROTO_NVME, 1, 1, 1);
    iscsi_header = new_connection(PROTO_ISCSI, 1, 0, 1);
    over_cap = new_connection(PROTO_NVME, 1, 1, 1);
    expect_register(REG_CONTROL, CONTROL_RESET_VALUE, "REG_CONTROL at reset");
    wait_tags();

    // NVMe/TCP: good, bad data digest, unknown tag, other PDU, good
    nvme.append(nvme.make_data(nvme.command_tags[0], 0, 1000));
    item = nvme.make_data(nvme.command_tags[1], 0, 777);
    item.bad_data_digest = 1;
    item.seal();
    nvme.append(item);
    nvme.append(nvme.make_data({16'h0, 8'h5A, 8'hEE}, 0, 300));
    nvme.append(nvme.make_other());
    nvme.append(pdu::nvme(NVME_CAPSULE_RESPONSE, nvme.command_tags[0][15:0], 0, 0, 1, 1, random));
    nvme.append(pdu::nvme(NVME_R2T, nvme.command_tags[1][15:0], 0, 0, 1, 1, random));
    nvme.append(nvme.make_data(nvme.command_tags[2], 64, 2000));

    // iSCSI: good, bad data digest, ITT bits 31:16 set, response with a bad data digest, good
    iscsi.append(iscsi.make_data(iscsi.command_tags[0], 0, 1001));
    item = iscsi.make_data(iscsi.command_tags[1], 0, 999);
    item.bad_data_digest = 1;
    item.seal();
    iscsi.append(item);
    tag = iscsi.command_tags[2];
    tag[31:16] = 16'h0001;
    iscsi.append(iscsi.make_data(tag, 0, 128));
    item = pdu::iscsi(ISCSI_SCSI_RESPONSE, 32'h77, 0, 45, 1, 1, random);
    item.bad_data_digest = 1;
    item.seal();
    iscsi.append(item);
    iscsi.append(pdu::iscsi(ISCSI_SCSI_RESPONSE, iscsi.command_tags[0], 0, 24, 1, 1, random));
    iscsi.append(pdu::iscsi(ISCSI_R2T, iscsi.command_tags[1], 0, 0, 1, 1, random));
    iscsi.append(pdu::iscsi(ISCSI_NOP_IN, iscsi.command_tags[2], 0, 8, 1, 1, random));
    iscsi.append(iscsi.make_data(iscsi.command_tags[2], 4096, 1500));

    // another connection on the same low tag bits, with the same and with other high bits
    other.append(other.make_data(nvme.command_tags[0], 0, 500));
    tag = nvme.command_tags[1];
    tag[15:8] = tag[15:8] + 8'd1;
    other.append(other.make_data(tag, 0, 500));

    // a failed header digest ends what the context sends before its release
    nvme_header.append(nvme_header.make_data(nvme_header.command_tags[0], 0, 700));
    item = nvme_header.make_data(nvme_header.command_tags[0], 700, 600);
    item.bad_header_digest = 1;
    item.seal();
    nvme_header.append(item);
    nvme_header.append(nvme_header.make_data(nvme_header.command_tags[0], 1300, 300));
    iscsi_header.append(iscsi_header.make_data(iscsi_header.command_tags[0], 0, 333));
    item = pdu::iscsi(ISCSI_NOP_IN, 32'h1234, 0, 60, 1, 0, random);
    item.bad_header_digest = 1;
    item.seal();
    iscsi_header.append(item);
    iscsi_header.append(iscsi_header.make_data(iscsi_header.command_tags[0], 333, 90));

    // an NVMe/TCP payload past the bytes-left cap
    over_cap.append(over_cap.make_data(over_cap.command_tags[0], 0, 500));
    over_cap.append(pdu::nvme_over_cap(over_cap.command_tags[0][15:0], 300, 1, 1, random));

    group = '{nvme, iscsi, other, nvme_header, iscsi_header, over_cap};
    fork
      send_cut_randomly(nvme, 1);
      send_cut_randomly(iscsi, 1);
      send_cut_randomly(other, 1);
      send_cut_randomly(nvme_header, 1);
      send_cut_randomly(iscsi_header, 1);
      send_cut_randomly(over_cap, 1);
    join
    close_all(group);
    wait_all_settled();

    // one context at a time, so that every engine meets a non-data iSCSI PDU whose task tag
    // is live and an over-cap PDU with more of the stream behind it
    for (int index = 0; index < 6; index++) begin
      connection response = new_connection(PROTO_ISCSI, 1, 1, 1);
      connection capped = new_connection(PROTO_NVME, 1, 1, 1);
      wait_tags();
      response.append(pdu::iscsi(ISCSI_SCSI_RESPONSE, response.command_tags[0], 0, 40, 1, 1, random));
      response.append(pdu::iscsi(ISCSI_NOP_IN, response.command_tags[0], 0, 16, 1, 1, random));
      present(response.next_segment(int'(response.stream.size()), 1, 0));
      close_connection(response);
      wait_idle(response);
      capped.append(pdu::nvme_over_cap(capped.command_tags[0][15:0], 200, 1, 1, random));
      capped.append(capped.make_data(capped.command_tags[0], 0, 300));
      present(capped.next_segment(int'(capped.stream.size()), 1, 0));
      close_connection(capped);
      wait_idle(capped);
    end
    wait_all_settled();

    // a close inside the header digest of an over-cap PDU, after its length fields
    over_cap = new_connection(PROTO_NVME, 1, 1, 1);
    wait_tags();
    over_cap.append(over_cap.make_data(over_cap.command_tags[0], 0, 200));
    over_cap.append(pdu::nvme_over_cap(over_cap.command_tags[0][15:0], 300, 1, 1, random));
    present(over_cap.next_segment(int'(over_cap.pdus[1].start) + 26, 1, 0));
    wait_idle(over_cap);
    present(over_cap.cut(over_cap.sent, 0, 0, 1));
    wait_idle(over_cap);

    // tag lookups, then digest checks, switched off in REG_CONTROL
    set_control(16'h0001);
    nvme = new_connection(PROTO_NVME, 1, 1, 1);
    wait_tags();
    nvme.append(nvme.make_data(nvme.command_tags[0], 0, 400));
    nvme.append(nvme.make_other());
    send_cut_randomly(nvme, 1);
    close_connection(nvme);
    wait_idle(nvme);
    set_control(16'h0002);
    iscsi = new_connection(PROTO_ISCSI, 1, 1, 2);
    wait_tags();
    item = iscsi.make_data(iscsi.command_tags[0], 0, 300);
    item.bad_data_digest = 1;
    item.seal();
    iscsi.append(item);
    item = iscsi.make_data(iscsi.command_tags[1], 0, 200);
    item.bad_header_digest = 1;
    item.seal();
    iscsi.append(item);
    iscsi.append(iscsi.make_data(iscsi.command_tags[1], 200, 100));
    send_cut_randomly(iscsi, 1);
    close_connection(iscsi);
    wait_idle(iscsi);
    set_control(CONTROL_RESET_VALUE);

    // S bit on an iSCSI Data-In that hits: header descriptor marked as placed
    iscsi = new_connection(PROTO_ISCSI, 1, 1, 1);
    wait_tags();
    iscsi.append(pdu::iscsi(ISCSI_DATA_IN, iscsi.command_tags[0], 0, 700, 1, 1, random, 1));
    iscsi.append(iscsi.make_data(iscsi.command_tags[0], 700, 64));
    send_cut_randomly(iscsi, 1);
    close_connection(iscsi);
    wait_idle(iscsi);

    // NVMe/TCP PDO inside the header
    nvme = new_connection(PROTO_NVME, 1, 1, 1);
    wait_tags();
    nvme.append(nvme.make_data(nvme.command_tags[0], 0, 128));
    nvme.append(pdu::nvme_malformed(nvme.command_tags[0][15:0], 200, 1, 1, random));
    nvme.append(nvme.make_data(nvme.command_tags[0], 128, 64));
    send_cut_randomly(nvme, 1);
    close_connection(nvme);
    wait_idle(nvme);

    // install and lookup of one index around the same cycle
    for (int delay = 0; delay < 40; delay += 2) begin
      connection owner = new_connection(delay % 4 ? PROTO_ISCSI : PROTO_NVME, 1, 1, 0);
      longint buffer_address = {11'(random.next()), 32'(random.next()), 6'b0};
      tag = {16'h0, 8'(random.next()), 8'(next_tag_index)};
      next_tag_index = (next_tag_index + 1) % 256;
      item = owner.make_data(tag, 0, 192);
      item.tag_either = 1;
      owner.append(item);
      item.buffer_address = buffer_address;
      present(owner.next_segment(item.total_length, 1, 0));
      while (item.accept_time < 0)
        @(posedge core_clk);
      wait_core(delay);
      tag_queue_index.push_back(tag[7:0]);
      tag_queue_data.push_back(tag_mirror::make_entry(owner.conn, tag, buffer_address));
      while (owner.head == 0)
        @(posedge core_clk);
      outcome.push_back(item.tag_hit_seen);
      close_connection(owner);
      wait_idle(owner);
    end
    foreach (outcome[index])
      if (index > 0 && outcome[index] && !outcome[index - 1])
        fail("a lookup hit an entry installed later than one that missed");
    if (!outcome[0] || outcome[outcome.size() - 1])
      fail("the install sweep did not cross the lookup");
    wait_all_settled();

    // a burst of installs to other indices around a lookup of an older entry, which must hit
    for (int delay = 0; delay < 42; delay += 3) begin
      connection owner = new_connection(delay % 2 ? PROTO_ISCSI : PROTO_NVME, 1, 1, 1);
      wait_tags();
      item = owner.make_data(owner.command_tags[0], 0, 128);
      owner.append(item);
      present(owner.next_segment(item.total_length, 1, 0));
      while (item.accept_time < 0)
        @(posedge core_clk);
      wait_core(delay);
      for (int index = 0; index < 10; index++) begin
        tag = {16'h0, 8'(random.next()), 8'(next_tag_index)};
        next_tag_index = (next_tag_index + 1) % 256;
        tag_queue_index.push_back(tag[7:0]);
        tag_queue_data.push_back(tag_mirror::make_entry(4095, tag, 64'h40));
      end
      close_connection(owner);
      wait_idle(owner);
    end
    wait_all_settled();

    // C2HData with SUCCESS and not LAST_PDU, with REG_CONTROL bit 2 set
    case_success_early(1, 1, 1460, "header digest");
    case_success_early(0, 0, 1460, "no header digest");
    case_success_early(1, 1, 12, "segments of 1 to 12 bytes");
    for (int split = 2; split < 28; split += 6)
      case_success_split(split, split % 4 == 2, CONTROL_RESET_VALUE);
    case_success_truncated();
    case_success_other_rules();

    // bit 2 clear, and bit 2 set with the lookups off
    set_control(16'h0003);
    case_success_early(1, 1, 1460, "header digest");
    case_success_early(0, 1, 1460, "header digest");
    case_success_split(26, 1, CONTROL_RESET_VALUE);
    case_success_split(26, 0, 16'h0003);
    set_control(16'h0005);
    case_success_early(1, 1, 1460, "lookups off");
    set_control(CONTROL_RESET_VALUE);

    // other flags and other PDU types with SUCCESS alone
    case_success_framed();
    wait_all_settled();
    digests_framing();
  endtask

  // Presents a whole stream in order, cut at random sizes.
  task automatic send_cut_randomly(connection owner, bit open, int longest = 1460);
    longint total = owner.stream.size();
    bit first = open;
    while (owner.sent < total) begin
      int length = random.range(1, longest);
      if (owner.sent + length > total)
        length = int'(total - owner.sent);
      present(owner.next_segment(length, first, 0));
      if (first)
        wait_bound(owner);
      first = 0;
    end
  endtask

  task automatic test_handoff();
    connection group[$];
    for (int index = 0; index < 8; index++) begin
      connection owner = new_connection(index % 2 ? PROTO_ISCSI : PROTO_NVME, index % 3 != 0, 1, 3);
      owner.data_lowest = 6000;
      owner.data_highest = 16000;
      owner.other_percent = 0;
      owner.pdus_per_command = 3;
      group.push_back(owner);
    end
    wait_tags();
    egress_pattern = 2;
    run_in_order(group, 1460, $realtime + 6000.0);
    close_all(group);
    wait_all_settled();
    egress_pattern = 0;
    long_pdus();
    handoff_waits();
  endtask

  // C2HData PDUs that claim 2^k + 3,000 bytes, saved in mid-data with each high bit of the
  // bytes left set and restored for more bytes than the rest below that bit. The first four
  // carry the close on their last built byte, so the engine cuts the PDU when it drains there.
  // The last two are drained to rcv_nxt in mid-data and given back before a zero-length close,
  // which must still end the PDU with ST_PDU_TRUNCATED ahead of ST_CTX_CLOSED.
  task automatic long_pdus();
    connection group[$];
    repeat (6)
      group.push_back(new_connection(PROTO_NVME, 1, 0, 1));
    wait_tags();
    foreach (group[index])
      group[index].append(pdu::nvme_long(group[index].command_tags[0][15:0], (1 << (20 + index % 4)) + 3000, 5000,
                                         1, random));
    foreach (group[index])
      present(group[index].next_segment(1460, 1, 0));
    foreach (group[index])
      wait_idle(group[index]);
    foreach (group[index])
      present(group[index].next_segment(2000));
    foreach (group[index])
      wait_idle(group[index]);
    foreach (group[index])
      present(group[index].next_segment(int'(group[index].stream.size() - group[index].sent), 0, index < 4));

    // zero-length close after the give-back
    for (int index = 4; index < group.size(); index++) begin
      wait_idle(group[index]);
      wait_core(64);
      present(group[index].cut(group[index].sent, 0, 0, 1));
    end
    wait_all_settled();
  endtask

  task automatic ring_traffic(int count);
    for (int index = 0; index < count; index++) begin
      logic [31:0] word;
      int kind = random.range(0, 9);
      word = random.next();
      word[31] = kind == 9;
      word[29:24] = kind < 6 ? 6'd0 : 6'(random.range(1, 5));
      word[30] = 1'b0;
      ring_queue.push_back(word);
      while (ring_queue.size() > 0)
        @(posedge ring_clk);
      repeat (random.range(0, 3)) @(posedge ring_clk);
    end
  endtask

  task automatic test_ring();
    connection group[$];
    connection owner;
    logic [15:0] previous;
    for (int index = 0; index < 8; index++)
      group.push_back(new_connection(index % 2 ? PROTO_ISCSI : PROTO_NVME, 1, 1, 2));
    wait_tags();
    ring_ready_percent = 60;
    egress_pattern = 1;
    fork
      ring_traffic(60);
      run_in_order(group, 1460, $realtime + 5000.0);
    join
    close_all(group);
    wait_all_settled();

    // REG_RX_CONTROL bit 0 clear holds seg_ready low
    access_register(REG_RX_CONTROL, 1, 16'h0000, previous);
    ingress_off = 1;
    owner = new_connection(PROTO_ISCSI, 1, 1, 1);
    wait_tags();
    present(owner.next_segment(1460, 1, 0));
    wait_rx(100);
    ingress_off = 0;
    access_register(REG_RX_CONTROL, 1, 16'h0001, previous);
    close_connection(owner);
    wait_idle(owner);
    if (ring.answered < 60)
      fail($sformatf("only %0d of 60 ring words came back", ring.answered));

    // REG_CONTROL bit 2 beside bits 0 and 1
    set_control(16'hFFFB);
    expect_register(REG_CONTROL, 16'h0003, "REG_CONTROL with bit 2 written clear");
    set_control(16'hFFFF);
    expect_register(REG_CONTROL, 16'h0007, "REG_CONTROL written with all ones");
    capture_entry();
  endtask

  // Waits for an rx edge at which ring_clk and scan_clk are both low, so that the ring
  // clock mux and the OCC muxes may switch.
  task automatic wait_mux_quiet();
    do
      @(posedge rx_clk);
    while (ring_clk !== 1'b0 || scan_clk !== 1'b0);
    #0.1;
  endtask

  // test_mode rises with scan_en low and both OCC enables clear, so no capture window is
  // armed. Once the clock gates have followed test_mode (10 ns), neither fast domain may see
  // an edge. A close of an unknown connection held on the west port meanwhile must not be
  // taken, or it gives a drop report once test_mode falls.
  task automatic capture_entry();
    wait_all_settled();
    west_manual = 1;
    seg_valid = 1'b0;
    occ_core_en = 1'b0;
    occ_rx_en = 1'b0;
    wait_mux_quiet();
    test_mode = 1'b1;
    wait_rx(8);

    // offer while the domains stand
    seg_data = '0;
    seg_first = 1'b1;
    seg_last = 1'b1;
    seg_conn = 12'd4095;
    seg_seq = random.next();
    seg_len = '0;
    seg_open = 1'b0;
    seg_close = 1'b1;
    seg_valid = 1'b1;
    wait_rx(16);
    seg_valid = 1'b0;
    seg_first = 1'b0;
    seg_last = 1'b0;
    seg_close = 1'b0;
    wait_rx(4);

    // back to functional mode
    wait_mux_quiet();
    test_mode = 1'b0;
    wait_rx(200);
    west_manual = 0;
    wait_all_settled();
    expect_register(REG_RX_CONTROL, 16'h0001, "REG_RX_CONTROL after a capture-mode entry");
  endtask

  // CAPTURE MODE
  // The tag sweep after a core reset counts the edges that reach the core domain, and
  // tag_ready rises when it ends. A sweep run in functional mode alone gives the count.
  // A second sweep is broken by captures, and its functional edges with test_mode low, plus
  // two for each capture with occ_core_en set, must reach the same count. scan_clk stays
  // parked low while scan_en is high, so that no shift moves a flop, in the RTL or in a
  // netlist with its chains.
  bit edge_count_on = 0;
  int functional_edges = 0;

  always @(posedge core_clk)
    if (edge_count_on && test_mode === 1'b0)
      functional_edges++;

  // A core_clk low phase with ring_clk and scan_clk low, where test_mode may change.
  task automatic wait_mode_quiet();
    do
      @(negedge core_clk);
    while (ring_clk !== 1'b0 || scan_clk !== 1'b0);
    #0.1;
  endtask

  // The reset starts inside a core_clk phase, away from the edge that the monitors judge.
  task automatic sweep_edges(output int edges);
    functional_edges = 0;
    wait_mode_quiet();
    pulse_resets(0, 1, 0, 0, CORE_RESET_MIN_NS, 0);
    edge_count_on = 1;
    while (tag_ready !== 1'b1)
      @(core_sample);
    edge_count_on = 0;
    edges = functional_edges;
  endtask

  // scan_en rises 10 ns or more after test_mode, changes only with scan_clk low, and
  // stays low with scan_clk parked for 12 ns after it falls.
  task automatic capture();
    wait_rx(8);
    scan_clk_hold = 1;
    while (!scan_clk_parked)
      #0.5;
    scan_en = 1'b1;
    #20.0;
    scan_en = 1'b0;
    #12.0;
    scan_clk_hold = 0;
  endtask

  task automatic capture_count();
    int reference;
    int edges;
    wait_all_settled();
    sweep_edges(reference);

    functional_edges = 0;
    wait_mode_quiet();
    pulse_resets(0, 1, 0, 0, CORE_RESET_MIN_NS, 0);
    edge_count_on = 1;
    wait_core(64);
    wait_mode_quiet();
    test_mode = 1'b1;

    // core OCC twice, the rx OCC alone, then the core OCC again
    occ_core_en = 1'b1;
    capture();
    capture();
    occ_core_en = 1'b0;
    occ_rx_en = 1'b1;
    capture();
    occ_rx_en = 1'b0;
    occ_core_en = 1'b1;
    capture();
    occ_core_en = 1'b0;
    wait_rx(8);

    wait_mode_quiet();
    test_mode = 1'b0;
    while (tag_ready !== 1'b1)
      @(core_sample);
    edge_count_on = 0;
    edges = functional_edges + 6;
    if (edges != reference)
      fail($sformatf("the tag sweep took %0d core edges across captures, against %0d in functional mode",
                     edges, reference));
    $display("capture: sweep of %0d edges, 6 of them in captures", reference);
    wait_all_settled();
  endtask

  // A short check that every port works again: a complete PDU on fresh connections, a
  // tag install and a ring read.
  task automatic recovery_check();
    connection group[$];
    for (int index = 0; index < 2; index++) begin
      connection owner = small_connection(index ? PROTO_ISCSI : PROTO_NVME, 1);
      group.push_back(owner);
    end
    ring_queue.push_back({1'b0, 1'b0, 6'd0, 8'(random.range(0, 255)), 16'h0});
    wait_tags();
    foreach (group[index]) begin
      longint last = boundary_after(group[index], 1);
      present(group[index].next_segment(int'(last), 1, 1));
    end
    wait_all_settled();
  endtask

  // Traffic on every port, a reset of the chosen domains in the middle of it, then an
  // access on the segment, tag and ring ports in the first cycle after the reset ends.
  task automatic reset_case(bit rx, bit core, bit ring_node, real rx_ns, real core_ns, real ring_ns,
                            real traffic_ns, real after_ns);
    connection group[$];
    connection fresh[$];
    connection again;
    for (int index = 0; index < 6; index++)
      group.push_back(new_connection(index % 2 ? PROTO_ISCSI : PROTO_NVME, 1, index != 3, 2));
    wait_tags();
    fork
      run_in_order(group, random.range(200, 1460), $realtime + traffic_ns + after_ns);
      ring_traffic(int'((traffic_ns + after_ns) / 150.0));
      begin
        #(traffic_ns);
        pulse_resets(rx, core, ring_node, rx_ns, core_ns, ring_ns);
        if (rx || core)
          again_queue.push_back(group[0].cut(group[0].sent, 256, 0, 0));
        for (int index = 0; index < 3; index++)
          fresh.push_back(new_connection(index % 2 ? PROTO_ISCSI : PROTO_NVME, 1, 1, 1));

        // The sweep must have removed the tags of the connections that the core reset cut
        // off, so a connection opened again under one of their IDs misses on them.
        if (core && !rx) begin
          again = model.open_connection(group[1].conn, group[1].protocol, 1, 1, random_isn());
          again.command_tags = group[1].command_tags;
          fresh.push_back(again);
        end
        ring_queue.push_back({1'b0, 1'b0, 6'd0, 8'h80 + 8'(random.range(0, 15)), 16'h0});
      end
    join
    wait_tags();
    run_in_order(fresh, 1000, $realtime + after_ns);
    close_all(group);
    close_all(fresh);
    wait_all_settled();
  endtask

  task automatic test_reset_min();
    bit choice[7][3] = '{'{1, 0, 0}, '{0, 1, 0}, '{0, 0, 1}, '{1, 1, 0}, '{1, 0, 1}, '{0, 1, 1}, '{1, 1, 1}};

    // each set of resets at its minimum length, from the state that random traffic leaves
    for (int index = 0; index < 7; index++)
      reset_case(choice[index][0], choice[index][1], choice[index][2], RX_RESET_MIN_NS, CORE_RESET_MIN_NS,
                 RING_RESET_MIN_NS, 300.0 + random.range(0, 600), 600.0);

    // a segment crossing from rx to core, cut by a reset in each cycle of the crossing
    for (int cycle = 0; cycle < 8; cycle++) begin
      connection owner = small_connection(PROTO_NVME, 1);
      wait_tags();
      present(owner.next_segment(int'(boundary_after(owner, 1)), 1, 0));
      while (west_queue.size() > 0 || west_current != null)
        @(posedge rx_clk);
      wait_core(cycle);
      if (cycle % 2)
        pulse_resets(1, 0, 0, RX_RESET_MIN_NS, 0, 0);
      else
        pulse_resets(0, 1, 0, 0, CORE_RESET_MIN_NS, 0);
      recovery_check();
    end

    // a ring access to a core or rx register, cut by a reset in each ring cycle
    for (int cycle = 0; cycle < 6; cycle++) begin
      ring_queue.push_back({1'b0, 1'b0, 6'd0, cycle % 2 ? 8'h81 : 8'h01, 16'h0});
      while (ring_queue.size() > 0)
        @(posedge ring_clk);
      repeat (cycle) @(posedge ring_clk);
      case (cycle % 3)
        0: pulse_resets(0, 0, 1, 0, 0, RING_RESET_MIN_NS);
        1: pulse_resets(0, 1, 0, 0, CORE_RESET_MIN_NS, 0);
        default: pulse_resets(1, 0, 0, RX_RESET_MIN_NS, 0, 0);
      endcase
      recovery_check();
    end
  endtask

  // Windows filled while the egress is held, then drained. An engine keeps a context until it
  // catches up, so each connection's words after the first show one engine's rate, and the
  // slowest connection shows the slowest engine.
  task automatic measure_drain(string figure, real minimum);
    connection group[$];
    real slowest = 1.0e9;
    egress_pattern = 3;
    for (int index = 0; index < 6; index++) begin
      connection owner = new_connection(index % 2 ? PROTO_ISCSI : PROTO_NVME, 1, 1, 1);
      owner.data_lowest = 6000;
      owner.data_highest = 8000;
      owner.other_percent = 0;
      group.push_back(owner);
    end
    wait_tags();
    drain_first_cycle.delete();
    drain_last_cycle.delete();
    drain_bytes.delete();

    // Three connections drain at a time, 541 Gb/s, so that with four or five engines the
    // east port's 722 Gb/s does not become the limit being measured.
    for (int first = 0; first < group.size(); first += DRAIN_AT_ONCE) begin
      egress_pattern = 3;
      for (int index = first; index < first + DRAIN_AT_ONCE; index++) begin
        present(group[index].next_segment(1460, 1, 0));
        present(group[index].next_segment(DRAIN_FILL - 1460));
      end
      while (west_queue.size() > 0 || west_current != null)
        @(posedge rx_clk);
      wait_core(200);

      drain_probe = 1;
      egress_pattern = 0;
      for (int index = first; index < first + DRAIN_AT_ONCE; index++)
        wait_idle(group[index]);
      drain_probe = 0;
    end

    foreach (group[index]) begin
      int key = group[index].conn;
      real rate;
      if (!drain_first_cycle.exists(key) || drain_last_cycle[key] == drain_first_cycle[key]) begin
        fail($sformatf("%s gave no placement words to measure", group[index].name()));
        continue;
      end
      rate = 8.0 * drain_bytes[key] / ((drain_last_cycle[key] - drain_first_cycle[key]) * core_period_ns);
      $display("  %s: %0d bytes in %0d core cycles, %0.2f Gb/s", group[index].name(), drain_bytes[key],
               drain_last_cycle[key] - drain_first_cycle[key], rate);
      if (rate < slowest)
        slowest = rate;
    end
    $display("FIGURE %s %0.2f", figure, slowest);
    if (slowest < minimum)
      fail($sformatf("%s is %0.2f Gb/s, below its bar of %0.0f", figure, slowest, minimum));
    close_all(group);
    wait_all_settled();
  endtask

  task automatic test_envelope();
    connection group[$];
    group.push_back(new_connection(PROTO_NVME, 1, 1, 4));
    wait_tags();
    measure(group, 1460, 1500.0, 3000.0, "single_conn_gbps");
    close_all(group);
    wait_all_settled();
    group.delete();
    for (int index = 0; index < 4; index++) begin
      connection owner = new_connection(index % 2 ? PROTO_ISCSI : PROTO_NVME, 1, 1, 2);
      owner.data_lowest = 8000;
      owner.data_highest = 16000;
      group.push_back(owner);
    end
    wait_tags();
    measure(group, 9216, 2000.0, 3000.0, "jumbo_gbps");
    close_all(group);
    wait_all_settled();
    measure_drain("engine_gbps", ENGINE_GBPS_MIN);
  endtask

  // RUN

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(longint'(seed));
    model = new(random);
    ring = new();
    model.rx_period_ps = longint'(RX_PERIOD_NS * 1000.0);
    #0.001;
    model.core_period_ps = longint'(core_period_ns * 1000.0 + 0.5);
    $display("run %s seed %0d", test_name, seed);

    power_up();
    case (test_name)
      "workload": begin deadline_ns = 60000; test_workload(); end
      "latency": begin deadline_ns = 60000; test_latency(); end
      "reorder": begin deadline_ns = 80000; test_reorder(); end
      "contexts": begin deadline_ns = 80000; test_contexts(); end
      "digests": begin deadline_ns = 60000; test_digests(); end
      "handoff": begin deadline_ns = 80000; test_handoff(); end
      "ring": begin deadline_ns = 60000; test_ring(); end
      "reset_rx": begin
        deadline_ns = 60000;
        reset_case(1, 0, 0, 3.0 * RX_RESET_MIN_NS, 0, 0, 3000.0, 2000.0);
        case_rx_reset_island_report(0);
        case_rx_reset_island_report(1);
      end
      "reset_core": begin
        deadline_ns = 60000;
        set_control(16'h0003);
        reset_case(0, 1, 0, 0, 3.0 * CORE_RESET_MIN_NS, 0, 3000.0, 2000.0);
        expect_register(REG_CONTROL, CONTROL_RESET_VALUE, "REG_CONTROL after a core reset");
        case_success_early(1, 1, 1460, "after a core reset");
        capture_count();
      end
      "reset_ring": begin
        deadline_ns = 60000;
        reset_case(0, 0, 1, 0, 0, 3.0 * RING_RESET_MIN_NS, 3000.0, 2000.0);
      end
      "reset_min": begin deadline_ns = 150000; test_reset_min(); end
      "envelope": begin deadline_ns = 80000; test_envelope(); end

      // parts of the runs above, alone
      "stream_ends": begin deadline_ns = 100000; contexts_stream_ends(); end
      "framing": begin deadline_ns = 100000; digests_framing(); end
      "waits": begin deadline_ns = 150000; handoff_waits(); end
      "release_discards": begin deadline_ns = 60000; case_release_under_discards(); end
      "binding_order": begin deadline_ns = 80000; binding_orders(); end
      "fin": begin
        deadline_ns = 60000;
        for (int variant = 0; variant < 3; variant++)
          case_fin_sequence(variant);
      end
      "final_race": begin deadline_ns = 150000; case_final_race(PROTO_NVME); case_final_race(PROTO_ISCSI); end
      "pad_descriptor": begin deadline_ns = 60000; case_pad_descriptor(); end
      "pad_wait": begin deadline_ns = 60000; case_pad_wait(0); case_pad_wait(1); end
      "pad_truncated": begin
        deadline_ns = 60000;
        for (int variant = 0; variant < 4; variant++)
          case_pad_truncated(!variant[1], !variant[0]);
      end
      "header_failure": begin deadline_ns = 60000; case_header_failure_data(); end
      "term_request": begin deadline_ns = 60000; case_term_request(0, 80); case_term_request(1, 128); end
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    check_counters();
    model.final_check();
    $display("%0d beats accepted, %0d east words, %0d drop reports, %0d ring words, %0d ns", west_accepts,
             model.words_seen, model.reports_seen, ring.answered, longint'($realtime));
    if (mismatch_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
