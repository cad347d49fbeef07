// One-cycle CRC32C residue update over the bytes of a 16-byte beat.
module crc32c_beat (
  input  logic         clk,
  input  logic [127:0] data,
  input  logic [4:0]   lead_next,  // beat bytes after the last byte taken, a cycle ahead
  input  logic [4:0]   count_next, // bytes taken, ending before the lead, a cycle ahead
  input  logic [31:0]  crc_in,
  output logic [31:0]  crc_out
);

  localparam logic [31:0] POLY = 32'h82F63B78;

  typedef logic [31:0][127:0] matrix_t;

  // Row j holds the frame bits that feed residue bit j when a 16-byte frame
  // is run from a zero residue.
  function automatic matrix_t zero_frame_matrix();
    matrix_t rows;
    logic [31:0] residue;
    rows = '0;
    for (int k = 0; k < 128; k++) begin
      residue = 32'd0;
      for (int n = 0; n < 128; n++) begin
        residue = residue ^ {31'd0, (n == k)};
        residue = residue[0] ? ((residue >> 1) ^ POLY) : (residue >> 1);
      end
      for (int j = 0; j < 32; j++) begin
        rows[j][k] = residue[j];
      end
    end
    return rows;
  endfunction

  localparam matrix_t FRAME_ROWS = zero_frame_matrix();

  // SELECT COPIES
  // Each half of the frame has its own copy of the piece bounds, which takes
  // a buffer stage off the residue loop.
  localparam int COPIES = 2;
  localparam int GROUP = 16 / COPIES;   // frame bytes per copy

  logic [4:0] lead [COPIES];
  logic [4:0] count [COPIES];

  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      lead[c] <= lead_next;
      count[c] <= count_next;
    end
  end

  // ALIGN TAKEN BYTES TO THE FRAME END
  // The taken bytes end at frame byte 15, and the frame's leading bytes are zero,
  // so a zero residue passes through them unchanged.
  logic [127:0] aligned;
  logic [127:0] frame;
  logic [31:0]  carried;

  always_comb begin
    logic [127:0] shifted;
    for (int c = 0; c < COPIES; c++) begin
      shifted = data << {lead[c], 3'd0};
      aligned[8*GROUP*c +: 8*GROUP] = shifted[8*GROUP*c +: 8*GROUP];
      for (int q = GROUP * c; q < GROUP * (c + 1); q++) begin
        if (q < 16 - int'(count[c])) begin
          aligned[8*q +: 8] = 8'd0;
        end
      end
    end
  end

  // PLACE THE RESIDUE ON THE FIRST TAKEN BYTES
  // Residue bytes that would fall past the frame end are carried out unchanged,
  // which happens only for counts below four.
  always_comb begin
    frame = aligned;
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c <= 16; c++) begin
        if (16 - c + b < 16) begin
          if (int'(count[(16 - c + b) / GROUP]) == c) begin
            frame[8*(16 - c + b) +: 8] = aligned[8*(16 - c + b) +: 8] ^ crc_in[8*b +: 8];
          end
        end
      end
    end
  end

  always_comb begin
    case (count[0])
      5'd0:    carried = crc_in;
      5'd1:    carried = {8'd0, crc_in[31:8]};
      5'd2:    carried = {16'd0, crc_in[31:16]};
      5'd3:    carried = {24'd0, crc_in[31:24]};
      default: carried = 32'd0;
    endcase
  end

  // ZERO-RESIDUE FRAME TREE
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc_out[j] = ^(frame & FRAME_ROWS[j]) ^ carried[j];
    end
  end

endmodule
