  // DIRECTED CASES OF THE DESIGN REVIEW AND THE MODEL CHECKING

  // Three PSNs below the 24-bit wrap, so that every case crosses it
  localparam bit [23:0] WRAP_PSN = 24'hFFFFFD;

  bit [31:0] rx_counts_marked[7];

  // SHARED STEPS
  // A QP set up afresh for one case and mapped by the window of the lane.
  // The bench forgets the packets and responder actions of its earlier use,
  // so the QP must be idle.
  task automatic case_qp(int lane, int number, bit [23:0] psn = WRAP_PSN, int limit = 0);
    forget_qp(number);
    configure_qp(number, psn, limit);
    remap_lane(lane, number);
  endtask

  function automatic void forget_qp(int number);
    bit [30:0] keys[$];
    model.sent[number].delete();
    fabric_resend_next[number] = -1;
    fabric_resend_wanted[number].delete();
    foreach (responder_action[key])
      if (key[30:24] == 7'(number))
        keys.push_back(key);
    foreach (responder_ack_flags[key])
      if (key[30:24] == 7'(number))
        keys.push_back(key);
    foreach (keys[index]) begin
      responder_action.delete(keys[index]);
      responder_action_uses.delete(keys[index]);
      responder_ack_flags.delete(keys[index]);
    end
  endfunction

  // A QP that a case failed, enabled again where its PSNs left off
  task automatic revive_qp(int number);
    bit [23:0] next;
    next = model.qp[number].next_psn;
    forget_qp(number);
    ring_post_write(16'h5000 + 16'(number), 32'h2);
    ring_post_write(16'h4000 + 16'(16 * number), {8'h0, next - 24'd1});
    ring_post_write(16'h5000 + 16'(number), 32'h1);
    responder_configure(7'(number), next, destination_of(number));
    ring_sync();
  endtask

  // Quiet for a short while; for sweeps whose steps leave nothing late behind
  task automatic wait_settled(int limit_cycles = 20000);
    longint start;
    start = core_cycle;
    repeat (2) @(negedge core_clk);
    while ((quiet_cycles < 40 || resend_slot_busy) && core_cycle - start < limit_cycles)
      @(negedge core_clk);
    stuck_report = (quiet_cycles < 40);
    repeat (2) @(negedge core_clk);
  endtask

  task automatic wait_for_held(int count, string name);
    int waited;
    waited = 0;
    while (waited < 4000) begin
      int held;
      held = 0;
      foreach (responder_out[index])
        held += responder_out[index].held;
      if (held == count)
        return;
      @(negedge core_clk);
      waited++;
    end
    fail($sformatf("%s: the responder never held %0d packets", name, count));
  endtask

  task automatic wait_resent_of(int number, int count, string name);
    int waited;
    waited = 0;
    while (fabric_resent_of[number] < count) begin
      @(negedge core_clk);
      if (++waited > 20000) begin
        fail($sformatf("%s: only %0d of %0d resent packets of QP %0d seen", name, fabric_resent_of[number], count,
                       number));
        return;
      end
    end
  endtask

  task automatic read_rx_counts(output bit [31:0] counts[7]);
    for (int offset = 0; offset < 7; offset++)
      ring_read_value(16'h4800 + 16'(offset), counts[offset]);
  endtask

  // The mark is taken from the model, whose counts the registers match at
  // every check, unless the run does not predict the counters exactly.
  task automatic mark_rx_counts();
    if (!exact_counters) begin
      read_rx_counts(rx_counts_marked);
      return;
    end
    for (int offset = 0; offset < 7; offset++)
      rx_counts_marked[offset] = model.rx_count[offset];
  endtask

  // Rise of each RX counter since the mark: duplicate, lost, slot busy,
  // unexpected, NAK, fatal NAK, CA. The replay buffer must be empty.
  task automatic expect_case_end(string name, int expected[7]);
    bit [31:0] counts[7];
    bit [31:0] status;
    ring_read_value(16'h1004, status);
    if (status != 0)
      fail($sformatf("%s: replay status %h at the end, expected an empty buffer", name, status));
    read_rx_counts(counts);
    for (int offset = 0; offset < 7; offset++)
      if (counts[offset] - rx_counts_marked[offset] != 32'(expected[offset]))
        fail($sformatf("%s: counter %h rose by %0d, expected %0d", name, 16'h4800 + 16'(offset),
                       counts[offset] - rx_counts_marked[offset], expected[offset]));
  endtask

  task automatic expect_ack_fields(string name, int number, bit [23:0] last_acked, bit [23:0] rewind, int retries);
    bit [31:0] value[3];
    for (int offset = 0; offset < 3; offset++)
      ring_read_value(16'h4000 + 16'(16 * number + offset), value[offset]);
    if (value[0] != {8'h0, last_acked} || value[1] != {8'h0, rewind} || value[2] != 32'(retries))
      fail($sformatf("%s: QP %0d last acked %h, rewind %h, retry count %0d; expected %h, %h, %0d", name, number,
                     value[0], value[1], value[2], last_acked, rewind, retries));
  endtask

  function automatic void expect_resent(string name, int number, int earlier, int count);
    if (fabric_resent_of[number] - earlier != count)
      fail($sformatf("%s: %0d packets of QP %0d resent, expected %0d", name, fabric_resent_of[number] - earlier,
                     number, count));
  endfunction

  // Tag of the MRd queued last
  function automatic int last_tag();
    return int'(host_queue[host_queue.size() - 1].tag);
  endfunction

  // M1: LOST READ RESPONSE, THEN THE ACK OF A LATER WRITE
  task automatic case_fence_on_ack();
    bit [23:0] first;
    int        resent;
    int        executed;
    note("M1, read fence on an ACK");
    case_qp(0, 54);
    first = model.qp[54].next_psn;
    responder_action[responder_key(54, first)] = ACTION_BAD_RESPONSE;
    responder_action[responder_key(54, first + 24'd2)] = ACTION_LOSE_REQUEST;
    mark_rx_counts();
    resent = fabric_resent_of[54];
    executed = responder_executed;
    host_read(lane_base(0) + 64'h40, 64);
    host_write(lane_base(0) + 64'h1000, 4);
    host_read(lane_base(0) + 64'h80, 64);
    wait_quiet();
    expect_resent("M1", 54, resent, 3);
    if (responder_executed - executed != 3)
      fail($sformatf("M1: the responder executed %0d requests, expected 3", responder_executed - executed));
    expect_case_end("M1", '{0, 0, 0, 0, 0, 0, 0});
    expect_ack_fields("M1", 54, first + 24'd2, first, 0);
  endtask

  // The same without a lost response: an ACK for a WRITE is lost, the
  // timeout resends it, and the repeated WRITE is acknowledged at the newest
  // PSN, which covers a READ whose response was lost. The responder answers
  // late, so that the resend slot is free again when the ACK arrives.
  task automatic case_fence_after_timeout();
    bit [23:0] first;
    int        resent;
    int        timeouts;
    note("M1, read fence after a timeout");
    case_qp(0, 54);
    ring_write(16'h1000, 32'd600);
    ring_sync();
    first = model.qp[54].next_psn;
    responder_ack_flags[responder_key(54, first + 24'd1)] = ACK_LOSE;
    responder_action[responder_key(54, first + 24'd2)] = ACTION_BAD_RESPONSE;
    mark_rx_counts();
    resent = fabric_resent_of[54];
    timeouts = fabric_timeouts;
    fabric_allow_timeouts = 1;
    responder_delay_min = 250;
    responder_delay_max = 250;
    host_write(lane_base(0) + 64'h100, 4);
    host_write(lane_base(0) + 64'h104, 4);
    host_read(lane_base(0) + 64'h140, 64);
    wait_until_timeouts(timeouts + 1);
    wait_quiet();
    responder_delay_min = 0;
    responder_delay_max = 0;
    fabric_allow_timeouts = 0;
    if (fabric_timeouts - timeouts != 1)
      fail($sformatf("M1 with timeout: %0d timeout resends, expected 1", fabric_timeouts - timeouts));
    expect_resent("M1 with timeout", 54, resent, 3);
    expect_case_end("M1 with timeout", '{0, 0, 0, 1, 0, 0, 0});
    expect_ack_fields("M1 with timeout", 54, first + 24'd2, first + 24'd2, 0);
    ring_write(16'h1000, 32'd4096);
  endtask

  // M3: PARTLY ANSWERED 3-PSN READ, MIDDLE LOST
  task automatic case_middle_lost();
    bit [23:0] first;
    int        resent;
    note("M3, Middle lost");
    case_qp(0, 54);
    first = model.qp[54].next_psn;
    responder_ack_flags[responder_key(54, first + 24'd1)] = ACK_LOSE;
    responder_action[responder_key(54, first + 24'd3)] = ACTION_BAD_RESPONSE;
    mark_rx_counts();
    resent = fabric_resent_of[54];
    host_read(lane_base(0) + 64'h40, 64);
    host_write(lane_base(0) + 64'h1000, 4);
    host_read(lane_base(0) + 64'h2020, 512);
    wait_quiet();
    expect_resent("M3", 54, resent, 1);
    expect_case_end("M3", '{1, 1, 0, 0, 0, 0, 0});
    expect_ack_fields("M3", 54, first + 24'd4, first + 24'd3, 0);
  endtask

  // M5 AND M9: DUPLICATE RESPONSES
  // First and Middle lost, then the Middle lost again in the resend: the
  // second resend repeats a First that was taken.
  task automatic case_duplicate_after_resend();
    bit [23:0] first;
    int        resent;
    note("duplicate First after a resend");
    case_qp(1, 55);
    case_qp(0, 54);
    first = model.qp[54].next_psn;
    responder_action[responder_key(54, first)] = ACTION_BAD_RESPONSE;
    responder_action[responder_key(54, first + 24'd1)] = ACTION_BAD_RESPONSE;
    responder_action_uses[responder_key(54, first + 24'd1)] = 2;
    mark_rx_counts();
    resent = fabric_resent_of[54];
    responder_delay_min = 250;
    responder_delay_max = 250;
    host_read(lane_base(1) + 64'h40, 64);
    host_read(lane_base(0) + 64'h1020, 512);
    host_write(lane_base(1) + 64'h1000, 4);
    wait_quiet();
    responder_delay_min = 0;
    responder_delay_max = 0;
    expect_resent("duplicate after resend", 54, resent, 2);
    expect_case_end("duplicate after resend", '{1, 2, 0, 0, 0, 0, 0});
    expect_ack_fields("duplicate after resend", 54, first + 24'd2, first + 24'd1, 0);
    expect_ack_fields("duplicate after resend", 55, first + 24'd1, first - 24'd1, 0);
  endtask

  // Only response delivered twice, and a Middle delivered twice
  task automatic case_duplicate_copies();
    bit [23:0] first;
    note("repeated Only and Middle");
    case_qp(0, 54);
    first = model.qp[54].next_psn;
    responder_action[responder_key(54, first)] = ACTION_DUPLICATE_RESPONSE;
    mark_rx_counts();
    host_read(lane_base(0) + 64'h40, 64);
    wait_quiet();
    expect_case_end("late duplicate", '{0, 0, 0, 1, 0, 0, 0});

    first = model.qp[54].next_psn;
    responder_action[responder_key(54, first + 24'd1)] = ACTION_DUPLICATE_RESPONSE;
    mark_rx_counts();
    host_read(lane_base(0) + 64'h3020, 512);
    wait_quiet();
    expect_case_end("repeated Middle", '{1, 0, 0, 0, 0, 0, 0});
  endtask

  // M2: NAK AFTER A LOST WRITE BEHIND A READ WHOSE RESPONSE WAS LOST
  task automatic case_fence_on_nak();
    bit [23:0] first;
    int        resent;
    note("M2, read fence on a NAK");
    case_qp(0, 54);
    first = model.qp[54].next_psn;
    responder_action[responder_key(54, first)] = ACTION_BAD_RESPONSE;
    responder_action[responder_key(54, first + 24'd1)] = ACTION_LOSE_REQUEST;
    mark_rx_counts();
    resent = fabric_resent_of[54];
    host_read(lane_base(0) + 64'h40, 64);
    host_write(lane_base(0) + 64'h1000, 4);
    host_read(lane_base(0) + 64'h80, 64);
    wait_quiet();
    expect_resent("M2", 54, resent, 3);
    expect_case_end("M2", '{0, 0, 0, 0, 1, 0, 0});
    expect_ack_fields("M2", 54, first + 24'd2, first, 0);
  endtask

  // M4 (DR7): a Middle arrives after its First was lost; First and Last are
  // both lost, so exactly one response shows the loss.
  task automatic case_response_psn_check();
    bit [23:0] first;
    int        resent;
    note("M4, response PSN check");
    case_qp(0, 54);
    first = model.qp[54].next_psn;
    responder_action[responder_key(54, first)] = ACTION_BAD_RESPONSE;
    responder_action[responder_key(54, first + 24'd2)] = ACTION_BAD_RESPONSE;
    mark_rx_counts();
    resent = fabric_resent_of[54];
    host_read(lane_base(0) + 64'h5020, 512);
    wait_quiet();
    expect_resent("M4", 54, resent, 1);
    expect_case_end("M4", '{0, 1, 0, 0, 0, 0, 0});
    expect_ack_fields("M4", 54, first + 24'd2, first, 0);
  endtask

  // M8: LAST ACKED PSN MUST NOT MOVE BACKWARDS
  // The NAK of a lost READ arrives twice. The ACK of the WRITE is held back
  // until both READs are answered, and a repeated response follows it.
  task automatic case_ack_backwards();
    bit [23:0] first;
    int        waited;
    int        reads;
    note("M8, last acked never moves back");
    case_qp(0, 54);
    first = model.qp[54].next_psn;
    responder_action[responder_key(54, first)] = ACTION_LOSE_REQUEST;
    responder_ack_flags[responder_key(54, first)] = ACK_TWICE;
    responder_ack_flags[responder_key(54, first + 24'd1)] = ACK_HOLD;
    responder_action[responder_key(54, first + 24'd2)] = ACTION_DUPLICATE_LATE;
    mark_rx_counts();
    reads = host_reads_open;
    host_read(lane_base(0) + 64'h40, 64);
    host_write(lane_base(0) + 64'h1000, 4);
    host_read(lane_base(0) + 64'h80, 64);
    waited = 0;
    while (host_reads_open > reads && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    wait_for_held(2, "M8");
    wait_core(100);
    expect_ack_fields("M8 before the late ACK", 54, first + 24'd2, first, 0);
    responder_release();
    wait_quiet();
    expect_ack_fields("M8 after the late ACK", 54, first + 24'd2, first, 0);
    expect_case_end("M8", '{0, 0, 1, 1, 2, 0, 0});
  endtask

  // M11: TORN MRD ACROSS A RESEND
  // The MWr behind the 3-PSN READ changes bytes 200 to 455 of its buffer.
  // The READ is resent after the MWr was executed, and its Middle and Last
  // then carry the new bytes while the First kept the old ones.
  task automatic case_torn_read();
    bit [23:0]  first;
    bit [54:0]  buffer;
    int         tag;
    int         changed;
    int         resent;
    read_record read;
    note("M11, torn read");
    case_qp(0, 54);
    first = model.qp[54].next_psn;
    responder_action[responder_key(54, first + 24'd2)] = ACTION_BAD_RESPONSE;
    responder_action[responder_key(54, first + 24'd3)] = ACTION_BAD_RESPONSE;
    responder_reexecute = 1;
    mark_rx_counts();
    resent = fabric_resent_of[54];
    buffer = lane_base(0) + 64'h6000;
    host_read(lane_base(0) + 64'h40, 64);
    host_read(buffer + 64'h20, 512);
    tag = last_tag();
    host_write(buffer + 64'h20 + 64'd200, 256);
    while (!host_idle())
      @(negedge core_clk);
    read = host_record[tag];
    changed = 0;
    if (read == null) begin
      fail("torn read: the MRd was not taken as a READ");
    end else begin
      for (int index = 224; index < read.byte_length; index++) begin
        bit [7:0] value;
        value = model.memory.read_byte(read.virtual_address + 64'(read.lead + index));
        changed += (value != read.data[index]);
        read.data[index] = value;
      end
    end
    if (changed < 200)
      fail($sformatf("torn read: the MWr changed only %0d bytes of the later CplDs", changed));
    wait_quiet();
    responder_reexecute = 0;
    expect_resent("torn read", 54, resent, 2);
    expect_case_end("torn read", '{1, 0, 0, 0, 0, 0, 0});
    expect_ack_fields("torn read", 54, first + 24'd4, first + 24'd2, 0);
  endtask

  task automatic lost_cases();
    case_fence_on_ack();
    case_fence_after_timeout();
    case_middle_lost();
    case_duplicate_after_resend();
    case_duplicate_copies();
    case_fence_on_nak();
    case_response_psn_check();
    case_ack_backwards();
    case_torn_read();
  endtask

  // M10: NAK WHILE A RESEND WAITS
  // QP b's timeout resend waits behind a WRITE of QP c that mac_tx holds
  // half sent. QP a's NAK arrives then and finds the slot busy.
  task automatic case_nak_during_resend();
    bit [23:0] first;
    bit [31:0] status;
    bit [31:0] naks;
    int        timeouts;
    int        polls;
    note("M10, NAK while a resend waits");
    case_qp(0, 44);
    case_qp(1, 45);
    case_qp(2, 46);
    ring_write(16'h1000, 32'd1200);
    ring_sync();
    first = WRAP_PSN;
    responder_action[responder_key(45, first)] = ACTION_BAD_RESPONSE;
    responder_action[responder_key(44, first)] = ACTION_LOSE_REQUEST;
    responder_ack_flags[responder_key(44, first)] = ACK_HOLD;
    mark_rx_counts();
    timeouts = fabric_timeouts;
    fabric_allow_timeouts = 1;
    host_read(lane_base(1) + 64'h40, 64);
    host_read(lane_base(0) + 64'h40, 64);
    host_write(lane_base(0) + 64'h1000, 4);
    wait_sent();
    wait_for_held(1, "M10");

    mtx_hold = 1;
    for (int index = 0; index < 12; index++)
      host_write(lane_base(2) + 64'(256 * index), 256);
    polls = 0;
    do begin
      ring_read_value(16'h1004, status);
      polls++;
    end while (!status[16] && polls < 200);
    if (!status[16])
      fail("M10: no resend was waiting with mac_tx held");

    resend_slot_busy = 1;
    resend_slot_mark = mac_cycle;
    responder_release();
    polls = 0;
    do begin
      ring_read_value(16'h4804, naks);
      polls++;
    end while (naks == rx_counts_marked[4] && polls < 50);
    expect_ack_fields("M10 while the resend waits", 44, first - 24'd1, first - 24'd1, 0);
    ring_read_value(16'h1004, status);
    if (!status[16])
      fail("M10: the resend ended before the NAK was taken");
    mtx_hold = 0;

    wait_until_timeouts(timeouts + 2, 30000);
    wait_quiet();
    fabric_allow_timeouts = 0;
    if (fabric_timeouts - timeouts != 2)
      fail($sformatf("M10: %0d timeout resends, expected 2", fabric_timeouts - timeouts));
    expect_case_end("M10", '{0, 0, 1, 0, 1, 0, 0});
    expect_ack_fields("M10", 44, first + 24'd1, first, 0);
    expect_ack_fields("M10", 45, first, first, 0);
    ring_expect(16'h5000 + 16'd44, 32'h1);
    ring_write(16'h1000, 32'd4096);
  endtask

  // P8: RESEND WHILE PACKETS OF THE QP ARE STILL IN THE SEND PIPE
  // The bench sends the NAK itself at a swept point of a burst. Every TLP
  // taken on pcie_rx before the NAK left must be resent.
  task automatic case_resend_meets_pipe();
    note("P8, resend with packets in the send pipe");
    case_qp(0, 44);
    for (int step = 0; step < 12; step++) begin
      bit [23:0] first;
      int        resent;
      int        accepted;
      int        seen;
      int        taken_in;
      first = model.qp[44].next_psn;
      responder_action[responder_key(44, first)] = ACTION_LOSE_REQUEST;
      responder_nak_sent[44] = 1;
      resent = fabric_resent_of[44];
      accepted = host_tlps_accepted;
      seen = fabric_new_packets;
      for (int index = 0; index < 24; index++)
        if (index % 3 == 2)
          host_read(lane_base(0) + 64'h0008_0000 + 64'(64 * index), 64);
        else
          host_write(lane_base(0) + 64'h0009_0000 + 64'(16 * index), 4);
      while (fabric_new_packets == seen)
        @(negedge mac_clk);
      repeat (step) @(negedge mac_clk);
      taken_in = host_tlps_accepted - accepted;
      responder_inject(acknowledge_bytes(24'd44, first, SYNDROME_NAK_SEQ), 1'b0);
      wait_settled();
      if (fabric_resent_of[44] - resent < taken_in)
        fail($sformatf("P8 step %0d: %0d packets resent from PSN %h, but %0d TLPs were in before the NAK", step,
                       fabric_resent_of[44] - resent, first, taken_in));
    end
  endtask

  task automatic replay_cases();
    case_nak_during_resend();
    case_resend_meets_pipe();
  endtask

  // RETRY LIMIT REACHED
  task automatic case_retry_limit();
    bit [23:0] first;
    int        aborts;
    bit [31:0] parser_ca;
    bit [31:0] parser_dropped;
    bit [31:0] value;
    note("retry limit reached");
    case_qp(0, 64);
    case_qp(1, 65);
    ring_write(16'h1001, 32'd1);
    ring_write(16'h1000, 32'd1000);
    ring_sync();
    first = model.qp[64].next_psn;
    responder_ack_flags[responder_key(64, first + 24'd1)] = ACK_LOSE;
    responder_action[responder_key(64, first + 24'd3)] = ACTION_BAD_RESPONSE;
    responder_action[responder_key(64, first + 24'd2)] = ACTION_LOSE_DUPLICATE;
    mark_rx_counts();
    aborts = host_aborts_seen;
    host_read(lane_base(0) + 64'h40, 64);
    host_write(lane_base(0) + 64'h1000, 4);
    host_read(lane_base(0) + 64'h2020, 512);
    wait_resent_of(64, fabric_resent_of[64] + 1, "retry limit");

    // The timeout that fails the QP resends nothing, so the model takes it here.
    wait_core(300);
    fabric_apply(model.timeout(64));
    wait_quiet();
    if (host_aborts_seen - aborts != 1)
      fail($sformatf("retry limit: %0d CA completions, expected 1", host_aborts_seen - aborts));
    ring_expect(16'h5000 + 16'd64, 32'h3);
    ring_expect(16'h1004, 32'h0);
    expect_case_end("retry limit", '{0, 1, 0, 0, 0, 0, 1});

    ring_read_value(16'h2805, parser_ca);
    ring_read_value(16'h2803, parser_dropped);
    host_read(lane_base(0) + 64'h80, 64);
    host_write(lane_base(0) + 64'h1100, 4);
    for (int index = 0; index < 3; index++)
      host_read(lane_base(1) + 64'(64 * index), 64);
    wait_quiet();
    ring_read_value(16'h2805, value);
    if (value - parser_ca != 1)
      fail($sformatf("retry limit: %0d CA completions from the parser, expected 1", value - parser_ca));
    ring_read_value(16'h2803, value);
    if (value - parser_dropped != 1)
      fail($sformatf("retry limit: %0d MWr dropped, expected 1", value - parser_dropped));
    ring_write(16'h1001, 32'd7);
    ring_write(16'h1000, 32'd4096);
  endtask

  // M6 (DR8): FATAL NAK WITH A READ OUTSTANDING
  task automatic case_error_with_read();
    bit [23:0] first;
    int        aborts;
    note("M6, fatal NAK with a READ outstanding");
    case_qp(0, 64);
    case_qp(1, 65);
    first = model.qp[64].next_psn;
    responder_action[responder_key(64, first + 24'd1)] = ACTION_FATAL_NAK;
    mark_rx_counts();
    aborts = host_aborts_seen;
    host_write(lane_base(0) + 64'h100, 4);
    host_write(lane_base(0) + 64'h104, 4);
    host_read(lane_base(0) + 64'h140, 64);
    for (int index = 0; index < 4; index++)
      host_read(lane_base(1) + 64'(64 * index), 64);
    wait_quiet();
    if (host_aborts_seen - aborts != 1)
      fail($sformatf("DR8: %0d CA completions, expected 1", host_aborts_seen - aborts));
    ring_expect(16'h5000 + 16'd64, 32'h3);
    expect_case_end("DR8", '{0, 0, 0, 0, 0, 1, 1});
  endtask

  // P3: MRD IN THE PIPE WHEN ITS QP FAILS
  // The fatal NAK of an MWr is released at a swept offset from the MRd that
  // follows. The MRd ends with one CA, from the parser or as a READ, and the
  // bench learns which from the registers.
  task automatic case_error_meets_read();
    bit [31:0] parser_ca;
    bit [31:0] swept_ca;
    int        from_parser;
    int        from_sweep;
    string     outcomes;
    note("P3, MRd in the pipe when its QP fails");
    ring_read_value(16'h2805, parser_ca);
    ring_read_value(16'h4806, swept_ca);
    from_parser = 0;
    from_sweep = 0;
    outcomes = "";
    case_qp(0, 64);
    for (int offset = -4; offset <= 24; offset += 2) begin
      bit [23:0] first;
      bit [31:0] value[4];
      int        parser_rise;
      int        sweep_rise;
      int        optional_reads;
      if (offset > -4)
        revive_qp(64);
      first = model.qp[64].next_psn;
      responder_action[responder_key(64, first)] = ACTION_FATAL_NAK;
      responder_ack_flags[responder_key(64, first)] = ACK_HOLD;
      host_write(lane_base(0) + 64'h100, 4);
      wait_sent();
      wait_for_held(1, "P3");
      fabric_optional_read[64] = 1;
      optional_reads = fabric_optional_bytes.size();
      if (offset < 0) begin
        host_read(lane_base(0) + 64'h0001_0000 + 64'(64 * (offset + 24)), 64);
        wait_core(-offset);
        responder_release();
      end else begin
        responder_release();
        wait_core(offset);
        host_read(lane_base(0) + 64'h0001_0000 + 64'(64 * (offset + 24)), 64);
      end
      for (int index = 0; index < 2; index++)
        host_read(lane_base(1) + 64'h0002_0000 + 64'(64 * index), 64);

      // A READ that the model predicted but the block answered from the parser never leaves.
      wait_core(200);
      for (int index = fabric_new.size() - 1; index >= 0; index--)
        if (fabric_new[index].local_qp == 7'd64 && fabric_new[index].is_read)
          fabric_new.delete(index);
      wait_settled();
      fabric_optional_read[64] = 0;

      ring_read_value(16'h2805, value[0]);
      ring_read_value(16'h4806, value[1]);
      ring_read_value(16'h3000 + 16'(16 * 64), value[2]);
      ring_read_value(16'h3000 + 16'(16 * 64) + 16'h7, value[3]);
      parser_rise = int'(value[0] - parser_ca);
      sweep_rise = int'(value[1] - swept_ca);
      if (value[3] != 0)
        fail($sformatf("P3 offset %0d: QP 64 has %0d READs outstanding", offset, value[3]));
      if (parser_rise + sweep_rise != 1)
        fail($sformatf("P3 offset %0d: %0d CA from the parser and %0d from the error state, expected one in all",
                       offset, parser_rise, sweep_rise));
      else if (value[2] != {8'h0, first + 24'd1 + 24'(sweep_rise)})
        fail($sformatf("P3 offset %0d: next PSN %h after a CA from the %s", offset, value[2],
                       parser_rise ? "parser" : "error state"));
      if (fabric_optional_bytes.size() > optional_reads) begin
        byte_list  expected;
        byte_list  payload;
        bit [63:0] address;
        payload.delete();
        address = model.qp[64].remote_base + model.window[0].offset + 64'h0001_0000 + 64'(64 * (offset + 24));
        expected = request_bytes(OP_READ_REQUEST, model.pkey, model.qp[64].dest_qp, first + 24'd1, address,
                                 model.qp[64].rkey, 32'd64, payload);
        if (sweep_rise != 1)
          fail($sformatf("P3 offset %0d: a READ left although the parser answered the MRd", offset));
        if (fabric_optional_bytes[$] != expected || fabric_optional_crc[$] != crc_engine::packet(expected))
          fail($sformatf("P3 offset %0d: READ on mac_tx %s, expected %s", offset,
                         hex_bytes(fabric_optional_bytes[$]), hex_bytes(expected)));
      end
      outcomes = {outcomes, (parser_rise == 1) ? "p" : "e"};
      from_parser += parser_rise;
      from_sweep += sweep_rise;
      parser_ca = value[0];
      swept_ca = value[1];
      model.parser_count[5] = value[0];
      model.rx_count[6] = value[1];
      model.qp[64].next_psn = value[2][23:0];
    end
    note($sformatf("P3: %0d MRds answered by the parser, %0d ended by the error state (%s by offset)", from_parser,
                   from_sweep, outcomes));
    if (from_parser == 0 || from_sweep == 0)
      fail("P3: the sweep did not reach both sides of the failure");
  endtask

  // P4: LAST RESPONSE AGAINST THE FATAL NAK
  // A 2-PSN READ and the fatal NAK of the MWr behind it are placed on mac_rx
  // with the NAK first, between First and Last, or last, at swept gaps. A
  // Last that starts 0 to 3 idle cycles after the NAK still gets its CplD,
  // and a later one is dropped for a CA. The scoreboard holds the CA behind
  // the CplDs of its MRd.
  localparam bit [15:0] P4_COUNTERS[3] = '{16'h4803, 16'h4805, 16'h4806};  // unexpected, fatal NAK, CA
  localparam int P4_LAST_WINDOW = 3;    // idle cycles after the NAK at which the Last still counts

  task automatic case_error_meets_last();
    int    complete;
    int    cut;
    string outcomes;
    note("P4, last response against the fatal NAK");
    complete = 0;
    cut = 0;
    outcomes = "";
    exact_counters = 0;
    case_qp(0, 64);
    for (int step = 0; step < 16; step++) begin
      bit [23:0] first;
      bit [31:0] counts[3];
      bit [31:0] value;
      outgoing_t held[$];
      longint    base;
      int        tag;
      int        aborts;
      int        data;
      int        order;
      int        gap;
      int        expected_data;
      bit [23:0] expected_acked;
      order = (step < 2) ? 0 : (step < 13) ? 1 : 2;
      gap = (step < 2) ? 6 * step : (step < 13) ? step - 2 : step - 13;
      if (step > 0)
        revive_qp(64);
      first = model.qp[64].next_psn;
      responder_action[responder_key(64, first)] = ACTION_HOLD_RESPONSE;
      responder_action[responder_key(64, first + 24'd2)] = ACTION_FATAL_NAK;
      responder_ack_flags[responder_key(64, first + 24'd2)] = ACK_HOLD;
      for (int index = 0; index < 3; index++)
        ring_read_value(P4_COUNTERS[index], counts[index]);
      aborts = host_aborts_seen;
      host_read(lane_base(0) + 64'h0003_0000 + 64'(1024 * step), 512);
      tag = last_tag();
      host_write(lane_base(0) + 64'h0004_0000, 4);
      wait_sent();
      wait_for_held(3, "P4");
      host_read_may_abort[tag] = 1;
      held.delete();
      responder_take_held(held);
      if (held.size() != 3 || held[0].bytes[0] != OP_READ_FIRST || held[1].bytes[0] != OP_READ_LAST ||
          held[2].bytes[0] != OP_ACKNOWLEDGE) begin
        fail("P4: the responder did not hold First, Last and the NAK");
        return;
      end

      // First and Last take 9 beats each, the NAK one.
      base = mac_cycle + 2;
      case (order)
        0: begin
          responder_requeue(held[2], base);
          responder_requeue(held[0], base + 1 + gap);
          responder_requeue(held[1], base + 10 + gap);
        end
        1: begin
          responder_requeue(held[0], base);
          responder_requeue(held[2], base + 9);
          responder_requeue(held[1], base + 10 + gap);
        end
        default: begin
          responder_requeue(held[0], base);
          responder_requeue(held[1], base + 9);
          responder_requeue(held[2], base + 18 + gap);
        end
      endcase
      wait_settled();

      // NAK first: both responses dropped. NAK between: the Last counts within
      // the window. NAK last: both taken. A Last taken after the QP failed
      // leaves last acked at the First.
      data = host_read_responses[tag];
      expected_data = (order == 0) ? 0 : (order == 2 || gap <= P4_LAST_WINDOW) ? 2 : 1;
      expected_acked = (order == 0) ? first - 24'd1 : (order == 1) ? first : first + 24'd1;
      if (data != expected_data || host_aborts_seen - aborts != int'(expected_data < 2))
        fail($sformatf("P4 order %0d gap %0d: %0d CplDs and %0d CA, expected %0d CplDs and %0d CA", order, gap, data,
                       host_aborts_seen - aborts, expected_data, int'(expected_data < 2)));
      for (int index = 0; index < 3; index++) begin
        int wanted;
        ring_read_value(P4_COUNTERS[index], value);
        wanted = (index == 0) ? 2 - expected_data : (index == 1) ? 1 : int'(expected_data < 2);
        if (value - counts[index] != 32'(wanted))
          fail($sformatf("P4 order %0d gap %0d: counter %h rose by %0d, expected %0d", order, gap,
                         P4_COUNTERS[index], value - counts[index], wanted));
        model.rx_count[int'(P4_COUNTERS[index] - 16'h4800)] = value;
      end
      ring_read_value(16'h4000 + 16'(16 * 64), value);
      if (value != {8'h0, expected_acked})
        fail($sformatf("P4 order %0d gap %0d: last acked %h, expected %h", order, gap, value[23:0], expected_acked));
      model.qp[64].last_acked = value[23:0];
      outcomes = {outcomes, $sformatf("%0d", data)};
      if (order == 1 && data == 2)
        complete++;
      else if (order == 1)
        cut++;
    end
    exact_counters = 1;
    note($sformatf("P4: NAK between First and Last, %0d MRds completed and %0d ended with a CA (CplDs per step: %s)",
                   complete, cut, outcomes));
    if (complete == 0 || cut == 0)
      fail("P4: the sweep did not reach both sides of the NAK");
    ring_expect(16'h1004, 32'h0);
  endtask

  task automatic qp_error_cases();
    case_retry_limit();
    case_error_with_read();
    case_error_meets_read();
    case_error_meets_last();
  endtask

  // M7 (DR4): NEXT PSN AFTER A 3-PSN READ
  task automatic case_psn_after_read();
    bit [23:0] first;
    note("M7, next PSN after a 3-PSN READ");
    case_qp(0, 46);
    first = model.qp[46].next_psn;
    host_read(lane_base(0) + 64'h1020, 512);
    host_write(lane_base(0) + 64'h2000, 4);
    wait_settled();
    ring_expect(16'h3000 + 16'(16 * 46), {8'h0, first + 24'd4});
    if (responder_expected[46] != first + 24'd4)
      fail($sformatf("M7: the responder expects PSN %h, not %h", responder_expected[46], first + 24'd4));
  endtask

  // P1: READ HELD AT THE LIMIT WITH AN UPDATE OF ITS QP JUST AHEAD
  // Read limit 1. Two MRds and an MWr back to back with gaps of 0 to 2
  // cycles, then a second MRd timed against the end of the first READ.
  task automatic case_held_read();
    note("P1, READ held at the limit");
    case_qp(0, 46, WRAP_PSN, 1);
    for (int gap = 0; gap < 3; gap++)
      for (int variant = 0; variant < 3; variant++) begin
        host_read(lane_base(0) + 64'h0001_0000, 512);
        if (variant == 2) begin
          host_write(lane_base(0) + 64'h0002_0000, 4);
          host_space_last(gap);
        end
        host_read(lane_base(0) + 64'h0001_0400, (variant == 1) ? 64 : 512);
        host_space_last(gap);
        wait_settled();
      end

    for (int delay = 0; delay < 16; delay++) begin
      int packets;
      packets = mrx_sent_packets;
      host_read(lane_base(0) + 64'h0001_0000, 512);
      while (mrx_sent_packets < packets + 2)
        @(negedge core_clk);
      wait_core(delay);
      host_write(lane_base(0) + 64'h0002_0000, 4);
      host_read(lane_base(0) + 64'h0001_0400, (delay % 3 == 2) ? 64 : 512);
      host_space_last(delay % 2);
      wait_settled();
    end
  endtask

  // P2: UPDATES TWO STAGES AHEAD ON THE SAME QP
  task automatic case_updates_in_flight();
    bit [23:0] first;
    int        resent;
    note("P2, updates in flight");
    case_qp(0, 46);
    case_qp(1, 47);
    host_read(lane_base(0) + 64'h0001_0000, 512);
    host_read(lane_base(1) + 64'h0001_0000, 512);
    host_write(lane_base(0) + 64'h0002_0000, 4);
    host_write(lane_base(0) + 64'h0002_0010, 8);
    host_read(lane_base(1) + 64'h0001_1020, 512);
    host_write(lane_base(0) + 64'h0002_0020, 4);
    host_read(lane_base(0) + 64'h0001_2020, 512);
    host_write(lane_base(1) + 64'h0002_0000, 4);
    host_read(lane_base(0) + 64'h0001_3000, 64);
    host_write(lane_base(0) + 64'h0002_0030, 4);
    wait_settled();

    // Ack pipe: the ACK of the WRITE is fenced, and the READ's response
    // follows it by 0 to 5 mac cycles.
    mark_rx_counts();
    resent = fabric_resent_of[46];
    for (int gap = 0; gap < 6; gap++) begin
      outgoing_t held[$];
      longint    base;
      first = model.qp[46].next_psn;
      responder_action[responder_key(46, first)] = ACTION_HOLD_RESPONSE;
      responder_ack_flags[responder_key(46, first + 24'd1)] = ACK_HOLD;
      host_read(lane_base(0) + 64'h0003_0000 + 64'(64 * gap), 64);
      host_write(lane_base(0) + 64'h0004_0000, 4);
      wait_sent();
      wait_for_held(2, "P2");
      held.delete();
      responder_take_held(held);
      base = mac_cycle + 2;
      responder_pause_at_resent = fabric_resent_packets + 2;
      responder_requeue(held[1], base);
      responder_requeue(held[0], base + 1 + gap);
      wait_resent_of(46, resent + 2 * (gap + 1), "P2");
      while (host_reads_open != 0)
        @(negedge core_clk);
      expect_ack_fields($sformatf("P2 gap %0d", gap), 46, first, first, 0);
      responder_pause_at_resent = -1;
      responder_hold = 0;
      wait_settled();
    end
    expect_case_end("P2", '{0, 0, 0, 6, 0, 0, 0});
  endtask

  // ORT FULL WITH ITS OLDEST ENTRY AT EVERY INDEX
  // 128 one-response READs of eight QPs fill the ORT, and the responses then
  // leave one at a time, oldest first. Each freed entry is taken by a READ of
  // the QP that lost it, so the oldest entry goes once round the ORT and
  // never belongs to the QP of the READ allocated last.
  task automatic case_ort_every_entry();
    note("ORT full with its oldest entry at every index");
    responder_hold = 1;
    for (int group = 0; group < 2; group++) begin
      for (int lane = 0; lane < 4; lane++)
        case_qp(lane, 30 + 4 * group + lane, 24'h30_0000 + 24'(4099 * lane + (group << 20)));
      for (int read = 0; read < 16; read++)
        for (int lane = 0; lane < 4; lane++)
          host_read(lane_base(lane) + 64'h0009_0000 + 64'(64 * read), 4);
      wait_sent();
    end
    wait_core(200);
    if (responder_reads_total != 128) begin
      fail($sformatf("ORT sweep: %0d READs outstanding, expected 128", responder_reads_total));
      responder_hold = 0;
      wait_quiet();
      return;
    end

    for (int step = 0; step < 128; step++) begin
      int executed;
      int waited;
      if (step % 64 == 0)
        for (int lane = 0; lane < 4; lane++)
          remap_lane(lane, 30 + 4 * (step / 64) + lane);
      executed = responder_executed;
      responder_pass = 1;
      host_read(lane_base(step % 4) + 64'h000A_0000 + 64'(64 * step), 4);
      waited = 0;
      while (responder_executed == executed && waited < 2000) begin
        @(negedge core_clk);
        waited++;
      end
      if (responder_executed == executed) begin
        fail($sformatf("ORT sweep step %0d: no READ issued after the oldest entry was answered", step));
        break;
      end
      if (responder_reads_total != 128)
        fail($sformatf("ORT sweep step %0d: %0d READs outstanding, expected 128", step, responder_reads_total));
    end
    responder_pass = 0;
    responder_hold = 0;
    wait_quiet();
  endtask

  // READ COUNTS OF IDLE QPS
  // Every QP but those of the lanes gets its own count, which must stay while
  // READs of the lane QPs issue and end.
  task automatic case_idle_read_counts();
    bit lane_qp[128];
    note("read counts of idle QPs");
    for (int lane = 0; lane < 4; lane++)
      lane_qp[model.window[lane].qp] = 1;
    for (int number = 0; number < 128; number++)
      if (!lane_qp[number])
        ring_post_write(16'h3000 + 16'(16 * number) + 16'h7, 32'(1 + number % 16));
    ring_wait();
    for (int index = 0; index < 24; index++)
      host_read(lane_base(index % 4) + 64'h000B_0000 + 64'(64 * index), random.between(1, 512));
    wait_settled();
    for (int number = 0; number < 128; number++)
      ring_post_expect_model(16'h3000 + 16'(16 * number) + 16'h7);
    ring_wait();
  endtask

  task automatic psn_cases();
    case_psn_after_read();
    case_held_read();
    case_updates_in_flight();
    case_ort_every_entry();
    case_idle_read_counts();
  endtask

  // DR18: 13-BIT ACK COMPARE
  // 690 3-PSN READs of QP 10 complete while a WRITE of QP 11 is left
  // unacknowledged, so that 2070 PSNs of completed READs stay stored behind
  // it. A 12-bit compare takes the oldest as unacknowledged once they are
  // 2048 behind. The timeout is set out of reach meanwhile.
  task automatic case_ack_compare_wrap();
    bit [31:0] status;
    int        waited;
    note("DR18, 13-bit ack compare");
    configure_qp(10, 24'hFFFC00);
    configure_qp(11, 24'h000100);
    configure_window(0, 64'h0000_0002_0000_0000, 28, 10, 64'h0);
    configure_window(1, 64'h0000_0002_1000_0000, 28, 11, 64'h0);
    ring_write(16'h1000, 32'hFF_FFFF);
    ring_sync();
    responder_ack_flags[responder_key(11, 24'h000100)] = ACK_LOSE;
    host_write(64'h0000_0002_1000_0040, 4);
    for (int index = 0; index < 690; index++)
      host_read(64'h0000_0002_0000_0020 + 64'(1024 * index), 512);
    waited = 0;
    while ((host_reads_open != 0 || !host_idle()) && waited < 80000) begin
      @(negedge core_clk);
      waited++;
    end
    if (host_reads_open != 0)
      fail($sformatf("DR18: %0d READs still open", host_reads_open));
    wait_core(200);
    ring_read_value(16'h1004, status);
    if (status[10:0] != 11'd691)
      fail($sformatf("DR18: %0d beats stored behind the unacknowledged WRITE, expected 691", status[10:0]));
    ring_expect(16'h4000 + 16'd160, 32'h000415);

    // The free walker takes about a cycle per packet.
    responder_acknowledge(11, 24'h000100, SYNDROME_ACK);
    wait_quiet();
    for (int polls = 0; polls < 10 && status != 0; polls++) begin
      wait_core(500);
      ring_read_value(16'h1004, status);
    end
    if (status != 0)
      fail($sformatf("DR18: replay status %h after the WRITE was acknowledged, expected an empty buffer", status));
    ring_write(16'h1000, 32'd4096);
  endtask

  // RX FIFO CLEAR CUTTING A RESPONSE
  // A mac reset at a swept point after the tlast of a 9-beat response of
  // QP 100. The core side may have taken part of it, and must drop the rest.
  // The response of QP 101 that follows the reset must have its own effect
  // only, without a resend, and no RX counter may move.
  task automatic case_rx_clear_cut();
    int recovered;
    int delivered;
    note("RX FIFO clear during a response");
    recovered = 0;
    delivered = 0;
    mark_rx_counts();
    for (int step = 0; step < 16; step++) begin
      outgoing_t held[$];
      bit [23:0] next;
      int        packets;
      int        resent_cut;
      int        resent_next;
      next = model.qp[101].next_psn;
      responder_action[responder_key(101, next)] = ACTION_HOLD_RESPONSE;
      host_read(lane_base(1) + 64'h0005_0000 + 64'(64 * step), 64);
      wait_sent();
      wait_for_held(1, "RX FIFO clear");
      resent_cut = fabric_resent_of[100];
      resent_next = fabric_resent_of[101];
      packets = mrx_sent_packets;
      host_read(lane_base(0) + 64'h0006_0000 + 64'(256 * step), 256);
      while (mrx_sent_packets == packets)
        @(negedge mac_clk);
      repeat (step) @(negedge mac_clk);
      held.delete();
      responder_take_held(held);
      mac_reset_pulse(MAC_RESET_NS);
      foreach (held[index])
        responder_requeue(held[index], 0);
      wait_quiet();
      if (fabric_resent_of[101] != resent_next)
        fail($sformatf("RX FIFO clear step %0d: the response after the clear had no effect", step));
      if (fabric_resent_of[100] != resent_cut)
        recovered++;
      else
        delivered++;
    end
    note($sformatf("RX FIFO clear: %0d responses lost and resent, %0d taken before the clear", recovered,
                   delivered));
    if (recovered == 0 || delivered == 0)
      fail("RX FIFO clear: the sweep did not reach both sides of the read");
    expect_case_end("RX FIFO clear", '{0, 0, 0, 0, 0, 0, 0});
  endtask
