--- a/rtl/cseg_context_table.sv
+++ b/rtl/cseg_context_table.sv
@@ -48,6 +48,7 @@
 
   // STORED MESSAGE FIELDS
   typedef struct packed {
+    logic        ack_periodic;
     logic        mig_req;
     logic [1:0]  kind;
     logic        solicited;
@@ -70,6 +71,7 @@
   logic [NUM_CONTEXTS-1:0] alloc_select;
 
   always_comb begin
+    alloc_fields.ack_periodic = alloc_header.ack_periodic;
     alloc_fields.mig_req = alloc_header.mig_req;
     alloc_fields.kind = alloc_header.kind[1:0];
     alloc_fields.solicited = alloc_header.solicited;
@@ -136,6 +138,7 @@
   end
 
   always_comb begin
+    header_message.ack_periodic = header_fields.ack_periodic;
     header_message.mig_req = header_fields.mig_req;
     header_message.kind = {2'b00, header_fields.kind};
     header_message.solicited = header_fields.solicited;
--- a/rtl/cseg_header_builder.sv
+++ b/rtl/cseg_header_builder.sv
@@ -227,7 +227,7 @@
     reth_q <= context_desc_q.reth;
     immediate_present_q <= context_desc_q.immediate;
     solicited_q <= context_desc_q.solicited;
-    ack_request_q <= context_desc_q.ack_request;
+    ack_request_q <= context_desc_q.ack_request | (header_message.ack_periodic & (&context_desc_q.psn[3:0]));
     pad_q <= 2'd0 - context_desc_q.payload_length[1:0];
     udp_length_q <= 16'(udp_length);
     ipv4_total_q <= 16'(ipv4_total);
--- a/rtl/cseg_intake.sv
+++ b/rtl/cseg_intake.sv
@@ -219,6 +219,7 @@
   assign alloc_gather_left = work.gather_count_minus_one;
 
   always_comb begin
+    alloc_header.ack_periodic = qp_context.ack_periodic;
     alloc_header.mig_req = qp_context.mig_req;
     alloc_header.kind = work.kind;
     alloc_header.solicited = work.solicited;
--- a/rtl/cseg_pkg.sv
+++ b/rtl/cseg_pkg.sv
@@ -47,7 +47,7 @@
 
   // QP CONTEXT ENTRY
   typedef struct packed {
-    logic        reserved;
+    logic        ack_periodic;       // BTH A at PSN mod 16 = 15
     logic        mig_req;            // BTH M of the QP's messages
     logic [7:0]  hop_limit;
     logic [19:0] flow_label;
@@ -76,8 +76,9 @@
 
   // MESSAGE FIELDS FOR THE HEADER BUILDER
   // Written by intake when a context is allocated, read by the header builder by context id.
-  // MigReq stands first, so that the bits of the older fields keep their positions.
+  // New fields stand first, so that the bits of the older fields keep their positions.
   typedef struct packed {
+    logic         ack_periodic;
     logic         mig_req;
     logic [3:0]   kind;
     logic         solicited;
