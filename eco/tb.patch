--- a/tb/caledonia_seg_tb.sv
+++ b/tb/caledonia_seg_tb.sv
@@ -121,6 +121,7 @@
   longint cycle = 0;
   longint packets_checked = 0;
   longint mig_req_packets[2] = '{0, 0};
+  longint periodic_packets[2] = '{0, 0};
   longint requests_taken_total = 0;
   traffic_model model;
 
@@ -136,8 +137,8 @@
 
   function automatic void finish_run();
     if (errors == 0) begin
-      $display("%0d packets checked, %0d of them with BTH M set, %0d requests taken", packets_checked,
-               mig_req_packets[1], requests_taken_total);
+      $display("%0d packets checked, %0d of them with BTH M set, %0d with AckReq from the periodic rule alone, %0d requests taken",
+               packets_checked, mig_req_packets[1], periodic_packets[1], requests_taken_total);
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL %0d errors in test %s", errors, test_name);
@@ -386,6 +387,7 @@
   int qp_order[$];
   bit [23:0] psn_order[$];
   bit mig_req_order[$];
+  bit ack_request_order[$];
   int latency_samples = 0;
 
   function automatic int first_difference(expected_packet packet, const ref byte unsigned got[$]);
@@ -455,6 +457,7 @@
     expected_packet chosen;
     bit [23:0] got_psn;
     bit got_mig_req;
+    bit got_ack_request;
 
     packets_checked++;
     if (got.size() < 44) begin
@@ -465,6 +468,7 @@
     destination = {got[bth + 5], got[bth + 6], got[bth + 7]};
     got_psn = {got[bth + 9], got[bth + 10], got[bth + 11]};
     got_mig_req = got[bth + 1][6];
+    got_ack_request = got[bth + 8][7];
     if (!model.qp_of_destination.exists(destination)) begin
       report_error($sformatf("a packet of %0d bytes with unknown destination QP 0x%06h (first bytes %02h %02h %02h %02h)",
                              got.size(), destination, got[0], got[1], got[2], got[3]));
@@ -480,6 +484,7 @@
       qp_order.push_back(qp);
       psn_order.push_back(got_psn);
       mig_req_order.push_back(got_mig_req);
+      ack_request_order.push_back(got_ack_request);
     end
     model.expected_outstanding--;
 
@@ -523,6 +528,14 @@
     if (got_mig_req != chosen.mig_req)
       report_error($sformatf("QP %0d PSN 0x%06h: BTH M is %0d, expected %0d from the QP context of message %0d",
                              qp, chosen.psn, got_mig_req, chosen.mig_req, chosen.message));
