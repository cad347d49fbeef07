// Shared sizes, field layouts and codes of the receive framer.
package rxde_pkg;

  // SIZES
  localparam int NUM_CTX = 32;
  localparam int CTX_W = 5;
  localparam int CONN_W = 12;
  localparam int SEQ_W = 32;
  localparam int LEN_W = 14;
  localparam int BEAT_BYTES = 16;
  localparam int LINE_BYTES = 64;
  localparam int WINDOW_BYTES = 2048;
  localparam int WINDOW_LINES = 32;
  localparam int NUM_BANKS = 16;
  localparam int BANK_AW = 8;
  localparam int BANK_DW = 128;
  localparam int PORT_DW = 512;
  localparam int ADDR_W = 64;
  localparam int STATE_W = 138;
  localparam int TAG_AW = 8;
  localparam int TAG_DW = 64;
  localparam int REG_AW = 8;
  localparam int REG_DW = 16;

  // DESCRIPTOR FIFO ENTRY
  // {kind[1:0], ddgst, hdgst, proto, close, open, len[13:0], seq[31:0], conn[11:0], ctx[4:0]}
  localparam int DESC_W = 2 + 5 + LEN_W + SEQ_W + CONN_W + CTX_W;

  localparam logic [1:0] DESC_DATA = 2'd0;
  localparam logic [1:0] DESC_UNBOUND = 2'd1;
  localparam logic [1:0] DESC_NO_CTX = 2'd2;

  // EGRESS WORD KINDS
  localparam logic [1:0] KIND_PLACE = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_PAYLOAD = 2'd2;
  localparam logic [1:0] KIND_STATUS = 2'd3;

  // STATUS CODES
  localparam logic [7:0] ST_PDU_DONE = 8'h00;
  localparam logic [7:0] ST_PDU_TRUNCATED = 8'h01;
  localparam logic [7:0] ST_PDU_OVER_CAP = 8'h02;
  localparam logic [7:0] ST_DROP_DUPLICATE = 8'h10;
  localparam logic [7:0] ST_DROP_WINDOW = 8'h11;
  localparam logic [7:0] ST_DROP_SECOND_ISLAND = 8'h12;
  localparam logic [7:0] ST_DROP_UNBOUND = 8'h13;
  localparam logic [7:0] ST_DROP_NO_CTX = 8'h14;
  localparam logic [7:0] ST_DROP_ISLAND_AT_CLOSE = 8'h15;
  localparam logic [7:0] ST_DROP_RX_RESET = 8'h16;
  localparam logic [7:0] ST_CTX_CLOSED = 8'h20;
  localparam logic [7:0] ST_CTX_FREED = 8'h21;

  // PROTOCOLS
  localparam logic PROTO_NVME = 1'b0;
  localparam logic PROTO_ISCSI = 1'b1;

  // TAG ENTRY {valid, conn[11:0], tag[15:8], buffer address[48:6]}
  localparam int TAG_VALID_BIT = 63;
  localparam int TAG_CONN_LSB = 51;
  localparam int TAG_HIGH_LSB = 43;
  localparam int TAG_ADDR_W = 43;

endpackage
