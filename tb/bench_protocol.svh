  // PROTOCOL TESTS: PSNS, READ LIMIT, ORT, REPLAY, LOST RESPONSES, ERRORS

  // Window w covers 16 MB at this host address.
  function automatic bit [63:0] lane_base(int index);
    return 64'h0000_0000_8000_0000 + (64'(index) << 24);
  endfunction

  task automatic setup_lanes(int first_qp, bit [23:0] first_psn, int limit = 0);
    for (int index = 0; index < 4; index++) begin
      configure_qp(first_qp + index, first_psn + 24'(index * 24'h3F_0001), limit);
      configure_window(index, lane_base(index), 24, first_qp + index, 64'(index) << 36);
    end
    ring_sync();
  endtask

  task automatic remap_lane(int index, int number);
    ring_write(16'h2000 + 16'(16 * index), {9'h0, 7'(number), 2'b00, 6'd24, 8'h00});
    ring_write(16'h2000 + 16'(16 * index), {9'h0, 7'(number), 2'b00, 6'd24, 8'h01});
    ring_sync();
  endtask

  task automatic wait_sent(int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (!host_idle() || fabric_new.size() != 0 || mtx_open) begin
      @(negedge core_clk);
      if (++waited > limit_cycles) begin
        fail("request packets did not all leave");
        return;
      end
    end
    repeat (20) @(negedge core_clk);
  endtask

  task automatic wait_until_timeouts(int count, int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (fabric_timeouts < count) begin
      @(negedge core_clk);
      if (++waited > limit_cycles) begin
        fail($sformatf("only %0d of %0d timeout resends seen", fabric_timeouts, count));
        return;
      end
    end
  endtask

  function automatic void random_traffic(int lane, int count, int read_percent);
    for (int index = 0; index < count; index++) begin
      bit [63:0] address;
      address = lane_base(lane) + 64'(random.below(1 << 20));
      // Reads of 254 to 256 bytes take the lead when they start past the DW boundary.
      if (random.chance(read_percent))
        host_read_now(address, random.chance(10) ? 256 - random.below(3) :
                               random.between(1, random.chance(30) ? 512 : 64));
      else
        host_write(address, random.between(1, random.chance(40) ? 256 : 16), random.chance(30));
    end
  endfunction

  // A read queued without waiting for a tag; the caller keeps under 256 open.
  function automatic void host_read_now(bit [63:0] address, int length);
    int tag;
    tag = host_free_tag();
    if (tag < 0) begin
      fail("no free tag");
      return;
    end
    host_tag_busy[tag] = 1;
    host_reads_open++;
    host_send(make_read(address, length, random.chance(30), 16'h0100 + 16'(random.below(4)), 8'(tag)));
  endfunction

  // PSN CONTINUITY, READ LIMIT AND ORT
  task automatic test_psn();
    find_windows();
    setup_lanes(20, 24'hFFFFFC);
    ring_write(16'h3000 + 16'(16 * 22) + 16'h4, 32'd3);
    responder_limit[22] = 3;
    ring_sync();

    // Multi-PSN READs followed by writes on one QP, across the PSN wrap
    host_read(lane_base(0) + 64'h1020, 512);
    host_write(lane_base(0) + 64'h1020, 64);
    host_read(lane_base(0) + 64'h2000, 300);
    host_write(lane_base(0) + 64'h2000, 8);
    host_read(lane_base(0) + 64'h3000, 512);
    host_read(lane_base(0) + 64'h3001, 257);
    host_write(lane_base(0) + 64'h3000, 256);
    host_read(lane_base(0) + 64'h3000, 256);
    for (int index = 0; index < 60; index++) begin
      if (random.chance(50))
        host_read(lane_base(0) + 64'h10000 + 64'(random.below(4096)), random.between(1, 512));
      else
        host_write(lane_base(0) + 64'h10000 + 64'(random.below(4096)), random.between(1, 256));
    end
    wait_quiet();

    // Read limits: 3 on QP 22, 16 on QP 21 (register 0 means 16)
    responder_hold = 1;
    for (int index = 0; index < 10; index++)
      host_read(lane_base(2) + 64'(64 * index), 64);
    wait_core(600);
    if (responder_reads_open[22] != 3)
      fail($sformatf("QP 22 has %0d READs at the responder while held, expected its limit of 3",
                     responder_reads_open[22]));
    ring_expect(16'h3000 + 16'(16 * 22) + 16'h7, 32'd3);
    responder_hold = 0;
    wait_quiet();
    responder_hold = 1;
    for (int index = 0; index < 32; index++)
      host_read(lane_base(1) + 64'(64 * index), 64);
    wait_core(600);
    if (responder_reads_open[21] != 16)
      fail($sformatf("QP 21 has %0d READs at the responder while held, expected its limit of 16",
                     responder_reads_open[21]));
    ring_expect(16'h3000 + 16'(16 * 21) + 16'h7, 32'd16);
    if (host_idle())
      fail("pcie_rx took every TLP while the read limit held the pipe");
    responder_hold = 0;
    wait_quiet();
    if (responder_reads_peak[21] != 16 || responder_reads_peak[22] != 3)
      fail($sformatf("peak READs outstanding %0d and %0d, expected 16 and 3", responder_reads_peak[21],
                     responder_reads_peak[22]));

    // ORT full: 16 READs on each of eight QPs, then READs on a ninth
    responder_hold = 1;
    for (int group = 0; group < 3; group++) begin
      for (int index = 0; index < (group < 2 ? 4 : 1); index++) begin
        int number;
        number = 30 + group * 4 + index;
        configure_qp(number, 24'(number * 4099));
        remap_lane(index, number);
      end
      for (int index = 0; index < (group < 2 ? 4 : 1); index++)
        for (int read = 0; read < 16; read++)
          host_read(lane_base(index) + 64'h0008_0000 + 64'(64 * read), 64);
      if (group < 2)
        wait_sent();
    end
    wait_core(800);
    if (responder_reads_total != 128)
      fail($sformatf("%0d READs outstanding with the ORT full, expected 128", responder_reads_total));
    if (host_idle())
      fail("pcie_rx took every TLP while the ORT was full");
    responder_hold = 0;
    wait_quiet();

    // Configuration of other QPs and windows while a stream runs on one QP
    for (int index = 0; index < 300; index++)
      host_write(lane_base(0) + 64'h0004_0000 + 64'(16 * index), random.between(1, 16));
    ring_write(16'h3000 + 16'(16 * 31) + 16'h2, 32'h1357_2468);
    ring_write(16'h3000 + 16'(16 * 31) + 16'h1, 32'h0);
    ring_write(16'h2000 + 16'(16 * 3) + 16'h3, 32'h0000_1000);
    ring_write(16'h3000 + 16'(16 * 33) + 16'h0, 32'h00_4000);
    ring_write(16'h4000 + 16'(16 * 33) + 16'h0, 32'h00_3FFF);
    responder_configure(33, 24'h004000, destination_of(33));
    ring_sync();
    wait_quiet();
    for (int index = 0; index < 20; index++)
      host_write(lane_base(3) + 64'(index * 32), 32);
    wait_quiet();

    // ORT wrap behind a held READ
    // QP 45 streams one-beat responses past the ORT end while QP 44 holds the tail. The head moves
    // by 65 entries a round, so that in one of the two rounds the held entry lies above 47 and the
    // stream fills entries 32 to 47 below the tail.
    configure_qp(44, 24'h44_0000);
    configure_qp(45, 24'h45_0000);
    ring_sync();
    remap_lane(0, 44);
    remap_lane(1, 45);
    for (int round = 0; round < 2; round++) begin
      int waited;
      responder_action[responder_key(44, model.qp[44].next_psn)] = ACTION_HOLD_RESPONSE;
      host_read(lane_base(0) + 64'h0006_0000, 4);
      for (int index = 0; index < 120; index++)
        host_read(lane_base(1) + 64'h0006_0000 + 64'(8 * index), 4);
      waited = 0;
      while (host_reads_open > 1 && waited < 20000) begin
        @(negedge core_clk);
        waited++;
      end
      if (host_reads_open != 1)
        fail($sformatf("%0d READs open behind the held one, expected none", host_reads_open - 1));
      responder_release();
      wait_quiet();
      for (int index = 0; index < 72; index++)
        host_read(lane_base(1) + 64'h0007_0000 + 64'(8 * index), 4);
      wait_quiet();
    end
    psn_cases();
    check_everything();
  endtask

  // NAK REPLAY, NAK DURING A RESEND, BUFFER FULL, SLOT FULL
  task automatic test_replay();
    bit [23:0] first;
    find_windows();
    setup_lanes(40, 24'h000100);
    responder_strict = 0;

    // A lost WRITE: the next one gets a NAK and QP 40 is resent from it
    first = model.qp[40].next_psn;
    responder_action[responder_key(40, first + 24'd4)] = ACTION_LOSE_REQUEST;
    for (int index = 0; index < 12; index++) begin
      host_write(lane_base(0) + 64'(512 * index), (index % 3 == 0) ? 256 : 20);
      if (index % 4 == 1)
        host_read(lane_base(0) + 64'(512 * index), 100);
      host_write(lane_base(1) + 64'(512 * index), 40);
    end
    wait_quiet();
    if (fabric_resent_packets == 0)
      fail("no packet was resent after the NAK");

    // A NAK from a remote end while a long resend runs is dropped and counted.
    first = model.qp[42].next_psn;
    responder_silent[42] = 1;
    for (int index = 0; index < 16; index++)
      host_write(lane_base(2) + 64'(256 * index), 256);
    wait_sent();
    responder_silent[42] = 0;
    begin
      int resent;
      resent = fabric_resent_packets;
      responder_acknowledge(42, first, SYNDROME_NAK_SEQ);
      while (fabric_resent_packets < resent + 2)
        @(negedge mac_clk);
      responder_acknowledge(42, responder_expected[42], SYNDROME_NAK_SEQ);
      responder_acknowledge(43, responder_expected[43], SYNDROME_NAK_SEQ);
    end
    wait_quiet();
    if (model.rx_count[2] != 2)
      fail($sformatf("bench model counted %0d dropped resend requests, expected 2", model.rx_count[2]));

    // Replay buffer full: the responder executes but keeps its ACKs back.
    ring_write(16'h1000, 32'hFF_FFFF);
    ring_sync();
    responder_ack_every = 1_000_000;
    responder_ack_flush = 0;
    for (int index = 0; index < 130; index++)
      host_write(lane_base(3) + 64'(256 * index), 256);
    begin
      int stuck;
      int waited;
      stuck = 0;
      waited = 0;
      while (stuck < 300 && waited < 20000) begin
        @(negedge core_clk);
        waited++;
        stuck = (!pcie_rx_tready && !host_idle()) ? stuck + 1 : 0;
      end
      if (stuck < 300)
        fail("pcie_rx was not held off with the replay buffer full");
    end
    wait_core(100);
    begin
      bit [31:0] status;
      int        stored;
      stored = model.stored_beats(fabric_order);
      foreach (fabric_new[index])
        stored -= fabric_new[index].beats();
      ring_read_value(16'h1004, status);
      if (status[10:0] != 11'(stored) || status[16])
        fail($sformatf("replay status %h with the buffer full, expected %0d beats stored", status, stored));
      if (stored < 1016 || stored > 1024)
        fail($sformatf("%0d beats stored when intake stopped", stored));
    end
    responder_ack_every = 1;
    responder_ack_flush = 1;
    responder_acknowledge(43, responder_expected[43] - 1, SYNDROME_ACK);
    wait_quiet();
    ring_write(16'h1000, 32'd4096);

    // Two NAKs back to back: the second finds the slot busy and the timeout recovers it.
    ring_write(16'h1000, 32'd900);
    ring_sync();
    fabric_allow_timeouts = 1;
    responder_silent[40] = 1;
    responder_silent[41] = 1;
    for (int index = 0; index < 6; index++) begin
      host_write(lane_base(0) + 64'h0010_0000 + 64'(256 * index), 256);
      host_write(lane_base(1) + 64'h0010_0000 + 64'(256 * index), 200);
    end
    wait_sent();
    responder_silent[40] = 0;
    responder_silent[41] = 0;
    responder_acknowledge(40, responder_expected[40], SYNDROME_NAK_SEQ);
    responder_acknowledge(41, responder_expected[41], SYNDROME_NAK_SEQ);

    // The timeout takes longer than wait_quiet allows, so wait for it first.
    for (int waited = 0; waited < 3 * 900 && fabric_timeouts == 0; waited++)
      @(negedge core_clk);
    wait_quiet();
    if (fabric_timeouts != 1)
      fail($sformatf("%0d timeout resends, expected 1 for the dropped NAK", fabric_timeouts));
    fabric_allow_timeouts = 0;
    ring_write(16'h1000, 32'd4096);
    replay_cases();
    check_everything();
  endtask

  // LOST AND DUPLICATE RESPONSES, READ FENCE, UNEXPECTED PACKETS
  task automatic test_lost();
    bit [23:0] first;
    find_windows();
    setup_lanes(50, 24'hFFFFF0);
    responder_strict = 0;

    // R1's response is lost, so R2's shows the loss; both are resent.
    first = model.qp[50].next_psn;
    responder_action[responder_key(50, first)] = ACTION_BAD_RESPONSE;
    host_read(lane_base(0) + 64'h100, 256);
    host_read(lane_base(0) + 64'h200, 256);
    wait_quiet();

    // A 3-PSN READ whose middle response is lost: resent whole, the first
    // response then comes again and is dropped as a duplicate.
    first = model.qp[51].next_psn;
    responder_action[responder_key(51, first + 24'd1)] = ACTION_BAD_RESPONSE;
    host_read(lane_base(1) + 64'h1020, 512);
    wait_quiet();

    // An ACK for a later WRITE must not acknowledge a READ whose response was lost.
    first = model.qp[52].next_psn;
    responder_action[responder_key(52, first)] = ACTION_BAD_RESPONSE;
    host_read(lane_base(2) + 64'h40, 64);
    host_write(lane_base(2) + 64'h1000, 16);
    wait_quiet();

    // A NAK whose acknowledged PSN passes a READ with a lost response
    first = model.qp[53].next_psn;
    responder_action[responder_key(53, first)] = ACTION_BAD_RESPONSE;
    responder_action[responder_key(53, first + 24'd1)] = ACTION_LOSE_REQUEST;
    host_read(lane_base(3) + 64'h80, 32);
    host_write(lane_base(3) + 64'h2000, 16);
    host_write(lane_base(3) + 64'h2100, 16);
    wait_quiet();

    // A duplicate of a response that was taken
    first = model.qp[50].next_psn;
    responder_action[responder_key(50, first)] = ACTION_DUPLICATE_RESPONSE;
    host_read(lane_base(0) + 64'h4000, 512);
    wait_quiet();

    // Packets that are dropped and counted, or dropped alone
    first = model.qp[51].next_psn;
    responder_action[responder_key(51, first)] = ACTION_HOLD_RESPONSE;
    host_read(lane_base(1) + 64'h8000, 300);
    wait_sent();
    begin
      byte_list payload;
      byte_list packet;
      for (int index = 0; index < 256; index++)
        payload.push_back(8'(index));
      responder_inject(response_bytes(OP_READ_ONLY, 24'd51, first, payload), 1'b0);
      payload = payload[0:199];
      responder_inject(response_bytes(OP_READ_FIRST, 24'd51, first, payload), 1'b0);
      packet = acknowledge_bytes(24'd51, first, SYNDROME_ACK);
      packet.push_back(8'h00);
      packet.push_back(8'h00);
      packet.push_back(8'h00);
      packet.push_back(8'h00);
      responder_inject(packet, 1'b0);
      responder_inject(acknowledge_bytes(24'd51, first, 8'h20), 1'b0);
      packet = acknowledge_bytes(24'd51, first, SYNDROME_ACK);
      packet[0] = 8'h04;
      responder_inject(packet, 1'b0);
      responder_inject(acknowledge_bytes(24'h000233, first, SYNDROME_ACK), 1'b0);
      responder_inject(acknowledge_bytes(24'd99, 24'h0, SYNDROME_ACK), 1'b0);
      responder_inject(acknowledge_bytes(24'd51, first + 24'd5, SYNDROME_ACK), 1'b1);
      payload.delete();
      for (int index = 0; index < 300; index++)
        payload.push_back(8'(index));
      responder_inject(response_bytes(OP_READ_ONLY, 24'd52, model.qp[52].next_psn, payload), 1'b0);
      responder_inject(response_bytes(OP_READ_LAST, 24'd51, first, payload[0:299]), 1'b1);
      wait_core(400);
      responder_release();
    end
    wait_quiet();
    lost_cases();
    check_everything();
  endtask

  // QP ERROR: SILENT RESPONDER, FATAL NAK, DISABLE
  task automatic test_qp_error();
    bit [23:0] first;
    int        aborts;
    read_record silent_read;
    find_windows();
    setup_lanes(60, 24'h7FFFFE);
    ring_write(16'h1000, 32'd400);
    ring_write(16'h1001, 32'd2);
    ring_sync();
    fabric_allow_timeouts = 1;

    // QP 60 stops answering with a READ outstanding while others go on.
    responder_silent[60] = 1;
    host_read(lane_base(0) + 64'h40, 64);
    for (int index = 0; index < 200; index++)
      host_read(lane_base(1 + index % 3) + 64'(64 * index), 64);
    wait_until_timeouts(2);
    fabric_apply(model.timeout(60));
    wait_quiet(40000);
    if (fabric_timeouts != 2)
      fail($sformatf("%0d timeout resends of QP 60, expected 2 with a retry limit of 2", fabric_timeouts));
    if (host_aborts_seen != 1)
      fail($sformatf("%0d CA completions, expected 1", host_aborts_seen));
    ring_expect(16'h5000 + 16'd60, 32'h3);
    ring_expect(16'h1004, 32'h0);

    // Later TLPs to the failed QP
    host_read(lane_base(0) + 64'h80, 16);
    host_write(lane_base(0) + 64'h80, 16);
    wait_quiet();
    check_counters();
    ring_write(16'h5000 + 16'd60, 32'h2);
    ring_expect(16'h5000 + 16'd60, 32'h0);
    responder_silent[60] = 0;
    configure_qp(60, 24'h000001);
    ring_write(16'h1001, 32'd7);
    host_read(lane_base(0) + 64'h80, 16);
    host_write(lane_base(0) + 64'h80, 16);
    wait_quiet();
    fabric_allow_timeouts = 0;

    // A fatal NAK fails QP 61 with a READ outstanding.
    first = model.qp[61].next_psn;
    responder_action[responder_key(61, first)] = ACTION_HOLD_RESPONSE;
    responder_action[responder_key(61, first + 24'd2)] = ACTION_FATAL_NAK;
    host_read(lane_base(1) + 64'h1000, 400);
    host_write(lane_base(1) + 64'h2000, 4);
    wait_sent();
    wait_core(400);
    responder_release();
    wait_quiet();
    ring_expect(16'h5000 + 16'd61, 32'h3);

    // A ring write disables QP 62 with a READ outstanding.
    first = model.qp[62].next_psn;
    responder_action[responder_key(62, first)] = ACTION_HOLD_RESPONSE;
    host_read(lane_base(2) + 64'h1000, 100);
    wait_sent();
    ring_write(16'h5000 + 16'd62, 32'h0);
    ring_sync();
    wait_core(300);
    responder_release();
    wait_quiet();
    host_read(lane_base(2) + 64'h1000, 100);
    host_write(lane_base(2) + 64'h1000, 100);
    wait_quiet();

    // QP 125 keeps its held READ while the failures above stay flagged.
    aborts = host_aborts_seen;
    configure_qp(125, 24'h12_3456);
    remap_lane(3, 125);
    first = model.qp[125].next_psn;
    responder_action[responder_key(125, first)] = ACTION_HOLD_RESPONSE;
    host_read(lane_base(3) + 64'h2000, 200);
    wait_sent();
    wait_core(100);
    responder_release();
    wait_quiet();
    ring_expect(16'h5000 + 16'd125, 32'h1);
    if (host_aborts_seen != aborts)
      fail($sformatf("%0d CA completions on QP 125, expected none", host_aborts_seen - aborts));
    ring_write(16'h1000, 32'd4096);
    qp_error_cases();
    check_everything();
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    find_windows();
    setup_lanes(80 + random.below(40), 24'(random.word()));
    fabric_allow_timeouts = 1;
    host_random_class = 1;
    mtx_ready_percent = random.between(50, 100);
    cpl_ready_percent = random.between(50, 100);
    host_gap_percent = random.between(0, 30);
    responder_gap_percent = random.between(0, 30);
    responder_delay_max = random.between(0, 200);
    responder_ack_every = random.between(1, 4);
    responder_ack_drop_percent = random.between(0, 5);
    note($sformatf("ready %0d/%0d%%, gaps %0d/%0d%%, delay up to %0d, ACK every %0d, %0d%% ACKs lost",
                   mtx_ready_percent, cpl_ready_percent, host_gap_percent, responder_gap_percent,
                   responder_delay_max, responder_ack_every, responder_ack_drop_percent));
    for (int round = 0; round < 12; round++) begin
      for (int index = 0; index < 100; index++) begin
        int lane;
        lane = random.below(4);
        case (random.below(40))
          0: host_write_raw(0, lane_base(lane), random.between(1, 2), 4'b0101, 4'b0011);
          1: host_other(3'b010, 5'b01010, random.between(1, 16), lane_base(lane));
          2: host_read(64'h0000_0000_7000_0000 + 64'(random.below(4096)), random.between(1, 64));
          default: random_traffic(lane, 1, 35);
        endcase
        while (host_reads_open > 200)
          @(negedge core_clk);
      end
      if (random.chance(50)) begin
        byte_list garbage;
        repeat (random.between(16, 300)) garbage.push_back(8'(random.word()));
        garbage[0] = OP_READ_ONLY;
        responder_queue(garbage, 1'b1, -1);
      end
      if (random.chance(30)) begin
        byte_list garbage;
        repeat (300) garbage.push_back(8'(random.word()));
        responder_queue(garbage, 1'b0, -1);
      end
      while (host_queue.size() > 20)
        @(negedge core_clk);
    end
    wait_quiet(80000);

    // A packet whose last ACK was lost stays stored until its timeout.
    for (int waited = 0; waited < 3 * 4096 && model.stored_beats(fabric_order) != 0; waited += 16)
      wait_core(16);
    wait_quiet();
    mtx_ready_percent = 100;
    cpl_ready_percent = 100;
    check_everything();
  endtask
