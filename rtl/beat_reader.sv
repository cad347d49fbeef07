// Reads a context's in-order beats from the banks into a short queue.
module beat_reader (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [4:0]   ctx,
  input  logic [31:0]  position,
  input  logic         stop,           // issue no more and drop what is queued or in flight
  input  logic [31:0]  limit,          // registered rcv_nxt of the context
  input  logic         pop,

  output logic         rd_req,
  output logic [3:0]   rd_bank,
  output logic [7:0]   rd_addr,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,

  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [27:0]  head_base,      // sequence of the beat, bits 31:4
  output logic [4:0]   head_end,

  output logic         advance,        // a beat enters the head register
  output logic [127:0] next_data,      // that beat's data
  output logic         next_valid,     // beat that follows the head
  output logic [27:0]  next_base,
  output logic [3:0]   next_first,
  output logic [4:0]   next_end,

  output logic         caught_up,      // every in-order byte requested
  output logic         empty           // nothing queued or in flight for this context
);

  localparam int DEPTH = 3;            // behind the head register

  // Beats are read in sequence order, so a beat's sequence follows from the
  // one before it and only its byte range is carried along.
  typedef struct packed {
    logic [3:0]  first;
    logic [4:0]  end_;
  } meta_t;

  // REQUEST
  logic        running;
  logic [31:0] read_pointer;
  logic [4:0]  read_ctx;
  logic        request_live;
  meta_t       request_meta;

  logic        flight1_valid;
  logic        flight1_live;
  meta_t       flight1_meta;
  logic        flight2_valid;
  logic        flight2_live;
  meta_t       flight2_meta;

  logic        arrive;
  logic [2:0]  queued;
  logic [2:0]  held_next;
  logic        issue;
  logic        slot_free;

  logic [11:0] available;
  logic [4:0]  span;
  logic [4:0]  request_end;
  logic [4:0]  line;
  logic [1:0]  group;

  assign caught_up = read_pointer == limit;
  assign available = limit[11:0] - read_pointer[11:0];
  assign span = 5'd16 - {1'b0, read_pointer[3:0]};
  assign request_end = ({1'b0, available} >= {8'd0, span}) ? 5'd16 : {1'b0, read_pointer[3:0]} + available[4:0];

  assign line = read_pointer[10:6];
  assign group = line[1:0] + read_ctx[1:0];

  assign slot_free = !rd_req || rd_gnt;
  assign arrive = rd_valid && flight2_valid && flight2_live;
  assign held_next = queued + {2'd0, head_valid} + {2'd0, flight1_valid && flight1_live}
                   + {2'd0, arrive} + {2'd0, rd_req && rd_gnt && request_live} - {2'd0, pop};
  assign issue = running && !stop && !caught_up && slot_free && held_next < 3'(DEPTH + 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      rd_req <= 1'b0;
      request_live <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (stop) begin
        running <= 1'b0;
      end
      if (issue) begin
        rd_req <= 1'b1;
        request_live <= 1'b1;
      end else if (rd_gnt) begin
        rd_req <= 1'b0;
      end
      if (stop) begin
        request_live <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_pointer <= position;
      read_ctx <= ctx;
    end else if (issue) begin
      read_pointer <= (request_end == 5'd16) ? {read_pointer[31:4] + 28'd1, 4'd0}
                                             : {read_pointer[31:4], request_end[3:0]};
    end
    if (issue) begin
      rd_bank <= {group, read_pointer[5:4]};
      rd_addr <= {read_ctx, line[4:2]};
      request_meta <= '{first: read_pointer[3:0], end_: request_end};
    end
  end

  // IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight1_valid <= 1'b0;
      flight2_valid <= 1'b0;
    end else begin
      flight1_valid <= rd_req && rd_gnt;
      flight2_valid <= flight1_valid;
    end
  end

  always_ff @(posedge clk) begin
    flight1_live <= request_live && !stop;
    flight1_meta <= request_meta;
    flight2_live <= flight1_live && !stop;
    flight2_meta <= flight1_meta;
  end

  // QUEUE
  logic [127:0] slot_data [DEPTH];
  meta_t        slot_meta [DEPTH];
  logic [1:0]   read_slot;
  logic [1:0]   write_slot;
  logic         refill;
  logic [127:0] oldest_data;
  meta_t        oldest_meta;
  logic         from_slot;
  logic         to_slot;
  logic [4:0]   advance_end;
  logic [27:0]  front_base;          // sequence of the beat after the head

  // Slot 3 does not exist, and read_slot never reaches it.
  assign oldest_data = (read_slot == 2'd1) ? slot_data[1] : ((read_slot == 2'd2) ? slot_data[2] : slot_data[0]);
  assign oldest_meta = (read_slot == 2'd1) ? slot_meta[1] : ((read_slot == 2'd2) ? slot_meta[2] : slot_meta[0]);

  assign refill = !head_valid || pop;
  assign from_slot = refill && queued != 3'd0;
  assign to_slot = arrive && !(refill && queued == 3'd0);
  assign advance = from_slot || (refill && arrive);
  assign advance_end = from_slot ? oldest_meta.end_ : flight2_meta.end_;
  assign next_data = from_slot ? oldest_data : rd_data;

  always_ff @(posedge clk) begin
    if (start) begin
      front_base <= position[31:4];
    end else if (advance) begin
      front_base <= front_base + {27'd0, advance_end[4]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      queued <= 3'd0;
      read_slot <= 2'd0;
      write_slot <= 2'd0;
      head_valid <= 1'b0;
    end else begin
      queued <= queued + {2'd0, to_slot} - {2'd0, from_slot};
      if (from_slot) begin
        read_slot <= (read_slot == 2'(DEPTH - 1)) ? 2'd0 : read_slot + 2'd1;
      end
      if (to_slot) begin
        write_slot <= (write_slot == 2'(DEPTH - 1)) ? 2'd0 : write_slot + 2'd1;
      end
      if (refill) begin
        head_valid <= from_slot || arrive;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (to_slot) begin
      slot_data[write_slot] <= rd_data;
      slot_meta[write_slot] <= flight2_meta;
    end
    if (advance) begin
      head_base <= front_base;
      head_end <= advance_end;
    end
    if (advance) begin
      head_data <= next_data;
    end
  end


  assign empty = !head_valid && queued == 3'd0 && !(flight1_valid && flight1_live)
               && !(flight2_valid && flight2_live) && !(rd_req && request_live);

  assign next_valid = (queued != 3'd0) || arrive;
  assign next_base = front_base;
  assign next_first = (queued != 3'd0) ? oldest_meta.first : flight2_meta.first;
  assign next_end = (queued != 3'd0) ? oldest_meta.end_ : flight2_meta.end_;

endmodule
