// Drain engine: frames one context's PDUs, checks their digests and forms egress words.
module engine
  import rxde_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  digest_enable,
  input  logic                  lookup_enable,
  input  logic                  success_check_enable,

  // SCHEDULER
  input  logic                  gnt_valid,
  input  logic [CTX_W-1:0]      gnt_ctx,
  input  logic [SEQ_W-1:0]      gnt_drain,
  input  logic                  gnt_fresh,
  input  logic                  gnt_proto,
  input  logic                  gnt_hdgst,
  input  logic                  gnt_ddgst,
  input  logic [CONN_W-1:0]     gnt_conn,
  input  logic                  gnt_final,
  input  logic [SEQ_W-1:0]      cur_rcv_nxt,
  input  logic                  cur_final,
  output logic                  drain_we,
  output logic [SEQ_W-1:0]      drain_value,
  output logic                  need_we,
  output logic [SEQ_W-1:0]      need_value,
  output logic                  give_back,
  output logic                  give_back_open,  // saved state lies inside a PDU

  // BANK READ PORT
  output logic                  rd_req,
  output logic [3:0]            rd_bank,
  output logic [BANK_AW-1:0]    rd_addr,
  input  logic                  rd_gnt,
  input  logic                  rd_valid,
  input  logic [BANK_DW-1:0]    rd_data,

  // CONTEXT STATE PORT
  output logic                  sv_req,
  output logic [CTX_W-1:0]      sv_ctx,
  output logic [STATE_W-1:0]    sv_data,
  input  logic                  sv_gnt,
  output logic                  rs_req,
  output logic [CTX_W-1:0]      rs_ctx,
  input  logic                  rs_gnt,
  input  logic [STATE_W-1:0]    rs_data,

  // TAG LOOKUP PORT
  output logic                  lk_req,
  output logic [TAG_AW-1:0]     lk_index,
  input  logic                  lk_gnt,
  input  logic [TAG_DW-1:0]     lk_data,

  // EGRESS PORT
  output logic                  ew_valid,
  input  logic                  ew_ready,
  output logic [1:0]            ew_kind,
  output logic [PORT_DW-1:0]    ew_data,
  output logic [ADDR_W-1:0]     ew_addr,
  output logic [6:0]            ew_bytes,
  output logic [CTX_W-1:0]      ew_ctx,
  output logic [CONN_W-1:0]     ew_conn,

  // COUNTER EVENTS
  output logic                  ev_pdu_done,
  output logic                  ev_hdgst_error,
  output logic                  ev_ddgst_error,
  output logic                  ev_tag_miss
);

  // PROTOCOL CONSTANTS
  localparam logic [31:0] CRC_SEED = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_GOOD = 32'hB798_B438;   // residue of a message followed by its own digest
  localparam logic [7:0]  NVME_IC_RESP = 8'h01;
  localparam logic [7:0]  NVME_C2H_TERM = 8'h03;
  localparam logic [7:0]  NVME_C2H_DATA = 8'h07;
  localparam logic [5:0]  ISCSI_DATA_IN = 6'h25;

  // Every PDU that a host receives has at least this many header bytes, and
  // the length fields lie inside them. Bytes up to here are parsed before the
  // lengths are known.
  localparam logic [10:0] NVME_ZONE = 11'd24;
  localparam logic [10:0] ISCSI_ZONE = 11'd48;

  localparam logic [10:0] FIELDS_END = 11'd8;
  localparam logic [10:0] NVME_TAG_INDEX = 11'd8;
  localparam logic [10:0] NVME_TAG_END = 11'd10;
  localparam logic [10:0] NVME_OFFSET_END = 11'd16;
  localparam logic [10:0] ISCSI_TAG_INDEX = 11'd19;
  localparam logic [10:0] ISCSI_TAG_END = 11'd20;
  localparam logic [10:0] ISCSI_OFFSET_END = 11'd44;

  typedef enum logic [2:0] {
    IDLE,
    RESTORE,
    RUN,
    STOP,
    SAVE,
    RETURN
  } state_t;

  // One piece of the head beat, planned a cycle ahead from registered state.
  typedef struct packed {
    logic       ok;
    logic [3:0] first;
    logic [4:0] header_lead;    // beat bytes after the header piece
    logic [4:0] data_lead;
    logic [4:0] header_count;
    logic [4:0] data_first;
    logic [4:0] data_count;
    logic [4:0] place_count;
    logic [4:0] stop;
    logic       beat_done;
    logic       covers_tag;     // the tag index byte is in the header piece
    logic       in_zone;
    logic       reach_zone;
    logic       reach_header;
    logic       reach_data;
    logic       reach_data_end;
    logic       reach_end;
  } piece_t;

  state_t state;

  // CONTEXT
  logic [CTX_W-1:0]  ctx;
  logic [CONN_W-1:0] conn;
  logic              proto;
  logic              hdgst_enable;
  logic              ddgst_enable;
  logic [SEQ_W-1:0]  rcv;
  logic [SEQ_W-1:0]  rcv_last;
  logic              final_seen;
  logic              final_last;     // final flag of the cycle of rcv_last
  logic              rcv_stable;

  // CONFIGURATION
  logic              digest_on;
  logic              lookup_on;

  // PDU FRAMING
  logic [SEQ_W-1:0]  pdu_start;
  logic [SEQ_W-1:0]  next_start;
  logic [SEQ_W-1:0]  consumed;       // one past the last byte taken
  logic [10:0]       header_position;
  logic              known;
  logic              lost;
  logic              lost_after;
  logic [SEQ_W-1:0]  zone_last;      // sections end after these bytes
  logic [SEQ_W-1:0]  header_last;
  logic [SEQ_W-1:0]  section_last;
  logic [SEQ_W-1:0]  data_last;
  logic [SEQ_W-1:0]  end_last;
  logic              header_at_zone;
  logic              section_at_zone;
  logic              data_at_zone;
  logic              end_at_zone;
  logic              data_at_section;
  logic              passed_zone;
  logic              passed_header;
  logic              passed_section;
  logic              passed_data;
  logic              zone_fresh;
  logic              bounds_fresh;
  logic              section_fresh;
  logic              zone_ok;
  logic              section_ok;
  logic              section_in;     // section_ok once the section ends are known and settled
  logic              trailer_ok;
  logic [31:0]       header_crc;
  logic [31:0]       data_crc;

  // PDU FIELDS
  logic [5:0]        pdu_type;
  logic [1:0]        pdu_flags;
  logic              is_data;
  logic              status_bit;
  logic              has_hdgst;
  logic              has_ddgst;
  logic              malformed;
  logic              over_cap;
  logic              long_header;
  logic [6:0]        header_bytes;
  logic [1:0]        pad;
  logic [DATA_LEFT_W-1:0] data_length;
  logic [15:0]       tag;
  logic              tag_high_zero;
  logic              tag_ok;
  logic [31:0]       data_offset;
  logic              offset_ok;

  // DECISION
  logic              decided;
  logic              decided_copy;   // drives the exec gates, while decided drives the packer
  logic              placing;
  logic              hdgst_checked;
  logic              hdgst_error;
  logic [PLACE_ADDR_W-1:0] place_address;

  // TAG LOOKUP
  logic              lookup_done;
  logic              lookup_pending;
  logic [TAG_AW-1:0] lookup_index;
  logic [PLACE_ADDR_W-1:0] first_address_q;
  logic              address_ready;  // first_address_q holds this PDU's address
  logic [11:0]       tag_low;        // sequence of the index byte, low bits
  logic              lookup_flight1;
  logic              lookup_flight2;
  logic [TAG_DW-1:0] entry;
  logic              entry_ok;       // entry holds this PDU's table word
  logic              entry_checked;  // entry_hit holds its compare
  logic              entry_hit;
  logic              header_settled; // header_good follows the last header byte
  logic              header_good;

  // EVENTS
  logic              status_pending;
  logic [7:0]        status_code;
  logic              flush_pending;

  // OUTPUT WORD
  logic              out_valid;
  logic              out_hold;       // first data piece waits for the decision
  logic [1:0]        out_kind;
  logic [PORT_DW-1:0] out_data;
  logic [ADDR_W-1:0] out_addr;
  logic [6:0]        out_bytes;

  // GIVE-BACK
  logic [SEQ_W-1:0]  commit;
  logic [1:0]        restore_wait;

  // BEAT READER
  logic              reader_start;
  logic              reader_stop;
  logic              head_valid;
  logic [127:0]      head_data;
  logic [27:0]       head_base;
  logic [4:0]        head_end;
  logic              reader_advance;
  logic [127:0]      reader_next_data;
  logic              next_valid;
  logic [27:0]       next_base;
  logic [3:0]        next_first;
  logic [4:0]        next_end;
  logic              caught_up;
  logic              reader_empty;
  logic              pop;

  logic [SEQ_W-1:0]  start_position;

  // PIECE PLANNING
  piece_t      item;
  logic [10:0] header_position_next;
  logic [10:0] tag_position;
  logic   reach_header;
  logic   reach_data;
  logic   reach_data_end;
  logic   reach_end;
  piece_t plan_same;
  piece_t plan_rest;
  piece_t plan_next;
  piece_t item_next;
  logic   exec;

  // HEADER FIELDS
  logic [383:0] header_next;
  logic [63:0]  lead_next;       // header bytes 0 to 7, for the length fields
  logic [3:0]   header_rotation;
  logic [7:0]   nvme_type;
  logic [1:0]   nvme_flags;
  logic [7:0]   nvme_hlen;
  logic [7:0]   nvme_pdo;
  logic [31:0]  nvme_plen;
  logic [15:0]  nvme_cccid;
  logic [31:0]  nvme_datao;
  logic [5:0]   iscsi_opcode;
  logic [1:0]   iscsi_flags;
  logic [7:0]   iscsi_ahs_words;
  logic [23:0]  iscsi_dsl;
  logic [31:0]  iscsi_itt;
  logic [31:0]  iscsi_offset;

  // DIGESTS
  logic [31:0] header_crc_next;
  logic [31:0] data_crc_next;

  // PACKER
  logic         preload;
  logic [127:0] preload_word;
  logic [6:0]   header_limit;
  logic [6:0]   header_room;
  logic [4:0]   header_keep;    // header bytes of the piece that the descriptor keeps
  logic         pack_write;
  logic         pack_flush;
  logic         pack_reload;
  logic [4:0]   pack_count;
  logic [6:0]   fill;
  logic         complete;
  logic [511:0] pack_word;
  logic [6:0]   pack_bytes;
  logic [6:0]   fill_after;

  // LENGTHS FROM THE FIELDS
  logic              nvme_digests;
  logic              nvme_term;           // C2HTermReq, whose PDO is reserved
  logic [7:0]        nvme_header_length;
  logic [8:0]        nvme_crc_length;
  logic              nvme_has_data;
  logic [31:0]       nvme_body_length;    // NVMe data bytes from the registered fields
  logic              nvme_malformed;
  logic              nvme_success_early;  // SUCCESS without LAST_PDU
  logic              success_check_on;
  logic              nvme_over_cap;
  logic              nvme_header_only;
  logic [8:0]        nvme_section_length;
  logic [10:0]       iscsi_header_length;
  logic [10:0]       iscsi_crc_length;
  logic [1:0]        iscsi_pad;
  logic              iscsi_ddgst;
  logic [31:0]       base_last;      // byte before the PDU
  logic [19:0]       base_upper_next;  // base_last[31:12] plus one
  logic              lengths_pending;     // fields taken, section ends set in the next cycle
  logic [10:0]       crc_length;
  logic [10:0]       crc_trailer_length;  // iSCSI header, pad and data digest
  logic [7:0]        data_offset_length;  // NVMe PDO
  logic [31:0]       span_length;         // NVMe PLEN or iSCSI data segment length
  logic              nvme_body;           // NVMe PDU with well-formed data
  logic [12:0]      iscsi_low_sum;
  logic [SEQ_W-1:0] iscsi_header_last;

  // LOOKUP REQUEST
  logic       view_is_data;
  logic       lookup_new;
  logic       type_is_data;     // byte 0 of the header names a data PDU

  // DECISION INPUTS
  logic       candidate;
  logic       hdgst_ok;
  logic       hit;
  logic       bad_length;
  logic       place_now;       // first words become placement words
  logic       place_after;     // later words of the PDU are placement words
  logic [PLACE_ADDR_W-1:0] first_address;
  logic [PLACE_ADDR_W-1:0] entry_address;

  // EXECUTE
  logic head_gate;
  logic hold_wait;
  logic word_block;

  // OUTPUT EVENTS
  logic decision_go;
  logic decision_place;
  logic decision_header;
  logic hold_pass;
  logic flush_go;
  logic status_go;
  logic reader_idle;
  logic reader_drained;
  logic section_ready;   // header, digest and pad in order
  logic header_open;     // header passed and not yet decided
  logic decide_first;

  // STATUS WORD
  logic [511:0]      status_data;
  logic              ddgst_checked;
  logic              ddgst_error;

  // SAVED STATE
  saved_t saving;
  saved_t restored;
  logic [DATA_LEFT_W-1:0] data_left;
  logic [DATA_LEFT_W-1:0] data_after;   // one past the data section, low bits

  // STOP CONDITIONS
  logic quiet;
  logic blocked;
  logic caught;
  logic truncate;
  logic stop_now;
  logic [SEQ_W-1:0] block_need;

  // CONTROL
  logic [SEQ_W-1:0] gnt_drain_held;  // drain pointer of the context held
  logic [SEQ_W-1:0] drain_last;      // byte before it
  logic             grant_setup;
  logic restore_take;               // restore_wait is 2
  logic restore_load;               // restore_wait is 3
  logic restore_head;
  logic grant_load;
  logic pdu_reset;
  logic [SEQ_W-1:0] pdu_reset_at;
  logic [SEQ_W-1:0] pdu_reset_last;
  logic [19:0]      pdu_reset_upper;

  beat_reader u_reader (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (reader_start),
    .ctx        (gnt_ctx),
    .position   (start_position),
    .stop       (reader_stop),
    .limit      (rcv),
    .pop        (pop),
    .rd_req     (rd_req),
    .rd_bank    (rd_bank),
    .rd_addr    (rd_addr),
    .rd_gnt     (rd_gnt),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_base  (head_base),
    .head_end   (head_end),
    .advance    (reader_advance),
    .next_data  (reader_next_data),
    .next_valid (next_valid),
    .next_base  (next_base),
    .next_first (next_first),
    .next_end   (next_end),
    .caught_up  (caught_up),
    .empty      (reader_empty)
  );

  // PIECE PLANNING
  // A section boundary is kept as the sequence of its last byte, so it falls in
  // a beat when the upper bits match, at the byte after its low bits.
  function automatic logic [5:0] boundary(input logic [SEQ_W-1:0] last, input logic [27:0] base);
    logic in_beat;
    in_beat = last[31:4] == base;
    return {in_beat, in_beat ? {1'b0, last[3:0]} + 5'd1 : 5'd16};
  endfunction

  function automatic logic [4:0] clamp(input logic [5:0] bound, input logic passed,
                                       input logic [3:0] first, input logic [4:0] end_);
    if (passed) begin
      return {1'b0, first};
    end
    return (bound[5] && bound[4:0] <= end_) ? bound[4:0] : end_;
  endfunction

  function automatic logic reaches(input logic [5:0] bound, input logic passed, input logic [4:0] stop);
    return !passed && bound[5] && bound[4:0] <= stop;
  endfunction

  function automatic piece_t plan(input logic [27:0] base, input logic [3:0] first, input logic [4:0] end_,
                                  input logic [10:0] position, input logic new_pdu, input logic is_known,
                                  input logic zone_done, input logic header_done,
                                  input logic section_done, input logic data_done);
    piece_t piece;
    logic [5:0] zone_bound;
    logic [4:0] header_at;
    logic [4:0] section_at;
    logic [4:0] data_at;
    logic [4:0] end_at;
    logic [4:0] stop;
    logic [4:0] tag_at;
    logic [4:0] header_tail;

    zone_bound = boundary(zone_last, base);
    header_at = clamp(boundary(header_last, base), header_done, first, end_);
    section_at = clamp(boundary(section_last, base), section_done, first, end_);
    data_at = clamp(boundary(data_last, base), data_done, first, end_);
    end_at = clamp(boundary(end_last, base), 1'b0, first, end_);

    piece = '0;
    piece.first = first;

    if (new_pdu) begin
      stop = end_;
      piece.in_zone = 1'b1;
    end else if (!is_known) begin
      stop = clamp(zone_bound, zone_done, first, end_);
      piece.in_zone = 1'b1;
      piece.reach_zone = reaches(zone_bound, zone_done, stop);
    end else if (lengths_pending) begin
      stop = section_at;
      piece.in_zone = !zone_done && (!zone_bound[5] || zone_bound[4:0] >= stop);
      piece.reach_zone = reaches(zone_bound, zone_done, stop);
      piece.reach_header = reaches(boundary(header_last, base), header_done, stop);
      piece.reach_data = reaches(boundary(section_last, base), section_done, stop);
    end else begin
      stop = (trailer_ok && !bounds_fresh) ? end_at : data_at;
      piece.in_zone = !zone_done && (!zone_bound[5] || zone_bound[4:0] >= stop);
      piece.reach_zone = reaches(zone_bound, zone_done, stop);
      piece.reach_header = reaches(boundary(header_last, base), header_done, stop);
      piece.reach_data = reaches(boundary(section_last, base), section_done, stop);
      piece.reach_data_end = reaches(boundary(data_last, base), data_done, stop);
      piece.reach_end = reaches(boundary(end_last, base), 1'b0, stop);
    end

    if (new_pdu || !is_known) begin
      header_tail = stop;
      piece.header_lead = 5'd16 - stop;
      piece.header_count = stop - {1'b0, first};
      piece.data_first = stop;
    end else begin
      header_tail = header_at;
      piece.header_lead = 5'd16 - header_at;
      piece.header_count = header_at - {1'b0, first};
      piece.data_first = section_at;
      piece.data_count = stop - section_at;
      piece.place_count = lengths_pending ? 5'd0 : data_at - section_at;
    end

    piece.stop = stop;
    piece.data_lead = 5'd16 - stop;
    tag_at = {1'b0, first} + 5'(tag_position - position);
    piece.covers_tag = !header_done && position <= tag_position && tag_position < position + 11'd16
                    && tag_at < header_tail;
    piece.ok = stop > {1'b0, first} || piece.reach_data_end || piece.reach_end;
    piece.beat_done = stop == end_;
    return piece;
  endfunction

  assign header_position_next = header_position + {6'd0, item.header_count};
  assign tag_position = (proto == PROTO_ISCSI) ? ISCSI_TAG_INDEX : NVME_TAG_INDEX;

  // A piece planned before the lengths were known stops at the zone end, and
  // sections that end there too are taken as reached with it.
  assign reach_header = item.reach_header || (item.reach_zone && header_at_zone);
  assign reach_data = item.reach_data || (item.reach_zone && section_at_zone);
  assign reach_data_end = item.reach_data_end || (item.reach_zone && data_at_zone) || (item.reach_data && data_at_section);
  assign reach_end = item.reach_end || (item.reach_zone && end_at_zone) || (item.reach_data && data_at_section);

  // Plans for the piece as it stands, its rest, and the next beat
  always_comb begin
    plan_same = plan(head_base, item.first, head_end, header_position, status_pending, known,
                     passed_zone, passed_header, passed_section, passed_data);
    plan_rest = plan(head_base, item.stop[3:0], head_end, reach_end ? 11'd0 : header_position_next,
                     reach_end, known,
                     passed_zone || item.reach_zone, passed_header || reach_header,
                     passed_section || reach_data, passed_data || reach_data_end);
    plan_next = plan(next_base, next_first, next_end,
                     (status_pending || (head_valid && reach_end)) ? 11'd0
                     : (head_valid ? header_position_next : header_position),
                     status_pending || (head_valid && reach_end), known,
                     passed_zone || (head_valid && item.reach_zone),
                     passed_header || (head_valid && reach_header),
                     passed_section || (head_valid && reach_data),
                     passed_data || (head_valid && reach_data_end));
  end

  always_comb begin
    if (!head_valid) begin
      item_next = plan_next;
      item_next.ok = plan_next.ok && next_valid;
    end else if (!exec) begin
      item_next = plan_same;
    end else if (!item.beat_done) begin
      item_next = plan_rest;
    end else begin
      item_next = plan_next;
      item_next.ok = plan_next.ok && next_valid;
    end
  end

  always_ff @(posedge clk) begin
    item <= item_next;
  end

  assign pop = exec && item.beat_done;

  // DIGESTS
  crc32c_beat u_header_crc (
    .clk        (clk),
    .data       (head_data),
    .lead_next  (item_next.header_lead),
    .count_next (item_next.header_count),
    .crc_in  (header_crc),
    .crc_out (header_crc_next)
  );

  crc32c_beat u_data_crc (
    .clk        (clk),
    .data       (head_data),
    .lead_next  (item_next.data_lead),
    .count_next (item_next.data_count),
    .crc_in  (data_crc),
    .crc_out (data_crc_next)
  );

  // PACKER
  // The header is assembled in the packer like payload, and the descriptor is
  // its word. Until the PDU is decided the packer holds the header, so data
  // bytes go to the output register as a held word instead.
  assign header_limit = known ? header_bytes : 7'(HEADER_KEPT);
  assign header_room = (header_position >= {4'd0, header_limit}) ? 7'd0 : header_limit - header_position[6:0];
  assign header_keep = ({2'd0, item.header_count} > header_room) ? header_room[4:0] : item.header_count;

  assign pack_count = decided ? item.place_count : header_keep;

  placement_packer u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .header_mode  (!decided),
    .write        (pack_write),
    .data         (head_data),
    .header_rotation (header_rotation),
    .data_first   (item.data_first[3:0]),
    .count        (pack_count),
    .data_count   (item.place_count),
    .flush        (pack_flush),
    .reload       (pack_reload),
    .reload_data  (out_data[127:0]),
    .reload_bytes (out_bytes[4:0]),
    .fill         (fill),
    .complete     (complete),
    .word         (pack_word),
    .word_bytes   (pack_bytes),
    .view         (header_next),
    .lead_view    (lead_next)
  );

  assign fill_after = fill + {2'd0, item.place_count};

  always_comb begin
    preload_word = head_data >> {item.data_first[3:0], 3'd0};
    for (int q = 0; q < 16; q++) begin
      if (5'(q) >= item.place_count) begin
        preload_word[8*q +: 8] = 8'd0;
      end
    end
  end

  // HEADER FIELDS
  assign nvme_type = lead_next[7:0];
  assign nvme_flags = lead_next[11:10];
  assign nvme_hlen = lead_next[23:16];
  assign nvme_pdo = lead_next[31:24];
  assign nvme_plen = {lead_next[63:56], lead_next[55:48], lead_next[47:40], lead_next[39:32]};
  assign nvme_cccid = {header_next[79:72], header_next[71:64]};
  assign nvme_datao = {header_next[127:120], header_next[119:112], header_next[111:104], header_next[103:96]};

  assign iscsi_opcode = lead_next[5:0];
  assign iscsi_flags = {lead_next[15], lead_next[8]};
  assign iscsi_ahs_words = lead_next[39:32];
  assign iscsi_dsl = {lead_next[47:40], lead_next[55:48], lead_next[63:56]};
  assign iscsi_itt = {header_next[135:128], header_next[143:136], header_next[151:144], header_next[159:152]};
  assign iscsi_offset = {header_next[327:320], header_next[335:328], header_next[343:336], header_next[351:344]};

  // LENGTHS FROM THE FIELDS
  // The fields are read from the header as it stands with the current piece.
  // The iSCSI header end is set in that cycle, because the next beat of the
  // same header may already need it, and the other section ends a cycle later.
  assign nvme_term = nvme_type == NVME_C2H_TERM;
  assign nvme_digests = nvme_type != NVME_IC_RESP && !nvme_term;
  assign nvme_header_length = (nvme_hlen < 8'(NVME_ZONE)) ? 8'(NVME_ZONE) : nvme_hlen;
  assign nvme_crc_length = {1'b0, nvme_header_length} + {6'd0, hdgst_enable && nvme_digests, 2'd0};
  assign nvme_has_data = nvme_plen > {23'd0, nvme_crc_length};
  assign nvme_success_early = success_check_on && nvme_type == NVME_C2H_DATA && nvme_flags == 2'b10;
  assign nvme_malformed = nvme_success_early
                       || nvme_hlen < 8'(NVME_ZONE)
                       || nvme_plen < {23'd0, nvme_crc_length}
                       || (nvme_has_data && !nvme_term && ({1'b0, nvme_pdo} < nvme_crc_length
                           || nvme_plen <= {24'd0, nvme_pdo} + {29'd0, ddgst_enable && nvme_digests, 2'd0}));
  assign nvme_header_only = nvme_malformed || !nvme_has_data;
  assign nvme_section_length = (nvme_header_only || nvme_term) ? nvme_crc_length : {1'b0, nvme_pdo};
  assign nvme_body_length = span_length - {24'd0, data_offset_length} - {29'd0, has_ddgst, 2'd0};
  assign nvme_over_cap = nvme_body && nvme_body_length[31:DATA_LEFT_W] != '0;

  assign iscsi_header_length = ISCSI_ZONE + {1'b0, iscsi_ahs_words, 2'd0};
  assign iscsi_crc_length = iscsi_header_length + {8'd0, hdgst_enable, 2'd0};
  assign iscsi_pad = 2'd0 - iscsi_dsl[1:0];
  assign iscsi_ddgst = ddgst_enable && iscsi_dsl != '0;

  // The iSCSI header is shorter than 4 KB, so its end is a 12-bit sum with the
  // upper bits of the PDU start, or those bits plus one, chosen by the carry.
  assign iscsi_low_sum = {1'b0, base_last[11:0]} + {1'b0, iscsi_crc_length};
  assign iscsi_header_last = {iscsi_low_sum[12] ? base_upper_next : base_last[31:12], iscsi_low_sum[11:0]};

  // LOOKUP REQUEST
  // The request leaves from the head beat itself, so that the entry is back
  // while the last header beats and the digest are still coming in. When the
  // type byte comes in the same piece as the tag, the request does not wait
  // for it, and a PDU that is not a data PDU ignores the entry.
  assign view_is_data = header_position == 11'd0 || type_is_data;

  assign lookup_new = state == RUN && !zone_fresh && head_valid && item.ok && !status_pending
                   && item.covers_tag && view_is_data && lookup_on
                   && !lookup_done && !lookup_pending && !lost;

  assign lk_req = lookup_pending || lookup_new;
  assign lk_index = lookup_index;

  // The index byte is taken as its beat enters the head register, so the
  // request leaves from flops. A PDU that starts inside the head beat takes
  // it from there while its zone flag is fresh and nothing executes.
  always_ff @(posedge clk) begin
    if (reader_advance && next_base[7:0] == tag_low[11:4]) begin
      lookup_index <= reader_next_data[8*tag_low[3:0] +: 8];
    end else if (zone_fresh && head_base[7:0] == tag_low[11:4]) begin
      lookup_index <= head_data[8*tag_low[3:0] +: 8];
    end
  end

  // DECISION INPUTS
  // The digest and tag compares are registered a cycle after their inputs
  // settle, so the decision that gates exec is formed from flops alone.
  always_ff @(posedge clk) begin
    header_good <= header_crc == CRC_GOOD;
    header_settled <= passed_header && !pdu_reset && !restore_load;
    entry_hit <= entry[TAG_VALID_BIT]
              && entry[TAG_CONN_LSB +: CONN_W] == conn
              && entry[TAG_HIGH_LSB +: 8] == tag[15:8]
              && tag_high_zero;
    entry_checked <= entry_ok && !pdu_reset && !restore_load;
  end

  assign candidate = is_data && lookup_done;
  assign hdgst_ok = !(has_hdgst && digest_on) || header_good;
  assign hit = candidate && entry_checked && entry_hit;
  assign bad_length = malformed || over_cap;
  assign place_after = hit && hdgst_ok && !bad_length;
  assign place_now = place_after && !status_bit;
  assign entry_address = {1'b0, entry[TAG_ADDR_W-1:0], 6'd0};
  assign first_address = entry_address + {{(PLACE_ADDR_W-32){1'b0}}, data_offset};

  // The table word is registered before the sum, and the held word shows the
  // registered sum at ew_addr.
  always_ff @(posedge clk) begin
    first_address_q <= first_address;
    address_ready <= !pdu_reset && entry_ok && offset_ok;
  end

  // EXECUTE
  // A final context is cut where rcv_nxt stands, so its engine takes the header,
  // its digest and the pad as far as they came before it truncates.
  assign head_gate = passed_section || (item.in_zone ? (zone_ok && !zone_fresh)
                                                     : ((section_ok || (final_seen && !item.reach_data))
                                                        && !section_fresh));
  assign hold_wait = !decided_copy && item.place_count != 5'd0 && out_valid;
  // Any data piece may complete the word once the fill reaches 48, so the
  // block is taken from the fill alone and the sum stays off exec.
  assign word_block = decided_copy && fill[5:4] == 2'b11 && out_valid;

  // A piece planned before the state was loaded is planned again first.
  assign exec = state == RUN && head_valid && item.ok && head_gate && !lost && !zone_fresh
             && !status_pending && !flush_pending && !hold_wait && !word_block
             && !out_hold && !decision_go;

  // Data bytes before the decision are always the first of the PDU.
  assign preload = exec && !decided_copy && item.place_count != 5'd0;

  assign pack_write = exec && pack_count != 5'd0;

  // OUTPUT EVENTS
  // Taken a cycle late to keep rcv_nxt off the output word select. A stop or
  // decision that it lets through one cycle early is still correct.
  always_ff @(posedge clk) begin
    reader_drained <= caught_up && reader_empty && !reader_start;
  end

  assign reader_idle = !head_valid && reader_drained;

  // The header leaves only once the pad up to PDO is in order too. Until then
  // nothing of the PDU has left, so the engine may stop and start it again.
  assign section_ready = passed_section || (state == RUN && section_in);
  assign header_open = passed_header && !decided_copy;
  assign decide_first = header_open && section_ready;
  assign hold_pass = address_ready && place_now;

  // A placement decision waits for the first data piece, so that it leaves
  // at once with the header digest check.
  assign decision_go = state inside {RUN, STOP} && header_settled && !decided_copy && section_ready
                    && (!out_valid || out_hold)
                    && (!lookup_done || entry_checked) && (!place_after || address_ready)
                    && (!candidate || status_bit || bad_length || !hit || !hdgst_ok
                        || out_hold || passed_data || reader_idle);
  assign decision_place = decision_go && place_now;
  assign decision_header = decision_go && !place_now;

  assign flush_go = flush_pending && !decision_go && !decide_first && !out_valid && !out_hold;
  assign status_go = status_pending && !flush_pending && !decide_first && !out_valid && !out_hold;

  assign pack_reload = decision_header && out_hold && !bad_length && hdgst_ok;
  assign pack_flush = (flush_go && fill != 7'd0) || (decision_go && !pack_reload) || pdu_reset || restore_load;

  // DESCRIPTOR AND STATUS WORDS
  function automatic logic [ADDR_W-1:0] fields(input logic placed, input logic checked, input logic error);
    logic [ADDR_W-1:0] value;
    value = '0;
    value[HD_DATA_LEN_LSB +: DATA_LEFT_W] = data_length;
    value[HD_PLACED_BIT] = placed;
    value[HD_HDGST_CHECKED_BIT] = checked;
    value[HD_HDGST_ERROR_BIT] = error;
    value[HD_LONG_HEADER_BIT] = long_header;
    value[HD_SEQ_LSB +: SEQ_W] = pdu_start;
    return value;
  endfunction

  // A failed header digest leaves the data digest unframed.
  assign ddgst_checked = has_ddgst && digest_on && passed_data && !hdgst_error;
  assign ddgst_error = ddgst_checked && data_crc != CRC_GOOD;

  always_comb begin
    status_data = '0;
    status_data[7:0] = status_code;
    status_data[ST_PROTO_BIT] = proto;
    status_data[ST_HDGST_CHECKED_BIT] = hdgst_checked || (header_open && has_hdgst && digest_on);
    status_data[ST_HDGST_ERROR_BIT] = hdgst_error || (header_open && !hdgst_ok);
    status_data[ST_DDGST_CHECKED_BIT] = ddgst_checked && status_code == ST_PDU_DONE;
    status_data[ST_DDGST_ERROR_BIT] = ddgst_error && status_code == ST_PDU_DONE;
    status_data[ST_PLACED_BIT] = placing;
    status_data[ST_LONG_HEADER_BIT] = long_header;
    if (passed_header) begin
      status_data[ST_TYPE_LSB +: 6] = pdu_type;
      status_data[ST_FLAGS_LSB +: 2] = pdu_flags;
    end
    if (placing) begin
      status_data[ST_TAG_LSB +: 16] = tag;
    end
    status_data[STATUS_SEQ_LSB +: SEQ_W] = next_start;
  end

  // OUTPUT WORD REGISTER
  assign ew_valid = out_valid && (!out_hold || hold_pass);
  assign ew_kind = out_kind;
  assign ew_data = out_data;
  assign ew_addr = out_hold ? ADDR_W'(first_address_q) : out_addr;
  assign ew_bytes = out_bytes;
  assign ew_ctx = ctx;
  assign ew_conn = conn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_hold <= 1'b0;
    end else begin
      if (ew_valid && ew_ready) begin
        out_valid <= 1'b0;
      end
      if (decision_go) begin
        out_hold <= 1'b0;
      end
      if (preload) begin
        out_valid <= 1'b1;
        out_hold <= 1'b1;
      end else if (exec && complete) begin
        out_valid <= 1'b1;
      end else if (decision_header) begin
        out_valid <= 1'b1;
      end else if (flush_go) begin
        out_valid <= fill != 7'd0;
      end else if (status_go) begin
        out_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (preload) begin
      out_kind <= KIND_PLACE;
      out_data <= {384'd0, preload_word};
      out_bytes <= {2'd0, item.place_count};
    end else if (exec && complete) begin
      out_kind <= placing ? KIND_PLACE : KIND_PAYLOAD;
      out_data <= pack_word;
      out_addr <= ADDR_W'(place_address);
      out_bytes <= pack_bytes;
    end else if (decision_header) begin
      out_kind <= KIND_HEADER;
      out_data <= pack_word;
      out_addr <= fields(place_after, has_hdgst && digest_on, !hdgst_ok);
      out_bytes <= pack_bytes;
    end else if (decision_place) begin
      out_addr <= ADDR_W'(first_address_q);
    end else if (flush_go) begin
      out_kind <= placing ? KIND_PLACE : KIND_PAYLOAD;
      out_data <= pack_word;
      out_addr <= ADDR_W'(place_address);
      out_bytes <= pack_bytes;
    end else if (status_go) begin
      out_kind <= KIND_STATUS;
      out_data <= status_data;
      out_addr <= '0;
      out_bytes <= 7'd0;
    end
  end

  // PLACEMENT ADDRESS
  always_ff @(posedge clk) begin
    if (decision_header) begin
      place_address <= place_after ? first_address_q : '0;
    end else if (decision_place) begin
      place_address <= first_address_q + {{(PLACE_ADDR_W-7){1'b0}}, out_hold ? out_bytes : 7'd0};
    end else if (exec && complete) begin
      place_address <= place_address + PLACE_ADDR_W'(LINE_BYTES);
    end else if (flush_go) begin
      place_address <= place_address + {{(PLACE_ADDR_W-7){1'b0}}, fill};
    end else if (restore_take && !restore_head) begin
      place_address <= restored.address;
    end
  end

  // TAG LOOKUP PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pending <= 1'b0;
      lookup_flight1 <= 1'b0;
      lookup_flight2 <= 1'b0;
    end else begin
      if (lookup_new && !lk_gnt) begin
        lookup_pending <= 1'b1;
      end else if (lk_gnt) begin
        lookup_pending <= 1'b0;
      end
      lookup_flight1 <= lk_req && lk_gnt;
      lookup_flight2 <= lookup_flight1;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_flight2) begin
      entry <= lk_data;
    end
  end

  // SAVED STATE
  // The restored word is taken from the macro output in the cycle that it is
  // valid, and the section ends are formed from it a cycle later.
  assign restored = rs_data;

  // Kept two cycles behind the section end and one behind consumed. The
  // sections are set at least three cycles before a save can be granted, and
  // nothing moves once the engine stops.
  always_ff @(posedge clk) begin
    data_after <= data_last[DATA_LEFT_W-1:0] + 1'b1;
    if (restore_take && !restore_head) begin
      data_left <= restored.data_left;
    end else begin
      data_left <= data_after - consumed[DATA_LEFT_W-1:0];
    end
  end

  always_comb begin
    saving = '0;
    if (lost) begin
      saving.phase = PHASE_LOST;
    end else if (passed_data) begin
      saving.phase = PHASE_TRAILER;
    end else if (passed_section) begin
      saving.phase = PHASE_DATA;
    end else begin
      saving.phase = PHASE_HEADER;
    end
    if (passed_section && !lost) begin
      saving.placing = placing;
      saving.hdgst_checked = hdgst_checked;
      saving.long_header = long_header;
      saving.pad = pad;
      saving.data_left = passed_data ? '0 : data_left;
      saving.crc = data_crc;
      saving.address = place_address;
      saving.tag = tag;
      saving.pdu_type = pdu_type;
      saving.pdu_flags = pdu_flags;
      saving.ddgst = has_ddgst;
    end
  end

  // Nothing that the saved word holds changes from STOP until the save is granted.
  assign sv_data = saving;
  assign sv_ctx = ctx;
  assign rs_ctx = ctx;

  // SECTION GATES
  // rcv_nxt is past a section when rcv_nxt - 1 - last is not negative.
  function automatic logic seq_past(input logic [SEQ_W-1:0] limit, input logic [SEQ_W-1:0] last);
    logic [SEQ_W-1:0] difference;
    difference = limit + ~last;
    return !difference[SEQ_W-1];
  endfunction

  always_ff @(posedge clk) begin
    rcv <= cur_rcv_nxt;
    rcv_last <= rcv;
    rcv_stable <= rcv == rcv_last;
    final_seen <= (state == IDLE && gnt_valid) ? gnt_final : cur_final;
    final_last <= final_seen;
    zone_ok <= seq_past(rcv, zone_last);
    section_ok <= seq_past(rcv, section_last);
    // A PDU given back undecided keeps its flags until the next grant resets
    // them, so section_in stays clear outside RUN.
    section_in <= seq_past(rcv, section_last) && known && state == RUN && !pdu_reset && !restore_load;
    trailer_ok <= seq_past(rcv, end_last);
  end

  // STOP CONDITIONS
  assign quiet = !exec && !status_pending && !flush_pending && !out_hold && !decide_first;
  assign blocked = head_valid && rcv_stable && !zone_fresh && !bounds_fresh && !section_fresh
                && ((!passed_section && (item.in_zone ? !zone_ok : !section_ok))
                    || (passed_data && !trailer_ok));
  assign caught = reader_idle;
  // The stop sees rcv_nxt a cycle late, through reader_drained or the section
  // flags. It pairs that rcv_nxt with the final flag of the same cycle, so an
  // rcv_nxt that moves as the context becomes final is drained, not cut.
  assign truncate = final_last && !lost && (passed_section || pdu_start != rcv_last);
  assign stop_now = state == RUN && (lost || (quiet && (blocked || caught)));

  always_comb begin
    if (passed_data) begin
      block_need = end_last + 32'd1;
    end else if (!passed_section && item.in_zone) begin
      block_need = zone_last + 32'd1;
    end else if (!passed_section) begin
      block_need = section_last + 32'd1;
    end else begin
      block_need = consumed;
    end
  end

  assign commit = (passed_section || lost) ? consumed : pdu_start;

  // CONTROL
  // The configuration bits are registered, so a change applies a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      digest_on <= 1'b0;
      lookup_on <= 1'b0;
      success_check_on <= 1'b0;
    end else begin
      digest_on <= digest_enable;
      lookup_on <= lookup_enable;
      success_check_on <= success_check_enable;
    end
  end

  assign reader_start = state == IDLE && gnt_valid;
  assign start_position = gnt_drain;
  assign reader_stop = stop_now;
  // Every grant starts a PDU at the drain pointer, which is also what a context
  // restored at a PDU boundary holds. The PDU is set up from the held grant a
  // cycle later, well before the first beat arrives. A context restored inside
  // a PDU loads its sections a cycle after its saved state arrives.
  assign grant_load = state == IDLE && gnt_valid;
  assign restore_head = restore_take && restored.phase == PHASE_HEADER;
  assign pdu_reset = grant_setup || status_go;
  assign pdu_reset_upper = pdu_reset_last[31:12] + 20'd1;
  assign pdu_reset_last = pdu_reset_at - 32'd1;
  assign pdu_reset_at = grant_setup ? gnt_drain_held : next_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      grant_setup <= 1'b0;
      sv_req <= 1'b0;
      rs_req <= 1'b0;
      restore_wait <= 2'd0;
      restore_take <= 1'b0;
      restore_load <= 1'b0;
      give_back <= 1'b0;
      give_back_open <= 1'b0;
      need_we <= 1'b0;
    end else begin
      give_back <= 1'b0;
      need_we <= 1'b0;
      restore_take <= restore_wait == 2'd1;
      restore_load <= restore_take && !restore_head;
      grant_setup <= grant_load;
      if (restore_head) begin
        restore_wait <= 2'd0;
      end else if (restore_wait != 2'd0) begin
        restore_wait <= restore_wait + 2'd1;
      end
      case (state)
        IDLE: begin
          if (gnt_valid) begin
            if (gnt_fresh) begin
              state <= RUN;
            end else begin
              state <= RESTORE;
              rs_req <= 1'b1;
            end
          end
        end
        RESTORE: begin
          if (rs_req && rs_gnt) begin
            rs_req <= 1'b0;
            restore_wait <= 2'd1;
          end
          if (restore_head || restore_load) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (stop_now) begin
            state <= STOP;
          end
        end
        STOP: begin
          if (!status_pending && !flush_pending && !out_hold
              && !decide_first && !lookup_pending && !lookup_flight1 && !lookup_flight2) begin
            state <= SAVE;
            sv_req <= 1'b1;
          end
        end
        SAVE: begin
          if (sv_gnt) begin
            sv_req <= 1'b0;
            state <= RETURN;
          end
        end
        RETURN: begin
          if (!out_valid) begin
            give_back <= 1'b1;
            give_back_open <= passed_section && !lost;
            need_we <= 1'b1;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // A restore loads its sections at least four cycles after the grant, so the
  // decrement has settled by then.
  always_ff @(posedge clk) begin
    drain_last <= gnt_drain_held - 32'd1;
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && gnt_valid) begin
      gnt_drain_held <= gnt_drain;
      ctx <= gnt_ctx;
      conn <= gnt_conn;
      proto <= gnt_proto;
      hdgst_enable <= gnt_hdgst;
      ddgst_enable <= gnt_ddgst;
    end
    if (stop_now) begin
      if (lost) begin
        need_value <= rcv;
      end else if (truncate) begin
        need_value <= rcv_last;
      end else if (blocked) begin
        need_value <= block_need;
      end else if (known && !passed_section) begin
        need_value <= section_last + 32'd1;
      end else begin
        need_value <= commit;
      end
    end
  end

  // DRAIN POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_we <= 1'b0;
    end else begin
      drain_we <= state inside {RUN, STOP} && !grant_setup && commit != drain_value;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && gnt_valid) begin
      drain_value <= gnt_drain;
    end else if (state inside {RUN, STOP} && !grant_setup) begin
      drain_value <= commit;
    end
  end

  // PDU STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= 1'b0;
      status_pending <= 1'b0;
      flush_pending <= 1'b0;
      zone_fresh <= 1'b0;
      bounds_fresh <= 1'b0;
      section_fresh <= 1'b0;
    end else begin
      zone_fresh <= 1'b0;
      bounds_fresh <= 1'b0;

      section_fresh <= 1'b0;
      if ((exec && !known && !lengths_pending && header_position_next >= FIELDS_END && proto == PROTO_ISCSI)
          || (lengths_pending && proto == PROTO_NVME)) begin
        section_fresh <= 1'b1;
      end
      if (lengths_pending) begin
        bounds_fresh <= 1'b1;
      end

      if (exec && reach_end) begin
        status_pending <= 1'b1;
        flush_pending <= decided && fill_after[5:0] != 6'd0;
      end

      if (flush_go) begin
        flush_pending <= 1'b0;
      end

      if (decision_go && (bad_length || !hdgst_ok)) begin
        status_pending <= 1'b1;
        flush_pending <= 1'b0;
      end
      if (pack_reload && status_pending) begin
        flush_pending <= 1'b1;
      end

      if (stop_now && truncate) begin
        status_pending <= 1'b1;
        flush_pending <= passed_section && fill != 7'd0;
      end else if (stop_now && !lost) begin
        flush_pending <= passed_section && fill != 7'd0;
      end

      if (status_go) begin
        status_pending <= 1'b0;
        lost <= lost_after;
      end

      if (pdu_reset) begin
        zone_fresh <= 1'b1;
        bounds_fresh <= 1'b1;
        section_fresh <= 1'b1;
      end
      if (grant_load) begin
        lost <= 1'b0;
        status_pending <= 1'b0;
        flush_pending <= 1'b0;
      end
      if (restore_take && !restore_head) begin
        lost <= restored.phase == PHASE_LOST;
      end
      if (restore_load) begin
        status_pending <= 1'b0;
        flush_pending <= 1'b0;
        bounds_fresh <= 1'b1;
        section_fresh <= 1'b1;
        zone_fresh <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (exec) begin
      consumed <= {head_base, 4'd0} + {27'd0, item.stop};
      header_position <= header_position_next;
      header_crc <= header_crc_next;
      passed_zone <= passed_zone || item.reach_zone;
      passed_header <= passed_header || reach_header;
      passed_section <= passed_section || reach_data;
      passed_data <= passed_data || reach_data_end;
      if (reach_end) begin
        next_start <= item.reach_end ? end_last + 32'd1 : ((item.reach_data && data_at_section) ? section_last + 32'd1 : zone_last + 32'd1);
        status_code <= ST_PDU_DONE;
      end
    end

    // Fields from bytes 0 to 7
    if (exec && !known && !lengths_pending && header_position_next >= FIELDS_END) begin
      lengths_pending <= 1'b1;
      crc_length <= (proto == PROTO_ISCSI) ? iscsi_crc_length : {2'd0, nvme_crc_length};
      crc_trailer_length <= iscsi_crc_length + {8'd0, iscsi_ddgst, iscsi_pad};
      data_offset_length <= nvme_term ? nvme_header_length : nvme_pdo;
      span_length <= (proto == PROTO_ISCSI) ? {8'd0, iscsi_dsl} : nvme_plen;
      data_at_section <= proto == PROTO_ISCSI && iscsi_dsl == '0;
      nvme_body <= !nvme_header_only;
      if (proto == PROTO_ISCSI) begin
        known <= 1'b1;
        header_last <= iscsi_header_last;
        section_last <= iscsi_header_last;
      end
      if (proto == PROTO_ISCSI) begin
        header_at_zone <= iscsi_crc_length == ISCSI_ZONE;
        section_at_zone <= iscsi_crc_length == ISCSI_ZONE;
        data_at_zone <= iscsi_crc_length == ISCSI_ZONE && iscsi_dsl == '0;
        end_at_zone <= iscsi_crc_length == ISCSI_ZONE && iscsi_dsl == '0;
      end else begin
        header_at_zone <= nvme_crc_length == 9'(NVME_ZONE);
        section_at_zone <= nvme_section_length == 9'(NVME_ZONE);
        data_at_zone <= nvme_header_only && nvme_crc_length == 9'(NVME_ZONE);
        end_at_zone <= nvme_header_only && nvme_crc_length == 9'(NVME_ZONE);
      end
      if (proto == PROTO_ISCSI) begin
        pdu_type <= iscsi_opcode;
        pdu_flags <= iscsi_flags;
        is_data <= iscsi_opcode == ISCSI_DATA_IN;
        status_bit <= iscsi_opcode == ISCSI_DATA_IN && iscsi_flags[0];
        has_hdgst <= hdgst_enable;
        has_ddgst <= iscsi_ddgst;
        malformed <= 1'b0;
        long_header <= iscsi_header_length > 11'(HEADER_KEPT);
        header_bytes <= (iscsi_header_length > 11'(HEADER_KEPT)) ? 7'(HEADER_KEPT) : iscsi_header_length[6:0];
        pad <= iscsi_pad;
        data_length <= iscsi_dsl;
        lost_after <= 1'b0;
      end else begin
        pdu_type <= nvme_type[5:0];
        pdu_flags <= nvme_flags;
        is_data <= nvme_type == NVME_C2H_DATA;
        status_bit <= 1'b0;
        has_hdgst <= hdgst_enable && nvme_digests;
        has_ddgst <= ddgst_enable && nvme_digests && !nvme_header_only;
        malformed <= nvme_malformed;
        long_header <= nvme_header_length > 8'(HEADER_KEPT);
        header_bytes <= (nvme_header_length > 8'(HEADER_KEPT)) ? 7'(HEADER_KEPT) : nvme_header_length[6:0];
        pad <= 2'd0;
        data_length <= '0;
        lost_after <= nvme_malformed;
      end
    end

    // Section ends a cycle after the fields
    if (lengths_pending) begin
      lengths_pending <= 1'b0;
      known <= 1'b1;
      if (proto == PROTO_ISCSI) begin
        over_cap <= 1'b0;
        data_last <= base_last + {21'd0, crc_length} + span_length;
        end_last <= base_last + {21'd0, crc_trailer_length} + span_length;
      end else begin
        over_cap <= nvme_over_cap;
        header_last <= base_last + {21'd0, crc_length};
        if (nvme_body && !nvme_over_cap) begin
          data_length <= nvme_body_length[DATA_LEFT_W-1:0];
          section_last <= base_last + {24'd0, data_offset_length};
          data_last <= base_last + span_length - {29'd0, has_ddgst, 2'd0};
          end_last <= base_last + span_length;
        end else begin
          section_last <= base_last + {21'd0, crc_length};
          data_last <= base_last + {21'd0, crc_length};
          end_last <= base_last + {21'd0, crc_length};
        end
        if (nvme_over_cap) begin
          has_ddgst <= 1'b0;
          data_length <= '0;
          lost_after <= 1'b1;
        end
      end
    end

    // Tag and data offset
    if (exec && !tag_ok
        && header_position_next >= ((proto == PROTO_ISCSI) ? ISCSI_TAG_END : NVME_TAG_END)) begin
      tag_ok <= 1'b1;
      tag <= (proto == PROTO_ISCSI) ? iscsi_itt[15:0] : nvme_cccid;
      tag_high_zero <= (proto == PROTO_ISCSI) ? iscsi_itt[31:16] == '0 : 1'b1;
    end
    if (exec && !offset_ok
        && header_position_next >= ((proto == PROTO_ISCSI) ? ISCSI_OFFSET_END : NVME_OFFSET_END)) begin
      offset_ok <= 1'b1;
      data_offset <= (proto == PROTO_ISCSI) ? iscsi_offset : nvme_datao;
    end

    if (exec && header_position == 11'd0) begin
      type_is_data <= (proto == PROTO_ISCSI) ? iscsi_opcode == ISCSI_DATA_IN : nvme_type == NVME_C2H_DATA;
    end
    if (lookup_new) begin
      lookup_done <= 1'b1;
    end
    if (lookup_flight2) begin
      entry_ok <= 1'b1;
    end

    // Decision
    if (decision_go) begin
      decided <= 1'b1;
      decided_copy <= 1'b1;
      placing <= place_after;
      hdgst_checked <= has_hdgst && digest_on;
      hdgst_error <= !hdgst_ok;
      if (bad_length || !hdgst_ok) begin
        lost_after <= 1'b1;
        status_code <= malformed ? ST_PDU_MALFORMED : (over_cap ? ST_PDU_OVER_CAP : ST_PDU_DONE);
        next_start <= rcv;
      end
    end

    // Truncation and loss
    if (stop_now && lost) begin
      consumed <= rcv;
    end
    if (stop_now && truncate) begin
      consumed <= rcv_last;
      status_code <= ST_PDU_TRUNCATED;
      next_start <= rcv_last;
    end

    if (exec && item.data_count != 5'd0) begin
      data_crc <= data_crc_next;
    end

    // Start of a PDU
    if (pdu_reset) begin
      pdu_start <= pdu_reset_at;
      base_last <= pdu_reset_last;
      base_upper_next <= pdu_reset_upper;
      consumed <= pdu_reset_at;
      zone_last <= pdu_reset_at + {21'd0, (proto == PROTO_ISCSI) ? ISCSI_ZONE : NVME_ZONE} - 32'd1;
      header_rotation <= 4'd0 - pdu_reset_at[3:0];
      tag_low <= pdu_reset_at[11:0] + ((proto == PROTO_ISCSI) ? 12'(ISCSI_TAG_INDEX) : 12'(NVME_TAG_INDEX));
      header_position <= 11'd0;
      known <= 1'b0;
      lengths_pending <= 1'b0;
      passed_zone <= 1'b0;
      passed_header <= 1'b0;
      passed_section <= 1'b0;
      passed_data <= 1'b0;
      header_crc <= CRC_SEED;
      data_crc <= CRC_SEED;
      decided <= 1'b0;
      decided_copy <= 1'b0;
      placing <= 1'b0;
      hdgst_checked <= 1'b0;
      hdgst_error <= 1'b0;
      lookup_done <= 1'b0;
      entry_ok <= 1'b0;
      tag_ok <= 1'b0;
      offset_ok <= 1'b0;
      lost_after <= 1'b0;
      long_header <= 1'b0;
      has_ddgst <= 1'b0;
      is_data <= 1'b0;
    end

    // Restore in the middle of a PDU
    if (restore_take && !restore_head) begin
      passed_data <= restored.phase == PHASE_TRAILER;
      data_crc <= restored.crc;
      placing <= restored.placing;
      hdgst_checked <= restored.hdgst_checked;
      long_header <= restored.long_header;
      pad <= restored.pad;
      tag <= restored.tag;
      pdu_type <= restored.pdu_type;
      pdu_flags <= restored.pdu_flags;
      has_ddgst <= restored.ddgst;
    end
    if (restore_load) begin
      consumed <= gnt_drain_held;
      pdu_start <= gnt_drain_held;
      base_last <= drain_last;
      zone_last <= drain_last;
      header_last <= drain_last;
      section_last <= drain_last;
      data_last <= drain_last + {8'd0, data_left};
      end_last <= drain_last + {8'd0, data_left} + {29'd0, has_ddgst, pad};
      known <= 1'b1;
      lengths_pending <= 1'b0;
      passed_zone <= 1'b1;
      passed_header <= 1'b1;
      passed_section <= 1'b1;
      decided <= 1'b1;
      decided_copy <= 1'b1;
      hdgst_error <= 1'b0;
      lookup_done <= 1'b0;
      entry_ok <= 1'b0;
      lost_after <= 1'b0;
    end

    // No decision before the first PDU is set up
    if (!rst_n) begin
      decided_copy <= 1'b1;
    end
  end

  // COUNTER EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_pdu_done <= 1'b0;
      ev_hdgst_error <= 1'b0;
      ev_ddgst_error <= 1'b0;
      ev_tag_miss <= 1'b0;
    end else begin
      ev_pdu_done <= status_go && status_code == ST_PDU_DONE;
      ev_hdgst_error <= (decision_go && !hdgst_ok) || (status_go && header_open && !hdgst_ok);
      ev_ddgst_error <= status_go && status_code == ST_PDU_DONE && ddgst_error;
      ev_tag_miss <= decision_go && candidate && !hit;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n && gnt_valid) begin
      assert (state == IDLE) else $error("grant to a busy engine");
    end
    if (rst_n) begin
      assert (restore_take == (restore_wait == 2'd2) && restore_load == (restore_wait == 2'd3))
        else $error("restore flags off their count");
    end
    if (rst_n && pack_write && !decided) begin
      assert (header_rotation == fill[3:0] - item.first) else $error("header piece off its rotation");
    end
  end


endmodule
