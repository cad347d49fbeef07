// GRAY POINTER
// Consecutive samples may differ in one bit at most. The edge on which the hold of
// the pointer's own side clears it is left out.
module gray_pointer_check #(
  parameter int WIDTH = 7
) (
  input logic             clk,
  input logic             hold,
  input logic [WIDTH-1:0] pointer
);

  logic [WIDTH-1:0] pointer_last;
  int               moves = 0;

  initial $display("CHECKER %m bound");

  always @(posedge clk) begin
    if (hold === 1'b0 && pointer !== pointer_last) begin
      moves <= moves + 1;
    end
    pointer_last <= pointer;
  end

  assert property (@(posedge clk) !$isunknown($past(pointer)) && !$past(hold) |-> $countones(pointer ^ $past(pointer)) <= 1)
    else $error("Gray pointer %m moved from %b to %b", $past(pointer), $sampled(pointer));

  final $display("CHECKER %m moves %0d", moves);

endmodule

// HELD WORD BEHIND A LEVEL QUALIFIER
// The word is read at every edge of either clock, with the values that the edge
// samples, and must equal the value it had when the qualifier rose until the
// destination takes it. A qualifier that falls with no take, after a reset of the
// source side, keeps the word held for two more destination edges, because the
// synchronizer can still show the destination the old level.
module held_word_check #(
  parameter int WIDTH = 32
) (
  input logic             source_clk,
  input logic             destination_clk,
  input logic             qualifier,
  input logic             take,
  input logic [WIDTH-1:0] word
);

  logic             source_last = 1'b0;
  logic             destination_last = 1'b0;
  logic             qualifier_last = 1'b0;
  logic             pending = 1'b0;
  int               late_edges = 0;
  logic [WIDTH-1:0] launched;
  int               launches = 0;
  int               takes = 0;
  logic             source_rise;
  logic             destination_rise;

  initial $display("CHECKER %m bound");

  always @(source_clk or destination_clk) begin
    source_rise = source_clk === 1'b1 && source_last !== 1'b1;
    destination_rise = destination_clk === 1'b1 && destination_last !== 1'b1;
    source_last = source_clk;
    destination_last = destination_clk;

    if (source_rise || destination_rise) begin

      // stability
      if (pending) begin
        assert (word === launched)
          else $error("held word %m changed from %h to %h before the destination took it", launched, word);
      end

      // take or end of a dropped qualifier
      if (pending && destination_rise) begin
        if (take === 1'b1) begin
          pending = 1'b0;
          takes = takes + 1;
        end else if (qualifier !== 1'b1) begin
          late_edges = late_edges + 1;
          if (late_edges == 2) begin
            pending = 1'b0;
          end
        end
      end

      // launch
      if (qualifier === 1'b1 && qualifier_last !== 1'b1) begin
        pending = 1'b1;
        late_edges = 0;
        launched = word;
        launches = launches + 1;
      end
      qualifier_last = qualifier;

    end
  end

  final $display("CHECKER %m launches %0d takes %0d", launches, takes);

endmodule

// HELD FIFO ENTRIES
// An entry is held from the write Gray pointer's move past it until the read side
// pops it. A hold of either side releases every entry, since both pointers restart
// from zero.
module held_entry_check #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 64
) (
  input logic                       source_clk,
  input logic                       source_hold,
  input logic                       destination_clk,
  input logic                       destination_hold,
  input logic [$clog2(DEPTH):0]     write_gray,
  input logic                       take,
  input logic [$clog2(DEPTH)-1:0]   take_index,
  input logic [WIDTH-1:0]           entries [DEPTH]
);

  localparam int AW = $clog2(DEPTH);

  function automatic logic [AW:0] binary(input logic [AW:0] gray);
    logic [AW:0] value;
    value[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  logic             source_last = 1'b0;
  logic             destination_last = 1'b0;
  logic [AW:0]      gray_last = '0;
  logic [DEPTH-1:0] pending = '0;
  logic [WIDTH-1:0] launched [DEPTH];
  int               launches = 0;
  int               takes = 0;
  logic             source_rise;
  logic             destination_rise;
  logic [AW:0]      position;

  initial $display("CHECKER %m bound");

  always @(source_clk or destination_clk) begin
    source_rise = source_clk === 1'b1 && source_last !== 1'b1;
    destination_rise = destination_clk === 1'b1 && destination_last !== 1'b1;
    source_last = source_clk;
    destination_last = destination_clk;

    if (source_rise || destination_rise) begin

      // stability
      for (int i = 0; i < DEPTH; i++) begin
        if (pending[i]) begin
          assert (entries[i] === launched[i])
            else $error("held entry %0d of %m changed from %h to %h before the read side popped it", i, launched[i], entries[i]);
        end
      end

      // pop
      if (destination_rise && destination_hold === 1'b0 && take === 1'b1 && !$isunknown(take_index)) begin
        if (pending[take_index]) begin
          takes = takes + 1;
        end
        pending[take_index] = 1'b0;
      end

      // restart
      if ((source_rise && source_hold !== 1'b0) || (destination_rise && destination_hold !== 1'b0)) begin
        pending = '0;
      end

      // launch
      if (source_hold === 1'b0 && !$isunknown(write_gray) && write_gray != gray_last) begin
        position = binary(gray_last);
        while (position != binary(write_gray)) begin
          pending[position[AW-1:0]] = 1'b1;
          launched[position[AW-1:0]] = entries[position[AW-1:0]];
          launches = launches + 1;
          position = position + 1'b1;
        end
      end
      gray_last = $isunknown(write_gray) ? '0 : write_gray;

    end
  end

  final $display("CHECKER %m launches %0d takes %0d", launches, takes);

endmodule

// SEGMENT FIFO
bind seg_fifo gray_pointer_check #(.WIDTH($bits(data_wgray_q))) u_data_write_gray (
  .clk     (rx_clk),
  .hold    (rx_hold),
  .pointer (data_wgray_q)
);

bind seg_fifo gray_pointer_check #(.WIDTH($bits(data_rgray_q))) u_data_read_gray (
  .clk     (core_clk),
  .hold    (core_hold),
  .pointer (data_rgray_q)
);

bind seg_fifo gray_pointer_check #(.WIDTH($bits(desc_wgray_q))) u_desc_write_gray (
  .clk     (rx_clk),
  .hold    (rx_hold),
  .pointer (desc_wgray_q)
);

