`timescale 1ns/1ps

package rxde_ref_pkg;

  import rxde_pkg::*;

  // REPORTING

  int unsigned mismatch_count = 0;

  function automatic void fail(string message);
    mismatch_count++;
    $display("%0.3f ns MISMATCH %s", $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  // RANDOM NUMBERS

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h0123456789ABCDEF;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    // uniform in lowest..highest
    function int range(int lowest, int highest);
      if (highest <= lowest)
        return lowest;
      return lowest + int'(next() % (highest - lowest + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // CRC32C

  logic [31:0] crc_table[256];
  bit crc_table_ready = 0;

  function automatic void crc_prepare();
    logic [31:0] value;
    for (int entry = 0; entry < 256; entry++) begin
      value = entry;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        value = value[0] ? (value >> 1) ^ 32'h82F63B78 : value >> 1;
      crc_table[entry] = value;
    end
    crc_table_ready = 1;
  endfunction

  // Standard CRC32C, sent least significant byte first in both protocols.
  function automatic logic [31:0] crc32c(const ref byte unsigned data[$], input int first, input int count);
    logic [31:0] crc;
    if (!crc_table_ready)
      crc_prepare();
    crc = '1;
    for (int index = first; index < first + count; index++)
      crc = (crc >> 8) ^ crc_table[(crc[7:0] ^ data[index]) & 8'hFF];
    return ~crc;
  endfunction

  // SEQUENCE ARITHMETIC

  function automatic longint sequence_to_position(logic [31:0] isn, logic [31:0] sequence_number);
    logic [31:0] difference;
    difference = sequence_number - isn;
    return longint'($signed(difference));
  endfunction

  function automatic logic [31:0] position_to_sequence(logic [31:0] isn, longint position);
    return isn + position[31:0];
  endfunction

  // CONTROL REGISTER
  // Taken from the interface rather than the design's package, so that a wrong reset value
  // in the design is seen.
  localparam logic [15:0] CONTROL_RESET_VALUE = 16'h0007;
  localparam logic [15:0] CONTROL_USED_BITS = 16'h0007;

  // EGRESS WORDS

  function automatic bit writer_code(logic [7:0] code);
    return code >= 8'h10;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      0: return "placement";
      1: return "header";
      2: return "payload";
      default: return "status";
    endcase
  endfunction

  // One expected word, or a run of placement or payload words that together carry its bytes.
  class east_item;
    int kind;
    byte unsigned data[$];
    longint address;
    logic [63:0] header_field;
    logic [511:0] status;
    logic [511:0] status_mask;
    longint sequence_lowest;    // status sequence field as a position, or its least value
    bit sequence_ranged;        // the field holds the rcv_nxt that the engine saw
    longint stream_start;
    longint stream_end;
    int used;

    function string describe();
      if (kind == KIND_STATUS)
        return $sformatf("status %h", status[127:0]);
      if (kind == KIND_HEADER)
        return $sformatf("header of %0d bytes with eg_addr %h", data.size(), header_field);
      return $sformatf("%s of %0d bytes at %h, %0d matched", kind_name(kind), data.size(), address, used);
    endfunction
  endclass

  // A writer status word that a connection is due or may see; -1 leaves a field unchecked.
  class writer_event;
    logic [7:0] code;
    longint position;
    int length;
    bit required;

    function new(logic [7:0] code, longint position, int length, bit required);
      this.code = code;
      this.position = position;
      this.length = length;
      this.required = required;
    endfunction

    function bit fits(logic [7:0] code, longint position, int length);
      return code == this.code && (this.position < 0 || position == this.position) &&
             (this.length < 0 || length == this.length);
    endfunction
  endclass

  // PROTOCOL DATA UNIT

  localparam int NVME_C2H_DATA = 8'h07;
  localparam int NVME_CAPSULE_RESPONSE = 8'h05;
  localparam int NVME_R2T = 8'h09;
  localparam int NVME_C2H_TERM_REQ = 8'h03;
  localparam int ISCSI_DATA_IN = 8'h25;
  localparam int ISCSI_NOP_IN = 8'h20;
  localparam int ISCSI_SCSI_RESPONSE = 8'h21;
  localparam int ISCSI_R2T = 8'h31;

  class pdu;
    bit protocol;
    int opcode;
    bit data_pdu;
    int header_length;
    bit header_digest;
    bit data_digest;
    int data_length;
    int pad_length;
    int data_start;
    int total_length;
    logic [31:0] tag;
    logic [31:0] data_offset;
    bit bad_header_digest;
    bit bad_data_digest;
    byte unsigned bytes[$];
    longint start;
    bit tag_hit;
    bit tag_either;
    longint buffer_address;
    longint accept_time;
    bit latency_done;
    bit tag_hit_seen;
    bit over_cap;
    bit malformed;
    bit checks_digests;
    bit lookups_enabled;
    bit checks_success;

    function new();
      accept_time = -1;
      checks_digests = 1;
      lookups_enabled = 1;
      checks_success = 1;
    endfunction

    function bit header_failed();
      return header_digest && bad_header_digest && checks_digests;
    endfunction

    // C2HData with SUCCESS set and LAST_PDU clear
    function bit success_early();
      return protocol == PROTO_NVME && bytes[0] == NVME_C2H_DATA && bytes[1][3:2] == 2'b10;
    endfunction

    // Malformed by its flags while REG_CONTROL bit 2 is set, whatever its lengths
    function bit success_stops();
      return checks_success && success_early();
    endfunction

    function bit framed_malformed();
      return malformed || success_stops();
    endfunction

    // The engine stops this PDU after its header descriptor and discards the stream.
    function bit stops_stream();
      return header_failed() || over_cap || framed_malformed();
    endfunction

    // The flag rule frames the PDU as a header alone, so it wins over the cap.
    function logic [7:0] stop_code();
      if (success_stops())
        return ST_PDU_MALFORMED;
      if (over_cap)
        return ST_PDU_OVER_CAP;
      return malformed ? ST_PDU_MALFORMED : ST_PDU_DONE;
    endfunction

    function bit looked_up();
      return data_pdu && lookups_enabled && !stops_stream();
    endfunction

    function bit placed();
      return looked_up() && tag_hit;
    endfunction

    // iSCSI Data-In with the S bit sends its header descriptor even when placed.
    function bit status_in_header();
      return protocol == PROTO_ISCSI && data_pdu && bytes[1][0];
    endfunction

    function logic [5:0] type_bits();
      return bytes[0][5:0];
    endfunction

    function logic [1:0] flag_bits();
      return protocol == PROTO_NVME ? {bytes[1][3], bytes[1][2]} : {bytes[1][7], bytes[1][0]};
    endfunction

    // FLAGS bits 3 (SUCCESS) and 2 (LAST_PDU) of an NVMe/TCP header, with the digests made again
    function void set_success_flags(bit success, bit last);
      bytes[1][3] = success;
      bytes[1][2] = last;
      seal();
    endfunction

    function void put32_le(int offset, logic [31:0] value);
      for (int index = 0; index < 4; index++)
        bytes[offset + index] = value[8*index +: 8];
    endfunction

    function void put32_be(int offset, logic [31:0] value);
      for (int index = 0; index < 4; index++)
        bytes[offset + index] = value[8*(3-index) +: 8];
    endfunction

    function void fill(random_source random);
      for (int index = 0; index < data_length; index++)
        bytes[data_start + index] = byte'(random.next());
      for (int index = 0; index < pad_length; index++)
        bytes[data_start + data_length + index] = 8'h00;
    endfunction

    // Writes both digests, spoiled where the PDU asks for a bad one.
    function void seal();
      logic [31:0] digest;
      if (header_digest) begin
        digest = crc32c(bytes, 0, header_length);
        if (bad_header_digest)
          digest ^= 32'h0000_0100;
        put32_le(header_length, digest);
      end
      if (data_digest && data_length > 0) begin
        digest = crc32c(bytes, data_start, data_length + pad_length);
        if (bad_data_digest)
          digest ^= 32'h0080_0000;
        put32_le(data_start + data_length + pad_length, digest);
      end
      if (bytes.size() != total_length)
        fail($sformatf("bench: PDU built with %0d bytes, expected %0d", bytes.size(), total_length));
    endfunction

    function void size_bytes();
      bytes.delete();
      for (int index = 0; index < total_length; index++)
        bytes.push_back(8'h00);
    endfunction

    // NVMe/TCP C2HData, or a capsule response or R2T when data is not set
    static function pdu nvme(int opcode, logic [15:0] command_id, logic [31:0] offset, int length,
                             bit header_digest, bit data_digest, random_source random);
      pdu item = new();
      item.protocol = PROTO_NVME;
      item.opcode = opcode;
      item.data_pdu = opcode == NVME_C2H_DATA;
      item.header_length = 24;
      item.header_digest = header_digest;
      item.data_length = item.data_pdu ? length : 0;
      item.data_digest = data_digest && item.data_length > 0;
      item.pad_length = 0;
      item.data_start = 24 + (header_digest ? 4 : 0);
      item.total_length = item.data_start + item.data_length + (item.data_digest ? 4 : 0);
      item.tag = {16'h0, command_id};
      item.data_offset = item.data_pdu ? offset : 0;
      item.size_bytes();
      item.bytes[0] = byte'(opcode);
      item.bytes[1] = {4'h0, item.data_pdu ? 2'b01 : 2'b00, item.data_digest, header_digest};
      item.bytes[2] = 8'd24;
      item.bytes[3] = item.data_pdu ? byte'(item.data_start) : 8'd0;
      item.put32_le(4, item.total_length);
      item.bytes[8] = command_id[7:0];
      item.bytes[9] = command_id[15:8];
      for (int index = 10; index < 24; index++)
        item.bytes[index] = byte'(random.next());
      if (item.data_pdu) begin
        item.bytes[10] = 8'h00;
        item.bytes[11] = 8'h00;
        item.put32_le(12, offset);
        item.put32_le(16, length);
        item.put32_le(20, 32'h0);
      end
      item.fill(random);
      item.seal();
      return item;
    endfunction

    // NVMe/TCP C2HData whose payload passes the 24-bit bytes-left cap, cut after some data
    static function pdu nvme_over_cap(logic [15:0] command_id, int length, bit header_digest, bit data_digest,
                                      random_source random);
      pdu item = nvme(NVME_C2H_DATA, command_id, 0, length, header_digest, 0, random);
      logic [31:0] claimed = 32'h0100_0000 + 32'(length);
      item.over_cap = 1;
      item.put32_le(4, claimed + 32'(item.data_start) + (data_digest ? 32'd4 : 32'd0));
      item.put32_le(16, claimed);
      item.bytes[1][1] = data_digest;
      item.seal();
      return item;
    endfunction

    // NVMe/TCP C2HData whose header claims more data than is built. Only the first bytes
    // exist, so the stream must be closed at their end.
    static function pdu nvme_long(logic [15:0] command_id, int claimed, int built, bit header_digest,
                                  random_source random);
      pdu item = nvme(NVME_C2H_DATA, command_id, 0, built, header_digest, 0, random);
      item.put32_le(4, 32'(item.data_start + claimed));
      item.put32_le(16, 32'(claimed));
      item.seal();
      item.data_length = claimed;
      item.total_length = item.data_start + claimed;
      return item;
    endfunction

    // NVMe/TCP C2HData with its own SUCCESS and LAST_PDU flags
    static function pdu nvme_flagged(logic [15:0] command_id, logic [31:0] offset, int length, bit success,
                                     bit last, bit header_digest, bit data_digest, random_source random);
      pdu item = nvme(NVME_C2H_DATA, command_id, offset, length, header_digest, data_digest, random);
      item.set_success_flags(success, last);
      return item;
    endfunction

    // NVMe/TCP C2HData with pad bytes between its header digest and PDO
    static function pdu nvme_padded(logic [15:0] command_id, logic [31:0] offset, int length, int pad,
                                    bit header_digest, bit data_digest, random_source random);
      pdu item = nvme(NVME_C2H_DATA, command_id, offset, length, header_digest, data_digest, random);
      repeat (pad)
        item.bytes.insert(item.data_start, 8'h00);
      item.data_start += pad;
      item.total_length += pad;
      item.bytes[3] = byte'(item.data_start);
      item.put32_le(4, item.total_length);
      item.seal();
      return item;
    endfunction

    // NVMe/TCP C2HData whose PDO lies inside its header
    static function pdu nvme_malformed(logic [15:0] command_id, int length, bit header_digest, bit data_digest,
                                       random_source random);
      pdu item = nvme(NVME_C2H_DATA, command_id, 0, length, header_digest, data_digest, random);
      item.malformed = 1;
      item.bytes[3] = 8'd8;
      item.seal();
      return item;
    endfunction

    // NVMe/TCP C2HTermReq with its error data. PDO is reserved and sent as 0, the data follows
    // HLEN, and the PDU carries no digests whatever the binding's enables.
    static function pdu nvme_term_request(int length, random_source random);
      pdu item = new();
      item.protocol = PROTO_NVME;
      item.opcode = NVME_C2H_TERM_REQ;
      item.tag = '0;
      item.header_length = 24;
      item.data_length = length;
      item.data_start = 24;
      item.total_length = 24 + length;
      item.size_bytes();
      for (int index = 4; index < item.total_length; index++)
        item.bytes[index] = byte'(random.next());
      item.bytes[0] = byte'(NVME_C2H_TERM_REQ);
      item.bytes[1] = 8'h00;
      item.bytes[2] = 8'd24;
      item.bytes[3] = 8'd0;
      item.put32_le(4, item.total_length);
      item.seal();
      return item;
    endfunction

    // iSCSI Data-In, or another basic header segment with an optional data segment
    static function pdu iscsi(int opcode, logic [31:0] task_tag, logic [31:0] offset, int length,
                              bit header_digest, bit data_digest, random_source random, bit status = 0);
      pdu item = new();
      item.protocol = PROTO_ISCSI;
      item.opcode = opcode;
      item.data_pdu = opcode == ISCSI_DATA_IN;
      item.header_length = 48;
      item.header_digest = header_digest;
      item.data_length = length;
      item.pad_length = (4 - length % 4) % 4;
      item.data_digest = data_digest && length > 0;
      item.data_start = 48 + (header_digest ? 4 : 0);
      item.total_length = item.data_start + length + item.pad_length + (item.data_digest ? 4 : 0);
      item.tag = task_tag;
      item.data_offset = item.data_pdu ? offset : 0;
      item.size_bytes();
      for (int index = 1; index < 48; index++)
        item.bytes[index] = byte'(random.next());
      item.bytes[0] = byte'(opcode);
      item.bytes[1] = {1'b1, 6'b0, status};
      item.bytes[2] = 8'h00;
      item.bytes[3] = 8'h00;
      item.bytes[4] = 8'h00;
      item.bytes[5] = byte'(length >> 16);
      item.bytes[6] = byte'(length >> 8);
      item.bytes[7] = byte'(length);
      item.put32_be(16, task_tag);
      if (item.data_pdu)
        item.put32_be(40, offset);
      item.fill(random);
      item.seal();
      return item;
    endfunction

    function string describe();
      return $sformatf("%s PDU %02h at %0d (%0d bytes, data %0d at %0d, tag %h)",
                       protocol == PROTO_NVME ? "NVMe/TCP" : "iSCSI", opcode, start, total_length,
                       data_length, data_start, tag);
    endfunction
  endclass

  // SEGMENT

  typedef class connection;

  class segment;
    connection owner;
    int conn;
    logic [31:0] sequence_number;
    int length;
    bit open;
    bit close;
    bit protocol;
    bit header_digest;
    bit data_digest;
    byte unsigned data[$];
    longint position;
    bit represented;
    int idle_before;            // rx_clk cycles with seg_valid low before the first beat

    function int beats();
      return length == 0 ? 1 : (length + 63) / 64;
    endfunction

    function logic [511:0] beat(int index);
      logic [511:0] value;
      value = '0;
      for (int lane = 0; lane < 64; lane++)
        if (64 * index + lane < length)
          value[8*lane +: 8] = data[64 * index + lane];
      return value;
    endfunction

    function string describe();
      return $sformatf("segment of connection %0d at %0d (sequence %h) length %0d%s%s%s",
                       conn, position, sequence_number, length, open ? " open" : "", close ? " close" : "",
                       represented ? " again" : "");
    endfunction
  endclass

  // TAG TABLE MIRROR

  class tag_mirror;
    logic [63:0] entry[256];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (entry[index])
        entry[index] = '0;
    endfunction

    static function logic [63:0] make_entry(int conn, logic [31:0] tag, longint buffer_address);
      logic [63:0] value;
      value = '0;
      value[TAG_VALID_BIT] = 1'b1;
      value[TAG_CONN_LSB +: CONN_W] = conn[CONN_W-1:0];
      value[TAG_HIGH_LSB +: 8] = tag[15:8];
      value[TAG_ADDR_W-1:0] = buffer_address[TAG_ADDR_W+5:6];
      return value;
    endfunction

    function bit lookup(int conn, bit protocol, logic [31:0] tag, output longint buffer_address);
      logic [63:0] value;
      value = entry[tag[7:0]];
      buffer_address = {value[TAG_ADDR_W-1:0], 6'b0};
      return value[TAG_VALID_BIT] && value[TAG_CONN_LSB +: CONN_W] == conn[CONN_W-1:0] &&
             value[TAG_HIGH_LSB +: 8] == tag[15:8] && (protocol == PROTO_NVME || tag[31:16] == 16'h0);
    endfunction
  endclass

  // DROPPED RANGE

  class byte_range;
    longint position;
    int length;

    function new(longint position, int length);
      this.position = position;
      this.length = length;
    endfunction
  endclass

  // CONNECTION

  localparam int OPEN_NONE = 0;
  localparam int OPEN_BOUND = 1;
  localparam int OPEN_REFUSED = 2;
  localparam int OPEN_UNCERTAIN = 3;

  localparam int CLOSE_NONE = 0;
  localparam int CLOSE_EMPTY = 1;
  localparam int CLOSE_DATA = 2;

  localparam int ABORT_NONE = 0;
  localparam int ABORT_RX = 1;
  localparam int ABORT_CORE = 2;

  class connection;
    int conn;
    int serial;
    bit protocol;
    bit header_digest;
    bit data_digest;
    logic [31:0] isn;
    random_source random;
    tag_mirror tags;
    bit checks_digests;
    bit lookups_enabled;
    bit checks_success;

    // STREAM
    byte unsigned stream[$];
    pdu pdus[$];
    int head;
    east_item items[$];
    bit engine_done;
    longint sent;

    // GENERATION PROFILE
    int data_lowest;
    int data_highest;
    int other_percent;
    logic [31:0] command_tags[$];
    int pdus_per_command;
    int command;
    int command_pdus;
    logic [31:0] command_offset;
    bit response_due;

    // REASSEMBLY MIRROR
    int open_state;
    longint open_position;
    int open_length;
    bit open_close;
    longint open_time;
    bit rx_bound;
    longint rcv_nxt;
    bit island;
    longint island_start;
    longint island_end;
    int close_state;
    longint close_end;
    longint close_position;
    longint extent;
    bit released;
    longint release_time;
    int abort_state;
    longint abort_time;

    // UNDECIDED WINDOW DROP
    bit question;
    longint question_start;
    longint question_end;
    longint question_lowest;
    longint question_highest;

    // SEGMENT BEHIND A ZERO-LENGTH CLOSE, TAKEN OR DISCARDED AS UNBOUND
    bit late;
    longint late_start;
    int late_length;
    longint late_extent;

    // SCOREBOARD
    int ctx;
    longint delivered;
    int words;
    writer_event writer_events[$];
    byte_range reports_required[$];
    byte_range reports_optional[$];

    function new(int conn, int serial, bit protocol, bit header_digest, bit data_digest, logic [31:0] isn,
                 random_source random, tag_mirror tags);
      this.conn = conn;
      this.serial = serial;
      this.protocol = protocol;
      this.header_digest = header_digest;
      this.data_digest = data_digest;
      this.isn = isn;
      this.random = random;
      this.tags = tags;
      checks_digests = 1;
      lookups_enabled = 1;
      checks_success = 1;
      data_lowest = 512;
      data_highest = 4096;
      other_percent = 10;
      pdus_per_command = 2;
      extent = -1;
      close_position = -1;
      ctx = -1;
    endfunction

    function string name();
      return $sformatf("connection %0d.%0d", conn, serial);
    endfunction

    // GENERATION

    function void append(pdu item);
      longint buffer_address;
      item.start = stream.size();
      item.checks_digests = checks_digests;
      item.lookups_enabled = lookups_enabled;
      item.checks_success = checks_success;
      if (item.data_pdu) begin
        item.tag_hit = tags.lookup(conn, protocol, item.tag, buffer_address);
        item.buffer_address = buffer_address;
      end
      foreach (item.bytes[index])
        stream.push_back(item.bytes[index]);
      pdus.push_back(item);
    endfunction

    function pdu make_data(logic [31:0] tag, logic [31:0] offset, int length);
      if (protocol == PROTO_NVME)
        return pdu::nvme(NVME_C2H_DATA, tag[15:0], offset, length, header_digest, data_digest, random);
      return pdu::iscsi(ISCSI_DATA_IN, tag, offset, length, header_digest, data_digest, random);
    endfunction

    function pdu make_other();
      int choice;
      choice = random.range(0, 2);
      if (protocol == PROTO_NVME)
        return pdu::nvme(choice == 0 ? NVME_R2T : NVME_CAPSULE_RESPONSE, 16'(random.next()), 0, 0,
                         header_digest, data_digest, random);
      if (choice == 0)
        return pdu::iscsi(ISCSI_R2T, random.next(), 0, 0, header_digest, data_digest, random);
      if (choice == 1)
        return pdu::iscsi(ISCSI_NOP_IN, random.next(), 0, random.range(1, 200), header_digest, data_digest, random);
      return pdu::iscsi(ISCSI_SCSI_RESPONSE, random.next(), 0, random.range(0, 96), header_digest, data_digest,
                        random);
    endfunction

    function void generate_next();
      int length;
      if (response_due || command_tags.size() == 0 || random.chance(other_percent)) begin
        response_due = 0;
        append(make_other());
        return;
      end
      length = random.range(data_lowest, data_highest);
      append(make_data(command_tags[command], command_offset, length));
      command_offset += length;
      command_pdus++;
      if (command_pdus >= pdus_per_command) begin
        command = (command + 1) % command_tags.size();
        command_offset = 0;
        command_pdus = 0;
        response_due = 1;
      end
    endfunction

    function void ensure(longint position);
      while (stream.size() < position)
        generate_next();
    endfunction

    function void ensure_pdus(int count);
      while (pdus.size() < count)
        generate_next();
    endfunction

    function segment cut(longint position, int length, bit open, bit close);
      segment item = new();
      ensure(position + length);
      item.owner = this;
      item.conn = conn;
      item.position = position;
      item.sequence_number = position_to_sequence(isn, position);
      item.length = length;
      item.open = open;
      item.close = close;
      item.protocol = protocol;
      item.header_digest = header_digest;
      item.data_digest = data_digest;
      for (longint index = position; index < position + length; index++)
        item.data.push_back(stream[index]);
      return item;
    endfunction

    // next in-order segment
    function segment next_segment(int length, bit open = 0, bit close = 0);
      segment item = cut(sent, length, open, close);
      sent += length;
      return item;
    endfunction

    // PROGRESS

    function int pdu_at(longint position);
      for (int index = head; index < pdus.size(); index++)
        if (position >= pdus[index].start && position < pdus[index].start + pdus[index].total_length)
          return index;
      return -1;
    endfunction

    // Position that the east port must have shown once the engines catch up with rcv_nxt.
    function longint caught_up_point(longint frontier);
      int index;
      longint offset;
      pdu item;
      index = pdu_at(frontier);
      if (index < 0)
        return frontier;
      item = pdus[index];
      offset = frontier - item.start;
      if (offset == 0 || offset < item.data_start)
        return item.start;
      if (offset == item.data_start && item.placed() && !item.status_in_header())
        return item.start;
      if (offset < item.data_start + item.data_length)
        return frontier;
      return item.start + item.data_start + item.data_length;
    endfunction

    function int writer_outstanding();
      int total = 0;
      foreach (writer_events[index])
        if (writer_events[index].required)
          total++;
      return total;
    endfunction

    function bit writer_due(logic [7:0] code, longint position, int length);
      foreach (writer_events[index])
        if (writer_events[index].fits(code, position, length))
          return 1;
      return 0;
    endfunction

    // Takes the matching event, a required one first.
    function bit take_writer(logic [7:0] code, longint position, int length);
      for (int pass = 1; pass >= 0; pass--)
        foreach (writer_events[index])
          if (writer_events[index].required == pass && writer_events[index].fits(code, position, length)) begin
            writer_events.delete(index);
            return 1;
          end
      return 0;
    endfunction

    function bit settled();
      if (abort_state != ABORT_NONE)
        return writer_outstanding() == 0 && reports_required.size() == 0;
      if (question || late || open_state == OPEN_UNCERTAIN || open_state == OPEN_REFUSED)
        return 0;
      if (writer_outstanding() != 0 || reports_required.size() != 0)
        return 0;
      if (close_state != CLOSE_NONE)
        return released;
      return rcv_nxt == sent && !island && (engine_done || delivered == caught_up_point(rcv_nxt));
    endfunction

    // Whether the engines have caught up, so that the window starts at a known line.
    function bit caught_up();
      return !question && open_state == OPEN_BOUND && delivered == caught_up_point(rcv_nxt);
    endfunction

    // Bounds of the drain pointer while rcv_nxt stands still. Once the engines have caught
    // up it sits at the delivered point, except that a placed PDU shows no word for its header.
    function void drain_bounds(output longint lowest, output longint highest);
      int index;
      lowest = delivered;
      highest = rcv_nxt;
      if (!caught_up())
        return;
      highest = delivered;
      index = pdu_at(rcv_nxt);
      if (index >= 0 && pdus[index].placed() && rcv_nxt - pdus[index].start == pdus[index].data_start)
        highest = rcv_nxt;
    endfunction

    function string progress();
      string due;
      due = "";
      foreach (writer_events[index])
        if (writer_events[index].required)
          due = {due, $sformatf(" status %02h [%0d, +%0d)", writer_events[index].code, writer_events[index].position,
                                writer_events[index].length)};
      foreach (reports_required[index])
        due = {due, $sformatf(" report [%0d, +%0d)", reports_required[index].position, reports_required[index].length)};
      return {$sformatf("%s: sent %0d rcv_nxt %0d island %0d [%0d, %0d) delivered %0d (caught-up point %0d) pdu %0d of %0d, writer events due %0d, reports due %0d, open %0d close %0d released %0d abort %0d question %0d late %0d",
                       name(), sent, rcv_nxt, island, island_start, island_end, delivered, caught_up_point(rcv_nxt),
                       head, pdus.size(), writer_outstanding(), reports_required.size(), open_state, close_state,
                       released, abort_state, question, late), due};
    endfunction
  endclass

  // BLOCK MODEL AND SCOREBOARD

  localparam int REPORT_IGNORE = 0;
  localparam int REPORT_PRESENT_AGAIN = 1;
  localparam int REPORT_OPEN_AGAIN = 2;

  class reference_model;
    connection by_conn[int];
    connection history[int][$];
    connection everyone[$];
    connection reported;
    tag_mirror tags;
    random_source random;
    longint rx_period_ps;
    longint core_period_ps;
    longint uncertain_until;
    longint release_settle_ps;
    longint latency_worst_ps;
    int latency_count;
    int serial_count;
    int words_seen;
    int reports_seen;
    bit checks_digests;
    bit lookups_enabled;
    bit checks_success;

    // COUNTS FOR THE REGISTERS, SINCE THE LAST RESET OF THEIR DOMAIN
    int status_count[int];
    int header_errors;
    int data_errors;
    int tag_misses;
    int rx_segments;
    int rx_unbound;
    int rx_refused;
    bit rx_counts_uncertain;

    function new(random_source random);
      this.random = random;
      tags = new();
      uncertain_until = 0;
      release_settle_ps = 400000;
      latency_worst_ps = 0;
      checks_digests = 1;
      lookups_enabled = 1;
      checks_success = 1;
    endfunction

    function connection open_connection(int conn, bit protocol, bit header_digest, bit data_digest,
                                        logic [31:0] isn);
      connection item;
      if (by_conn.exists(conn) && !by_conn[conn].released && by_conn[conn].abort_state == ABORT_NONE)
        fail($sformatf("bench: connection %0d started again while live", conn));
      item = new(conn, serial_count++, protocol, header_digest, data_digest, isn, random, tags);
      item.checks_digests = checks_digests;
      item.lookups_enabled = lookups_enabled;
      item.checks_success = checks_success;
      by_conn[conn] = item;
      history[conn].push_front(item);
      everyone.push_back(item);
      return item;
    endfunction

    function void install_tag(int index, logic [63:0] data);
      tags.entry[index] = data;
    endfunction

    // Digest checks, tag lookups and the SUCCESS check as REG_CONTROL sets them, for PDUs
    // generated from now on.
    function void set_control(logic [15:0] value);
      checks_digests = value[0];
      lookups_enabled = value[1];
      checks_success = value[2];
      foreach (everyone[index]) begin
        everyone[index].checks_digests = value[0];
        everyone[index].lookups_enabled = value[1];
        everyone[index].checks_success = value[2];
      end
    endfunction

    // CONTEXT OCCUPANCY

    function int contexts_held(longint now, bit possibly);
      int total = 0;
      foreach (everyone[index])
        if (everyone[index].rx_bound && !everyone[index].released)
          total++;
        else if (possibly && everyone[index].released && everyone[index].open_state == OPEN_BOUND &&
                 now - everyone[index].release_time < release_settle_ps)
          total++;
      return total;
    endfunction

    function bit context_free(longint now);
      return now >= uncertain_until && contexts_held(now, 1) < NUM_CTX;
    endfunction

    // EXPECTATIONS

    function void expect_writer(connection owner, logic [7:0] code, longint position, int length,
                                bit required = 1);
      writer_event entry;
      entry = new(code, position, length, required);
      owner.writer_events.push_back(entry);
    endfunction

    function void drop_writer(connection owner, logic [7:0] code);
      foreach (owner.writer_events[index])
        if (owner.writer_events[index].code == code && !owner.writer_events[index].required) begin
          owner.writer_events.delete(index);
          return;
        end
    endfunction

    function void require_writer(connection owner, logic [7:0] code);
      foreach (owner.writer_events[index])
        if (owner.writer_events[index].code == code)
          owner.writer_events[index].required = 1;
    endfunction

    // A later close replaces the stored end, so one release stays due.
    function void expect_release(connection owner, longint position);
      foreach (owner.writer_events[index])
        if (owner.writer_events[index].code == ST_CTX_CLOSED) begin
          owner.writer_events[index].position = position;
          return;
        end
      expect_writer(owner, ST_CTX_CLOSED, position, 0);
    endfunction

    function void expect_report(connection owner, longint position, int length, bit required = 1);
      byte_range entry;
      entry = new(position, length);
      if (required)
        owner.reports_required.push_back(entry);
      else
        owner.reports_optional.push_back(entry);
    endfunction

    function bit take_range(ref byte_range list[$], longint position, int length);
      foreach (list[index])
        if (list[index].position == position && list[index].length == length) begin
          list.delete(index);
          return 1;
        end
      return 0;
    endfunction

    function longint line_start(connection owner, longint position);
      logic [31:0] sequence_number;
      sequence_number = position_to_sequence(owner.isn, position);
      return position - longint'(sequence_number[5:0]);
    endfunction

    // WEST SEGMENTS

    function void segment_accepted(segment item, longint now);
      connection owner;
      longint first;
      longint last;
      int index;
      bit certain;
      owner = item.owner;
      first = item.position;
      last = item.position + item.length;
      rx_segments++;

      // latency stamp
      index = owner.pdu_at(first);
      if (index >= 0 && owner.pdus[index].start == first && !owner.pdus[index].latency_done)
        owner.pdus[index].accept_time = now;

      // binding at the ingress
      if (!owner.rx_bound) begin
        if (!item.open || owner.released || owner.abort_state != ABORT_NONE) begin
          // The rx side may still hold the binding for a few cycles of a core reset.
          certain = owner.abort_state == ABORT_NONE || now - owner.abort_time > 40000;
          expect_writer(owner, ST_DROP_UNBOUND, first, item.length, certain);
          expect_report(owner, first, item.length, certain);
          if (certain)
            rx_unbound++;
          else
            rx_counts_uncertain = 1;
          return;
        end
        owner.open_position = first;
        owner.open_length = item.length;
        owner.open_close = item.close;
        owner.open_time = now;
        if (now < uncertain_until || contexts_held(now, 1) >= NUM_CTX && contexts_held(now, 0) < NUM_CTX) begin
          owner.open_state = OPEN_UNCERTAIN;
          expect_writer(owner, ST_DROP_NO_CTX, first, item.length, 0);
          expect_report(owner, first, item.length, 0);
        end else if (contexts_held(now, 0) >= NUM_CTX) begin
          owner.open_state = OPEN_REFUSED;
          expect_writer(owner, ST_DROP_NO_CTX, first, item.length);
          expect_report(owner, first, item.length);
          rx_refused++;
          return;
        end else begin
          owner.open_state = OPEN_BOUND;
        end
        owner.rx_bound = 1;
        owner.rcv_nxt = first;
        owner.delivered = first;
      end

      // behind a zero-length close the segment races the release
      if (owner.close_state == CLOSE_EMPTY) begin
        if (item.length == 0 || owner.late)
          fail($sformatf("bench: %s behind a zero-length close of %s", item.describe(), owner.name()));
        owner.late = 1;
        owner.late_start = first;
        owner.late_length = item.length;
        owner.late_extent = first <= owner.rcv_nxt && last > owner.rcv_nxt ? last : owner.rcv_nxt;
        expect_writer(owner, ST_DROP_UNBOUND, first, item.length, 0);
        expect_report(owner, first, item.length, 0);
        return;
      end

      // A zero-length close past rcv_nxt ends the stream at its sequence, as a close with data does.
      if (item.close && item.length == 0 && first > owner.rcv_nxt) begin
        owner.close_state = CLOSE_DATA;
        owner.close_end = first;
        owner.close_position = first;
        owner.extent = first;
        expect_release(owner, first);
        return;
      end

      // close
      if (item.close && item.length == 0) begin
        owner.close_state = CLOSE_EMPTY;
        owner.close_position = first;
        owner.extent = owner.rcv_nxt;
        if (owner.island) begin
          expect_writer(owner, ST_DROP_ISLAND_AT_CLOSE, owner.island_start,
                        int'(owner.island_end - owner.island_start));
          expect_report(owner, owner.island_start, int'(owner.island_end - owner.island_start));
          owner.island = 0;
        end
        expect_release(owner, owner.rcv_nxt);
        return;
      end
      if (item.close) begin
        owner.close_state = CLOSE_DATA;
        owner.close_end = last;
        owner.close_position = last;
        owner.extent = last;
        expect_release(owner, last);
      end

      reassemble(owner, first, last);
    endfunction

    function void merge_island(connection owner);
      if (owner.island && owner.island_start <= owner.rcv_nxt) begin
        if (owner.island_end > owner.rcv_nxt)
          owner.rcv_nxt = owner.island_end;
        owner.island = 0;
      end
    endfunction

    function void add_island(connection owner, longint first, longint last);
      if (last <= first)
        return;
      if (!owner.island) begin
        owner.island = 1;
        owner.island_start = first;
        owner.island_end = last;
      end else begin
        if (first < owner.island_start)
          owner.island_start = first;
        if (last > owner.island_end)
          owner.island_end = last;
      end
    endfunction

    function void reassemble(connection owner, longint first, longint last);
      longint highest;
      longint lowest;

      // duplicate
      if (last <= owner.rcv_nxt) begin
        expect_writer(owner, ST_DROP_DUPLICATE, first, int'(last - first));
        return;
      end

      // in order
      if (first <= owner.rcv_nxt) begin
        owner.rcv_nxt = last;
        merge_island(owner);
        return;
      end

      // out of order: bytes at or past the window end go first, then the rest is classified
      if (owner.question)
        fail($sformatf("bench: %s received [%0d, %0d) while a window drop is undecided", owner.name(), first, last));
      owner.drain_bounds(lowest, highest);
      highest = line_start(owner, highest) + WINDOW_BYTES;
      lowest = line_start(owner, lowest) + WINDOW_BYTES;
      if (first >= highest) begin
        expect_writer(owner, ST_DROP_WINDOW, first, int'(last - first));
        expect_report(owner, first, int'(last - first));
        return;
      end
      if (last > lowest && lowest == highest) begin
        expect_writer(owner, ST_DROP_WINDOW, highest, int'(last - highest));
        expect_report(owner, highest, int'(last - highest));
        last = highest;
      end
      if (owner.island && (last < owner.island_start || first > owner.island_end)) begin
        expect_writer(owner, ST_DROP_SECOND_ISLAND, first, int'(last - first));
        expect_report(owner, first, int'(last - first));
        return;
      end
      if (last <= lowest) begin
        add_island(owner, first, last);
        return;
      end

      // The drain pointer lies somewhere between the delivered bytes and rcv_nxt, so the
      // window end is known only when the block reports a drop or delivers the bytes.
      owner.question = 1;
      owner.question_start = first;
      owner.question_end = last;
      owner.question_lowest = lowest;
      owner.question_highest = highest;
      expect_writer(owner, ST_DROP_WINDOW, -1, -1, 0);
      add_island(owner, first, last);
    endfunction

    // WEST DROP REPORTS

    // A connection ID opened again after a reset can still see words and reports of its
    // earlier binding, so each binding of the ID is tried, newest first.
    function int west_report(int conn, logic [31:0] sequence_number, int length, longint now);
      int action;
      reports_seen++;
      reported = null;
      if (!history.exists(conn))
        fail($sformatf("drop report for connection %0d, which was never presented", conn));
      foreach (history[conn][index])
        if (report_matches(history[conn][index], sequence_number, length, action)) begin
          reported = history[conn][index];
          return action;
        end
      foreach (history[conn][index])
        if (history[conn][index].abort_state == ABORT_RX)
          fail($sformatf("drop report of %s, which the rx reset at %0d ns cut: sequence %h (position %0d) length %0d",
                         history[conn][index].name(), history[conn][index].abort_time / 1000, sequence_number,
                         sequence_to_position(history[conn][index].isn, sequence_number), length));

      // Reports already queued on the rx side when a core reset begins still leave.
      foreach (history[conn][index])
        if (history[conn][index].abort_state == ABORT_CORE && now - history[conn][index].abort_time < 2000000)
          return REPORT_IGNORE;
      fail($sformatf("unexpected drop report of %s: sequence %h (position %0d) length %0d; %s",
                     by_conn[conn].name(), sequence_number,
                     sequence_to_position(by_conn[conn].isn, sequence_number), length, by_conn[conn].progress()));
      return REPORT_IGNORE;
    endfunction

    function bit report_matches(connection owner, logic [31:0] sequence_number, int length, output int action);
      longint position;
      position = sequence_to_position(owner.isn, sequence_number);
      action = REPORT_IGNORE;
      if (owner.open_state == OPEN_UNCERTAIN && position == owner.open_position && length == owner.open_length) begin
        resolve_refused(owner);
        action = REPORT_OPEN_AGAIN;
        return 1;
      end
      if (owner.late && position == owner.late_start && length == owner.late_length) begin
        resolve_late(owner, 0);
        void'(take_range(owner.reports_required, position, length));
        return 1;
      end
      if (take_range(owner.reports_required, position, length)) begin
        if (owner.open_state == OPEN_REFUSED && position == owner.open_position)
          action = REPORT_OPEN_AGAIN;
        else
          action = represent_policy(owner);
        return 1;
      end
      if (take_range(owner.reports_optional, position, length)) begin
        action = represent_policy(owner);
        return 1;
      end
      if (owner.question && position + length == owner.question_end &&
          position >= (owner.question_lowest > owner.question_start ? owner.question_lowest : owner.question_start) &&
          position <= (owner.question_highest > owner.question_start ? owner.question_highest : owner.question_start) &&
          (position == owner.question_start || position == line_start(owner, position))) begin
        resolve_window_drop(owner, position, length);
        action = represent_policy(owner);
        return 1;
      end
      return 0;
    endfunction

    // Reported bytes go back unless the connection is cut off, released or closed without data.
    function int represent_policy(connection owner);
      if (owner.abort_state != ABORT_NONE || owner.released || owner.close_state == CLOSE_EMPTY)
        return REPORT_IGNORE;
      if (owner.open_state != OPEN_BOUND)
        return REPORT_IGNORE;
      return REPORT_PRESENT_AGAIN;
    endfunction

    function void resolve_refused(connection owner);
      owner.open_state = OPEN_REFUSED;
      owner.rx_bound = 0;
      owner.island = 0;
      owner.close_state = CLOSE_NONE;
      owner.close_position = -1;
      owner.extent = -1;
      foreach (owner.writer_events[index])
        if (owner.writer_events[index].code == ST_CTX_CLOSED) begin
          owner.writer_events.delete(index);
          break;
        end
      owner.reports_optional.delete();
      require_writer(owner, ST_DROP_NO_CTX);
      rx_refused++;
    endfunction

    function void resolve_bound(connection owner);
      owner.open_state = OPEN_BOUND;
      drop_writer(owner, ST_DROP_NO_CTX);
      owner.reports_optional.delete();
    endfunction

    // The ingress reports a refused open at once, so an open that has gone unreported for
    // 200 ns is bound.
    function void settle_opens(longint now);
      foreach (everyone[index])
        if (everyone[index].open_state == OPEN_UNCERTAIN && now - everyone[index].open_time > 200000)
          resolve_bound(everyone[index]);
    endfunction

    function void resolve_window_drop(connection owner, longint position, int length);
      owner.question = 0;
      drop_writer(owner, ST_DROP_WINDOW);
      expect_writer(owner, ST_DROP_WINDOW, position, length);
      if (owner.island && owner.island_end == owner.question_end) begin
        owner.island_end = position;
        if (owner.island_end <= owner.island_start)
          owner.island = 0;
      end
      if (owner.rcv_nxt == owner.question_end)
        owner.rcv_nxt = position;
    endfunction

    function void resolve_window_kept(connection owner);
      owner.question = 0;
      drop_writer(owner, ST_DROP_WINDOW);
    endfunction

    // A segment behind a zero-length close either reached the writer before the release
    // (taken) or after it (discarded as unbound with a report).
    function void resolve_late(connection owner, bit taken);
      owner.late = 0;
      if (taken) begin
        drop_writer(owner, ST_DROP_UNBOUND);
        void'(take_range(owner.reports_optional, owner.late_start, owner.late_length));
        owner.rcv_nxt = owner.late_extent;
        owner.extent = owner.late_extent;
        foreach (owner.writer_events[index])
          if (owner.writer_events[index].code == ST_CTX_CLOSED)
            owner.writer_events[index].position = owner.late_extent;
      end else begin
        require_writer(owner, ST_DROP_UNBOUND);
        if (take_range(owner.reports_optional, owner.late_start, owner.late_length))
          expect_report(owner, owner.late_start, owner.late_length);
      end
    endfunction

    // EAST WORDS

    function void east_word(int kind, logic [511:0] data, logic [63:0] address, int count, int ctx, int conn,
                            longint load_time);
      connection owner;
      logic [7:0] code;
      words_seen++;
      if (!history.exists(conn))
        fail($sformatf("east %s word for connection %0d, which was never presented", kind_name(kind), conn));
      code = data[7:0];
      if (kind == KIND_STATUS) begin
        status_count[code] = status_count.exists(code) ? status_count[code] + 1 : 1;
        if (!writer_code(code) && data[ST_HDGST_ERROR_BIT])
          header_errors++;
        if (code == ST_PDU_DONE && data[ST_DDGST_ERROR_BIT])
          data_errors++;
      end
      if (kind == KIND_STATUS && writer_code(code)) begin
        owner = writer_owner(conn, data, load_time);
        writer_word(owner, data, address, count, ctx, load_time);
      end else begin
        owner = engine_owner(conn, kind, data, address, count, ctx);
        engine_word(owner, kind, data, address, count, ctx, load_time);
      end
    endfunction

    function void writer_fields(connection owner, logic [511:0] data, output longint position, output int length);
      position = sequence_to_position(owner.isn, data[STATUS_SEQ_LSB +: 32]);
      length = int'(data[STATUS_LEN_LSB +: 14]);
    endfunction

    function connection writer_owner(int conn, logic [511:0] data, longint now);
      longint position;
      int length;
      foreach (history[conn][index]) begin
        writer_fields(history[conn][index], data, position, length);
        if (history[conn][index].writer_due(data[7:0], position, length))
          return history[conn][index];
      end
      foreach (history[conn][index])
        if (writer_allowed_after_abort(history[conn][index], data[7:0], now))
          return history[conn][index];
      return by_conn[conn];
    endfunction

    // Whether a word can be the next of a binding that has shown no word yet.
    function bit first_word_fits(connection owner, int kind, logic [511:0] data, logic [63:0] address, int count);
      pdu source;
      if (owner.items.size() > 0)
        return kind == owner.items[0].kind && (kind == KIND_HEADER ? address == owner.items[0].header_field :
                                               bytes_match(data, count, owner.items[0]));
      if (owner.head >= owner.pdus.size())
        return 0;
      source = owner.pdus[owner.head];
      if (kind == KIND_HEADER)
        return address[HD_SEQ_LSB +: 32] == position_to_sequence(owner.isn, source.start);
      if (kind == KIND_PLACE)
        return address == source.buffer_address + longint'(source.data_offset);
      return 0;
    endfunction

    // The binding that holds the context, or else the newest one still waiting for its
    // first word. A truncated status with neither goes to a binding that an rx reset cut.
    // A binding cut by an rx reset may still show its queued words before the new binding
    // of its ID shows any, so a data word goes to the one it fits.
    function connection engine_owner(int conn, int kind, logic [511:0] data, logic [63:0] address, int count,
                                     int ctx);
      foreach (history[conn][index])
        if (history[conn][index].ctx == ctx && !history[conn][index].released)
          return history[conn][index];
      if (kind != KIND_STATUS)
        foreach (history[conn][index])
          if (history[conn][index].ctx < 0 && history[conn][index].abort_state == ABORT_RX &&
              !history[conn][index].released && first_word_fits(history[conn][index], kind, data, address, count))
            return history[conn][index];
      if (kind == KIND_STATUS && data[7:0] == ST_PDU_TRUNCATED)
        foreach (history[conn][index])
          if (history[conn][index].ctx < 0 && history[conn][index].abort_state == ABORT_RX &&
              !history[conn][index].released)
            return history[conn][index];
      foreach (history[conn][index])
        if (history[conn][index].ctx < 0 && history[conn][index].abort_state == ABORT_NONE)
          return history[conn][index];
      return by_conn[conn];
    endfunction

    function bit writer_allowed_after_abort(connection owner, logic [7:0] code, longint now);
      if (owner.abort_state == ABORT_RX)
        return code != ST_CTX_CLOSED || owner.close_state != CLOSE_NONE;
      if (owner.abort_state == ABORT_CORE)
        return now <= owner.abort_time + core_period_ps || code == ST_DROP_UNBOUND;
      return 0;
    endfunction

    // ST_CTX_CLOSED or ST_CTX_FREED ends a binding, and the next binding of the context
    // follows it. A core reset withdraws words, so only its bindings are left out.
    function void check_context(connection owner, int ctx);
      if (owner.ctx < 0) begin
        foreach (everyone[index])
          if (everyone[index] != owner && everyone[index].ctx == ctx && !everyone[index].released &&
              everyone[index].abort_state != ABORT_CORE && owner.abort_state != ABORT_CORE)
            fail($sformatf("%s appeared on context %0d before the release of %s, which holds it; %s",
                           owner.name(), ctx, everyone[index].name(), everyone[index].progress()));
        owner.ctx = ctx;
      end else if (owner.ctx != ctx) begin
        fail($sformatf("%s moved from context %0d to %0d", owner.name(), owner.ctx, ctx));
      end
    endfunction

    function bit engine_complete(connection owner);
      if (owner.items.size() != 0)
        return 0;
      if (owner.head >= owner.pdus.size() || owner.engine_done)
        return 1;
      return owner.extent >= 0 && owner.pdus[owner.head].start >= owner.extent;
    endfunction

    function void writer_word(connection owner, logic [511:0] data, logic [63:0] address, int count, int ctx,
                              longint now);
      logic [7:0] code;
      longint position;
      int length;
      string where;
      code = data[7:0];
      writer_fields(owner, data, position, length);
      where = $sformatf("status %02h of %s for [%0d, +%0d)", code, owner.name(), position, length);

      // layout
      if (address != 0 || count != 64)
        fail($sformatf("%s carries eg_addr %h and eg_bytes %0d", where, address, count));
      if (data[511:78] != 0 || data[31:8] != 0)
        fail($sformatf("%s has bits set outside its fields: %h", where, data[127:0]));

      // context
      if (code == ST_DROP_NO_CTX || code == ST_DROP_UNBOUND && owner.ctx < 0) begin
        if (ctx != 0)
          fail($sformatf("%s of a discarded segment on context %0d", where, ctx));
      end else if (code != ST_DROP_UNBOUND && owner.abort_state == ABORT_NONE) begin
        check_context(owner, ctx);
      end

      // release
      if (code == ST_CTX_CLOSED || code == ST_CTX_FREED) begin
        if (owner.released)
          fail($sformatf("%s released twice", owner.name()));
        if (owner.open_state == OPEN_UNCERTAIN)
          resolve_bound(owner);
        if (owner.ctx >= 0 && ctx != owner.ctx)
          fail($sformatf("%s released context %0d but ran on %0d", owner.name(), ctx, owner.ctx));
        if (owner.late && position == owner.late_extent && owner.late_extent != owner.extent)
          resolve_late(owner, 1);
        if (owner.abort_state == ABORT_NONE) begin
          if (code != ST_CTX_CLOSED)
            fail($sformatf("%s freed without a reset", owner.name()));
          if (!owner.take_writer(code, position, length))
            fail($sformatf("%s closed without a close, or at the wrong rcv_nxt; %s", where, owner.progress()));
          if (owner.writer_outstanding() != 0)
            fail($sformatf("%s closed with writer events still due; %s", owner.name(), owner.progress()));
          if (!engine_complete(owner))
            fail($sformatf("%s closed before its bytes were delivered; %s", owner.name(), owner.progress()));
          if (owner.late)
            resolve_late(owner, 0);
        end else if (owner.abort_state == ABORT_CORE) begin
          if (now > owner.abort_time + core_period_ps)
            fail($sformatf("%s released after a core reset", owner.name()));
        end else begin
          if (!owner.take_writer(code, position, length) && owner.writer_due(ST_CTX_FREED, position, length))
            fail($sformatf("%s closed where the rx reset should free it", owner.name()));
        end
        owner.released = 1;
        owner.release_time = now;
        owner.rx_bound = 0;
        return;
      end

      // drops
      if (owner.open_state == OPEN_UNCERTAIN && code == ST_DROP_NO_CTX) begin
        resolve_refused(owner);
        expect_report(owner, owner.open_position, owner.open_length);
      end
      if (owner.late && code == ST_DROP_UNBOUND && position == owner.late_start && length == owner.late_length)
        resolve_late(owner, 0);

      // A segment behind a close that lost the race to the release is discarded by the
      // writer on its old context, or by the ingress on context 0 once the release crossed.
      if (code == ST_DROP_UNBOUND && owner.close_state == CLOSE_EMPTY && position == owner.late_start &&
          length == owner.late_length) begin
        if (ctx == 0 && owner.ctx > 0)
          rx_unbound++;
        else if (ctx != owner.ctx || owner.ctx == 0)
          rx_counts_uncertain = 1;
      end
      if (owner.question && code == ST_DROP_WINDOW)
        fail($sformatf("%s while its window drop is undecided", where));
      if (!owner.take_writer(code, position, length) && !writer_allowed_after_abort(owner, code, now))
        fail($sformatf("unexpected %s; %s", where, owner.progress()));
    endfunction

    // EXPECTED ENGINE WORDS

    function east_item make_item(int kind, pdu source, int first, int count);
      east_item item = new();
      item.kind = kind;
      for (int index = first; index < first + count; index++)
        item.data.push_back(source.bytes[index]);
      item.stream_start = source.start + first;
      item.stream_end = source.start + first + count;
      return item;
    endfunction

    function east_item make_header(connection owner, pdu source, bit placed);
      east_item item;
      item = make_item(KIND_HEADER, source, 0, source.header_length);
      item.stream_end = source.start + source.data_start;
      item.header_field = '0;
      item.header_field[23:0] = source.over_cap || source.framed_malformed() ? 24'd0 : 24'(source.data_length);
      item.header_field[HD_PLACED_BIT] = placed;
      item.header_field[HD_HDGST_CHECKED_BIT] = source.header_digest && source.checks_digests;
      item.header_field[HD_HDGST_ERROR_BIT] = source.header_failed();
      item.header_field[HD_SEQ_LSB +: 32] = position_to_sequence(owner.isn, source.start);
      return item;
    endfunction

    // An engine status word. Its sequence field is checked exactly, or only against a range
    // where it holds the rcv_nxt that the engine happened to see.
    function east_item make_status(connection owner, pdu source, logic [7:0] code, bit placed, bit header_seen,
                                   longint position, bit ranged = 0);
      east_item item = new();
      item.kind = KIND_STATUS;
      item.status = '0;
      item.status_mask = '1;
      item.status[7:0] = code;
      item.status[ST_PROTO_BIT] = source.protocol;
      if (header_seen) begin
        item.status[ST_HDGST_CHECKED_BIT] = source.header_digest && source.checks_digests;
        item.status[ST_HDGST_ERROR_BIT] = source.header_failed();
        item.status[ST_TYPE_LSB +: 6] = source.type_bits();
        item.status[ST_FLAGS_LSB +: 2] = source.flag_bits();
        item.status[ST_PLACED_BIT] = placed;
        if (placed)
          item.status[ST_TAG_LSB +: 16] = source.tag[15:0];
      end
      if (code == ST_PDU_DONE && !source.stops_stream()) begin
        item.status[ST_DDGST_CHECKED_BIT] = source.data_digest && source.checks_digests;
        item.status[ST_DDGST_ERROR_BIT] = source.data_digest && source.bad_data_digest && source.checks_digests;
      end
      item.status[STATUS_SEQ_LSB +: 32] = position_to_sequence(owner.isn, position);
      item.sequence_lowest = position;
      item.sequence_ranged = ranged;
      if (ranged)
        item.status_mask[STATUS_SEQ_LSB +: 32] = '0;
      item.stream_start = position;
      item.stream_end = position;
      return item;
    endfunction

    function void build_items(connection owner, pdu source, bit placed);
      longint cut;
      int header_end;
      int count;
      bit truncated;
      east_item item;
      cut = source.total_length;
      if (owner.extent >= 0 && source.start + cut > owner.extent)
        cut = owner.extent - source.start;
      if (cut > source.bytes.size())
        cut = source.bytes.size();
      truncated = cut < source.total_length;
      if (source.data_pdu && source.lookups_enabled && !placed && !source.stops_stream() && !truncated)
        tag_misses++;

      // The flag rule still counts a miss of the lookup that the header made.
      if (source.success_stops() && source.lookups_enabled && !source.tag_hit && !truncated)
        tag_misses++;

      // Header cut short, where a header that stops the stream ends at its digest. A cut in the
      // NVMe/TCP pad still names the header fields, since the header and its digest are complete.
      header_end = source.stops_stream() ? source.header_length + (source.header_digest ? 4 : 0) :
                   source.data_start;
      if (cut < header_end) begin
        owner.items.push_back(make_status(owner, source, ST_PDU_TRUNCATED, 0,
                                          cut >= source.header_length + (source.header_digest ? 4 : 0),
                                          source.start + cut));
        return;
      end

      // header that stops the stream
      if (source.stops_stream()) begin
        item = make_header(owner, source, 0);
        item.stream_end = source.start + header_end;
        owner.items.push_back(item);
        owner.items.push_back(make_status(owner, source, source.stop_code(), 0, 1, source.start + header_end, 1));
        return;
      end

      count = int'(cut) - source.data_start;
      if (count > source.data_length)
        count = source.data_length;
      if (!placed || source.status_in_header())
        owner.items.push_back(make_header(owner, source, placed));
      if (count > 0) begin
        item = make_item(placed ? KIND_PLACE : KIND_PAYLOAD, source, source.data_start, count);
        item.address = placed ? source.buffer_address + longint'(source.data_offset) : 0;
        owner.items.push_back(item);
      end
      if (truncated)
        owner.items.push_back(make_status(owner, source, ST_PDU_TRUNCATED, placed, 1, source.start + cut));
      else
        owner.items.push_back(make_status(owner, source, ST_PDU_DONE, placed, 1,
                                          source.start + source.total_length));
    endfunction

    function string first_difference(logic [511:0] data, int count, east_item item);
      byte unsigned expected;
      for (int index = 0; index < LINE_BYTES; index++) begin
        expected = index < count ? item.data[item.used + index] : 8'h00;
        if (data[8*index +: 8] != expected)
          return $sformatf(" first at byte %0d (%02h where %02h was due)", index, data[8*index +: 8], expected);
      end
      return "";
    endfunction

    function bit bytes_match(logic [511:0] data, int count, east_item item);
      for (int index = 0; index < LINE_BYTES; index++)
        if (data[8*index +: 8] != (index < count ? item.data[item.used + index] : 8'h00))
          return 0;
      return 1;
    endfunction

    function void engine_word(connection owner, int kind, logic [511:0] data, logic [63:0] address, int count,
                              int ctx, longint load_time);
      east_item item;
      pdu source;
      string where;
      longint field;
      where = $sformatf("%s %s word (%0d bytes, eg_addr %h)", owner.name(), kind_name(kind), count, address);

      if (owner.abort_state == ABORT_CORE && load_time > owner.abort_time + core_period_ps)
        fail($sformatf("%s after a core reset", where));
      if (owner.released)
        fail($sformatf("%s after its context was released", where));
      if (owner.engine_done)
        fail($sformatf("%s after the engine stopped the stream", where));
      check_context(owner, ctx);
      if (owner.open_state == OPEN_UNCERTAIN)
        resolve_bound(owner);
      owner.words++;

      // an rx reset may cut the stream at any word
      if (owner.abort_state == ABORT_RX && kind == KIND_STATUS && data[7:0] == ST_PDU_TRUNCATED) begin
        owner.items.delete();
        owner.engine_done = 1;
        return;
      end

      // next PDU
      if (owner.items.size() == 0) begin
        if (owner.late && engine_complete(owner) && owner.late_extent > owner.extent)
          resolve_late(owner, 1);
        if (owner.head >= owner.pdus.size() || engine_complete(owner))
          fail($sformatf("%s with no PDU due; %s", where, owner.progress()));
        source = owner.pdus[owner.head];
        source.tag_hit_seen = source.tag_either && source.looked_up() ? kind == KIND_PLACE : source.placed();
        build_items(owner, source, source.tag_hit_seen);
      end
      source = owner.pdus[owner.head];
      item = owner.items[0];

      if (kind != item.kind)
        fail($sformatf("%s where %s was due, in %s", where, item.describe(), source.describe()));
      case (kind)
        KIND_PLACE, KIND_PAYLOAD: begin
          if (count < 1 || count > LINE_BYTES || item.used + count > item.data.size())
            fail($sformatf("%s carries a bad count; due %s in %s", where, item.describe(), source.describe()));
          if (address != item.address + item.used)
            fail($sformatf("%s at the wrong eg_addr; due %s in %s", where, item.describe(), source.describe()));
          if (!bytes_match(data, count, item))
            fail($sformatf("%s differs from its bytes%s; due %s in %s", where, first_difference(data, count, item),
                           item.describe(), source.describe()));
          if (kind == KIND_PLACE && item.used == 0 && source.accept_time >= 0 && !source.latency_done) begin
            source.latency_done = 1;
            latency_count++;
            if (load_time - source.accept_time - rx_period_ps > latency_worst_ps)
              latency_worst_ps = load_time - source.accept_time - rx_period_ps;
          end
          item.used += count;
          owner.delivered = item.stream_start + item.used;
        end
        KIND_HEADER: begin
          if (!source.stops_stream() && owner.abort_state == ABORT_NONE && !owner.late &&
              owner.rcv_nxt < source.start + source.data_start)
            fail($sformatf("%s left with rcv_nxt at %0d, before the header, its digest and the pad up to %0d were in order, in %s",
                           where, owner.rcv_nxt, source.start + source.data_start, source.describe()));
          if (count != (item.data.size() < LINE_BYTES ? item.data.size() : LINE_BYTES) ||
              address != item.header_field || !bytes_match(data, item.data.size(), item))
            fail($sformatf("%s where %s was due, in %s; eg_data %h", where, item.describe(), source.describe(),
                           data[383:0]));
          item.used = item.data.size();
          owner.delivered = item.stream_end;
        end
        default: begin
          field = sequence_to_position(owner.isn, data[STATUS_SEQ_LSB +: 32]);
          if (address != 0 || count != 0 || (data & item.status_mask) != (item.status & item.status_mask) ||
              item.sequence_ranged && (field < item.sequence_lowest || field > owner.rcv_nxt))
            fail($sformatf("%s with eg_data %h where %s was due, in %s", where, data[127:0], item.describe(),
                           source.describe()));
          item.used = 1;
          owner.delivered = item.stream_end;
          if (data[7:0] != ST_PDU_DONE || source.stops_stream())
            owner.engine_done = 1;
        end
      endcase

      if (kind == KIND_STATUS || item.used == item.data.size()) begin
        void'(owner.items.pop_front());
        if (owner.items.size() == 0)
          owner.head++;
      end
      if (owner.delivered > owner.rcv_nxt && owner.abort_state == ABORT_NONE && owner.extent < 0 && !owner.late)
        fail($sformatf("%s delivers byte %0d beyond rcv_nxt %0d", where, owner.delivered, owner.rcv_nxt));
      if (owner.question && owner.delivered >= owner.question_end)
        resolve_window_kept(owner);
    endfunction

    // RESETS

    function void rx_reset(longint now, longint end_time);
      foreach (everyone[index]) begin
        connection item = everyone[index];
        if (item.released || item.abort_state != ABORT_NONE)
          continue;
        item.abort_state = ABORT_RX;
        item.abort_time = now;
        item.rx_bound = 0;
        item.question = 0;
        item.late = 0;
        item.writer_events.delete();
        item.reports_required.delete();
        item.reports_optional.delete();
        if (item.open_state == OPEN_UNCERTAIN)
          item.open_state = OPEN_REFUSED;
        if (item.close_state == CLOSE_NONE && item.words > 0)
          expect_writer(item, ST_CTX_FREED, -1, 0);
      end
      rx_segments = 0;
      rx_unbound = 0;
      rx_refused = 0;
      rx_counts_uncertain = 0;
      uncertain_until = end_time + 3000000;
    endfunction

    function void core_reset(longint now, longint end_time);
      foreach (everyone[index]) begin
        connection item = everyone[index];
        if (item.released || item.abort_state == ABORT_CORE)
          continue;
        item.abort_state = ABORT_CORE;
        item.abort_time = now;
        item.rx_bound = 0;
        item.question = 0;
        item.late = 0;
        item.writer_events.delete();
        item.reports_required.delete();
      end
      tags.clear();
      status_count.delete();
      header_errors = 0;
      data_errors = 0;
      tag_misses = 0;
      set_control(CONTROL_RESET_VALUE);
      uncertain_until = end_time + 3000000;
    endfunction

    // END OF RUN

    function bit all_settled();
      foreach (everyone[index])
        if (!everyone[index].settled())
          return 0;
      return 1;
    endfunction

    function void final_check();
      foreach (everyone[index]) begin
        if (!everyone[index].settled())
          fail($sformatf("run ended unsettled: %s", everyone[index].progress()));
        if (everyone[index].abort_state == ABORT_NONE && everyone[index].close_state == CLOSE_NONE &&
            everyone[index].items.size() != 0)
          fail($sformatf("run ended inside a PDU: %s", everyone[index].progress()));
      end
    endfunction

    function int count_of(logic [7:0] code);
      return status_count.exists(code) ? status_count[code] : 0;
    endfunction
  endclass

  // REGISTER RING
  // Word: response bit 31, write bit 30, hop count 29:24, address 23:16, data 15:0.

  class ring_model;
    logic [31:0] due[$];
    bit data_known[$];
    bit may_vanish[$];
    bit local_access[$];
    longint request_time[$];
    int answered;
    bit last_local;
    logic [7:0] last_address;
    longint last_request_time;
    logic [15:0] control;
    logic [15:0] rx_control;
    logic [15:0] last_read[int];

    function new();
      control = CONTROL_RESET_VALUE;
      rx_control = RX_CONTROL_RESET;
    endfunction

    // Value of a register that the bench can predict, or unknown for counters.
    function bit known(logic [7:0] address, output logic [15:0] value);
      value = '0;
      case (address)
        REG_ID: value = ID_VALUE;
        REG_CONTROL: value = control;
        REG_RX_CONTROL: value = rx_control;
        default:
          if (address >= REG_DROP_BASE && address <= REG_TAG_MISSES && address != 8'h17 ||
              address >= REG_RX_ACCEPTED && address <= REG_RX_BOUND)
            return 0;
      endcase
      return 1;
    endfunction

    function void request(logic [31:0] word, longint now);
      logic [15:0] value;
      bit certain;
      request_time.push_back(now);
      if (word[RING_RESPONSE_BIT]) begin
        due.push_back(word);
        data_known.push_back(1);
        local_access.push_back(0);
      end else if (word[RING_HOP_LSB +: RING_HOP_W] != 0) begin
        due.push_back({word[31:30], word[29:24] - 6'd1, word[23:0]});
        data_known.push_back(1);
        local_access.push_back(0);
      end else begin
        certain = known(word[23:16], value);
        due.push_back({1'b1, word[30], 6'd0, word[23:16], value});
        data_known.push_back(certain);
        local_access.push_back(1);
        if (word[RING_WRITE_BIT] && word[23:16] == REG_CONTROL)
          control = word[15:0] & CONTROL_USED_BITS;
        if (word[RING_WRITE_BIT] && word[23:16] == REG_RX_CONTROL)
          rx_control = word[15:0] & 16'h0001;
      end
      may_vanish.push_back(0);
    endfunction

    // Accesses inside the node when it is reset may vanish.
    function void reset();
      foreach (may_vanish[index])
        may_vanish[index] = 1;
    endfunction

    function void pop();
      void'(due.pop_front());
      void'(data_known.pop_front());
      void'(may_vanish.pop_front());
      void'(local_access.pop_front());
      void'(request_time.pop_front());
    endfunction

    // A domain reset restores its control register.
    function void domain_reset(bit rx, bit core);
      if (core)
        control = CONTROL_RESET_VALUE;
      if (rx)
        rx_control = RX_CONTROL_RESET;
    endfunction

    function void response(logic [31:0] word);
      forever begin
        if (due.size() == 0)
          fail($sformatf("ring word %h with nothing due", word));
        if (word[31:16] == due[0][31:16] && (!data_known[0] || word[15:0] == due[0][15:0]))
          break;
        if (!may_vanish[0])
          fail($sformatf("ring word %h where %h was due", word, due[0]));
        pop();
      end
      if (local_access[0])
        last_read[int'(due[0][23:16])] = word[15:0];
      last_local = local_access[0];
      last_address = due[0][23:16];
      last_request_time = request_time[0];
      pop();
      answered++;
    endfunction

    function int required();
      int total = 0;
      foreach (may_vanish[index])
        if (!may_vanish[index])
          total++;
      return total;
    endfunction
  endclass

endpackage
