// Packs header bytes and pieces of up to 16 bytes into 64-byte egress words.
module placement_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         header_mode,    // header bytes: fill up to 64, never complete
  input  logic         write,
  input  logic [127:0] data,
  input  logic [3:0]   first,          // beat byte of the first byte taken
  input  logic [4:0]   count,          // bytes taken, 0 to 16
  input  logic         flush,          // hand out the partial word, never with write
  input  logic         reload,         // take a held word back as the partial word
  input  logic [127:0] reload_data,
  input  logic [4:0]   reload_bytes,

  output logic [6:0]   fill,
  output logic         complete,       // this write fills the word
  output logic [511:0] word,
  output logic [6:0]   word_bytes,
  output logic [383:0] view            // header bytes 0 to 47 with this piece taken
);

  logic [511:0] packed_bytes;

  // ROTATE BEAT ONTO THE FILL POSITION
  logic [3:0]   rotation;
  logic [127:0] rotated;
  logic [6:0]   total;
  logic [63:0]  span;

  assign rotation = fill[3:0] - first;
  assign total = fill + {2'b0, count};
  assign complete = write && !header_mode && total[6];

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
      fill <= header_mode ? total : {1'b0, total[5:0]};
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

endmodule
