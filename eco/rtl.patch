--- a/rtl/cseg_context_table.sv
+++ b/rtl/cseg_context_table.sv
@@ -48,6 +48,7 @@
 
   // STORED MESSAGE FIELDS
   typedef struct packed {
+    logic        mig_req;
     logic [1:0]  kind;
     logic        solicited;
     logic        ipv6;
@@ -69,6 +70,7 @@
   logic [NUM_CONTEXTS-1:0] alloc_select;
 
   always_comb begin
+    alloc_fields.mig_req = alloc_header.mig_req;
     alloc_fields.kind = alloc_header.kind[1:0];
     alloc_fields.solicited = alloc_header.solicited;
     alloc_fields.ipv6 = alloc_header.ipv6;
@@ -134,6 +136,7 @@
   end
 
   always_comb begin
+    header_message.mig_req = header_fields.mig_req;
     header_message.kind = {2'b00, header_fields.kind};
     header_message.solicited = header_fields.solicited;
     header_message.ipv6 = header_fields.ipv6;
--- a/rtl/cseg_header_builder.sv
+++ b/rtl/cseg_header_builder.sv
@@ -54,6 +54,7 @@
   logic         message_valid_q;
   logic         message_load;
   logic         message_ipv6_q;
+  logic         mig_req_q;
   logic [7:0]   traffic_class_q;
   logic [19:0]  flow_label_q;
   logic [7:0]   hop_limit_q;
@@ -202,6 +203,7 @@
 
   always_ff @(posedge message_clock[0]) begin
     message_ipv6_q <= header_message.ipv6;
+    mig_req_q <= header_message.mig_req;
     traffic_class_q <= header_message.traffic_class;
     flow_label_q <= header_message.flow_label;
     hop_limit_q <= header_message.hop_limit;
@@ -300,7 +302,7 @@
     transport_bytes[6] = 8'h00;
     transport_bytes[7] = 8'h00;
     transport_bytes[8] = opcode_q;
-    transport_bytes[9] = {solicited_q, 1'b0, pad_q, 4'h0};
+    transport_bytes[9] = {solicited_q, mig_req_q, pad_q, 4'h0};
     transport_bytes[10] = pkey_q[15:8];
     transport_bytes[11] = pkey_q[7:0];
     transport_bytes[12] = 8'h00;
--- a/rtl/cseg_intake.sv
+++ b/rtl/cseg_intake.sv
@@ -219,6 +219,7 @@
   assign alloc_gather_left = work.gather_count_minus_one;
 
   always_comb begin
+    alloc_header.mig_req = qp_context.mig_req;
     alloc_header.kind = work.kind;
     alloc_header.solicited = work.solicited;
     alloc_header.ipv6 = qp_context.ipv6;
--- a/rtl/cseg_pkg.sv
+++ b/rtl/cseg_pkg.sv
@@ -47,7 +47,8 @@
 
   // QP CONTEXT ENTRY
   typedef struct packed {
-    logic [1:0]  reserved;
+    logic        reserved;
+    logic        mig_req;            // BTH M of the QP's messages
     logic [7:0]  hop_limit;
     logic [19:0] flow_label;
     logic [7:0]  traffic_class;
@@ -75,7 +76,9 @@
 
   // MESSAGE FIELDS FOR THE HEADER BUILDER
   // Written by intake when a context is allocated, read by the header builder by context id.
+  // MigReq stands first, so that the bits of the older fields keep their positions.
   typedef struct packed {
+    logic         mig_req;
     logic [3:0]   kind;
     logic         solicited;
     logic         ipv6;
