--- a/tb/rxde_ref_pkg.sv
+++ b/tb/rxde_ref_pkg.sv
@@ -85,6 +85,12 @@
     return isn + position[31:0];
   endfunction
 
+  // CONTROL REGISTER
+  // Taken from the interface rather than the design's package, so that a wrong reset value
+  // in the design is seen.
+  localparam logic [15:0] CONTROL_RESET_VALUE = 16'h0007;
+  localparam logic [15:0] CONTROL_USED_BITS = 16'h0007;
+
   // EGRESS WORDS
 
   function automatic bit writer_code(logic [7:0] code);
@@ -180,20 +186,45 @@
     bit malformed;
     bit checks_digests;
     bit lookups_enabled;
+    bit checks_success;
 
     function new();
       accept_time = -1;
       checks_digests = 1;
       lookups_enabled = 1;
+      checks_success = 1;
     endfunction
 
     function bit header_failed();
       return header_digest && bad_header_digest && checks_digests;
     endfunction
 
+    // C2HData with SUCCESS set and LAST_PDU clear
+    function bit success_early();
+      return protocol == PROTO_NVME && bytes[0] == NVME_C2H_DATA && bytes[1][3:2] == 2'b10;
+    endfunction
+
+    // Malformed by its flags while REG_CONTROL bit 2 is set, whatever its lengths
+    function bit success_stops();
+      return checks_success && success_early();
+    endfunction
+
+    function bit framed_malformed();
+      return malformed || success_stops();
+    endfunction
+
     // The engine stops this PDU after its header descriptor and discards the stream.
     function bit stops_stream();
-      return header_failed() || over_cap || malformed;
+      return header_failed() || over_cap || framed_malformed();
+    endfunction
+
+    // The flag rule frames the PDU as a header alone, so it wins over the cap.
+    function logic [7:0] stop_code();
+      if (success_stops())
+        return ST_PDU_MALFORMED;
+      if (over_cap)
+        return ST_PDU_OVER_CAP;
+      return malformed ? ST_PDU_MALFORMED : ST_PDU_DONE;
     endfunction
 
     function bit looked_up();
@@ -217,6 +248,13 @@
       return protocol == PROTO_NVME ? {bytes[1][3], bytes[1][2]} : {bytes[1][7], bytes[1][0]};
     endfunction
 
+    // FLAGS bits 3 (SUCCESS) and 2 (LAST_PDU) of an NVMe/TCP header, with the digests made again
+    function void set_success_flags(bit success, bit last);
+      bytes[1][3] = success;
+      bytes[1][2] = last;
+      seal();
+    endfunction
+
     function void put32_le(int offset, logic [31:0] value);
       for (int index = 0; index < 4; index++)
         bytes[offset + index] = value[8*index +: 8];
@@ -323,6 +361,28 @@
       return item;
     endfunction
 
