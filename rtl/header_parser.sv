// Header byte capture and field decode for NVMe/TCP and iSCSI PDUs.
module header_parser (
  input  logic         clk,
  input  logic         write,
  input  logic [127:0] data,
  input  logic [3:0]   rotation,       // header position less beat byte, modulo 16
  input  logic [4:0]   count,          // header bytes taken from the beat
  input  logic [10:0]  position,       // header offset of the first byte taken

  output logic [511:0] header,         // captured bytes 0 to 63

  // NVMe/TCP common and C2HData fields, little endian
  output logic [7:0]   nvme_type,
  output logic [1:0]   nvme_flags,     // SUCCESS, LAST_PDU
  output logic [7:0]   nvme_hlen,
  output logic [7:0]   nvme_pdo,
  output logic [31:0]  nvme_plen,
  output logic [15:0]  nvme_cccid,
  output logic [31:0]  nvme_datao,

  // iSCSI basic header segment fields, big endian
  output logic [5:0]   iscsi_opcode,
  output logic [1:0]   iscsi_flags,    // F, S
  output logic [7:0]   iscsi_ahs_words,
  output logic [23:0]  iscsi_dsl,
  output logic [31:0]  iscsi_itt,
  output logic [31:0]  iscsi_offset
);

  // ROTATE BEAT ONTO HEADER POSITIONS
  logic [127:0] rotated;
  logic [63:0]  take;
  logic [511:0] header_next;

  always_comb begin
    logic [3:0] source;
    for (int q = 0; q < 16; q++) begin
      source = 4'(q) - rotation;
      rotated[8*q +: 8] = data[8*source +: 8];
    end
  end

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      take[j] = (11'(j) >= position) && (11'(j) < position + 11'(count));
    end
  end

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      header_next[8*j +: 8] = (write && take[j]) ? rotated[8*(j % 16) +: 8] : header[8*j +: 8];
    end
  end

  always_ff @(posedge clk) begin
    header <= header_next;
  end

  // FIELDS
  assign nvme_type = header_next[7:0];
  assign nvme_flags = header_next[11:10];
  assign nvme_hlen = header_next[23:16];
  assign nvme_pdo = header_next[31:24];
  assign nvme_plen = {header_next[63:56], header_next[55:48], header_next[47:40], header_next[39:32]};
  assign nvme_cccid = {header_next[79:72], header_next[71:64]};
  assign nvme_datao = {header_next[127:120], header_next[119:112], header_next[111:104], header_next[103:96]};

  assign iscsi_opcode = header_next[5:0];
  assign iscsi_flags = {header_next[15], header_next[8]};
  assign iscsi_ahs_words = header_next[39:32];
  assign iscsi_dsl = {header_next[47:40], header_next[55:48], header_next[63:56]};
  assign iscsi_itt = {header_next[135:128], header_next[143:136], header_next[151:144], header_next[159:152]};
  assign iscsi_offset = {header_next[327:320], header_next[335:328], header_next[343:336], header_next[351:344]};

endmodule
