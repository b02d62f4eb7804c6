  // CONFIGURATION WRITES AGAINST TRAFFIC, RESEND PAST FREED PACKETS, COMPLETION FIELDS

  // Mismatches printed in full before a sweep only counts them
  localparam int DETAIL_LIMIT = 8;

  // SEND-SIDE FIELD WRITES NEXT TO ANOTHER QP'S TRAFFIC
  // QP 71 is idle while QP 70 takes 24 short MWrs. A write of the next PSN
  // or the bytes sent of QP 71, with the value it holds, is started 0 to 24
  // core cycles after the first MWr. A ring write takes about as long to
  // reach the send pipe as the MWrs take to enter, so it arrives 1 to some
  // 25 cycles after the last. Both fields must then read what they held.
  task automatic test_context_write();
    bit [15:0] send;
    int        writes;
    int        changed;
    find_windows();
    configure_qp(70, 24'h70_0000);
    configure_qp(71, 24'hC2_9187);
    configure_window(0, lane_base(0), 24, 70, 64'h0);
    configure_window(1, lane_base(1), 24, 71, 64'h0);
    ring_sync();
    send = 16'h3000 + 16'(16 * 71);
    writes = 0;
    changed = 0;

    for (int delay = 0; delay <= 24; delay++)
      for (int field = 0; field < 2; field++) begin
        bit [31:0] value[2];
        bit [31:0] expected[2];
        int        accepted;
        accepted = host_tlps_accepted;
        for (int index = 0; index < 24; index++)
          host_write(lane_base(0) + 64'(4096 * (2 * delay + field)) + 64'(16 * index), random.between(1, 4));
        while (host_tlps_accepted == accepted)
          @(negedge core_clk);
        wait_core(delay);
        ring_post_write(send + 16'(field), model.read_register(send + 16'(field)));
        wait_sent();
        for (int offset = 0; offset < 2; offset++) begin
          ring_read_value(send + 16'(offset), value[offset]);
          expected[offset] = model.read_register(send + 16'(offset));
        end
        writes++;
        if (value[0] != expected[0] || value[1] != expected[1]) begin
          changed++;
          if (changed <= DETAIL_LIMIT)
            fail($sformatf("write of %s of QP 71 started %0d cycles into the MWrs of QP 70: next PSN %h, bytes sent %h; expected %h, %h",
                           field ? "bytes sent" : "next PSN", delay, value[0], value[1], expected[0], expected[1]));
        end
      end
    if (changed > 0)
      fail($sformatf("%0d of %0d send-side writes changed the other field of the QP", changed, writes));
    note($sformatf("%0d writes of next PSN and bytes sent next to another QP's MWrs", writes));

    // The next WRITE of QP 71 starts from what the registers hold.
    host_write(lane_base(1) + 64'h40, 4);
    wait_quiet();
    check_qp(70);
    check_qp(71);
    ring_wait();

    // Set-up of an idle QP by the integration procedure while another streams,
    // with every field read back before its first WRITE
    for (int round = 0; round < 4; round++) begin
      int number;
      number = 72 + round;
      for (int index = 0; index < 2500; index++)
        host_write(lane_base(0) + 64'h0010_0000 + 64'(16 * index), random.between(1, 8));
      wait_core(40 + 53 * round);
      configure_qp(number, 24'hB5_CEE3 + 24'(round * 4099));
      check_qp(number);
      configure_window(2, lane_base(2), 24, number, 64'h0);
      ring_wait();
      host_write(lane_base(2) + 64'(64 * round), 4);
      wait_quiet();
      check_qp(number);
      ring_wait();
    end
    check_everything();
  endtask

  // WINDOW WRITES WITH TLPS BETWEEN THE WINDOW STAGES
  int       unissue_wrong;
  bit [2:0] completion_format[256];   // Fmt of the last completion of each tag

  initial unissue_wrong = 0;

  // The MRd of this tag was predicted as a READ, but window 0 was disabled
  // before the MRd reached the window stage and it ended with a Cpl. Its
  // READ is taken back from the model and the bench, and the Cpl must be a
  // UR.
  function automatic void unissue_read(int tag, byte_list bytes);
    read_record   read;
    fabric_packet packet;
    completion    expected;
    bit [31:0]    dword1;
    int           position;
    read = host_record[tag];
    dword1 = get_dword_le(bytes, 4);
    position = -1;
    foreach (fabric_new[index])
      if (position < 0 && fabric_new[index].is_read && fabric_new[index].local_qp == read.qp &&
          fabric_new[index].psn == read.first_psn)
        position = index;
    if (position < 0) begin
      fail($sformatf("MRd tag %0d left as a READ and got a Cpl with status %b as well", tag, dword1[15:13]));
      return;
    end
    if (dword1[15:13] != STATUS_UR) begin
      unissue_wrong++;
      if (unissue_wrong <= DETAIL_LIMIT)
        fail($sformatf("MRd tag %0d, in the block at the window write, ended with status %b, not as a READ or a UR", tag,
                       dword1[15:13]));
    end

    packet = fabric_new[position];
    fabric_new.delete(position);
    foreach (fabric_order[index])
      if (fabric_order[index] == packet) begin
        fabric_order.delete(index);
        break;
      end
    foreach (model.sent[read.qp][index])
      if (model.sent[read.qp][index] == packet) begin
        model.sent[read.qp].delete(index);
        break;
      end
    foreach (model.ort[index])
      if (model.ort[index] == read) begin
        model.ort.delete(index);
        break;
      end
    model.qp[read.qp].outstanding--;
    model.qp[read.qp].next_psn -= 24'(read.psn_count);
    if (dword1[15:13] == STATUS_UR) begin
      model.window[0].tlp_count--;
      model.window[0].byte_count -= 32'(read.byte_length);
      model.parser_count[4]++;
    end else begin
      model.parser_count[5]++;
    end

    expected = new();
    expected.with_data = 0;
    expected.status = dword1[15:13];
    expected.completer_id = model.completer_id;
    expected.requester_id = read.requester_id;
    expected.tag = read.tag;
    expected.traffic_class = read.traffic_class;
    expected.attributes = read.attributes;
    expected.byte_count = 12'(read.byte_length);
    expected.lower_address = read.lower_address;
    expected.lane_offset = 0;
    host_record[tag] = null;
    host_expect(expected);
  endfunction

  task automatic test_window_write();
    int boundaries[$];
    find_windows();

    // Window 0 is disabled, with QP field 0, while 6 to 30 MRds of QP 73
    // wait behind a READ held at the read limit of 1. Every MRd must become
    // a READ or get a UR, the READs first.
    configure_qp(73, 24'h73_0000, 1);
    for (int count = 6; count <= 30; count++) begin
      int        tags[$];
      int        boundary;
      int        stalled;
      bit        ordered;
      bit [63:0] address;
      configure_window(0, lane_base(0), 24, 73, 64'h0000_0000_0100_0000);
      ring_sync();
      address = lane_base(0) + 64'(4096 * count);
      responder_action[responder_key(73, model.qp[73].next_psn)] = ACTION_HOLD_RESPONSE;
      host_read(address, 8);
      for (int index = 1; index <= count; index++) begin
        host_read(address + 64'(64 * index), 8);
        tags.push_back(last_tag());
        host_unissue_allowed[last_tag()] = 1;
      end
      wait_for_held(1, "window write");
      stalled = 0;
      for (int waited = 0; waited < 2000 && !host_idle() && stalled < 100; waited++) begin
        @(negedge core_clk);
        stalled = pcie_rx_tready ? 0 : stalled + 1;
      end
      wait_core(100);
      ring_write(16'h2000, 32'h0);
      ring_sync();
      responder_release();
      wait_quiet();

      boundary = -1;
      ordered = 1;
      foreach (tags[index]) begin
        if (completion_format[tags[index]] == 3'b000 && boundary < 0)
          boundary = index;
        else if (completion_format[tags[index]] != 3'b000 && boundary >= 0)
          ordered = 0;
        host_unissue_allowed[tags[index]] = 0;
      end
      if (!ordered)
        fail($sformatf("window write behind %0d MRds: a READ left after an MRd that got a UR", count));
      boundaries.push_back((boundary < 0) ? count : boundary);
      for (int offset = 4; offset <= 5; offset++)
        ring_post_expect_model(16'h2800 + 16'(offset));
      ring_post_expect_model(16'h2005);
      ring_post_expect_model(16'h2006);
      ring_post_expect_model(16'h3000 + 16'(16 * 73));
      ring_post_expect_model(16'h3000 + 16'(16 * 73) + 16'h7);
      ring_wait();
    end
    begin
      string text;
      text = "";
      foreach (boundaries[index])
        text = {text, $sformatf(" %0d", boundaries[index])};
      note($sformatf("window disabled behind 6 to 30 MRds: READs before the first UR:%s", text));
    end
    if (unissue_wrong > 0)
      fail($sformatf("%0d MRds ended with neither a READ nor a UR in 25 window writes", unissue_wrong));

    // The same with MWrs behind a second MRd, which waits at the read limit,
    // and QP 0 active. Every MWr must leave as a WRITE of QP 73 or be
    // dropped, the WRITEs first, and none may leave as a WRITE of QP 0.
    configure_qp(0, 24'h00_0100);
    ring_write(16'h1000, 32'hFF_FFFF);
    for (int count = 6; count <= 30; count += 4) begin
      int        stalled;
      int        sent_before;
      bit [63:0] address;
      configure_window(0, lane_base(0), 24, 73, 64'h0000_0000_0100_0000);
      ring_sync();
      sent_before = model.sent[73].size();
      address = lane_base(0) + 64'h0010_0000 + 64'(4096 * count);
      responder_action[responder_key(73, model.qp[73].next_psn)] = ACTION_HOLD_RESPONSE;
      host_read(address, 8);
      host_read(address + 64'h40, 8);
      for (int index = 1; index <= count; index++)
        host_write(address + 64'(64 * index) + 64'h800, 4);
      wait_for_held(1, "window write with MWrs");
      stalled = 0;
      for (int waited = 0; waited < 2000 && !host_idle() && stalled < 100; waited++) begin
        @(negedge core_clk);
        stalled = pcie_rx_tready ? 0 : stalled + 1;
      end
      wait_core(100);
      ring_write(16'h2000, 32'h0);
      ring_sync();
      responder_release();
      for (int waited = 0; waited < 4000 && (host_reads_open != 0 || !host_idle() || mtx_open); waited++)
        @(negedge core_clk);
      wait_core(300);

      // The WRITEs of QP 73 that never left were dropped at the window stage.
      while (fabric_new.size() > 0) begin
        fabric_packet packet;
        packet = fabric_new.pop_back();
        if (packet.local_qp != 7'd73 || packet.is_read) begin
          fail($sformatf("window write with MWrs: packet of QP %0d PSN %h never left", packet.local_qp, packet.psn));
          continue;
        end
        void'(fabric_order.pop_back());
        void'(model.sent[73].pop_back());
        model.qp[73].next_psn -= 24'd1;
        model.qp[73].bytes_sent -= 32'd4;
        model.window[0].tlp_count--;
        model.window[0].byte_count -= 32'd4;
        model.parser_count[3]++;
        model.parser_status[2] = 1;
      end
      note($sformatf("window disabled behind %0d MWrs: %0d WRITEs", count, model.sent[73].size() - sent_before - 2));
      for (int offset = 0; offset <= 3; offset += 3)
        ring_post_expect_model(16'h2800 + 16'(offset));
      ring_post_expect_model(16'h2005);
      ring_post_expect_model(16'h2006);
      for (int offset = 0; offset < 2; offset++) begin
        ring_post_expect_model(16'h3000 + 16'(16 * 73) + 16'(offset));
        ring_post_expect_model(16'h3000 + 16'(offset));
      end
      ring_wait();
    end
    ring_write(16'h5000, 32'h0);
    ring_write(16'h1000, 32'd4096);
    check_everything();
  endtask

  // The remote offset [63:32] of window 1 changes in every byte during a
  // back-to-back stream of MWrs of QP 74. Every WRITE must carry the VA of
  // the old offset or the new one, the old ones first.
  task automatic test_window_offset();
    find_windows();
    configure_qp(74, 24'h74_0000);
    configure_window(1, lane_base(1), 24, 74, 64'h0000_4400_0010_0000);
    ring_sync();
    for (int round = 0; round < 8; round++) begin
      bit [31:0] old_high;
      bit [31:0] new_high;
      bit [31:0] answer;
      bit [1:0]  status;
      int        accepted;
      old_high = model.window[1].offset[63:32];
      do
        new_high = old_high ^ random.word();
      while (new_high[31:24] == old_high[31:24] || new_high[23:16] == old_high[23:16] ||
             new_high[15:8] == old_high[15:8] || new_high[7:0] == old_high[7:0]);
      fabric_shift_qp = 74;
      fabric_shift = {new_high - old_high, 32'h0};
      fabric_shift_seen = 0;
      fabric_unshifted = 0;
      accepted = host_tlps_accepted;
      for (int index = 0; index < 400; index++)
        host_write(lane_base(1) + 64'(65536 * round) + 64'(16 * index), random.between(1, 8));
      while (host_tlps_accepted < accepted + 20 + 17 * round)
        @(negedge core_clk);
      ring_maybe_busy = 1;
      ring_busy_deadline = ring_cycle + 120;
      ring_access(1, 16'h2014, new_high, status, answer);
      if (status != RING_OK)
        fail($sformatf("ring write of 0x2014 answered %b", status));
      wait_quiet();
      model.window[1].offset[63:32] = new_high;
      fabric_shift = 0;
      if (!fabric_shift_seen || fabric_unshifted == 0)
        fail($sformatf("offset write round %0d: %0d WRITEs with the old VA, %s with the new one", round,
                       fabric_unshifted, fabric_shift_seen ? "some" : "none"));
      ring_expect_model(16'h2014);
    end
    note("remote offset [63:32] written in 8 MWr streams");
    check_everything();
  endtask

  // RESEND WHILE FREEING PASSES THE SWEEP
  // 40 WRITEs of 256 bytes of QP 75 are stored unacknowledged. A NAK at the
  // first asks for all of them with mac_tx held, and while the sweep waits
  // at the full TX FIFO an ACK frees packets 0 to a. The resend must send
  // the packets the sweep had passed, then a + 1 to 39 and no other.
  localparam int RESEND_PACKETS = 40;
  localparam int RESEND_BEATS = 9;
  // The TX FIFO and the beat registers in front of it hold 85 beats (see the
  // back-pressure table), parts of 10 packets of 9 beats at most.
  localparam int RESEND_AHEAD_LIMIT = 10;

  task automatic test_resend_freed();
    int acked_list[5];
    find_windows();
    ring_write(16'h1000, 32'hFF_FFFF);
    ring_sync();
    acked_list = '{30, 20, 25, 35, 39};
    configure_window(0, lane_base(0), 24, 75, 64'h0);
    foreach (acked_list[round]) begin
      bit [23:0] first;
      bit [31:0] status;
      int        acked;
      int        packets;
      int        ahead;
      bit        shape;
      string     text;
      acked = acked_list[round];
      case_qp(0, 75, 24'h75_0000 + 24'(round << 12));
      first = model.qp[75].next_psn;
      responder_silent[75] = 1;
      for (int index = 0; index < RESEND_PACKETS; index++)
        host_write(lane_base(0) + 64'(65536 * round) + 64'(256 * index), 256);
      wait_sent();
      wait_core(300);
      ring_read_value(16'h1004, status);
      if (status != 32'(RESEND_PACKETS * RESEND_BEATS))
        fail($sformatf("resend round %0d: replay status %h before the NAK, expected %0d beats stored", round, status,
                       RESEND_PACKETS * RESEND_BEATS));

      mtx_hold = 1;
      fabric_resent_index[75].delete();
      packets = mrx_sent_packets;
      responder_inject(acknowledge_bytes(24'd75, first, SYNDROME_NAK_SEQ), 1'b0);
      while (mrx_sent_packets == packets)
        @(negedge core_clk);
      wait_core(300);
      packets = mrx_sent_packets;
      responder_inject(acknowledge_bytes(24'd75, first + 24'(acked), SYNDROME_ACK), 1'b0);
      while (mrx_sent_packets == packets)
        @(negedge core_clk);
      wait_core(100);
      ring_read_value(16'h1004, status);
      if (status != {15'h0, 1'b1, 16'(RESEND_BEATS * (RESEND_PACKETS - 1 - acked))})
        fail($sformatf("resend round %0d: replay status %h after the ACK of packet %0d, expected %h", round, status,
                       acked, {15'h0, 1'b1, 16'(RESEND_BEATS * (RESEND_PACKETS - 1 - acked))}));
      if (fabric_resent_index[75].size() != 0)
        fail($sformatf("resend round %0d: %0d packets resent with mac_tx held", round, fabric_resent_index[75].size()));
      mtx_hold = 0;

      for (int polls = 0; polls < 50 && status[16]; polls++)
        ring_read_value(16'h1004, status);
      wait_core(200);
      ring_read_value(16'h1004, status);
      if (status != 32'(RESEND_BEATS * (RESEND_PACKETS - 1 - acked)))
        fail($sformatf("resend round %0d: replay status %h after the resend, expected %0d beats stored", round, status,
                       RESEND_BEATS * (RESEND_PACKETS - 1 - acked)));

      // Packets 0 to ahead - 1 were passed before the ACK, then a + 1 to 39.
      ahead = 0;
      while (ahead < fabric_resent_index[75].size() && fabric_resent_index[75][ahead] == ahead && ahead <= acked)
        ahead++;
      shape = ahead >= 1 && ahead <= RESEND_AHEAD_LIMIT &&
              fabric_resent_index[75].size() == ahead + RESEND_PACKETS - 1 - acked;
      for (int index = ahead; shape && index < fabric_resent_index[75].size(); index++)
        shape = fabric_resent_index[75][index] == acked + 1 + index - ahead;
      text = "";
      foreach (fabric_resent_index[75][index])
        text = {text, $sformatf(" %0d", fabric_resent_index[75][index])};
      note($sformatf("resend round %0d, ACK of packet %0d: resent%s", round, acked, text));
      if (!shape)
        fail($sformatf("resend round %0d: packets%s resent after the ACK of packet %0d, expected 0 to at most %0d%s",
                       round, text, acked, RESEND_AHEAD_LIMIT - 1,
                       (acked + 1 < RESEND_PACKETS) ? $sformatf(", then %0d to %0d", acked + 1, RESEND_PACKETS - 1) :
                       " and no other"));

      // The remote end has taken every packet.
      responder_silent[75] = 0;
      responder_configure(75, first + 24'(RESEND_PACKETS), destination_of(75));
      responder_inject(acknowledge_bytes(24'd75, first + 24'(RESEND_PACKETS - 1), SYNDROME_ACK), 1'b0);
      wait_quiet();
      ring_expect(16'h1004, 32'h0);
      expect_ack_fields("resend round", 75, first + 24'(RESEND_PACKETS - 1), first, 0);
    end
    ring_write(16'h1000, 32'd4096);
    check_everything();
  endtask

  // QP SET UP AGAIN WITH PACKETS STORED
  // Eight WRITEs of QP 76 are stored behind a WRITE of QP 77 whose ACK is
  // held back, and QP 76 is disabled and set up again. Its next PSN moves on
  // by 4096 after an ACK of all eight (case A) or goes back to one below the
  // first of them with none acknowledged (case B). The eight must be freed
  // once the ACK of QP 77 makes them the oldest, a resend of the new
  // connection must leave them out, and a stream of QP 77 must then pass.
  localparam int REUSE_QP = 76;
  localparam int REUSE_AHEAD_QP = 77;
  localparam int REUSE_OLD = 8;
  localparam int REUSE_NEW = 3;
  localparam int REUSE_STREAM = 120;
  // Core cycles pcie_rx may go without taking an MWr of the stream. Packets
  // are acknowledged as they leave, so a gap this long means that freeing
  // has stopped.
  localparam int REUSE_STALL_LIMIT = 1000;

  // 0x1004 against the model, with no resend running
  task automatic reuse_expect_stored(string name);
    bit [31:0] status;
    int        stored;
    stored = model.stored_beats(fabric_order);
    ring_read_value(16'h1004, status);
    if (status != 32'(stored))
      fail($sformatf("%s: replay status %h, expected %0d beats stored", name, status, stored));
  endtask

  task automatic reuse_wait_responder(string name);
    int waited;
    waited = 0;
    while (!responder_idle() && waited < 4000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!responder_idle())
      fail($sformatf("%s: the responder still has %0d packets to send", name, responder_out.size()));
    wait_core(100);
  endtask

  task automatic reuse_case(bit acked, bit [23:0] first, bit [23:0] ahead_first);
    string     name;
    bit [23:0] next;
    bit [31:0] status;
    outgoing_t held[$];
    outgoing_t ahead_ack;
    int        ahead_acks;
    int        packets;
    int        resent;
    int        accepted;
    int        stalled;
    int        polls;

    name = acked ? "qp_reuse case A" : "qp_reuse case B";
    note(acked ? "qp_reuse case A, next PSN 4096 on after an ACK of the old packets" :
                 "qp_reuse case B, next PSN one below the unacknowledged old packets");
    ring_write(16'h1000, 32'hFF_FFFF);
    configure_window(0, lane_base(0), 24, REUSE_QP, 64'h0);
    configure_window(1, lane_base(1), 24, REUSE_AHEAD_QP, 64'h0);
    forget_qp(REUSE_QP);
    forget_qp(REUSE_AHEAD_QP);
    configure_qp(REUSE_QP, first);
    configure_qp(REUSE_AHEAD_QP, ahead_first);
    ring_sync();

    // One WRITE of QP 77, then eight of QP 76, none acknowledged
    responder_ack_flags[responder_key(REUSE_AHEAD_QP, ahead_first)] = ACK_HOLD;
    host_write(lane_base(1) + 64'h100, 16);
    for (int index = 0; index < REUSE_OLD; index++) begin
      responder_ack_flags[responder_key(REUSE_QP, first + 24'(index))] = ACK_HOLD;
      host_write(lane_base(0) + 64'(64 * index), 16);
    end
    wait_sent();
    wait_for_held(1 + REUSE_OLD, name);
    responder_take_held(held);
    ahead_acks = 0;
    foreach (held[index])
      if (get_word_be(held[index].bytes, 5, 3) == REUSE_AHEAD_QP) begin
        ahead_ack = held[index];
        ahead_acks++;
      end
    if (ahead_acks != 1) begin
      fail($sformatf("%s: %0d held ACKs of QP %0d, expected 1", name, ahead_acks, REUSE_AHEAD_QP));
      return;
    end
    if (acked) begin
      packets = mrx_sent_packets;
      responder_inject(acknowledge_bytes(24'(REUSE_QP), first + 24'(REUSE_OLD - 1), SYNDROME_ACK), 1'b0);
      while (mrx_sent_packets == packets)
        @(negedge core_clk);
    end
    wait_core(100);
    reuse_expect_stored($sformatf("%s, before QP %0d goes down", name, REUSE_QP));

    // Disabled, configured and enabled again
    ring_write(16'h5000 + 16'(REUSE_QP), 32'h0);
    forget_qp(REUSE_QP);
    next = acked ? first + 24'(REUSE_OLD) + 24'd4096 : first - 24'd1;
    configure_qp(REUSE_QP, next);
    ring_sync();
    wait_core(100);
    reuse_expect_stored($sformatf("%s, QP %0d set up again", name, REUSE_QP));

    // Resend of the new connection while the old packets are stored. In
    // case B the old PSNs lie inside the resent range.
    for (int index = 0; index < REUSE_NEW; index++)
      host_write(lane_base(0) + 64'h1000 + 64'(64 * index), 16);
    wait_sent();
    reuse_wait_responder(name);
    resent = fabric_resent_of[REUSE_QP];
    responder_inject(acknowledge_bytes(24'(REUSE_QP), next, SYNDROME_NAK_SEQ), 1'b0);
    wait_resent_of(REUSE_QP, resent + REUSE_NEW, name);
    polls = 0;
    do begin
      ring_read_value(16'h1004, status);
      polls++;
    end while (status[16] && polls < 50);
    reuse_wait_responder(name);
    expect_resent(name, REUSE_QP, resent, REUSE_NEW);
    reuse_expect_stored($sformatf("%s, after the resend of QP %0d", name, REUSE_QP));

    // The ACK of QP 77 leaves nothing unfreed.
    packets = mrx_sent_packets;
    responder_requeue(ahead_ack, mac_cycle);
    while (mrx_sent_packets == packets)
      @(negedge core_clk);
    wait_core(100);
    reuse_expect_stored($sformatf("%s, after the ACK of QP %0d", name, REUSE_AHEAD_QP));
    if (model.stored_beats(fabric_order) != 0)
      fail($sformatf("%s: the model keeps %0d beats stored with every packet freed", name,
                     model.stored_beats(fabric_order)));

    // Stream of QP 77, acknowledged as it leaves
    accepted = host_tlps_accepted;
    for (int index = 0; index < REUSE_STREAM; index++)
      host_write(lane_base(1) + 64'h0001_0000 + 64'(256 * index), 256);
    stalled = 0;
    while (host_tlps_accepted - accepted < REUSE_STREAM && stalled < REUSE_STALL_LIMIT) begin
      int taken;
      taken = host_tlps_accepted;
      @(negedge core_clk);
      stalled = (host_tlps_accepted == taken) ? stalled + 1 : 0;
    end
    if (host_tlps_accepted - accepted < REUSE_STREAM) begin
      ring_read_value(16'h1004, status);
      fail($sformatf("%s: pcie_rx took %0d of %0d MWrs of QP %0d, then none for %0d cycles (replay status %h)", name,
                     host_tlps_accepted - accepted, REUSE_STREAM, REUSE_AHEAD_QP, REUSE_STALL_LIMIT, status));

      // Intake has stopped for good, so a core reset clears the block for the next case.
      core_reset_pulse(CORE_RESET_NS);
      wait_quiet();
      return;
    end
    wait_quiet();
    reuse_expect_stored($sformatf("%s, after the stream", name));

    // The new connection carries traffic.
    host_write(lane_base(0) + 64'h2000, 16);
    host_write(lane_base(0) + 64'h2040, 200);
    wait_quiet();
    ring_expect(16'h1004, 32'h0);
  endtask

  task automatic test_qp_reuse();
    find_windows();
    reuse_case(1, 24'h76_0000, 24'h77_0000);
    reuse_case(0, 24'h76_8000, 24'h77_8000);
    ring_write(16'h1000, 32'd4096);
    check_everything();
  endtask

  // QP SET UP AGAIN WHILE ITS RESEND WAITS
  // QP 81 stores a WRITE whose ACK is held back, then QP 80 stores 40
  // WRITEs of 256 bytes that the remote end leaves unanswered. A NAK at the
  // first of them starts a resend that mac_tx holds, and while it waits QP
  // 80 is disabled and set up again with a new R_Key, its next PSN at the
  // old first PSN (case A) or 1000 below it (case B). Only the packets the
  // resend had on their way may leave, in order from the first, and the new
  // connection must then carry traffic.
  localparam int RESEND_REUSE_QP = 80;
  localparam int RESEND_REUSE_AHEAD_QP = 81;
  localparam int RESEND_REUSE_NEW = 3;
  localparam int RESEND_REUSE_STREAM = 8;
  // Case A gives the new connection the PSNs of the old packets, so a new
  // R_Key keeps every old copy apart from the new packets.
  localparam bit [31:0] RESEND_REUSE_RKEY = 32'h5EED_0050;

  task automatic resend_reuse_case(bit same_psn, bit [23:0] first, bit [23:0] ahead_first);
    string     name;
    string     text;
    bit [23:0] next;
    bit [31:0] status;
    outgoing_t held[$];
    int        packets;
    int        resent;
    int        serial;
    int        polls;
    bit        shape;

    name = same_psn ? "resend_reuse case A" : "resend_reuse case B";
    note(same_psn ? "resend_reuse case A, set up again during the resend with next PSN at the old first PSN" :
                    "resend_reuse case B, set up again during the resend with next PSN 1000 below the old first PSN");
    ring_write(16'h1000, 32'hFF_FFFF);
    configure_window(0, lane_base(0), 24, RESEND_REUSE_QP, 64'h0);
    configure_window(1, lane_base(1), 24, RESEND_REUSE_AHEAD_QP, 64'h0);
    forget_qp(RESEND_REUSE_QP);
    forget_qp(RESEND_REUSE_AHEAD_QP);
    configure_qp(RESEND_REUSE_QP, first);
    configure_qp(RESEND_REUSE_AHEAD_QP, ahead_first);
    ring_sync();

    // One WRITE of QP 81, then 40 of QP 80, none acknowledged
    responder_ack_flags[responder_key(RESEND_REUSE_AHEAD_QP, ahead_first)] = ACK_HOLD;
    host_write(lane_base(1) + 64'h100, 16);
    responder_silent[RESEND_REUSE_QP] = 1;
    for (int index = 0; index < RESEND_PACKETS; index++)
      host_write(lane_base(0) + 64'(256 * index), 256);
    wait_sent();
    wait_for_held(1, name);
    responder_take_held(held);
    if (held.size() != 1 || get_word_be(held[0].bytes, 5, 3) != RESEND_REUSE_AHEAD_QP) begin
      fail($sformatf("%s: %0d held ACKs, expected one of QP %0d", name, held.size(), RESEND_REUSE_AHEAD_QP));
      return;
    end
    serial = model.sent[RESEND_REUSE_QP][0].index;
    reuse_expect_stored($sformatf("%s, before the NAK", name));

    // Resend from the first PSN, held at mac_tx
    mtx_hold = 1;
    resent = fabric_resent_of[RESEND_REUSE_QP];
    packets = mrx_sent_packets;
    responder_inject(acknowledge_bytes(24'(RESEND_REUSE_QP), first, SYNDROME_NAK_SEQ), 1'b0);
    while (mrx_sent_packets == packets)
      @(negedge core_clk);
    wait_core(300);
    ring_read_value(16'h1004, status);
    if (!status[16])
      fail($sformatf("%s: no resend waits with mac_tx held (replay status %h)", name, status));

    // Down, configured and enabled again while the resend waits
    ring_write(16'h5000 + 16'(RESEND_REUSE_QP), 32'h0);
    ring_sync();

    // mac_tx has been held since before the NAK, so every packet whose header
    // the scan had read is still in the TX path.
    fabric_cut_resend(RESEND_REUSE_QP, RESEND_AHEAD_LIMIT);
    forget_qp(RESEND_REUSE_QP);
    next = same_psn ? first : first - 24'd1000;
    configure_qp(RESEND_REUSE_QP, next, 0, RESEND_REUSE_RKEY);
    ring_sync();
    ring_read_value(16'h1004, status);
    if (!status[16])
      fail($sformatf("%s: the resend ended before QP %0d was enabled again (replay status %h)", name, RESEND_REUSE_QP,
                     status));
    if (fabric_resent_of[RESEND_REUSE_QP] != resent)
      fail($sformatf("%s: %0d packets resent with mac_tx held", name, fabric_resent_of[RESEND_REUSE_QP] - resent));
    mtx_hold = 0;

    // Only the packets on their way, from the first
    polls = 0;
    do begin
      ring_read_value(16'h1004, status);
      polls++;
    end while (status[16] && polls < 50);
    reuse_wait_responder(name);
    text = "";
    foreach (fabric_cut_sent[RESEND_REUSE_QP][index])
      text = {text, $sformatf(" %0d", fabric_cut_sent[RESEND_REUSE_QP][index] - serial)};
    note($sformatf("%s: resent after QP %0d went down:%s", name, RESEND_REUSE_QP, text));
    shape = fabric_cut_sent[RESEND_REUSE_QP].size() >= 1 &&
            fabric_cut_sent[RESEND_REUSE_QP].size() <= RESEND_AHEAD_LIMIT && fabric_cut_over[RESEND_REUSE_QP] == 0;
    foreach (fabric_cut_sent[RESEND_REUSE_QP][index])
      shape &= fabric_cut_sent[RESEND_REUSE_QP][index] == serial + index;
    if (!shape)
      fail($sformatf("%s: packets%s resent after QP %0d went down, then %0d more of its old ones; %s", name, text,
                     RESEND_REUSE_QP, fabric_cut_over[RESEND_REUSE_QP],
                     $sformatf("expected 0 to at most %0d and no other", RESEND_AHEAD_LIMIT - 1)));
    expect_resent(name, RESEND_REUSE_QP, resent, fabric_cut_sent[RESEND_REUSE_QP].size());
    reuse_expect_stored($sformatf("%s, after the resend", name));

    // New connection behind the old packets
    for (int index = 0; index < RESEND_REUSE_NEW; index++)
      host_write(lane_base(0) + 64'h0010_0000 + 64'(64 * index), 16);
    wait_sent();
    reuse_wait_responder(name);
    expect_ack_fields(name, RESEND_REUSE_QP, next + 24'(RESEND_REUSE_NEW - 1), next - 24'd1, 0);
    reuse_expect_stored($sformatf("%s, new connection behind the old packets", name));

    // The ACK of QP 81 frees every packet.
    packets = mrx_sent_packets;
    responder_requeue(held[0], mac_cycle);
    while (mrx_sent_packets == packets)
      @(negedge core_clk);
    wait_core(100);
    reuse_expect_stored($sformatf("%s, after the ACK of QP %0d", name, RESEND_REUSE_AHEAD_QP));
    if (model.stored_beats(fabric_order) != 0)
      fail($sformatf("%s: the model keeps %0d beats stored with every packet freed", name,
                     model.stored_beats(fabric_order)));

    // Both QPs carry traffic
    for (int index = 0; index < RESEND_REUSE_STREAM; index++) begin
      host_write(lane_base(0) + 64'h0020_0000 + 64'(256 * index), 256);
      host_write(lane_base(1) + 64'h0020_0000 + 64'(256 * index), 256);
    end
    wait_quiet();
    ring_expect(16'h1004, 32'h0);
    ring_expect(16'h3000 + 16'(16 * RESEND_REUSE_QP), {8'h0, next + 24'(RESEND_REUSE_NEW + RESEND_REUSE_STREAM)});
    expect_ack_fields(name, RESEND_REUSE_QP, next + 24'(RESEND_REUSE_NEW + RESEND_REUSE_STREAM - 1), next - 24'd1, 0);
  endtask

  task automatic test_resend_reuse();
    find_windows();
    resend_reuse_case(1, 24'h80_0000, 24'h81_0000);
    resend_reuse_case(0, 24'h80_8000, 24'h81_8000);
    ring_write(16'h1000, 32'd4096);
    check_everything();
  endtask

  // TC AND ATTR OF COMPLETIONS
  bit       class_checking;
  bit [4:0] class_wanted[256];      // {TC, Attr[1:0]} of the open MRd of each tag
  int       class_checked;
  int       class_wrong;

  initial begin
    class_checking = 0;
    class_checked = 0;
    class_wrong = 0;
  end

  function automatic void completion_seen(int tag, bit [31:0] dword0, bit [31:0] dword1);
    completion_format[tag] = dword0[31:29];
    if (class_checking)
      check_completion_class(tag, dword0, dword1[15:13]);
  endfunction

  function automatic void check_completion_class(int tag, bit [31:0] dword0, bit [2:0] status);
    string kind;
    class_checked++;
    if ({dword0[22:20], dword0[13:12]} == class_wanted[tag])
      return;
    class_wrong++;
    kind = (dword0[31:29] == 3'b010) ? "CplD" : (status == STATUS_UR) ? "Cpl UR" : "Cpl CA";
    if (class_wrong <= DETAIL_LIMIT)
      fail($sformatf("%s for tag %0d carries TC %0d Attr %b, its MRd TC %0d Attr %b", kind, tag, dword0[22:20],
                     dword0[13:12], class_wanted[tag][4:2], class_wanted[tag][1:0]));
  endfunction

  function automatic void class_last(int traffic_class, int attributes);
    host_queue[host_queue.size() - 1].traffic_class = 3'(traffic_class);
    host_queue[host_queue.size() - 1].attributes = 2'(attributes);
    if (host_queue[host_queue.size() - 1].is_read())
      class_wanted[last_tag()] = {3'(traffic_class), 2'(attributes)};
  endfunction

  task automatic test_completion_class();
    int expected_completions;
    find_windows();
    configure_qp(76, 24'h76_0000);
    configure_qp(77, 24'h77_0000);
    configure_qp(78, 24'h78_0000);
    ring_write(16'h5000 + 16'd77, 32'h0);
    ring_write(16'h1002, 32'h0000_0A5E);
    configure_window(0, lane_base(0), 24, 76, 64'h0000_0000_0040_0000);
    configure_window(1, lane_base(1), 24, 77, 64'h0);
    configure_window(2, lane_base(2), 24, 78, 64'h0000_0001_0000_0000);
    ring_sync();
    class_checking = 1;
    expected_completions = 0;

    // CplDs, URs and CAs of the parser for every TC and Attr
    for (int traffic_class = 7; traffic_class >= 0; traffic_class--)
      for (int attributes = 3; attributes >= 0; attributes--) begin
        bit [63:0] place;
        place = 64'(8192 * (4 * traffic_class + attributes));
        host_read(lane_base(0) + place + 64'h20, 512);
        class_last(traffic_class, attributes);
        host_read(lane_base(0) + place + 64'h1003, 64);
        class_last(traffic_class, attributes);
        host_read(64'h0000_0000_7000_0000 + place + 64'(attributes), 16);
        class_last(traffic_class, attributes);
        host_read_raw(0, lane_base(0) + place + 64'h1800, 129, 4'b1111, 4'b1111);
        class_last(traffic_class, attributes);
        host_read(lane_base(1) + place + 64'h2, 32);
        class_last(traffic_class, attributes);
        host_write(lane_base(0) + place + 64'h1C01, 9);
        class_last(traffic_class, attributes);
        expected_completions += 3 + 1 + 1 + 1 + 1;
        wait_settled();
      end

    // READs of QP 78 ended by a CA when the QP is disabled
    for (int round = 0; round < 4; round++) begin
      responder_action[responder_key(78, model.qp[78].next_psn)] = ACTION_HOLD_RESPONSE;
      host_read(lane_base(2) + 64'(4096 * round) + 64'h10, 300);
      class_last(2 * round + 1, round);
      wait_sent();
      wait_for_held(2, "CA of a READ");
      ring_write(16'h5000 + 16'd78, 32'h0);
      ring_sync();
      wait_core(200);
      responder_release();
      wait_quiet();
      revive_qp(78);
      expected_completions += 1;
    end

    wait_quiet();
    class_checking = 0;
    note($sformatf("%0d completions checked for TC and Attr, %0d wrong", class_checked, class_wrong));
    if (class_wrong > 0)
      fail($sformatf("%0d of %0d completions do not carry the TC and Attr of their MRd", class_wrong, class_checked));
    if (class_checked != expected_completions)
      fail($sformatf("%0d completions checked, expected %0d", class_checked, expected_completions));
    ring_write(16'h1002, 32'h0);
    check_everything();
  endtask

  // CPLD SIZE AT THE 256-BYTE LIMIT
  // Each MRd is checked against the READ and the CplDs that the lead rule
  // gives: lead = 0 and D = n when A[1:0] + n is 256 or less, else
  // lead = A[5:0] and D = n + lead, with the CplDs split at the 64-byte
  // boundary.
  int size_cases;
  int size_failures;

  task automatic size_case(tlp request, int length, string name);
    bit [63:0] address;
    bit [63:0] translated;
    int        lead;
    int        dma;
    int        errors;
    int        counts[2];
    int        sizes[2];
    int        dwords[2];
    bit [6:0]  lower[2];
    int        completions;
    int        tag;
    address = request.dword_address + 64'(lowest_set(request.first_be));
    translated = model.qp[model.window[0].qp].remote_base + model.window[0].offset + (address & 64'hFF_FFFF);
    lead = (int'(address[1:0]) + length > 256) ? int'(address[5:0]) : 0;
    dma = length + lead;
    completions = (dma + 255) / 256;
    sizes[0] = (completions == 1) ? length : 256 - lead;
    sizes[1] = length - sizes[0];
    counts[0] = length;
    counts[1] = sizes[1];
    dwords[0] = (int'(address[1:0]) + sizes[0] + 3) / 4;
    dwords[1] = (sizes[1] + 3) / 4;
    lower[0] = address[6:0];
    lower[1] = 7'(address - 64'(lead));

    errors = error_count;
    tag = host_free_tag();
    host_tag_busy[tag] = 1;
    host_reads_open++;
    request.tag = 8'(tag);
    fabric_log.delete();
    host_log.delete();
    host_send(request);
    wait_settled(4000);

    if (fabric_log.size() != 1 || fabric_log[0][0] != OP_READ_REQUEST) begin
      fail($sformatf("%s: %0d packets on mac_tx, expected one READ", name, fabric_log.size()));
    end else if (get_word_be(fabric_log[0], 12, 8) != translated - 64'(lead) ||
                 get_word_be(fabric_log[0], 24, 4) != 64'(dma)) begin
      fail($sformatf("%s: READ VA %h DMA length %0d, expected %h and %0d", name, get_word_be(fabric_log[0], 12, 8),
                     get_word_be(fabric_log[0], 24, 4), translated - 64'(lead), dma));
    end
    if (host_log.size() != completions) begin
      fail($sformatf("%s: %0d completions, expected %0d CplDs", name, host_log.size(), completions));
    end
    for (int index = 0; index < host_log.size() && index < 2; index++) begin
      bit [31:0] dword0;
      bit [31:0] dword1;
      bit [31:0] dword2;
      dword0 = get_dword_le(host_log[index], 0);
      dword1 = get_dword_le(host_log[index], 4);
      dword2 = get_dword_le(host_log[index], 8);
      if (dword0[31:29] != 3'b010 || int'(dword0[9:0]) != dwords[index] || int'(dword1[11:0]) != counts[index] ||
          dword2[6:0] != lower[index])
        fail($sformatf("%s: completion %0d Fmt %b Length %0d byte count %0d lower address %h, expected CplD %0d, %0d, %h",
                       name, index, dword0[31:29], dword0[9:0], dword1[11:0], dword2[6:0], dwords[index],
                       counts[index], lower[index]));
    end
    size_cases++;
    if (error_count != errors) begin
      size_failures++;
      size_forget(model.window[0].qp);
    end
  endtask

  // After a wrong READ the model no longer follows the QP, so the bench takes
  // its state from the registers and forgets what it still expected.
  task automatic size_forget(int number);
    bit [31:0] value;
    foreach (model.ort[index])
      if (model.ort[index].qp == 7'(number))
        model.ort[index].done = 1;
    model.prune_ort();
    for (int tag = 0; tag < 256; tag++)
      if (host_record[tag] != null && host_record[tag].qp == 7'(number)) begin
        host_expected[tag].delete();
        host_record[tag] = null;
        host_tag_busy[tag] = 0;
        host_reads_open--;
      end
    for (int index = fabric_new.size() - 1; index >= 0; index--)
      if (fabric_new[index].local_qp == 7'(number))
        fabric_new.delete(index);
    forget_qp(number);
    ring_read_value(16'h3000 + 16'(16 * number), value);
    model.qp[number].next_psn = value[23:0];
    ring_read_value(16'h3000 + 16'(16 * number) + 16'h7, value);
    model.qp[number].outstanding = int'(value[4:0]);
    ring_read_value(16'h4000 + 16'(16 * number), value);
    model.qp[number].last_acked = value[23:0];
    ring_read_value(16'h4000 + 16'(16 * number) + 16'h1, value);
    model.qp[number].rewind_psn = value[23:0];
    ring_read_value(16'h4000 + 16'(16 * number) + 16'h2, value);
    model.qp[number].retry_count = int'(value[2:0]);
    for (int offset = 0; offset < 7; offset++) begin
      ring_read_value(16'h4800 + 16'(offset), value);
      model.rx_count[offset] = value;
    end
    responder_configure(7'(number), model.qp[number].next_psn, destination_of(number));
  endtask

  task automatic test_completion_size();
    int pairs[10][2];
    find_windows();
    configure_qp(79, 24'h79_0000);
    configure_window(0, lane_base(0), 24, 79, 64'h0000_0000_0200_0000);
    ring_sync();
    fabric_logging = 1;
    fabric_forward_strays = 1;
    host_logging = 1;
    size_cases = 0;
    size_failures = 0;

    // Length 65, first BE 1100, last BE 0011: 256 bytes from A[1:0] = 2, at every A[5:2]
    for (int step = 0; step < 16; step++) begin
      tlp request;
      request = make_raw(0, 0, lane_base(0) + 64'(4096 * step) + 64'(4 * step) + 64'(64 * (step % 2)), 65, 4'b1100,
                         4'b0011, 16'h0100, 8'd0, random);
      size_case(request, 256, $sformatf("MRd L=65 at A[6:0]=%h", 7'(4 * step + 64 * (step % 2) + 2)));
    end

    // Byte lengths 253 to 256 at every A[1:0], with and without the lead
    pairs = '{'{256, 1}, '{256, 2}, '{256, 3}, '{255, 2}, '{255, 3}, '{254, 3},
              '{256, 0}, '{255, 1}, '{254, 2}, '{253, 3}};
    foreach (pairs[row])
      for (int step = 0; step < 4; step++) begin
        bit [63:0] address;
        address = lane_base(0) + 64'h0010_0000 + 64'(4096 * (4 * row + step)) +
                  64'(((20 * step + 44 * row) % 128) & ~3) + 64'(pairs[row][1]);
        size_case(make_read(address, pairs[row][0], step % 2, 16'h0100, 8'd0), pairs[row][0],
                  $sformatf("MRd of %0d bytes at A[6:0]=%h", pairs[row][0], address[6:0]));
      end
    fabric_logging = 0;
    fabric_forward_strays = 0;
    host_logging = 0;
    note($sformatf("%0d MRds at the 256-byte limit, %0d with a wrong READ or CplD", size_cases, size_failures));
    if (size_failures > 0)
      fail($sformatf("%0d of %0d MRds at the 256-byte limit gave a wrong READ or CplD", size_failures, size_cases));
    check_everything();
  endtask