+    // NVMe/TCP C2HData with its own SUCCESS and LAST_PDU flags
+    static function pdu nvme_flagged(logic [15:0] command_id, logic [31:0] offset, int length, bit success,
+                                     bit last, bit header_digest, bit data_digest, random_source random);
+      pdu item = nvme(NVME_C2H_DATA, command_id, offset, length, header_digest, data_digest, random);
+      item.set_success_flags(success, last);
+      return item;
+    endfunction
+
+    // NVMe/TCP C2HData with pad bytes between its header digest and PDO
+    static function pdu nvme_padded(logic [15:0] command_id, logic [31:0] offset, int length, int pad,
+                                    bit header_digest, bit data_digest, random_source random);
+      pdu item = nvme(NVME_C2H_DATA, command_id, offset, length, header_digest, data_digest, random);
+      repeat (pad)
+        item.bytes.insert(item.data_start, 8'h00);
+      item.data_start += pad;
+      item.total_length += pad;
+      item.bytes[3] = byte'(item.data_start);
+      item.put32_le(4, item.total_length);
+      item.seal();
+      return item;
+    endfunction
+
     // NVMe/TCP C2HData whose PDO lies inside its header
     static function pdu nvme_malformed(logic [15:0] command_id, int length, bit header_digest, bit data_digest,
                                        random_source random);
@@ -484,6 +544,7 @@
     tag_mirror tags;
     bit checks_digests;
     bit lookups_enabled;
+    bit checks_success;
 
     // STREAM
     byte unsigned stream[$];
@@ -557,6 +618,7 @@
       this.tags = tags;
       checks_digests = 1;
       lookups_enabled = 1;
+      checks_success = 1;
       data_lowest = 512;
       data_highest = 4096;
       other_percent = 10;
@@ -577,6 +639,7 @@
       item.start = stream.size();
       item.checks_digests = checks_digests;
       item.lookups_enabled = lookups_enabled;
+      item.checks_success = checks_success;
       if (item.data_pdu) begin
         item.tag_hit = tags.lookup(conn, protocol, item.tag, buffer_address);
         item.buffer_address = buffer_address;
@@ -785,6 +848,7 @@
     int reports_seen;
     bit checks_digests;
     bit lookups_enabled;
+    bit checks_success;
 
     // COUNTS FOR THE REGISTERS, SINCE THE LAST RESET OF THEIR DOMAIN
     int status_count[int];
@@ -804,6 +868,7 @@
       latency_worst_ps = 0;
       checks_digests = 1;
       lookups_enabled = 1;
+      checks_success = 1;
     endfunction
 
     function connection open_connection(int conn, bit protocol, bit header_digest, bit data_digest,
@@ -814,6 +879,7 @@
       item = new(conn, serial_count++, protocol, header_digest, data_digest, isn, random, tags);
       item.checks_digests = checks_digests;
       item.lookups_enabled = lookups_enabled;
+      item.checks_success = checks_success;
       by_conn[conn] = item;
       history[conn].push_front(item);
       everyone.push_back(item);
@@ -824,13 +890,16 @@
       tags.entry[index] = data;
     endfunction
 
-    // Digest checks and tag lookups as REG_CONTROL sets them, for PDUs generated from now on.
+    // Digest checks, tag lookups and the SUCCESS check as REG_CONTROL sets them, for PDUs
+    // generated from now on.
     function void set_control(logic [15:0] value);
       checks_digests = value[0];
       lookups_enabled = value[1];
+      checks_success = value[2];
       foreach (everyone[index]) begin
         everyone[index].checks_digests = value[0];
         everyone[index].lookups_enabled = value[1];
+        everyone[index].checks_success = value[2];
       end
     endfunction
 
@@ -1222,7 +1291,7 @@
       code = data[7:0];
       if (kind == KIND_STATUS) begin
         status_count[code] = status_count.exists(code) ? status_count[code] + 1 : 1;
-        if (code == ST_PDU_DONE && data[ST_HDGST_ERROR_BIT])
+        if (!writer_code(code) && data[ST_HDGST_ERROR_BIT])
           header_errors++;
         if (code == ST_PDU_DONE && data[ST_DDGST_ERROR_BIT])
           data_errors++;
@@ -1423,7 +1492,7 @@
       item = make_item(KIND_HEADER, source, 0, source.header_length);
       item.stream_end = source.start + source.data_start;
       item.header_field = '0;
-      item.header_field[23:0] = source.over_cap || source.malformed ? 24'd0 : 24'(source.data_length);
+      item.header_field[23:0] = source.over_cap || source.framed_malformed() ? 24'd0 : 24'(source.data_length);
       item.header_field[HD_PLACED_BIT] = placed;
       item.header_field[HD_HDGST_CHECKED_BIT] = source.header_digest && source.checks_digests;
       item.header_field[HD_HDGST_ERROR_BIT] = source.header_failed();
@@ -1466,6 +1535,7 @@
 
     function void build_items(connection owner, pdu source, bit placed);
       longint cut;
+      int header_end;
       int count;
       bit truncated;
       east_item item;
@@ -1478,19 +1548,24 @@
       if (source.data_pdu && source.lookups_enabled && !placed && !source.stops_stream() && !truncated)
         tag_misses++;
 
-      // header cut short
-      if (cut < source.data_start) begin
+      // The flag rule still counts a miss of the lookup that the header made.
+      if (source.success_stops() && source.lookups_enabled && !source.tag_hit && !truncated)
+        tag_misses++;
+
+      // header cut short, where a header that stops the stream ends at its digest
+      header_end = source.stops_stream() ? source.header_length + (source.header_digest ? 4 : 0) :
+                   source.data_start;
+      if (cut < header_end) begin
         owner.items.push_back(make_status(owner, source, ST_PDU_TRUNCATED, 0, 0, source.start + cut));
         return;
       end
 
       // header that stops the stream
       if (source.stops_stream()) begin
-        owner.items.push_back(make_header(owner, source, 0));
-        owner.items.push_back(make_status(owner, source, source.over_cap ? ST_PDU_OVER_CAP :
-                                          source.malformed ? ST_PDU_MALFORMED : ST_PDU_DONE, 0, 1,
-                                          source.start + source.header_length + (source.header_digest ? 4 : 0),
-                                          1));
+        item = make_header(owner, source, 0);
+        item.stream_end = source.start + header_end;
+        owner.items.push_back(item);
+        owner.items.push_back(make_status(owner, source, source.stop_code(), 0, 1, source.start + header_end, 1));
         return;
       end
 
@@ -1664,7 +1739,7 @@
       header_errors = 0;
       data_errors = 0;
       tag_misses = 0;
-      set_control(CONTROL_RESET);
+      set_control(CONTROL_RESET_VALUE);
       uncertain_until = end_time + 3000000;
     endfunction
 
@@ -1710,7 +1785,7 @@
     logic [15:0] last_read[int];
 
     function new();
-      control = CONTROL_RESET;
+      control = CONTROL_RESET_VALUE;
       rx_control = RX_CONTROL_RESET;
     endfunction
 
@@ -1747,7 +1822,7 @@
         data_known.push_back(certain);
         local_access.push_back(1);
         if (word[RING_WRITE_BIT] && word[23:16] == REG_CONTROL)
-          control = word[15:0] & 16'h0003;
+          control = word[15:0] & CONTROL_USED_BITS;
         if (word[RING_WRITE_BIT] && word[23:16] == REG_RX_CONTROL)
           rx_control = word[15:0] & 16'h0001;
       end
@@ -1771,7 +1846,7 @@
     // A domain reset restores its control register.
     function void domain_reset(bit rx, bit core);
       if (core)
-        control = CONTROL_RESET;
+        control = CONTROL_RESET_VALUE;
       if (rx)
         rx_control = RX_CONTROL_RESET;
     endfunction
