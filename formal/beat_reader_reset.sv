module beat_reader_reset (
  input logic         clk,
  input logic         rst_n,
  input logic         start,
  input logic [4:0]   ctx,
  input logic [31:0]  position,
  input logic         stop,
  input logic [31:0]  limit,
  input logic         pop,
  input logic         rd_gnt,
  input logic         rd_valid,
  input logic [127:0] rd_data,
  input logic [3:0]   stale_mask   // held for the whole proof
);

  typedef struct packed {
    logic         rd_req;
    logic [3:0]   rd_bank;
    logic [7:0]   rd_addr;
    logic         head_valid;
    logic [127:0] head_data;
    logic [27:0]  head_base;
    logic [4:0]   head_end;
    logic         advance;
    logic [127:0] next_data;
    logic         next_valid;
    logic [27:0]  next_base;
    logic [3:0]   next_first;
    logic [4:0]   next_end;
    logic         caught_up;
    logic         empty;
  } view_t;

  view_t reference;
  view_t stale;


  beat_reader u_reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .ctx        (ctx),
    .position   (position),
    .stop       (stop),
    .limit      (limit),
    .pop        (pop),
    .rd_req     (reference.rd_req),
    .rd_bank    (reference.rd_bank),
    .rd_addr    (reference.rd_addr),
    .rd_gnt     (rd_gnt),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .head_valid (reference.head_valid),
    .head_data  (reference.head_data),
    .head_base  (reference.head_base),
    .head_end   (reference.head_end),
    .advance    (reference.advance),
    .next_data  (reference.next_data),
    .next_valid (reference.next_valid),
    .next_base  (reference.next_base),
    .next_first (reference.next_first),
    .next_end   (reference.next_end),
    .caught_up  (reference.caught_up),
    .empty      (reference.empty)
  );

  beat_reader_stale u_stale (
    .stale_mask (stale_mask),
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .ctx        (ctx),
    .position   (position),
    .stop       (stop),
    .limit      (limit),
    .pop        (pop),
    .rd_req     (stale.rd_req),
    .rd_bank    (stale.rd_bank),
    .rd_addr    (stale.rd_addr),
    .rd_gnt     (rd_gnt),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .head_valid (stale.head_valid),
    .head_data  (stale.head_data),
    .head_base  (stale.head_base),
    .head_end   (stale.head_end),
    .advance    (stale.advance),
    .next_data  (stale.next_data),
    .next_valid (stale.next_valid),
    .next_base  (stale.next_base),
    .next_first (stale.next_first),
    .next_end   (stale.next_end),
    .caught_up  (stale.caught_up),
    .empty      (stale.empty)
  );

  // BANK RULES
  // The reader's own assertions, which every bench run checks: a bank returns a read only
  // while one is in flight, and never more than four are in flight. The banks reset with the
  // reader and return a read two cycles after its bank grant, so no read returns within two
  // cycles of a reset.
  logic [1:0] out_of_reset = 2'b00;
  logic [3:0] stale_mask_q;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    out_of_reset <= {out_of_reset[0], rst_n};
    stale_mask_q <= stale_mask;
    started <= 1'b1;
  end

  always_comb begin
    if (started)
      assume (stale_mask == stale_mask_q);
    if (rd_valid) begin
      assume (out_of_reset == 2'b11);
      assume (u_reference.flight_count != 3'd0);
    end
    if (rst_n)
      assume (!u_reference.granted || u_reference.flight_count != 3'd4 || rd_valid);
  end

  always_comb begin
    assert (stale == reference);
  end

  // REACHED UNDER THE RULES
  always_comb begin
    cover (reference.head_valid && reference.advance);
    cover (rd_valid && stale_mask == 4'b0100 && u_stale.flight_live[2] && !u_reference.flight_live[2]);
  end

endmodule