+
+    // AckReq on the last packet, and on every PSN mod 16 = 15 where the message's periodic bit is set
+    if (chosen.psn[3:0] == 4'hF && !chosen.last)
+      periodic_packets[chosen.ack_periodic]++;
+    if (got_ack_request != chosen.ack_request)
+      report_error($sformatf("QP %0d PSN 0x%06h: BTH AckReq is %0d, expected %0d (%s packet, periodic bit %0d in message %0d)",
+                             qp, chosen.psn, got_ack_request, chosen.ack_request, chosen.last ? "last" : "not the last",
+                             chosen.ack_periodic, chosen.message));
     if (packet.history_slot + 1 > model.history_floor[qp])
       model.history_floor[qp] = packet.history_slot + 1;
 
@@ -1404,6 +1417,9 @@
     if (mig_req_packets[0] == 0 || mig_req_packets[1] == 0)
       report_error($sformatf("random traffic sent %0d packets with BTH M clear and %0d with it set, so one value went unchecked",
                              mig_req_packets[0], mig_req_packets[1]));
+    if (periodic_packets[0] == 0 || periodic_packets[1] == 0)
+      report_error($sformatf("random traffic sent %0d packets at PSN mod 16 = 15 before their message's last with the periodic bit clear and %0d with it set, so one value went unchecked",
+                             periodic_packets[0], periodic_packets[1]));
   endtask
 
   function automatic gather_entry_t make_entry_of(bit [31:0] length);
@@ -1892,7 +1908,7 @@
     new_context.udp_source = 16'(test_random.next());
     new_context.hop_limit = 8'(test_random.next());
     new_context.pkey = 16'(test_random.next());
-    {new_context.reserved, new_context.mig_req} = 2'(test_random.next());
+    {new_context.ack_periodic, new_context.mig_req} = 2'(test_random.next());
     for (int i = 0; i < 4; i++)
       reg_write(16'(4 * i), new_context[32 * i +: 32]);
 
@@ -1942,9 +1958,11 @@
     model.qp_mirror[70] = qp_context_t'(value[127:0]);
   endtask
 
-  // Checks count recorded packets of one QP, from its packet number first on: PSNs from psn
-  // upwards, and BTH M equal to mig_req.
-  function automatic void expect_recorded(int qp, int first, bit [23:0] psn, int count, bit mig_req, string what);
+  // Checks count recorded packets of one QP, from its packet number first on, as one message:
+  // PSNs from psn upwards, BTH M equal to mig_req, and AckReq on the last packet and, where
+  // ack_periodic is set, on every PSN mod 16 = 15.
+  function automatic void expect_recorded(int qp, int first, bit [23:0] psn, int count, bit mig_req, bit ack_periodic,
+                                          string what);
     int seen;
     seen = 0;
     for (int i = 0; i < qp_order.size() && seen < first + count; i++) begin
@@ -1952,10 +1970,13 @@
         continue;
       if (seen >= first) begin
         bit [23:0] due;
+        bit due_ack_request;
         due = psn + 24'(seen - first);
-        if (psn_order[i] != due || mig_req_order[i] != mig_req)
-          report_error($sformatf("%s: packet %0d of QP %0d has PSN 0x%06h and M %0d, expected PSN 0x%06h and M %0d",
-                                 what, seen - first, qp, psn_order[i], mig_req_order[i], due, mig_req));
+        due_ack_request = seen - first == count - 1 || (ack_periodic && due[3:0] == 4'hF);
+        if (psn_order[i] != due || mig_req_order[i] != mig_req || ack_request_order[i] != due_ack_request)
+          report_error($sformatf("%s: packet %0d of QP %0d has PSN 0x%06h, M %0d and AckReq %0d, expected PSN 0x%06h, M %0d and AckReq %0d",
+                                 what, seen - first, qp, psn_order[i], mig_req_order[i], ack_request_order[i], due,
+                                 mig_req, due_ack_request));
       end
       seen++;
     end
@@ -1971,15 +1992,18 @@
     bit [255:0] value;
     bit [23:0] start_psn;
     bit first_mig_req;
+    bit ack_periodic;
     longint checked_before;
     longint started;
     int mig_req_qps[$] = '{72};
     load_qp(72, model.make_context(72, 3'd0, 1'b1, 42, 24'(test_random.next())));
     start_psn = model.qp_mirror[72].next_psn;
     first_mig_req = model.qp_mirror[72].mig_req;
+    ack_periodic = model.qp_mirror[72].ack_periodic;
     qp_order.delete();
     psn_order.delete();
     mig_req_order.delete();
+    ack_request_order.delete();
     record_order = 1'b1;
 
     // Quiesced QP: the entry is read after the last packet left, then written with M flipped
@@ -1995,8 +2019,8 @@
     load_qp(72, entry);
     model.push_message(model.make_request(KIND_WRITE, 72, 110, 1, 1000));
     wait_drained(20000, "MigReq, second message");
-    expect_recorded(72, 0, start_psn, 4, first_mig_req, "MigReq before the rewrite");
-    expect_recorded(72, 4, start_psn + 24'd4, 4, ~first_mig_req, "MigReq after the rewrite");
+    expect_recorded(72, 0, start_psn, 4, first_mig_req, ack_periodic, "MigReq before the rewrite");
+    expect_recorded(72, 4, start_psn + 24'd4, 4, ~first_mig_req, ack_periodic, "MigReq after the rewrite");
 
     // Written while a message of eight packets is in flight. The entry is staged in HOLD before
     // the message is posted, with the next PSN that intake will write back, so only M changes.
@@ -2023,11 +2047,76 @@
     sink_stop_at = 0;
     wait_drained(20000, "MigReq, write during a message");
     record_order = 1'b0;
-    expect_recorded(72, 8, start_psn + 24'd8, 8, ~first_mig_req, "MigReq of the message in flight");
-    expect_recorded(72, 16, start_psn + 24'd16, 3, first_mig_req, "MigReq of the message after the write");
+    expect_recorded(72, 8, start_psn + 24'd8, 8, ~first_mig_req, ack_periodic, "MigReq of the message in flight");
+    expect_recorded(72, 16, start_psn + 24'd16, 3, first_mig_req, ack_periodic, "MigReq of the message after the write");
     check_psns(mig_req_qps, "MigReq");
   endtask
 
+  // The periodic AckReq bit of QP 73 cleared between two messages on the quiesced QP, then set
+  // by a write while a message is in flight. The first message starts at PSN 0xFFFFF8, so that
+  // it takes AckReq at 0xFFFFFF and 0x00000F across the wrap. Each later message has a PSN mod
+  // 16 = 15 well before its last packet: 0x1F, 0x2F and 0x3F.
+  task automatic ack_periodic_rewrites();
+    qp_context_t entry;
+    bit [255:0] value;
+    bit mig_req;
+    longint checked_before;
+    longint started;
+    int ack_qps[$] = '{73};
+    entry = model.make_context(73, 3'd0, 1'b0, 42, 24'hFFFFF8);
+    entry.ack_periodic = 1'b1;
+    load_qp(73, entry);
+    mig_req = entry.mig_req;
+    qp_order.delete();
+    psn_order.delete();
+    mig_req_order.delete();
+    ack_request_order.delete();
+    record_order = 1'b1;
+
+    // Across the PSN wrap, then cleared on the quiesced QP
+    model.push_gather_write(111, model.make_entry(8000));
+    model.push_message(model.make_request(KIND_SEND, 73, 111, 1, 24 * 256 + 1));
+    wait_drained(20000, "periodic AckReq, first message");
+    read_entry(MEMORY_QP, 73, value);
+    entry = qp_context_t'(value[127:0]);
+    if (entry !== model.qp_mirror[73])
+      report_error($sformatf("periodic AckReq: QP 73 reads 0x%032h after its message, expected 0x%032h", entry,
+                             model.qp_mirror[73]));
+    entry.ack_periodic = 1'b0;
+    load_qp(73, entry);
+    model.push_message(model.make_request(KIND_WRITE, 73, 111, 1, 19 * 256 + 7));
+    wait_drained(20000, "periodic AckReq, second message");
+    expect_recorded(73, 0, 24'hFFFFF8, 25, mig_req, 1'b1, "periodic AckReq across the PSN wrap");
+    expect_recorded(73, 25, 24'h000011, 20, mig_req, 1'b0, "periodic AckReq after the bit was cleared");
+
+    // Set while a message of 20 packets is in flight, held after its first packet as for MigReq.
+    // The message keeps the clear bit up to its last packet, and the next one takes the set bit.
+    entry = model.qp_mirror[73];
+    entry.next_psn = entry.next_psn + 24'd20;
+    entry.ack_periodic = 1'b1;
+    for (int i = 0; i < 4; i++)
+      reg_write(16'(4 * i), entry[32 * i +: 32]);
+    checked_before = packets_checked;
+    sink_stop_at = packets_checked + 1;
+    model.push_message(model.make_request(KIND_SEND_IMMEDIATE, 73, 111, 1, 20 * 256));
+    started = cycle;
+    while (packets_checked < sink_stop_at && cycle - started < 20000)
+      @(posedge clk);
+    reg_write(ADDRESS_CMD, command(MEMORY_QP, 73, 1'b1));
+    if (packets_checked - checked_before != 1)
+      report_error($sformatf("periodic AckReq: %0d packets left before the write was acknowledged, expected 1",
+                             packets_checked - checked_before));
+    model.qp_mirror[73] = entry;
+    model.push_message(model.make_request(KIND_WRITE_IMMEDIATE, 73, 111, 1, 19 * 256 + 200));
+    repeat (100) @(posedge clk);
+    sink_stop_at = 0;
+    wait_drained(20000, "periodic AckReq, write during a message");
+    record_order = 1'b0;
+    expect_recorded(73, 45, 24'h000025, 20, mig_req, 1'b0, "periodic AckReq of the message in flight");
+    expect_recorded(73, 65, 24'h000039, 20, mig_req, 1'b1, "periodic AckReq of the message after the write");
+    check_psns(ack_qps, "periodic AckReq");
+  endtask
+
   task automatic test_regport();
     bit [31:0] data;
     bit [31:0] hold[8];
@@ -2145,6 +2234,9 @@
     // MigReq rewrites
     mig_req_rewrites();
 
+    // Periodic AckReq rewrites
+    ack_periodic_rewrites();
+
     // Traffic after the races
     load_av(0, model.make_vector());
     load_qp(71, model.make_context(71, 3'd1, 1'b0, 0, 24'(test_random.next())));
--- a/tb/caledonia_seg_tb_pkg.sv
+++ b/tb/caledonia_seg_tb_pkg.sv
@@ -16,7 +16,7 @@
 
   // ENTRY AND REQUEST FORMATS
   typedef struct packed {
-    bit        reserved;
+    bit        ack_periodic;
     bit        mig_req;
     bit [7:0]  hop_limit;
     bit [19:0] flow_label;
@@ -123,6 +123,9 @@
     int history_slot;
     bit [23:0] psn;
     bit mig_req;
+    bit ack_periodic;
+    bit ack_request;
+    bit last;
     int header_length;
     int payload_length;
     byte unsigned data[$];
@@ -291,6 +294,9 @@
         packet.history_slot = history_slot;
         packet.psn = qp_config.next_psn + 24'(n);
         packet.mig_req = qp_config.mig_req;
+        packet.ack_periodic = qp_config.ack_periodic;
+        packet.ack_request = last || (qp_config.ack_periodic && packet.psn[3:0] == 4'hF);
+        packet.last = last;
         packet.header_length = ip_length + udp_length - payload - pad - 4;
         packet.payload_length = payload;
         packet.alternative = null;
@@ -331,7 +337,7 @@
         push_field(packet.data, 128'(qp_config.pkey), 2);
         packet.data.push_back(8'h00);
         push_field(packet.data, 128'(qp_config.destination_qp), 3);
-        packet.data.push_back({last, 7'h00});
+        packet.data.push_back({packet.ack_request, 7'h00});
         push_field(packet.data, 128'(packet.psn), 3);
 
         // RETH and ImmDt
@@ -419,7 +425,7 @@
 
     function qp_context_t make_context(int index, bit [2:0] mtu, bit ipv6, int av, bit [23:0] psn);
       qp_context_t qp_config;
-      {qp_config.reserved, qp_config.mig_req} = 2'(random.next());
+      {qp_config.ack_periodic, qp_config.mig_req} = 2'(random.next());
       qp_config.hop_limit = 8'(random.next());
       qp_config.flow_label = 20'(random.next());
       qp_config.traffic_class = 8'(random.next());
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -7,7 +7,9 @@
 each packet's host reads, and the mirrors of the configuration memories from which expected
 packets are built. A scoreboard compares every packet byte for byte, with ``tkeep`` and
 ``tlast``, and the host reads behind it. It also checks BTH M of every packet on its own
-against the MigReq bit of the QP context that intake read for the packet's message.
+against the MigReq bit of the QP context that intake read for the packet's message, and
+AckReq against the last packet and the periodic AckReq bit (``[127]``) of that context.
+A run that passes prints how many packets took AckReq from the periodic rule alone.
 
 The host model returns payload bytes that are a function of the host address, packs each
 packet's reads into one stream with ``pld_tlast`` on its last beat, and drops its outstanding
@@ -64,10 +66,11 @@
        messages on eight QPs: all four kinds, IPv4 and IPv6, every path MTU code, lengths of
        0, 1 to 3, MTU - 1, MTU, MTU + 1 and more, a next PSN 16 below 2\ :sup:`24`, gather
        lists of 1 to 16 unaligned entries with zero-length and very long ones, lists shorter
-       than the message, lists reused, invalid request kinds, random MigReq and reserved
-       bits (the run fails unless it sees BTH M both clear and set), long
-       ``pkt_tready`` and ``rdreq_ready`` back-pressure, gaps on ``pld_*`` and ``req_*``, and
-       a random ``pld_tkeep``. Ends by reading every QP context back.
+       than the message, lists reused, invalid request kinds, random MigReq and periodic
+       AckReq bits, long ``pkt_tready`` and ``rdreq_ready`` back-pressure, gaps on
+       ``pld_*`` and ``req_*``, and a random ``pld_tkeep``. Ends by reading every QP context
+       back. The run fails unless it sees BTH M both clear and set, and packets at a PSN mod
+       16 = 15 before their message's last with the periodic bit both clear and set.
    * - ``+test=gather``
      - Gather-entry writes to entries that an active message still needs, with packets or
        reads held back; a one-packet message of three entries whose reads are held while the
@@ -101,7 +104,11 @@
        a write of the entry (with the next PSN that intake wrote back) while an
        eight-packet message is held after its first packet. The message in flight must keep
        its M on every packet, the message taken after the write must carry the new M, and
-       the PSNs of all three messages must run on without a repeat.
+       the PSNs of all three messages must run on without a repeat. The same is done for the
+       periodic AckReq bit of a second QP, with messages of 20 to 25 packets at path MTU
+       256. The first starts at PSN 0xFFFFF8 with the bit set and must take AckReq at
+       0xFFFFFF and 0x00000F, the bit is then cleared between two messages and set again
+       during a third, and every message holds a PSN mod 16 = 15 before its last packet.
    * - ``+test=bist``
      - MBIST over all ten macros (status bits, ports idle, STATUS 0, a CMD waiting, a
        ``rst_n`` during the run leaving the hold), memories read back as zero, reload and
