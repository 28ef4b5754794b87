// Packet rate of 4,096-byte IPv6 WRITEs read as several gather pieces, over a sweep of host latencies.
`timescale 1ns / 1ps

module rate_sweep_tb;
  import caledonia_seg_tb_pkg::*;

  localparam real DRIVE_NS = 0.1;             // inputs change this long after their clock edge
  localparam real REG_DRIVE_NS = 1.0;
  localparam int QP = 7;
  localparam int VECTOR = 3;
  localparam int PHASE_PACKETS = 40;
  localparam int SKIP_PACKETS = 8;
  localparam int WINDOW_PACKETS = 30;
  localparam int PACKET_CYCLES = 66;
  localparam int STALL_CYCLES = 5000;
  localparam int MAX_SHOWN = 40;
  localparam int MAX_CHECK_ERRORS = 200;
  localparam int PATTERNS = 10;
  localparam string PATTERN_NAMES [PATTERNS] = '{"a_100_3996", "b_64_4032", "c_3x64_3904", "d_odd_3x1025_1021",
                                                  "e_imm_100_6000_2092", "f_4096", "g_8x64_3584",
                                                  "x_15x64_3136", "y_16x256", "z_100_0_3996"};
  // The promise covers packets of at most four pieces with no zero-length entry between them.
  // Patterns from here on lie outside it; their lines are printed and marked, and do not fail
  // the run.
  localparam int FIRST_OUTSIDE = 6;

  // The fixed host runs every pattern, and the other hosts run the patterns inside the promise.
  typedef enum int {HOST_FIXED, HOST_EARLY, HOST_VARIED} host_kind_t;
  localparam int HOSTS = 3;
  localparam string HOST_NAMES [HOSTS] = '{"fixed", "early", "varied"};
  localparam int PHASES_PER_LATENCY = PATTERNS + (HOSTS - 1) * FIRST_OUTSIDE;
  localparam int EARLY_HOLD_PERCENT = 20;
  localparam int VARIED_SPAN = 23;             // read latencies from L - 23 to L

  // CLOCKS
  // TCK stays low throughout, with the TAP held in reset at power-up.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $fatal(1, "no +period_ns for the core clock");
    $display("core clock period %0.3f ns", period_ns);
    #0.137;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.331;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // PORTS
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         trst_n = 1'b1;
  logic         req_valid = 1'b0;
  logic [191:0] req_data = '0;
  logic         rdreq_ready = 1'b0;
  logic         pld_tvalid = 1'b0;
  logic [511:0] pld_tdata = '0;
  logic [63:0]  pld_tkeep = '0;
  logic         pld_tlast = 1'b0;
  logic         pkt_tready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  logic         req_ready;
  logic         rdreq_valid;
  logic [63:0]  rdreq_addr;
  logic [12:0]  rdreq_len;
  logic [31:0]  rdreq_lkey;
  logic         rdreq_last;
  logic         pld_tready;
  logic         pkt_tvalid;
  logic [511:0] pkt_tdata;
  logic [63:0]  pkt_tkeep;
  logic         pkt_tlast;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tdo;
  logic [15:0]  scan_out;

  caledonia_seg dut (.*);

  // RUN STATE
  traffic_model model;
  longint edge_count = 0;                     // clk edges before the current one
  bit core_ready = 1'b0;
  int latency_first = 1;
  int latency_last = 63;
  int phases_planned = 0;
  int phases_done = 0;
  int rate_errors = 0;
  int check_errors = 0;
  longint late_reads_total = 0;
  int late_phases = 0;
  int latency_seen_max = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // ERRORS
  function automatic void finish_run();
    int errors;
    errors = rate_errors + check_errors;
    $display("%0d reads in %0d phases waited behind earlier payload, the longest %0d cycles from read to first beat",
             late_reads_total, late_phases, latency_seen_max);
    $display("host=early offered %0d of %0d beats before their reference edge and held a beat back in %0d cycles",
             beats_ahead[HOST_EARLY], beats_offered[HOST_EARLY], early_holds);
    $display("host=varied offered %0d of %0d beats before their reference edge", beats_ahead[HOST_VARIED],
             beats_offered[HOST_VARIED]);
    if (errors == 0)
      $display("RATE PASS %0d of %0d phases, L=%0d to %0d", phases_done, phases_planned, latency_first, latency_last);
    else
      $display("RATE FAIL %0d errors (%0d rate, %0d checks) in %0d of %0d phases, L=%0d to %0d", errors, rate_errors,
               check_errors, phases_done, phases_planned, latency_first, latency_last);
    $finish;
  endfunction

  function automatic void check_error(string text);
    check_errors++;
    if (check_errors <= MAX_SHOWN)
      $display("ERROR cycle %0d: %s", edge_count, text);
    if (check_errors == MAX_CHECK_ERRORS) begin
      $display("the run stops at %0d check errors", MAX_CHECK_ERRORS);
      finish_run();
    end
  endfunction

  // REGISTER PORT
  task automatic register_write(bit [15:0] address, bit [31:0] data);
    int waited;
    @(posedge reg_clk);
    #REG_DRIVE_NS;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 2000) begin
        check_error($sformatf("no reg_ack for a write of 0x%04h", address));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    #REG_DRIVE_NS;
    reg_req = 1'b0;
    reg_we = 1'b0;
    while (reg_ack !== 1'b0)
      @(posedge reg_clk);
  endtask

  task automatic write_entry(bit [1:0] memory, int index, bit [255:0] value, int words);
    for (int i = 0; i < words; i++)
      register_write(16'(4 * i), value[32 * i +: 32]);
    register_write(16'h0020, {15'd0, 1'b1, 6'd0, memory, 8'(index)});
  endtask

  // REQUESTS
  int requests_taken = 0;

  always @(posedge clk) begin : request_driver
    bit next_valid;
    bit [191:0] next_data;
    next_valid = req_valid;
    next_data = req_data;
    if (req_valid && req_ready === 1'b1) begin
      void'(model.request_queue.pop_front());
      requests_taken++;
      next_valid = 1'b0;
    end
    if (!next_valid && model.request_queue.size() > 0) begin
      next_valid = 1'b1;
      next_data = model.request_queue[0];
    end
    #DRIVE_NS;
    req_valid = next_valid;
    req_data = next_data;
  end

  // HOST
  // Reads of one packet, from its first read to the one with rdreq_last.
  class packet_reads;
    bit [63:0] address[$];
    int length[$];
    bit [31:0] lkey[$];
    longint taken_at[$];
    int latency[$];                           // the host's own latency for each read
    int start[$];                             // first byte of each read in the packet's stream
    int total = 0;
    bit closed = 1'b0;
  endclass

  packet_reads open_reads = null;
  packet_reads payload_queue[$];              // packets whose payload has not all gone
  packet_reads read_log[$];                   // packets whose reads the sink has not yet checked
  host_kind_t host_kind = HOST_FIXED;
  random_stream host_random;
  int host_latency = 1;
  int host_beat = 0;
  int phase_late_reads = 0;
  longint beats_taken = 0;
  longint reference_last = 0;                 // reference edge of the beat before
  longint beats_offered[HOSTS] = '{default: 0};
  longint beats_ahead[HOSTS] = '{default: 0};
  longint early_holds = 0;

  // A beat is known once every read that covers one of its bytes has been taken. The fixed
  // host of latency L offers it at its reference edge, L edges after the last of those reads
  // or the edge after the beat before, and no host offers it before each of those reads has
  // waited out its own latency (the earliest edge).
  function automatic bit beat_known(packet_reads reads, int beat, output int bytes, output longint reference,
                                    output longint earliest);
    int low;
    int high;
    low = 64 * beat;
    high = low + 64;
    bytes = 0;
    reference = reference_last + 1;
    earliest = 0;
    if (reads.closed && high > reads.total)
      high = reads.total;
    if (high <= low || reads.total < high)
      return 1'b0;
    foreach (reads.start[r])
      if (reads.start[r] < high && reads.start[r] + reads.length[r] > low) begin
        if (reads.taken_at[r] + longint'(host_latency) > reference)
          reference = reads.taken_at[r] + longint'(host_latency);
        if (reads.taken_at[r] + longint'(reads.latency[r]) > earliest)
          earliest = reads.taken_at[r] + longint'(reads.latency[r]);
      end
    bytes = high - low;
    return 1'b1;
  endfunction

  function automatic int read_latency();
    case (host_kind)
      HOST_EARLY: return host_latency / 2;
      HOST_VARIED: return host_random.between(host_latency > VARIED_SPAN ? host_latency - VARIED_SPAN : 1,
                                              host_latency);
      default: return host_latency;
    endcase
  endfunction

  function automatic void beat_data(packet_reads reads, int beat, int bytes, output bit [511:0] data,
                                    output bit [63:0] keep);
    int r;
    r = 0;
    data = '0;
    keep = '0;
    for (int i = 0; i < bytes; i++) begin
      int offset;
      offset = 64 * beat + i;
      while (reads.start[r] + reads.length[r] <= offset)
        r++;
      data[8 * i +: 8] = host_byte(reads.address[r] + 64'(offset - reads.start[r]));
      keep[i] = 1'b1;
    end
  endfunction

  always @(posedge clk) begin : host
    longint now;
    bit next_valid;
    bit [511:0] next_data;
    bit [63:0] next_keep;
    bit next_last;
    now = edge_count;
    next_valid = pld_tvalid;
    next_data = pld_tdata;
    next_keep = pld_tkeep;
    next_last = pld_tlast;
    if (core_ready) begin
      if ($isunknown(rdreq_valid))
        check_error("rdreq_valid is unknown");
      if (pld_tready !== 1'b1)
        check_error("pld_tready is not high with the core out of reset");

      // Read requests
      if (rdreq_valid === 1'b1 && rdreq_ready) begin
        if ($isunknown({rdreq_addr, rdreq_len, rdreq_lkey, rdreq_last}))
          check_error("a host read with unknown fields");
        if (rdreq_len < 1 || rdreq_len > 4096)
          check_error($sformatf("a host read of %0d bytes at 0x%0h", rdreq_len, rdreq_addr));
        if (open_reads == null) begin
          open_reads = new();
          payload_queue.push_back(open_reads);
          read_log.push_back(open_reads);
        end
        open_reads.address.push_back(rdreq_addr);
        open_reads.length.push_back(int'(rdreq_len));
        open_reads.lkey.push_back(rdreq_lkey);
        open_reads.taken_at.push_back(now);
        open_reads.latency.push_back(read_latency());
        open_reads.start.push_back(open_reads.total);
        open_reads.total += int'(rdreq_len);
        if (open_reads.total > 4096)
          check_error($sformatf("the reads of one packet add up to %0d bytes", open_reads.total));
        if (rdreq_last) begin
          open_reads.closed = 1'b1;
          open_reads = null;
        end
      end

      // Payload beats
      if (pld_tvalid && pld_tready === 1'b1) begin
        packet_reads reads;
        reads = payload_queue[0];
        foreach (reads.start[r])
          if (reads.start[r] / 64 == host_beat) begin
            int latency;
            latency = int'(now - reads.taken_at[r]);
            if (latency > host_latency)
              phase_late_reads++;
            if (latency > latency_seen_max)
              latency_seen_max = latency;
          end
        beats_taken++;
        host_beat++;
        next_valid = 1'b0;
        if (pld_tlast) begin
          void'(payload_queue.pop_front());
          host_beat = 0;
        end
      end
      // Past a packet's first beat, the early host holds a beat back with a chance of one in
      // five in each cycle before its reference edge, so that gaps open inside the payload.
      if (!next_valid && payload_queue.size() > 0) begin
        int bytes;
        longint reference;
        longint earliest;
        if (beat_known(payload_queue[0], host_beat, bytes, reference, earliest) && earliest <= now + 1) begin
          if (host_kind == HOST_EARLY && host_beat > 0 && now + 1 < reference
              && host_random.chance(EARLY_HOLD_PERCENT)) begin
            early_holds++;
          end else begin
            beat_data(payload_queue[0], host_beat, bytes, next_data, next_keep);
            next_last = payload_queue[0].closed && 64 * host_beat + bytes == payload_queue[0].total;
            next_valid = 1'b1;
            reference_last = reference;
            beats_offered[host_kind]++;
            if (now + 1 < reference)
              beats_ahead[host_kind]++;
          end
        end
      end
    end
    #DRIVE_NS;
    rdreq_ready = core_ready;
    pld_tvalid = next_valid;
    pld_tdata = next_data;
    pld_tkeep = next_keep;
    pld_tlast = next_last;
  end

  // PACKET SINK
  longint idle_cycles = 0;
  longint packets_seen = 0;
  longint phase_start_edge[$];
  longint phase_start_idle[$];
  expected_packet receiving = null;
  int received_bytes = 0;
  int received_beats = 0;
  int first_wrong = -1;

  function automatic void check_reads(expected_packet packet);
    packet_reads reads;
    if (read_log.size() == 0 || !read_log[0].closed) begin
      check_error($sformatf("PSN 0x%06h left before all of its host reads were issued", packet.psn));
      return;
    end
    reads = read_log.pop_front();
    if (reads.address.size() != packet.read_address.size()) begin
      check_error($sformatf("PSN 0x%06h: %0d host reads of %0d bytes, expected %0d of %0d", packet.psn,
                            reads.address.size(), reads.total, packet.read_address.size(), packet.payload_length));
      return;
    end
    foreach (reads.address[r])
      if (reads.address[r] != packet.read_address[r] || reads.length[r] != packet.read_length[r]
          || reads.lkey[r] != packet.read_lkey[r]) begin
        check_error($sformatf("PSN 0x%06h read %0d: 0x%0h+%0d key 0x%08h, expected 0x%0h+%0d key 0x%08h", packet.psn,
                              r, reads.address[r], reads.length[r], reads.lkey[r], packet.read_address[r],
                              packet.read_length[r], packet.read_lkey[r]));
        return;
      end
  endfunction

  function automatic void end_packet();
    int beats;
    beats = (receiving.data.size() + 63) / 64;
    if (first_wrong >= 0)
      check_error($sformatf("PSN 0x%06h: byte %0d differs from the expected packet", receiving.psn, first_wrong));
    if (received_bytes != receiving.data.size() || received_beats != beats)
      check_error($sformatf("PSN 0x%06h: %0d bytes in %0d beats, expected %0d in %0d", receiving.psn, received_bytes,
                            received_beats, receiving.data.size(), beats));
    if (receiving.payload_length > 0)
      check_reads(receiving);
    void'(model.expected[QP].pop_front());
    model.expected_outstanding--;
    packets_seen++;
    receiving = null;
  endfunction

  always @(posedge clk) begin : packet_sink
    longint now;
    now = edge_count;
    if (core_ready) begin
      if ($isunknown(pkt_tvalid))
        check_error("pkt_tvalid is unknown");
      if (pkt_tvalid !== 1'b1)
        idle_cycles++;
      if (pkt_tvalid === 1'b1 && pkt_tready) begin
        if (receiving == null) begin
          if (model.expected[QP].size() == 0) begin
            check_error("a packet that no request asked for");
          end else begin
            receiving = model.expected[QP][0];
            received_bytes = 0;
            received_beats = 0;
            first_wrong = -1;
            phase_start_edge.push_back(now);
            phase_start_idle.push_back(idle_cycles);
          end
        end
        if (receiving != null) begin
          received_beats++;
          if ($isunknown({pkt_tkeep, pkt_tlast}))
            check_error("pkt_tkeep or pkt_tlast is unknown on a transfer");
          if (!pkt_tlast && pkt_tkeep !== '1)
            check_error($sformatf("PSN 0x%06h: a beat before the last with tkeep 0x%016h", receiving.psn, pkt_tkeep));
          if (pkt_tlast && (pkt_tkeep == 0 || (pkt_tkeep & (pkt_tkeep + 64'd1)) != 0))
            check_error($sformatf("PSN 0x%06h: a last beat with tkeep 0x%016h", receiving.psn, pkt_tkeep));
          for (int i = 0; i < 64; i++)
            if (pkt_tkeep[i] === 1'b1) begin
              if (first_wrong < 0 && (received_bytes >= receiving.data.size()
                                      || pkt_tdata[8 * i +: 8] !== receiving.data[received_bytes]))
                first_wrong = received_bytes;
              received_bytes++;
            end
          if (pkt_tlast === 1'b1)
            end_packet();
        end
      end
    end
    #DRIVE_NS;
    pkt_tready = core_ready;
  end

  // STIMULUS
  int gather_next = 0;

  // Each message takes a fresh gather list, written by gather-entry requests just ahead of it.
  task automatic push_message(int pattern);
    int lengths[$];
    int message_bytes;
    int first;
    int known;
    bit odd;
    message_bytes = 4096;
    odd = 1'b0;
    case (pattern)
      0: lengths = '{100, 3996};
      1: lengths = '{64, 4032};
      2: lengths = '{64, 64, 64, 3904};
      3: begin
        lengths = '{1025, 1025, 1025, 1021};
        odd = 1'b1;
      end
      4: begin
        lengths = '{100, 6000, 2092};
        message_bytes = 8192;
      end
      5: lengths = '{4096};
      6: begin
        repeat (8)
          lengths.push_back(64);
        lengths.push_back(3584);
      end
      7: begin
        repeat (15)
          lengths.push_back(64);
        lengths.push_back(3136);
      end
      8: repeat (16)
        lengths.push_back(256);
      default: lengths = '{100, 0, 3996};
    endcase
    first = gather_next;
    gather_next = (gather_next + lengths.size()) % 256;
    foreach (lengths[j]) begin
      gather_entry_t entry;
      entry.address = 64'h0000_4000_0000_0000 + 64'(model.message_count) * 64'h10_0000 + 64'(j) * 64'h4000
                      + (odd ? 64'(13 + 38 * j) : 64'h0);
      entry.length = 32'(lengths[j]);
      entry.lkey = 32'h5A00_0000 + 32'(model.message_count);
      model.push_gather_write((first + j) % 256, entry);
    end
    known = model.expected[QP].size();
    // Two-packet messages carry immediate data, so that the last packet is 66 beats too.
    model.push_message(model.make_request(message_bytes > 4096 ? KIND_WRITE_IMMEDIATE : KIND_WRITE, QP, first,
                                          lengths.size(), message_bytes));

    // Every piece of a packet but its last must cover 64 bytes or more, and a packet inside
    // the promise has at most four pieces.
    for (int p = known; p < model.expected[QP].size(); p++) begin
      expected_packet packet;
      int sum;
      packet = model.expected[QP][p];
      sum = 0;
      foreach (packet.read_length[r]) begin
        sum += packet.read_length[r];
        if (r < packet.read_length.size() - 1 && packet.read_length[r] < 64)
          check_error($sformatf("pattern %s reads a piece of %0d bytes before the last", PATTERN_NAMES[pattern],
                                packet.read_length[r]));
      end
      if (pattern < FIRST_OUTSIDE && packet.read_length.size() > 4)
        check_error($sformatf("pattern %s reads a packet as %0d pieces", PATTERN_NAMES[pattern],
                              packet.read_length.size()));
      if (sum != 4096 || packet.payload_length != 4096)
        check_error($sformatf("pattern %s gives a packet of %0d payload bytes", PATTERN_NAMES[pattern], sum));
    end
  endtask

  // Ends the run when the design stops moving, since no later phase could be judged.
  task automatic wait_drained(string what);
    longint last_progress;
    longint marks;
    longint seen;
    last_progress = edge_count;
    marks = requests_taken + packets_seen + beats_taken;
    while (model.request_queue.size() > 0 || model.expected_outstanding > 0 || payload_queue.size() > 0) begin
      @(posedge clk);
      seen = requests_taken + packets_seen + beats_taken;
      if (seen != marks) begin
        marks = seen;
        last_progress = edge_count;
      end
      if (edge_count - last_progress > STALL_CYCLES) begin
        check_error($sformatf("%s: no progress for %0d cycles, %0d requests and %0d packets still to go", what,
                              STALL_CYCLES, model.request_queue.size(), model.expected_outstanding));
        finish_run();
      end
    end
    repeat (20)
      @(posedge clk);
    if (read_log.size() > 0 || open_reads != null)
      check_error($sformatf("%s: host reads for %0d packets that never left", what, read_log.size()));
  endtask

  task automatic run_phase(int latency, int pattern, host_kind_t host);
    int messages;
    int from;
    int to;
    longint cycles;
    longint idle;
    string name;
    if (host == HOST_FIXED)
      name = $sformatf("L=%0d pattern=%s", latency, PATTERN_NAMES[pattern]);
    else
      name = $sformatf("L=%0d host=%s pattern=%s", latency, HOST_NAMES[host], PATTERN_NAMES[pattern]);
    host_kind = host;
    host_latency = latency;
    phase_late_reads = 0;
    phase_start_edge.delete();
    phase_start_idle.delete();
    messages = pattern == 4 ? PHASE_PACKETS / 2 : PHASE_PACKETS;
    for (int m = 0; m < messages; m++)
      push_message(pattern);
    wait_drained(name);
    phases_done++;

    from = SKIP_PACKETS;
    to = SKIP_PACKETS + WINDOW_PACKETS;
    if (phase_start_edge.size() <= to) begin
      check_error($sformatf("%s: %0d packets, too few for the window", name, phase_start_edge.size()));
      return;
    end
    cycles = phase_start_edge[to] - phase_start_edge[from];
    idle = phase_start_idle[to] - phase_start_idle[from];
    if (pattern >= FIRST_OUTSIDE) begin
      $display("RATE %s cycles=%0.2f idle=%0d outside", name, real'(cycles) / real'(WINDOW_PACKETS), idle);
    end else begin
      $display("RATE %s cycles=%0.2f idle=%0d", name, real'(cycles) / real'(WINDOW_PACKETS), idle);
    end
    if (pattern < FIRST_OUTSIDE && (cycles > longint'(PACKET_CYCLES * WINDOW_PACKETS) || idle > 0)) begin
      rate_errors++;
      $display("ERROR %s: %0.2f cycles a packet with %0d idle cycles on pkt_tvalid over packets %0d to %0d",
               name, real'(cycles) / real'(WINDOW_PACKETS), idle, from, to);
    end
    if (phase_late_reads > 0) begin
      late_reads_total += phase_late_reads;
      late_phases++;
    end
  endtask

  // MAIN
  initial begin : main
    random_stream stimulus_random;
    int seed;
    qp_context_t context_entry;
    address_vector_t vector;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("latency_first=%d", latency_first));
    void'($value$plusargs("latency_last=%d", latency_last));
    if (latency_first < 1 || latency_last > 63 || latency_first > latency_last)
      $fatal(1, "host latencies %0d to %0d are outside 1 to 63", latency_first, latency_last);
    phases_planned = (latency_last - latency_first + 1) * PHASES_PER_LATENCY;
    stimulus_random = new(64'(seed) * 64'h1000_0000_0001 + 64'h5);
    host_random = new(64'(seed) * 64'h1000_0000_0001 + 64'h6B);
    model = new(stimulus_random);

    // Power-up
    #0.05;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        repeat (10)
          @(posedge clk);
        #DRIVE_NS;
        rst_n = 1'b1;
        trst_n = 1'b1;
      end
      begin
        repeat (10)
          @(posedge reg_clk);
        #REG_DRIVE_NS;
        reg_rst_n = 1'b1;
      end
    join
    repeat (10)
      @(posedge clk);
    core_ready = 1'b1;

    // QP context and address vector
    vector = model.make_vector();
    write_entry(MEMORY_AV, VECTOR, 256'(vector), 8);
    model.av_mirror[VECTOR] = vector;
    context_entry = model.make_context(QP, 3'd4, 1'b1, VECTOR, 24'(stimulus_random.next()));
    write_entry(MEMORY_QP, QP, 256'(context_entry), 4);
    model.take_qp(QP, context_entry);

    for (int latency = latency_first; latency <= latency_last; latency++) begin
      for (int pattern = 0; pattern < PATTERNS; pattern++)
        run_phase(latency, pattern, HOST_FIXED);
      for (int pattern = 0; pattern < FIRST_OUTSIDE; pattern++)
        run_phase(latency, pattern, HOST_EARLY);
      for (int pattern = 0; pattern < FIRST_OUTSIDE; pattern++)
        run_phase(latency, pattern, HOST_VARIED);
    end
    finish_run();
  end

  // WATCHDOG
  initial begin : watchdog
    #1;
    #(real'(phases_planned + 2) * PHASE_PACKETS * PACKET_CYCLES * 4 * period_ns);
    check_error("watchdog: the sweep did not finish");
    finish_run();
  end

endmodule
