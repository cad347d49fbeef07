// Byte rotator and line register that turn segment beats into window-aligned lines.
module line_rotator
  import rxde_pkg::*;
#(
  parameter int ROTATE_COPIES = 8
) (
  input  logic                  clk,
  input  logic                  take,          // the line register takes a new line
  input  logic                  carry_enable,  // a beat is taken from the FIFO
  input  logic                  flush,         // the carried tail goes out alone
  input  logic [PORT_DW-1:0]    beat,
  input  logic [6*ROTATE_COPIES-1:0] rotate,  // one copy of the amount for each eighth of the line
  input  logic                  old_enable,    // bank bytes of a read-modify-write return
  input  logic [1:0]            old_lane,
  input  logic [BEAT_BYTES-1:0] old_bytes,
  input  logic [BANK_DW-1:0]    old_data,
  output logic [PORT_DW-1:0]    line
);

  localparam int LINE_BITS = 8 * LINE_BYTES;

  localparam int GROUP_BYTES = LINE_BYTES / ROTATE_COPIES;

  // ROTATION
  // Six levels of byte shifts, each byte taking its select from the copy of its group so
  // that no select bit drives the whole line.
  logic [LINE_BITS-1:0]  level [7];
  logic [LINE_BITS-1:0]  rotated;
  logic [LINE_BYTES-1:0] from_beat;
  logic [LINE_BITS-1:0]  carry_q;
  logic [LINE_BITS-1:0]  line_q;

  assign level[0] = beat;

  for (genvar k = 0; k < 6; k++) begin : g_level
    for (genvar b = 0; b < LINE_BYTES; b++) begin : g_byte
      localparam int SOURCE = (b + LINE_BYTES - (1 << k)) % LINE_BYTES;
      assign level[k+1][8*b +: 8] = rotate[6*(b / GROUP_BYTES) + k] ? level[k][8*SOURCE +: 8] : level[k][8*b +: 8];
    end
  end

  assign rotated = level[6];

  always_comb begin
    for (int b = 0; b < LINE_BYTES; b++) begin
      from_beat[b] = !flush && 6'(b) >= rotate[6*(b / GROUP_BYTES) +: 6];
    end
  end

  // LINE REGISTER
  // Bytes below the rotate amount belong to the previous beat of the segment. The line
  // holds while it waits for the bank, so the old bytes of a partial beat are merged here.
  always_ff @(posedge clk) begin
    for (int b = 0; b < LINE_BYTES; b++) begin
      if (take) begin
        line_q[8*b +: 8] <= from_beat[b] ? rotated[8*b +: 8] : carry_q[8*b +: 8];
      end else if (old_enable && old_lane == 2'(b / BEAT_BYTES) && old_bytes[b % BEAT_BYTES]) begin
        line_q[8*b +: 8] <= old_data[8*(b % BEAT_BYTES) +: 8];
      end
    end
    if (carry_enable) begin
      carry_q <= rotated;
    end
  end

  assign line = line_q;

endmodule
