--- a/tb/caledonia_seg_tb.sv
+++ b/tb/caledonia_seg_tb.sv
@@ -120,6 +120,7 @@
   // ERRORS
   longint cycle = 0;
   longint packets_checked = 0;
+  longint mig_req_packets[2] = '{0, 0};
   longint requests_taken_total = 0;
   traffic_model model;
 
@@ -135,7 +136,8 @@
 
   function automatic void finish_run();
     if (errors == 0) begin
-      $display("%0d packets checked, %0d requests taken", packets_checked, requests_taken_total);
+      $display("%0d packets checked, %0d of them with BTH M set, %0d requests taken", packets_checked,
+               mig_req_packets[1], requests_taken_total);
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL %0d errors in test %s", errors, test_name);
@@ -382,6 +384,8 @@
   int max_beat_latency = 0;
   bit record_order = 1'b0;
   int qp_order[$];
+  bit [23:0] psn_order[$];
+  bit mig_req_order[$];
   int latency_samples = 0;
 
   function automatic int first_difference(expected_packet packet, const ref byte unsigned got[$]);
@@ -450,6 +454,7 @@
     expected_packet packet;
     expected_packet chosen;
     bit [23:0] got_psn;
+    bit got_mig_req;
 
     packets_checked++;
     if (got.size() < 44) begin
@@ -459,6 +464,7 @@
     bth = got[0][7:4] == 4'h6 ? 48 : 28;
     destination = {got[bth + 5], got[bth + 6], got[bth + 7]};
     got_psn = {got[bth + 9], got[bth + 10], got[bth + 11]};
+    got_mig_req = got[bth + 1][6];
     if (!model.qp_of_destination.exists(destination)) begin
       report_error($sformatf("a packet of %0d bytes with unknown destination QP 0x%06h (first bytes %02h %02h %02h %02h)",
                              got.size(), destination, got[0], got[1], got[2], got[3]));
@@ -470,8 +476,11 @@
       return;
     end
     packet = model.expected[qp].pop_front();
-    if (record_order)
+    if (record_order) begin
       qp_order.push_back(qp);
+      psn_order.push_back(got_psn);
+      mig_req_order.push_back(got_mig_req);
+    end
     model.expected_outstanding--;
 
     // Where a register write raced intake, either grant order is right, but one message
@@ -508,6 +517,12 @@
                                chosen.data[difference], got.size(), chosen.data.size(), chosen.header_length,
                                chosen.payload_length, got_psn));
     end
+
+    // M comes from the QP context that intake read for the message
+    mig_req_packets[got_mig_req]++;
+    if (got_mig_req != chosen.mig_req)
+      report_error($sformatf("QP %0d PSN 0x%06h: BTH M is %0d, expected %0d from the QP context of message %0d",
+                             qp, chosen.psn, got_mig_req, chosen.mig_req, chosen.message));
     if (packet.history_slot + 1 > model.history_floor[qp])
       model.history_floor[qp] = packet.history_slot + 1;
 
@@ -1386,6 +1401,9 @@
     wait_drained(200000, "random traffic");
     set_quiet_ports();
     check_psns(model.active_qps, "random traffic");
+    if (mig_req_packets[0] == 0 || mig_req_packets[1] == 0)
+      report_error($sformatf("random traffic sent %0d packets with BTH M clear and %0d with it set, so one value went unchecked",
+                             mig_req_packets[0], mig_req_packets[1]));
   endtask
 
   function automatic gather_entry_t make_entry_of(bit [31:0] length);
@@ -1874,7 +1892,7 @@
     new_context.udp_source = 16'(test_random.next());
     new_context.hop_limit = 8'(test_random.next());
     new_context.pkey = 16'(test_random.next());
