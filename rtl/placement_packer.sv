// Packs header bytes and pieces of up to 16 bytes into 64-byte egress words.
module placement_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         header_mode,    // header bytes: fill up to 64, never complete
  input  logic         write,
  input  logic [127:0] data,
  input  logic [3:0]   header_rotation, // fill less the beat byte of a header piece, fixed for a PDU
  input  logic [3:0]   data_first,     // beat byte of the first data byte taken
  input  logic [4:0]   count,          // bytes taken, 0 to 16
  input  logic [4:0]   data_count,     // the count outside header mode
  input  logic         flush,          // hand out the partial word, never with write
  input  logic         reload,         // take a held word back as the partial word
  input  logic [127:0] reload_data,
  input  logic [4:0]   reload_bytes,

  output logic [6:0]   fill,
  output logic         complete,       // this write fills the word
  output logic [511:0] word,
  output logic [6:0]   word_bytes,
  output logic [383:0] view,           // header bytes 0 to 47 with this piece taken
  output logic [63:0]  lead_view       // bytes 0 to 7 of that view, by a shorter path
);

  logic [511:0] packed_bytes;

  // ROTATE BEAT ONTO THE FILL POSITION
  logic [3:0]   data_rotation;
  logic [3:0]   rotation;
  logic [127:0] rotated;
  logic [6:0]   total;
  logic [6:0]   data_total;
  logic [63:0]  span;

  assign data_rotation = fill[3:0] - data_first;
  assign rotation = header_mode ? header_rotation : data_rotation;
  assign total = fill + {2'b0, count};
  assign data_total = fill + {2'b0, data_count};
  assign complete = write && !header_mode && data_total[6];

  always_comb begin
    logic [3:0] source;
    for (int q = 0; q < 16; q++) begin
      source = 4'(q) - rotation;
      rotated[8*q +: 8] = data[8*source +: 8];
    end
  end

  // Data positions wrap past byte 63 into the next word. A header never
  // passes byte 63, and at a fill of 64 it takes no more bytes.
  always_comb begin
    logic [5:0] distance;
    for (int j = 0; j < 64; j++) begin
      distance = 6'(j) - fill[5:0];
      span[j] = !fill[6] && {1'b0, distance} < {2'b0, count};
    end
  end

  always_ff @(posedge clk) begin
    if (reload) begin
      packed_bytes[127:0] <= reload_data;
    end else begin
      for (int j = 0; j < 64; j++) begin
        if (write && span[j]) begin
          packed_bytes[8*j +: 8] <= rotated[8*(j % 16) +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 7'd0;
    end else if (reload) begin
      fill <= {2'd0, reload_bytes};
    end else if (flush) begin
      fill <= 7'd0;
    end else if (write) begin
      fill <= header_mode ? total : {1'b0, data_total[5:0]};
    end
  end

  // OUTGOING WORD
  // Bytes past the count are zeroed so that no stale data leaves the block.
  assign word_bytes = complete ? 7'd64 : fill;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      if (7'(j) < fill) begin
        word[8*j +: 8] = packed_bytes[8*j +: 8];
      end else if (complete) begin
        word[8*j +: 8] = rotated[8*(j % 16) +: 8];
      end else begin
        word[8*j +: 8] = 8'd0;
      end
    end
  end

  // Bytes past the piece are not meaningful, and the view does not wait for
  // the count, which comes late.
  always_comb begin
    for (int j = 0; j < 48; j++) begin
      view[8*j +: 8] = (6'(j) >= fill[5:0]) ? rotated[8*(j % 16) +: 8] : packed_bytes[8*j +: 8];
    end
  end

  // LENGTH FIELD VIEW
  // The length fields feed long compares, so their bytes get a rotator of
  // their own that the header rotation register drives directly.
  logic [63:0]  header_rotated;

  always_comb begin
    logic [3:0] source;
    for (int q = 0; q < 8; q++) begin
      source = 4'(q) - header_rotation;
      header_rotated[8*q +: 8] = data[8*source +: 8];
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lead_view[8*j +: 8] = (6'(j) >= fill[5:0]) ? header_rotated[8*j +: 8] : packed_bytes[8*j +: 8];
    end
  end

endmodule