bind seg_fifo gray_pointer_check #(.WIDTH($bits(desc_rgray_q))) u_desc_read_gray (
  .clk     (core_clk),
  .hold    (core_hold),
  .pointer (desc_rgray_q)
);

bind seg_fifo held_entry_check #(.DEPTH(DESC_FIFO_DEPTH), .WIDTH(DESC_W)) u_desc_entries (
  .source_clk       (rx_clk),
  .source_hold      (rx_hold),
  .destination_clk  (core_clk),
  .destination_hold (core_hold),
  .write_gray       (desc_wgray_q),
  .take             (desc_pop && desc_valid),
  .take_index       (desc_rptr_q[$bits(desc_rptr_q)-2:0]),
  .entries          (desc_mem)
);

// RELEASE AND DROP MAILBOXES
bind cdc_mailbox held_word_check #(.WIDTH(WIDTH)) u_held_word (
  .source_clk      (src_clk),
  .destination_clk (dst_clk),
  .qualifier       (request),
  .take            (capture && !dst_reset),
  .word            (held)
);

// REGISTER RING
// The ring node takes the read data where it drops its request on the acknowledge.
bind eupheme_rxde held_word_check #(.WIDTH($bits(u_core_regs.rdata_q))) u_core_read_word (
  .source_clk      (core_root_clk),
  .destination_clk (ring_root_clk),
  .qualifier       (u_core_regs.ack_q),
  .take            (u_ring_node.rst_n && u_ring_node.core_request_q && u_ring_node.core_ack_seen),
  .word            (u_core_regs.rdata_q)
);

bind eupheme_rxde held_word_check #(.WIDTH($bits(u_rx_regs.rdata_q))) u_rx_read_word (
  .source_clk      (rx_root_clk),
  .destination_clk (ring_root_clk),
  .qualifier       (u_rx_regs.ack_q),
  .take            (u_ring_node.rst_n && u_ring_node.rx_request_q && u_ring_node.rx_ack_seen),
  .word            (u_rx_regs.rdata_q)
);

bind eupheme_rxde held_word_check #(.WIDTH($bits(u_ring_node.in_word_q))) u_core_access_word (
  .source_clk      (ring_root_clk),
  .destination_clk (core_root_clk),
  .qualifier       (u_ring_node.core_request_q),
  .take            (u_core_regs.access),
  .word            (u_ring_node.in_word_q)
);

bind eupheme_rxde held_word_check #(.WIDTH($bits(u_ring_node.in_word_q))) u_rx_access_word (
  .source_clk      (ring_root_clk),
  .destination_clk (rx_root_clk),
  .qualifier       (u_ring_node.rx_request_q),
  .take            (u_rx_regs.access),
  .word            (u_ring_node.in_word_q)
);