-    new_context.reserved = 2'(test_random.next());
+    {new_context.reserved, new_context.mig_req} = 2'(test_random.next());
     for (int i = 0; i < 4; i++)
       reg_write(16'(4 * i), new_context[32 * i +: 32]);
 
@@ -1924,6 +1942,92 @@
     model.qp_mirror[70] = qp_context_t'(value[127:0]);
   endtask
 
+  // Checks count recorded packets of one QP, from its packet number first on: PSNs from psn
+  // upwards, and BTH M equal to mig_req.
+  function automatic void expect_recorded(int qp, int first, bit [23:0] psn, int count, bit mig_req, string what);
+    int seen;
+    seen = 0;
+    for (int i = 0; i < qp_order.size() && seen < first + count; i++) begin
+      if (qp_order[i] != qp)
+        continue;
+      if (seen >= first) begin
+        bit [23:0] due;
+        due = psn + 24'(seen - first);
+        if (psn_order[i] != due || mig_req_order[i] != mig_req)
+          report_error($sformatf("%s: packet %0d of QP %0d has PSN 0x%06h and M %0d, expected PSN 0x%06h and M %0d",
+                                 what, seen - first, qp, psn_order[i], mig_req_order[i], due, mig_req));
+      end
+      seen++;
+    end
+    if (seen < first + count)
+      report_error($sformatf("%s: %0d packets of QP %0d recorded, expected %0d", what, seen, qp, first + count));
+  endfunction
+
+  // MigReq of QP 72 rewritten between two messages on the quiesced QP, and then written while
+  // a message is in flight. Each message keeps the M that intake read for it, and the PSNs run
+  // on without a repeat.
+  task automatic mig_req_rewrites();
+    qp_context_t entry;
+    bit [255:0] value;
+    bit [23:0] start_psn;
+    bit first_mig_req;
+    longint checked_before;
+    longint started;
+    int mig_req_qps[$] = '{72};
+    load_qp(72, model.make_context(72, 3'd0, 1'b1, 42, 24'(test_random.next())));
+    start_psn = model.qp_mirror[72].next_psn;
+    first_mig_req = model.qp_mirror[72].mig_req;
+    qp_order.delete();
+    psn_order.delete();
+    mig_req_order.delete();
+    record_order = 1'b1;
+
+    // Quiesced QP: the entry is read after the last packet left, then written with M flipped
+    model.push_gather_write(110, model.make_entry(4000));
+    model.push_message(model.make_request(KIND_SEND, 72, 110, 1, 1000));
+    wait_drained(20000, "MigReq, first message");
+    read_entry(MEMORY_QP, 72, value);
+    entry = qp_context_t'(value[127:0]);
+    if (entry !== model.qp_mirror[72])
+      report_error($sformatf("MigReq: QP 72 reads 0x%032h after its message, expected 0x%032h", entry,
+                             model.qp_mirror[72]));
+    entry.mig_req = ~entry.mig_req;
+    load_qp(72, entry);
+    model.push_message(model.make_request(KIND_WRITE, 72, 110, 1, 1000));
+    wait_drained(20000, "MigReq, second message");
+    expect_recorded(72, 0, start_psn, 4, first_mig_req, "MigReq before the rewrite");
+    expect_recorded(72, 4, start_psn + 24'd4, 4, ~first_mig_req, "MigReq after the rewrite");
+
+    // Written while a message of eight packets is in flight. The entry is staged in HOLD before
+    // the message is posted, with the next PSN that intake will write back, so only M changes.
+    // Packets are held once the message's first packet has left, so that the write lands inside
+    // the message.
+    entry = model.qp_mirror[72];
+    entry.next_psn = entry.next_psn + 24'd8;
+    entry.mig_req = first_mig_req;
+    for (int i = 0; i < 4; i++)
+      reg_write(16'(4 * i), entry[32 * i +: 32]);
+    checked_before = packets_checked;
+    sink_stop_at = packets_checked + 1;
+    model.push_message(model.make_request(KIND_SEND_IMMEDIATE, 72, 110, 1, 2000));
+    started = cycle;
+    while (packets_checked < sink_stop_at && cycle - started < 20000)
+      @(posedge clk);
+    reg_write(ADDRESS_CMD, command(MEMORY_QP, 72, 1'b1));
+    if (packets_checked - checked_before != 1)
+      report_error($sformatf("MigReq: %0d packets left before the write was acknowledged, expected 1",
+                             packets_checked - checked_before));
+    model.qp_mirror[72] = entry;
+    model.push_message(model.make_request(KIND_SEND, 72, 110, 1, 600));
+    repeat (100) @(posedge clk);
+    sink_stop_at = 0;
+    wait_drained(20000, "MigReq, write during a message");
+    record_order = 1'b0;
+    expect_recorded(72, 8, start_psn + 24'd8, 8, ~first_mig_req, "MigReq of the message in flight");
+    expect_recorded(72, 16, start_psn + 24'd16, 3, first_mig_req, "MigReq of the message after the write");
+    check_psns(mig_req_qps, "MigReq");
+  endtask
+
   task automatic test_regport();
     bit [31:0] data;
     bit [31:0] hold[8];
@@ -2038,6 +2142,9 @@
     if (register_first == 0 || intake_first == 0)
       report_error("the race trials saw only one grant order");
 
+    // MigReq rewrites
+    mig_req_rewrites();
+
     // Traffic after the races
     load_av(0, model.make_vector());
     load_qp(71, model.make_context(71, 3'd1, 1'b0, 0, 24'(test_random.next())));
--- a/tb/caledonia_seg_tb_pkg.sv
+++ b/tb/caledonia_seg_tb_pkg.sv
@@ -16,7 +16,8 @@
 
   // ENTRY AND REQUEST FORMATS
   typedef struct packed {
-    bit [1:0]  reserved;
+    bit        reserved;
+    bit        mig_req;
     bit [7:0]  hop_limit;
     bit [19:0] flow_label;
     bit [7:0]  traffic_class;
@@ -121,6 +122,7 @@
     int qp;
     int history_slot;
     bit [23:0] psn;
+    bit mig_req;
     int header_length;
     int payload_length;
     byte unsigned data[$];
@@ -288,6 +290,7 @@
         packet.qp = int'(request.qp);
         packet.history_slot = history_slot;
         packet.psn = qp_config.next_psn + 24'(n);
+        packet.mig_req = qp_config.mig_req;
         packet.header_length = ip_length + udp_length - payload - pad - 4;
         packet.payload_length = payload;
         packet.alternative = null;
@@ -324,7 +327,7 @@
 
         // BTH
         packet.data.push_back(opcode_of(request.kind, first, last));
-        packet.data.push_back({last && request.solicited && request.kind != KIND_WRITE, 1'b0, 2'(pad), 4'h0});
+        packet.data.push_back({last && request.solicited && request.kind != KIND_WRITE, qp_config.mig_req, 2'(pad), 4'h0});
         push_field(packet.data, 128'(qp_config.pkey), 2);
         packet.data.push_back(8'h00);
         push_field(packet.data, 128'(qp_config.destination_qp), 3);
@@ -416,7 +419,7 @@
 
     function qp_context_t make_context(int index, bit [2:0] mtu, bit ipv6, int av, bit [23:0] psn);
       qp_context_t qp_config;
-      qp_config.reserved = 2'(random.next());
+      {qp_config.reserved, qp_config.mig_req} = 2'(random.next());
       qp_config.hop_limit = 8'(random.next());
       qp_config.flow_label = 20'(random.next());
       qp_config.traffic_class = 8'(random.next());
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,7 +6,8 @@
 model: the packet builder (headers, IPv4 checksum, pad and ICRC), the gather walk that gives
 each packet's host reads, and the mirrors of the configuration memories from which expected
 packets are built. A scoreboard compares every packet byte for byte, with ``tkeep`` and
-``tlast``, and the host reads behind it.
+``tlast``, and the host reads behind it. It also checks BTH M of every packet on its own
+against the MigReq bit of the QP context that intake read for the packet's message.
 
 The host model returns payload bytes that are a function of the host address, packs each
 packet's reads into one stream with ``pld_tlast`` on its last beat, and drops its outstanding
@@ -63,7 +64,8 @@
        messages on eight QPs: all four kinds, IPv4 and IPv6, every path MTU code, lengths of
        0, 1 to 3, MTU - 1, MTU, MTU + 1 and more, a next PSN 16 below 2\ :sup:`24`, gather
        lists of 1 to 16 unaligned entries with zero-length and very long ones, lists shorter
-       than the message, lists reused, invalid request kinds, random reserved bits, long
+       than the message, lists reused, invalid request kinds, random MigReq and reserved
+       bits (the run fails unless it sees BTH M both clear and set), long
        ``pkt_tready`` and ``rdreq_ready`` back-pressure, gaps on ``pld_*`` and ``req_*``, and
        a random ``pld_tkeep``. Ends by reading every QP context back.
    * - ``+test=gather``
@@ -94,7 +96,12 @@
        back after register writes and gather-entry requests, HOLD cleared by ``reg_rst_n``,
        and register writes of a QP context racing intake's update of it over a coarse and a
        fine sweep of alignments: each message must follow one grant order, and the context
-       read back must match it.
+       read back must match it. Then MigReq of one QP is flipped between two messages of
+       four packets, after the entry was read back on the quiesced QP, and flipped again by
+       a write of the entry (with the next PSN that intake wrote back) while an
+       eight-packet message is held after its first packet. The message in flight must keep
+       its M on every packet, the message taken after the write must carry the new M, and
+       the PSNs of all three messages must run on without a repeat.
    * - ``+test=bist``
      - MBIST over all ten macros (status bits, ports idle, STATUS 0, a CMD waiting, a
        ``rst_n`` during the run leaving the hold), memories read back as zero, reload and
