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

  // A read returns at least three cycles after its grant and the head holds it
  // one more, so five beats in hand keep one beat a cycle going.
  localparam int HELD = 5;
  localparam int DEPTH = HELD - 1;     // behind the head register
  localparam int FLIGHT = 4;           // granted reads not yet returned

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
  logic [2:0]  held;                   // live beats requested, in flight, queued or in the head
  logic        issue;
  logic        slot_free;
  logic        granted;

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
  assign granted = rd_req && rd_gnt;
  assign issue = running && !stop && !caught_up && slot_free && (held != 3'(HELD) || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      rd_req <= 1'b0;
      request_live <= 1'b0;
      held <= 3'd0;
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
        held <= 3'd0;
      end else begin
        held <= held + {2'd0, issue} - {2'd0, pop};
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
  // The bank holds a granted read until it wins the bank, and returns reads in
  // grant order, so each rd_valid belongs to the oldest entry here. Reads that a
  // stop leaves behind still return and are dropped.
  meta_t      flight_meta [FLIGHT];
  logic       flight_live [FLIGHT];
  logic [1:0] flight_write;
  logic [1:0] flight_read;
  logic [2:0] flight_count;
  logic [1:0] flight_read_next;
  logic       oldest_written;        // the oldest entry is written in this cycle
  meta_t      return_meta;           // the oldest entry, kept in flops
  logic       return_live;
  logic       arrive;

  assign arrive = rd_valid && return_live;

  assign flight_read_next = flight_read + {1'b0, rd_valid};
  assign oldest_written = granted && flight_write == flight_read_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_write <= 2'd0;
      flight_read <= 2'd0;
      flight_count <= 3'd0;
    end else begin
      flight_write <= flight_write + {1'b0, granted};
      flight_read <= flight_read_next;
      flight_count <= flight_count + {2'd0, granted} - {2'd0, rd_valid};
    end
  end

  // OLDEST ENTRY
  // A copy of the entry that the next return belongs to keeps the queue
  // select off the path into the piece planning.
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      return_live <= 1'b0;
    end else if (oldest_written) begin
      return_live <= request_live;
    end else begin
      return_live <= flight_live[flight_read_next];
    end
    if (oldest_written) begin
      return_meta <= request_meta;
    end else begin
      return_meta <= flight_meta[flight_read_next];
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FLIGHT; f++) begin
      if (!rst_n || stop) begin
        flight_live[f] <= 1'b0;
      end else if (granted && flight_write == 2'(f)) begin
        flight_live[f] <= request_live;
      end
    end
    if (granted) begin
      flight_meta[flight_write] <= request_meta;
    end
  end

  // QUEUE
  logic [127:0] slot_data [DEPTH];
  meta_t        slot_meta [DEPTH];
  logic [1:0]   read_slot;
  logic [1:0]   write_slot;
  logic [2:0]   queued;
  logic         refill;
  logic         from_slot;
  logic         to_slot;
  meta_t        oldest_meta;
  logic [4:0]   advance_end;
  logic [27:0]  front_base;          // sequence of the beat after the head

  assign oldest_meta = slot_meta[read_slot];

  assign refill = !head_valid || pop;
  assign from_slot = refill && queued != 3'd0;
  assign to_slot = arrive && !(refill && queued == 3'd0);
  assign advance = from_slot || (refill && arrive);
  assign advance_end = from_slot ? oldest_meta.end_ : return_meta.end_;
  assign next_data = from_slot ? slot_data[read_slot] : rd_data;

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
      read_slot <= read_slot + {1'b0, from_slot};
      write_slot <= write_slot + {1'b0, to_slot};
      if (refill) begin
        head_valid <= from_slot || arrive;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (to_slot) begin
      slot_data[write_slot] <= rd_data;
      slot_meta[write_slot] <= return_meta;
    end
    if (advance) begin
      head_base <= front_base;
      head_end <= advance_end;
      head_data <= next_data;
    end
  end

  assign empty = held == 3'd0;

  assign next_valid = (queued != 3'd0) || arrive;
  assign next_base = front_base;
  assign next_first = (queued != 3'd0) ? oldest_meta.first : return_meta.first;
  assign next_end = (queued != 3'd0) ? oldest_meta.end_ : return_meta.end_;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!rd_valid || flight_count != 3'd0) else $error("bank return with no read in flight");
      assert (!granted || flight_count != 3'(FLIGHT) || rd_valid) else $error("too many reads in flight");
    end
  end

endmodule
