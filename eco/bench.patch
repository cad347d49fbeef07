--- a/tb/eupheme_rxde_tb.sv
+++ b/tb/eupheme_rxde_tb.sv
@@ -923,6 +923,209 @@
     wait_all_settled();
   endtask
 
+  // SUCCESS WITHOUT LAST_PDU
+
+  function automatic string framing(pdu item);
+    if (item.stops_stream())
+      return $sformatf("header descriptor and status %02h, rest of the stream discarded", item.stop_code());
+    if (item.placed())
+      return "placed";
+    return "header descriptor and payload";
+  endfunction
+
+  function automatic string check_state(pdu item);
+    if (item.checks_success)
+      return "check on";
+    return "check off";
+  endfunction
+
+  function automatic string hit_name(bit hit);
+    if (hit)
+      return "hit";
+    return "miss";
+  endfunction
+
+  // The command's tag, or one that misses on its high byte
+  function automatic logic [15:0] success_tag(connection owner, bit hit);
+    logic [15:0] tag = owner.command_tags[0][15:0];
+    if (!hit)
+      tag[15:8] = tag[15:8] + 8'd1;
+    return tag;
+  endfunction
+
+  // The PDU sits between a placed PDU and more of the stream, which the engine discards when
+  // the PDU stops it.
+  task automatic case_success_early(bit hit, bit header_digest, int longest, string label);
+    connection owner = new_connection(PROTO_NVME, header_digest, 1, 1);
+    pdu item;
+    wait_tags();
+    owner.append(owner.make_data(owner.command_tags[0], 0, 256));
+    item = pdu::nvme_flagged(success_tag(owner, hit), 256, 400, 1, 0, header_digest, 1, random);
+    owner.append(item);
+    owner.append(owner.make_data(owner.command_tags[0], 656, 200));
+    owner.append(pdu::nvme(NVME_CAPSULE_RESPONSE, owner.command_tags[0][15:0], 0, 0, header_digest, 1, random));
+    send_cut_randomly(owner, 1, longest);
+    close_connection(owner);
+    wait_idle(owner);
+    $display("case SUCCESS without LAST_PDU, %s, %s, %s: %s", hit_name(hit), label, check_state(item),
+             framing(item));
+  endtask
+
+  // The first segment ends inside the PDU's header or its digest, so the engine gives the
+  // context back there. REG_CONTROL is then written, and the later reading of bit 2 decides.
+  // The rest follows in small segments with a pause after each, so that the context is also
+  // given back while the engine discards.
+  task automatic case_success_split(int split, bit hit, logic [15:0] control);
+    connection owner = new_connection(PROTO_NVME, 1, 1, 1);
+    pdu item;
+    string first_state;
+    wait_tags();
+    owner.append(owner.make_data(owner.command_tags[0], 0, 100 + split));
+    item = pdu::nvme_flagged(success_tag(owner, hit), 0, 300, 1, 0, 1, 1, random);
+    owner.append(item);
+    owner.append(owner.make_data(owner.command_tags[0], 300, 120));
+    present(owner.next_segment(int'(item.start) + split, 1, 0));
+    wait_idle(owner);
+    wait_core(64);
+    first_state = check_state(item);
+    if (control != ring.control) begin
+      set_control(control);
+      item.checks_success = control[2];
+    end
+    while (owner.sent < owner.stream.size()) begin
+      int length = random.range(1, 160);
+      if (owner.sent + length > owner.stream.size())
+        length = int'(owner.stream.size() - owner.sent);
+      present(owner.next_segment(length));
+      wait_idle(owner);
+      wait_core(64);
+    end
+    close_connection(owner);
+    wait_idle(owner);
+    $display("case SUCCESS without LAST_PDU, %s, given back at header byte %0d with the %s, then the %s: %s",
+             hit_name(hit), split, first_state, check_state(item), framing(item));
+  endtask
+
+  // A close inside the header digest cuts the PDU after the engine has taken its length fields.
+  task automatic case_success_truncated();
+    connection owner = new_connection(PROTO_NVME, 1, 1, 1);
+    wait_tags();
+    owner.append(owner.make_data(owner.command_tags[0], 0, 200));
+    owner.append(pdu::nvme_flagged(success_tag(owner, 1), 200, 300, 1, 0, 1, 1, random));
+    present(owner.next_segment(int'(owner.pdus[1].start) + 26, 1, 0));
+    wait_idle(owner);
+    wait_core(64);
+    present(owner.cut(owner.sent, 0, 0, 1));
+    wait_idle(owner);
+    $display("case SUCCESS without LAST_PDU, close inside its header digest: status %02h", ST_PDU_TRUNCATED);
+  endtask
+
+  // A failed header digest, data past the cap, and a pad up to PDO. The header framed alone
+  // must leave once its digest is in, without the pad.
+  task automatic case_success_other_rules();
+    connection owner;
+    pdu item;
+    int waited = 0;
+
+    owner = new_connection(PROTO_NVME, 1, 1, 1);
+    wait_tags();
+    item = pdu::nvme_flagged(success_tag(owner, 1), 0, 300, 1, 0, 1, 1, random);
+    item.bad_header_digest = 1;
+    item.seal();
+    owner.append(item);
+    owner.append(owner.make_data(owner.command_tags[0], 300, 100));
+    send_cut_randomly(owner, 1);
+    close_connection(owner);
+    wait_idle(owner);
+    $display("case SUCCESS without LAST_PDU, hit, failed header digest: %s", framing(item));
+
+    owner = new_connection(PROTO_NVME, 1, 1, 1);
+    wait_tags();
+    item = pdu::nvme_over_cap(success_tag(owner, 1), 300, 1, 1, random);
+    item.set_success_flags(1, 0);
+    owner.append(owner.make_data(owner.command_tags[0], 0, 100));
+    owner.append(item);
+    send_cut_randomly(owner, 1);
+    close_connection(owner);
+    wait_idle(owner);
+    $display("case SUCCESS without LAST_PDU, hit, data past the cap: %s", framing(item));
+
+    owner = new_connection(PROTO_NVME, 1, 1, 1);
+    wait_tags();
+    owner.append(owner.make_data(owner.command_tags[0], 0, 100));
+    item = pdu::nvme_padded(success_tag(owner, 1), 100, 200, 20, 1, 1, random);
+    item.set_success_flags(1, 0);
+    owner.append(item);
+    present(owner.next_segment(int'(item.start) + 30, 1, 0));
+    while (!owner.engine_done && waited < 400) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (!owner.engine_done)
+      fail($sformatf("%s: no ST_PDU_MALFORMED while its pad was incomplete; %s", item.describe(), owner.progress()));
+    present(owner.next_segment(int'(owner.stream.size() - owner.sent)));
+    close_connection(owner);
+    wait_idle(owner);
+    $display("case SUCCESS without LAST_PDU, hit, 20 pad bytes before PDO, 2 of them in: %s", framing(item));
+  endtask
+
+  // With REG_CONTROL bit 2 set, C2HData with SUCCESS and LAST_PDU or with neither, and other
+  // PDUs with FLAGS bits 3:2 at 10, are framed as they were before the check.
+  task automatic case_success_framed();
+    connection owner = new_connection(PROTO_NVME, 1, 1, 1);
+    pdu item;
+    wait_tags();
+    owner.append(pdu::nvme_flagged(success_tag(owner, 1), 0, 300, 1, 1, 1, 1, random));
+    owner.append(pdu::nvme_flagged(success_tag(owner, 0), 0, 200, 1, 1, 1, 1, random));
+    owner.append(pdu::nvme_flagged(success_tag(owner, 1), 300, 150, 0, 0, 1, 1, random));
+    item = pdu::nvme(NVME_CAPSULE_RESPONSE, success_tag(owner, 1), 0, 0, 1, 1, random);
+    item.set_success_flags(1, 0);
+    owner.append(item);
+    item = pdu::nvme(NVME_R2T, success_tag(owner, 1), 0, 0, 1, 1, random);
+    item.set_success_flags(1, 0);
+    owner.append(item);
+    owner.append(pdu::nvme_flagged(success_tag(owner, 1), 450, 100, 1, 1, 1, 1, random));
+    send_cut_randomly(owner, 1);
+    close_connection(owner);
+    wait_idle(owner);
+    foreach (owner.pdus[index])
+      if (owner.pdus[index].stops_stream())
+        fail($sformatf("bench: %s stops the stream", owner.pdus[index].describe()));
+    $display("case SUCCESS and LAST_PDU on a hit and a miss, C2HData without SUCCESS, %s",
+             "capsule response and R2T with SUCCESS: framed");
+  endtask
+
+  // The PDU stops its context's stream, and the next binding of that context is framed from
+  // its first PDU. With no other context held, both bindings get the lowest context.
+  task automatic case_success_rebind();
+    connection owner;
+    connection again;
+    wait_all_settled();
+    #(model.release_settle_ps / 1000.0);
+    owner = new_connection(PROTO_NVME, 1, 1, 1);
+    wait_tags();
+    owner.append(owner.make_data(owner.command_tags[0], 0, 180));
+    owner.append(pdu::nvme_flagged(success_tag(owner, 1), 180, 500, 1, 0, 1, 1, random));
+    owner.append(owner.make_data(owner.command_tags[0], 680, 220));
+    send_cut_randomly(owner, 1);
+    close_connection(owner);
+    wait_idle(owner);
+    #(model.release_settle_ps / 1000.0);
+
+    again = new_connection(PROTO_NVME, 1, 1, 1);
+    wait_tags();
+    again.append(pdu::nvme_flagged(success_tag(again, 1), 0, 240, 1, 1, 1, 1, random));
+    again.append(again.make_data(again.command_tags[0], 240, 300));
+    send_cut_randomly(again, 1);
+    close_connection(again);
+    wait_idle(again);
+    if (again.ctx != owner.ctx)
+      fail($sformatf("%s opened on context %0d, not on context %0d that %s released", again.name(), again.ctx,
+                     owner.ctx, owner.name()));
+    $display("case SUCCESS without LAST_PDU, then a new binding of context %0d: %s", again.ctx,
+             framing(again.pdus[0]));
+  endtask
+
   // TESTS
 
   task automatic test_workload();
@@ -1169,6 +1372,8 @@
     wait_idle(owner);
     close_all(group);
     wait_all_settled();
+
+    case_success_rebind();
   endtask
 
   task automatic test_digests();
@@ -1189,6 +1394,7 @@
     nvme_header = new_connection(PROTO_NVME, 1, 1, 1);
     iscsi_header = new_connection(PROTO_ISCSI, 1, 0, 1);
     over_cap = new_connection(PROTO_NVME, 1, 1, 1);
+    expect_register(REG_CONTROL, CONTROL_RESET_VALUE, "REG_CONTROL at reset");
     wait_tags();
 
     // NVMe/TCP: good, bad data digest, unknown tag, other PDU, good
@@ -1310,7 +1516,7 @@
     send_cut_randomly(iscsi, 1);
     close_connection(iscsi);
     wait_idle(iscsi);
-    set_control(16'h0003);
+    set_control(CONTROL_RESET_VALUE);
 
     // S bit on an iSCSI Data-In that hits: header descriptor marked as placed
     iscsi = new_connection(PROTO_ISCSI, 1, 1, 1);
@@ -1380,14 +1586,37 @@
       wait_idle(owner);
     end
     wait_all_settled();
+
+    // C2HData with SUCCESS and not LAST_PDU, with REG_CONTROL bit 2 set
+    case_success_early(1, 1, 1460, "header digest");
+    case_success_early(0, 0, 1460, "no header digest");
+    case_success_early(1, 1, 12, "segments of 1 to 12 bytes");
+    for (int split = 2; split < 28; split += 6)
+      case_success_split(split, split % 4 == 2, CONTROL_RESET_VALUE);
+    case_success_truncated();
+    case_success_other_rules();
+
+    // bit 2 clear, and bit 2 set with the lookups off
+    set_control(16'h0003);
+    case_success_early(1, 1, 1460, "header digest");
+    case_success_early(0, 1, 1460, "header digest");
+    case_success_split(26, 1, CONTROL_RESET_VALUE);
+    case_success_split(26, 0, 16'h0003);
+    set_control(16'h0005);
+    case_success_early(1, 1, 1460, "lookups off");
+    set_control(CONTROL_RESET_VALUE);
+
+    // other flags and other PDU types with SUCCESS alone
+    case_success_framed();
+    wait_all_settled();
   endtask
 
   // Presents a whole stream in order, cut at random sizes.
-  task automatic send_cut_randomly(connection owner, bit open);
+  task automatic send_cut_randomly(connection owner, bit open, int longest = 1460);
     longint total = owner.stream.size();
     bit first = open;
     while (owner.sent < total) begin
-      int length = random.range(1, 1460);
+      int length = random.range(1, longest);
       if (owner.sent + length > total)
         length = int'(total - owner.sent);
       present(owner.next_segment(length, first, 0));
@@ -1493,6 +1722,12 @@
     wait_idle(owner);
     if (ring.answered < 60)
       fail($sformatf("only %0d of 60 ring words came back", ring.answered));
+
+    // REG_CONTROL bit 2 beside bits 0 and 1
+    set_control(16'hFFFB);
+    expect_register(REG_CONTROL, 16'h0003, "REG_CONTROL with bit 2 written clear");
+    set_control(16'hFFFF);
+    expect_register(REG_CONTROL, 16'h0007, "REG_CONTROL written with all ones");
     capture_entry();
   endtask
 
@@ -1829,7 +2064,10 @@
       end
       "reset_core": begin
         deadline_ns = 60000;
+        set_control(16'h0003);
         reset_case(0, 1, 0, 0, 3.0 * CORE_RESET_MIN_NS, 0, 3000.0, 2000.0);
+        expect_register(REG_CONTROL, CONTROL_RESET_VALUE, "REG_CONTROL after a core reset");
+        case_success_early(1, 1, 1460, "after a core reset");
         capture_count();
       end
       "reset_ring": begin
