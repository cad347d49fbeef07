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
  localparam logic [7:0] ST_PDU_MALFORMED = 8'h03;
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

  // SEGMENT FIFO
  localparam int DATA_FIFO_DEPTH = 64;
  localparam int DESC_FIFO_DEPTH = 32;
  localparam int FIFO_SLICES = PORT_DW / 64;

  // DESCRIPTOR FIELDS, SAME LAYOUT AS DESC_W
  typedef struct packed {
    logic [1:0]        kind;
    logic              ddgst;
    logic              hdgst;
    logic              proto;
    logic              close;
    logic              open;
    logic [LEN_W-1:0]  len;
    logic [SEQ_W-1:0]  seq;
    logic [CONN_W-1:0] conn;
    logic [CTX_W-1:0]  ctx;
  } desc_t;

  // RING WORD {response, write, hop[5:0], address[7:0], data[15:0]}
  localparam int RING_W = 32;
  localparam int RING_RESPONSE_BIT = 31;
  localparam int RING_WRITE_BIT = 30;
  localparam int RING_HOP_LSB = 24;
  localparam int RING_HOP_W = 6;
  localparam int RING_ADDR_LSB = 16;

  // CORE REGISTERS
  localparam logic [REG_AW-1:0] REG_ID = 8'h00;
  localparam logic [REG_AW-1:0] REG_CONTROL = 8'h01;
  localparam logic [REG_AW-1:0] REG_DROP_BASE = 8'h10;  // counter 0x10+i counts status code 0x10+i
  localparam logic [REG_AW-1:0] REG_PDUS_DONE = 8'h18;
  localparam logic [REG_AW-1:0] REG_HDGST_ERRORS = 8'h19;
  localparam logic [REG_AW-1:0] REG_DDGST_ERRORS = 8'h1A;
  localparam logic [REG_AW-1:0] REG_TAG_MISSES = 8'h1B;
  localparam logic [REG_DW-1:0] ID_VALUE = 16'h5244;
  localparam logic [REG_DW-1:0] CONTROL_RESET = 16'h0007;
  localparam int NUM_DROP_REASONS = 8;

  // RX REGISTERS
  localparam logic [REG_AW-1:0] REG_RX_ACCEPTED = 8'h80;
  localparam logic [REG_AW-1:0] REG_RX_UNBOUND = 8'h81;
  localparam logic [REG_AW-1:0] REG_RX_NO_CTX = 8'h82;
  localparam logic [REG_AW-1:0] REG_RX_BOUND = 8'h83;
  localparam logic [REG_AW-1:0] REG_RX_CONTROL = 8'h84;
  localparam logic [REG_DW-1:0] RX_CONTROL_RESET = 16'h0001;

  // WRITER STATUS WORD, CODE IN BITS 7:0
  localparam int STATUS_SEQ_LSB = 32;  // first dropped byte, or rcv_nxt at a release
  localparam int STATUS_LEN_LSB = 64;  // dropped bytes, 0 at a release

  // ENGINE STATUS WORD, CODE IN BITS 7:0 AND NEXT PDU SEQUENCE AT STATUS_SEQ_LSB
  localparam int ST_PROTO_BIT = 8;
  localparam int ST_HDGST_CHECKED_BIT = 9;
  localparam int ST_HDGST_ERROR_BIT = 10;
  localparam int ST_DDGST_CHECKED_BIT = 11;
  localparam int ST_DDGST_ERROR_BIT = 12;
  localparam int ST_PLACED_BIT = 13;
  localparam int ST_LONG_HEADER_BIT = 14;
  localparam int ST_TYPE_LSB = 16;     // NVMe PDU type or iSCSI opcode, 6 bits
  localparam int ST_FLAGS_LSB = 22;    // NVMe {SUCCESS, LAST_PDU} or iSCSI {F, S}
  localparam int ST_TAG_LSB = 96;      // CCCID or ITT[15:0] of a placed PDU

  // HEADER DESCRIPTOR FIELDS IN eg_addr
  localparam int HD_DATA_LEN_LSB = 0;  // 24 bits
  localparam int HD_PLACED_BIT = 24;
  localparam int HD_HDGST_CHECKED_BIT = 25;
  localparam int HD_HDGST_ERROR_BIT = 26;
  localparam int HD_LONG_HEADER_BIT = 27;
  localparam int HD_SEQ_LSB = 32;      // sequence of the first header byte
  localparam int HEADER_KEPT = 64;     // header bytes carried by a descriptor

  // ENGINE SAVED STATE, ONE CONTEXT ENTRY OF STATE_W BITS
  localparam logic [1:0] PHASE_HEADER = 2'd0;
  localparam logic [1:0] PHASE_DATA = 2'd1;
  localparam logic [1:0] PHASE_TRAILER = 2'd2;
  localparam logic [1:0] PHASE_LOST = 2'd3;
  localparam int DATA_LEFT_W = 24;     // longer data is ST_PDU_OVER_CAP
  localparam int PLACE_ADDR_W = 50;    // 43-bit buffer line address plus a 32-bit offset

  typedef struct packed {
    logic [1:0]              phase;
    logic                    placing;
    logic                    hdgst_checked;
    logic                    long_header;
    logic [1:0]              pad;
    logic [DATA_LEFT_W-1:0]  data_left;
    logic [31:0]             crc;
    logic [PLACE_ADDR_W-1:0] address;    // placement address, or payload position
    logic [15:0]             tag;
    logic [5:0]              pdu_type;
    logic [1:0]              pdu_flags;
    logic                    ddgst;
  } saved_t;

endpackage
