// Small flop queue for the writer's status words and drop reports.
module writer_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [AW-1:0]    write_q;
  logic [AW-1:0]    read_q;
  logic [AW:0]      count_q;

  assign room = count_q != (AW+1)'(DEPTH);
  assign valid = count_q != '0;
  assign head = entry[read_q];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      if (push && room) begin
        write_q <= write_q + 1'b1;
      end
      if (pop && valid) begin
        read_q <= read_q + 1'b1;
      end
      count_q <= count_q + (AW+1)'(push && room) - (AW+1)'(pop && valid);
    end
  end

  // The free entry at the write pointer takes the input in every cycle with room, so the
  // push decision stays off the enables of the entries.
  always_ff @(posedge clk) begin
    if (room) begin
      entry[write_q] <= push_data;
    end
  end

endmodule
