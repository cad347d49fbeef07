--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -18,6 +18,7 @@
   // CONTROL
   output logic                        digest_enable,
   output logic                        lookup_enable,
+  output logic                        success_check_enable,
 
   // COUNTER EVENTS
   input  logic [NUM_DROP_REASONS-1:0] ev_drop,
@@ -85,18 +86,19 @@
   assign ring_ack = ack_q;
 
   // CONTROL REGISTER
-  logic [1:0] control_q;
+  logic [2:0] control_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      control_q <= CONTROL_RESET[1:0];
+      control_q <= CONTROL_RESET[2:0];
     end else if (write_strobe && ring_addr == REG_CONTROL) begin
-      control_q <= ring_wdata[1:0];
+      control_q <= ring_wdata[2:0];
     end
   end
 
   assign digest_enable = control_q[0];
   assign lookup_enable = control_q[1];
+  assign success_check_enable = control_q[2];
 
   // EVENT COUNTERS
   logic [REG_DW-1:0]      counter_q [NUM_COUNTERS];
--- a/rtl/engine.sv
+++ b/rtl/engine.sv
@@ -6,6 +6,7 @@
   input  logic                  rst_n,
   input  logic                  digest_enable,
   input  logic                  lookup_enable,
+  input  logic                  success_check_enable,
 
   // SCHEDULER
   input  logic                  gnt_valid,
@@ -305,6 +306,8 @@
   logic              nvme_has_data;
   logic [31:0]       nvme_body_length;    // NVMe data bytes from the registered fields
   logic              nvme_malformed;
+  logic              nvme_success_early;  // C2HData with SUCCESS but not LAST_PDU
+  logic              success_check_on;
   logic              nvme_over_cap;
   logic              nvme_header_only;
   logic [8:0]        nvme_section_length;
@@ -639,6 +642,7 @@
   assign nvme_header_length = (nvme_hlen < 8'(NVME_ZONE)) ? 8'(NVME_ZONE) : nvme_hlen;
   assign nvme_crc_length = {1'b0, nvme_header_length} + {6'd0, hdgst_enable && nvme_digests, 2'd0};
   assign nvme_has_data = nvme_plen > {23'd0, nvme_crc_length};
+  assign nvme_success_early = success_check_on && nvme_type == NVME_C2H_DATA && nvme_flags == 2'b10;
   assign nvme_malformed = nvme_hlen < 8'(NVME_ZONE)
                        || nvme_plen < {23'd0, nvme_crc_length}
                        || (nvme_has_data && ({1'b0, nvme_pdo} < nvme_crc_length
@@ -990,9 +994,11 @@
     if (!rst_n) begin
       digest_on <= 1'b0;
       lookup_on <= 1'b0;
+      success_check_on <= 1'b0;
     end else begin
       digest_on <= digest_enable;
       lookup_on <= lookup_enable;
+      success_check_on <= success_check_enable;
     end
   end
 
@@ -1270,6 +1276,20 @@
       end
     end
 
+    // SUCCESS WITHOUT LAST_PDU
+    // The PDU is taken as malformed, with its header alone as its section. The override
+    // stands apart from the fields above, so that their logic is left as it was.
+    if (exec && !known && !lengths_pending && header_position_next >= FIELDS_END
+        && proto == PROTO_NVME && nvme_success_early) begin
+      nvme_body <= 1'b0;
+      section_at_zone <= nvme_crc_length == 9'(NVME_ZONE);
+      data_at_zone <= nvme_crc_length == 9'(NVME_ZONE);
+      end_at_zone <= nvme_crc_length == 9'(NVME_ZONE);
+      has_ddgst <= 1'b0;
+      malformed <= 1'b1;
+      lost_after <= 1'b1;
+    end
+
     // Section ends a cycle after the fields
     if (lengths_pending) begin
       lengths_pending <= 1'b0;
--- a/rtl/eupheme_rxde.sv
+++ b/rtl/eupheme_rxde.sv
@@ -416,6 +416,7 @@
   // ENGINES
   logic                           digest_enable;
   logic                           lookup_enable;
+  logic                           success_check_enable;
   logic [NUM_ENGINES-1:0]         sv_req;
   logic [NUM_ENGINES*CTX_W-1:0]   sv_ctx;
   logic [NUM_ENGINES*STATE_W-1:0] sv_data;
@@ -447,6 +448,7 @@
       .rst_n          (core_reset_n),
       .digest_enable  (digest_enable),
       .lookup_enable  (lookup_enable),
+      .success_check_enable (success_check_enable),
       .rd_req         (rd_req[e]),
       .rd_bank        (rd_bank[e*4 +: 4]),
       .rd_addr        (rd_addr[e*BANK_AW +: BANK_AW]),
@@ -603,6 +605,7 @@
     .ring_rdata     (core_reg_rdata),
     .digest_enable  (digest_enable),
     .lookup_enable  (lookup_enable),
+    .success_check_enable (success_check_enable),
     .ev_drop        (ev_drop),
     .ev_pdu_done    (ev_pdu_done),
     .ev_hdgst_error (ev_hdgst_error),
--- a/rtl/rxde_pkg.sv
+++ b/rtl/rxde_pkg.sv
@@ -97,7 +97,7 @@
   localparam logic [REG_AW-1:0] REG_DDGST_ERRORS = 8'h1A;
   localparam logic [REG_AW-1:0] REG_TAG_MISSES = 8'h1B;
   localparam logic [REG_DW-1:0] ID_VALUE = 16'h5244;
-  localparam logic [REG_DW-1:0] CONTROL_RESET = 16'h0003;
+  localparam logic [REG_DW-1:0] CONTROL_RESET = 16'h0007;
   localparam int NUM_DROP_REASONS = 8;
 
   // RX REGISTERS
