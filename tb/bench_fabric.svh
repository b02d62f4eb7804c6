  // FABRIC SIDE: REQUEST SCOREBOARD, RC RESPONDER AND MAC_RX DRIVER

  fabric_packet fabric_new[$];           // packets not yet seen, in issue order
  fabric_packet fabric_order[$];         // every packet in issue order, for occupancy
  bit [6:0]     fabric_local_qp[bit [23:0]];
  int           fabric_resend_next[128];  // next packet index of a running resend, or -1
  bit [23:0]    fabric_resend_wanted[128][$];
  bit           fabric_allow_timeouts;
  bit           fabric_loose;             // any copy of a stored packet may be resent
  bit           responder_gap_allowed[128]; // a lossy packet of the QP was skipped
  int           fabric_timeouts;
  int           fabric_resent_packets;
  int           fabric_new_packets;
  int           fabric_error_ends;
  bit           resend_slot_busy;
  longint       resend_slot_mark;         // mac cycle of the last resend event
  longint       fabric_first_beat_ns[$];  // time of the first beat of each new packet
  int           fabric_resent_of[128];    // resent packets of each QP
  bit           fabric_optional_read[128]; // a READ of the QP may leave although its MRd was given a CA
  byte_list     fabric_optional_bytes[$];
  bit [31:0]    fabric_optional_crc[$];
  int           fabric_resent_index[128][$]; // index of each resent packet of the QP, in order
  bit           fabric_logging;
  byte_list     fabric_log[$];            // packets seen on mac_tx while fabric_logging is set
  bit           fabric_forward_strays;    // a READ that fails its check still reaches the responder
  bit [6:0]     fabric_shift_qp;          // packets of this QP may carry VA + fabric_shift from a point on
  bit [63:0]    fabric_shift;
  bit           fabric_shift_seen;
  int           fabric_unshifted;         // packets seen with the VA before the shift
  bit           fabric_cut_open[128];     // copies of a resend cut short by the QP going down may still leave
  int           fabric_cut_sent[128][$];  // issue order of each copy that the cut resend sent
  int           fabric_cut_over[128];     // copies of released packets beyond what the cut resend may send

  initial begin
    fabric_allow_timeouts = 0;
    fabric_loose = 0;
    fabric_timeouts = 0;
    fabric_resent_packets = 0;
    fabric_new_packets = 0;
    fabric_error_ends = 0;
    resend_slot_busy = 0;
    fabric_logging = 0;
    fabric_forward_strays = 0;
    fabric_shift = 0;
    fabric_shift_seen = 0;
    fabric_unshifted = 0;
    for (int index = 0; index < 128; index++) begin
      fabric_resend_next[index] = -1;
      fabric_resent_of[index] = 0;
      fabric_optional_read[index] = 0;
      fabric_cut_open[index] = 0;
      fabric_cut_over[index] = 0;
    end
  end

  function automatic void fabric_expect(fabric_packet packet);
    fabric_new.push_back(packet);
    fabric_order.push_back(packet);
  endfunction

  function automatic void fabric_forget();
    fabric_new.delete();
    fabric_order.delete();
    for (int index = 0; index < 128; index++) begin
      fabric_resend_next[index] = -1;
      fabric_resend_wanted[index].delete();
      fabric_cut_open[index] = 0;
    end
    resend_slot_busy = 0;
  endfunction

  function automatic bit fabric_idle();
    return fabric_new.size() == 0;
  endfunction

  function automatic int fabric_find(bit [6:0] number, bit [23:0] psn);
    foreach (model.sent[number][index])
      if (model.sent[number][index].psn == psn)
        return index;
    return -1;
  endfunction

  // First packet of a resend from PSN p: the oldest one whose last PSN is at or after p
  function automatic int fabric_resend_start(bit [6:0] number, bit [23:0] psn);
    foreach (model.sent[number][index])
      if (psn_at_or_after(model.sent[number][index].last_psn(), psn))
        return index;
    return -1;
  endfunction

  // Freeing may pass the resend walker, which then goes on from T and sends
  // none of the freed packets. A resend may therefore skip packets of its QP
  // from index first up to index next, provided that the model takes all of
  // them as freed.
  function automatic bit fabric_freed_between(bit [6:0] number, int first, int next);
    if (first < 0 || next <= first || next > model.sent[number].size())
      return 0;
    for (int index = first; index < next; index++)
      if (!model.freed(model.sent[number][index]))
        return 0;
    return 1;
  endfunction

  // A copy of a packet that its QP stored before it last went down
  function automatic bit fabric_released_copy(bit [6:0] number, byte_list bytes, bit [31:0] crc);
    foreach (fabric_order[index])
      if (fabric_order[index].released && fabric_order[index].local_qp == number &&
          fabric_order[index].bytes == bytes && fabric_order[index].crc == crc)
        return 1;
    return 0;
  endfunction

  // RESEND CUT SHORT
  // The QP of a resend that waits or runs has just gone down, and the bench
  // has not yet forgotten its packets. At most count of them, from where the
  // resend stood, may still leave. The caller knows the bound.
  function automatic void fabric_cut_resend(bit [6:0] number, int count);
    int first;
    first = fabric_resend_next[number];
    foreach (fabric_resend_wanted[number][position]) begin
      int start;
      start = fabric_resend_start(number, fabric_resend_wanted[number][position]);
      if (start >= 0 && (first < 0 || start < first))
        first = start;
    end
    fabric_cut_sent[number].delete();
    fabric_cut_over[number] = 0;
    fabric_cut_open[number] = first >= 0;
    if (first >= 0)
      model.cut_resend(number, first, count, fabric_order);
  endfunction

  // Any other packet of the QP on mac_tx comes after every copy of the cut.
  function automatic void fabric_cut_close(bit [6:0] number);
    fabric_cut_open[number] = 0;
    model.cut[number].delete();
  endfunction

  // A copy of a released packet that the cut resend may send is counted and
  // kept from the responder. Past the cut, the first copy is reported and the
  // rest are counted for the test.
  function automatic bit fabric_cut_check(bit [6:0] number, bit [23:0] psn, byte_list bytes, bit [31:0] crc);
    fabric_packet packet;
    if (!fabric_cut_open[number])
      return 0;
    packet = model.cut_copy(number, bytes, crc, fabric_order);
    if (packet != null) begin
      fabric_cut_sent[number].push_back(packet.index);
      fabric_resent_packets++;
      fabric_resent_of[number]++;
      resend_slot_busy = 1;
      resend_slot_mark = mac_cycle;
      return 1;
    end
    fabric_cut_over[number]++;
    if (fabric_cut_over[number] == 1)
      fail($sformatf("QP %0d resent PSN %h, stored before the QP went down during the resend and not on its way then",
                     number, psn));
    return 1;
  endfunction

  // A resend whose packets were all freed before the walker reached them
  // sends nothing.
  function automatic bit fabric_wanted_freed(bit [6:0] number);
    foreach (fabric_resend_wanted[number][position]) begin
      int start;
      start = fabric_resend_start(number, fabric_resend_wanted[number][position]);
      if (start >= 0 && !fabric_freed_between(number, start, model.sent[number].size()))
        return 0;
    end
    return 1;
  endfunction

  function automatic byte_list fabric_shifted(byte_list bytes);
    byte_list result;
    result = bytes;
    put_word_be(result, 12, get_word_be(bytes, 12, 8) + fabric_shift, 8);
    return result;
  endfunction

  // Packets of the shifted QP carry the VA before or after a window offset
  // write, and once one carries the later VA every following one must.
  function automatic bit fabric_check_shift(byte_list bytes, bit [31:0] crc);
    byte_list shifted;
    if (fabric_shift == 0 || fabric_new.size() == 0 || fabric_new[0].local_qp != fabric_shift_qp)
      return 0;
    if (fabric_new[0].bytes == bytes && fabric_new[0].crc == crc) begin
      if (fabric_shift_seen)
        fail($sformatf("QP %0d PSN %h carries the VA before the offset write after one with the VA after it",
                       fabric_shift_qp, fabric_new[0].psn));
      fabric_unshifted++;
      return 0;
    end
    shifted = fabric_shifted(fabric_new[0].bytes);
    if (bytes.size() != shifted.size() || bytes[0:11] != shifted[0:11])
      return 0;

    // A packet in the place of the next one with any other VA is reported
    // and passed on, so that the stream goes on.
    if (shifted != bytes || crc_engine::packet(shifted) != crc) begin
      fail($sformatf("QP %0d PSN %h carries VA %h, expected %h with the offset before the write or %h after it",
                     fabric_shift_qp, fabric_new[0].psn, get_word_be(bytes, 12, 8),
                     get_word_be(fabric_new[0].bytes, 12, 8), get_word_be(shifted, 12, 8)));
      void'(fabric_new.pop_front());
      fabric_new_packets++;
      return 1;
    end
    fabric_shift_seen = 1;
    fabric_new[0].bytes = shifted;
    fabric_new[0].crc = crc;
    if (!fabric_new[0].is_read) begin
      byte_list payload;
      int       length;
      length = int'(get_word_be(bytes, 24, 4));
      for (int index = 0; index < length; index++)
        payload.push_back(bytes[28 + index]);
      model.memory.write_range(get_word_be(bytes, 12, 8), payload);
    end
    void'(fabric_new.pop_front());
    fabric_new_packets++;
    return 1;
  endfunction

  function automatic void fabric_apply(rx_reaction reaction);
    if (reaction.qp_failed)
      foreach (reaction.reads[index])
        host_allow_abort(reaction.reads[index]);
    // The slot took the request, so an earlier resend of the QP has ended.
    if (reaction.resend != null) begin
      if (fabric_wanted_freed(reaction.resend.qp))
        fabric_resend_wanted[reaction.resend.qp].delete();
      fabric_resend_next[reaction.resend.qp] = -1;
      fabric_resend_wanted[reaction.resend.qp].push_back(reaction.resend.psn);
      resend_slot_busy = 1;
      resend_slot_mark = mac_cycle;
    end
  endfunction

  // One whole packet seen on mac_tx; returns 1 when the responder should see it.
  function automatic bit fabric_check(byte_list bytes, bit [31:0] crc);
    bit [23:0]    destination;
    bit [6:0]     number;
    bit [23:0]    psn;
    int           index;
    int           start;
    fabric_packet packet;
    rx_reaction   reaction;

    if (fabric_check_shift(bytes, crc))
      return 1;
    foreach (fabric_new[position]) begin
      if (fabric_new[position].bytes == bytes && fabric_new[position].crc == crc) begin
        fabric_cut_close(fabric_new[position].local_qp);
        for (int skipped = 0; skipped <= position; skipped++) begin
          if (skipped < position)
            responder_gap_allowed[fabric_new[0].local_qp] = 1;
          void'(fabric_new.pop_front());
        end
        fabric_new_packets++;
        return 1;
      end
      if (!fabric_new[position].lossy)
        break;
    end

    if (bytes.size() < 28) begin
      fail($sformatf("mac_tx packet of %0d bytes: %s", bytes.size(), hex_bytes(bytes)));
      return 0;
    end
    destination = 24'(get_word_be(bytes, 5, 3));
    psn = 24'(get_word_be(bytes, 9, 3));
    if (!fabric_local_qp.exists(destination)) begin
      fail($sformatf("mac_tx packet for unknown destination QP %h: %s", destination, hex_bytes(bytes)));
      return 0;
    end
    number = fabric_local_qp[destination];
    index = fabric_find(number, psn);
    if (index < 0 && fabric_optional_read[number] && bytes[0] == OP_READ_REQUEST) begin
      fabric_optional_bytes.push_back(bytes);
      fabric_optional_crc.push_back(crc);
      return 0;
    end
    if ((index < 0 || model.sent[number][index].bytes != bytes || model.sent[number][index].crc != crc) &&
        fabric_released_copy(number, bytes, crc)) begin
      if (!fabric_cut_check(number, psn, bytes, crc))
        fail($sformatf("QP %0d resent PSN %h, a packet stored before the QP went down", number, psn));
      return 0;
    end
    if (index < 0) begin
      if (fabric_new.size() > 0)
        fail($sformatf("mac_tx packet differs from the next expected one\n  expected %s crc %h\n  seen     %s crc %h",
                       hex_bytes(fabric_new[0].bytes, 64), fabric_new[0].crc, hex_bytes(bytes, 64), crc));
      else
        fail($sformatf("unexpected mac_tx packet QP %0d PSN %h: %s", number, psn, hex_bytes(bytes)));
      return fabric_forward_strays && bytes[0] == OP_READ_REQUEST;
    end
    packet = model.sent[number][index];
    if (packet.bytes != bytes || packet.crc != crc) begin
      fail($sformatf("mac_tx packet QP %0d PSN %h differs from its first copy\n  expected %s crc %h\n  seen     %s crc %h",
                     number, psn, hex_bytes(packet.bytes, 64), packet.crc, hex_bytes(bytes, 64), crc));
      return fabric_forward_strays && bytes[0] == OP_READ_REQUEST;
    end
    fabric_cut_close(number);

    // Loose mode does not check where a resend starts, so any resent copy
    // answers the resends the model asked for on this QP.
    if (fabric_loose) begin
      fabric_resend_wanted[number].delete();
      fabric_count_resent(number, index);
      return 1;
    end
    if (fabric_resend_next[number] == index ||
        fabric_freed_between(number, fabric_resend_next[number], index)) begin
      fabric_resend_next[number] = index + 1;
    end else if (fabric_resend_wanted[number].size() > 0) begin
      start = fabric_resend_start(number, fabric_resend_wanted[number].pop_front());
      if (index != start && !fabric_freed_between(number, start, index)) begin
        fail($sformatf("resend of QP %0d starts at PSN %h, expected the packet at index %0d", number, psn, start));
        return 0;
      end
      fabric_resend_next[number] = index + 1;
    end else if (fabric_allow_timeouts) begin
      reaction = model.timeout(number);
      fabric_timeouts++;
      if (reaction.resend == null) begin
        fail($sformatf("QP %0d resent PSN %h after its retries ran out", number, psn));
        fabric_apply(reaction);
        return 0;
      end
      start = fabric_resend_start(number, reaction.resend.psn);
      if (index != start && !fabric_freed_between(number, start, index)) begin
        fail($sformatf("timeout resend of QP %0d starts at PSN %h, expected PSN %h", number, psn, reaction.resend.psn));
        return 0;
      end
      fabric_resend_next[number] = index + 1;
    end else begin
      fail($sformatf("unexpected resend of QP %0d PSN %h", number, psn));
      return 0;
    end
    fabric_count_resent(number, index);
    resend_slot_busy = 1;
    resend_slot_mark = mac_cycle;
    return 1;
  endfunction

  // A test may stop the responder's output at a given resent packet, before
  // its answer can leave.
  function automatic void fabric_count_resent(bit [6:0] number, int index);
    fabric_resent_packets++;
    fabric_resent_index[number].push_back(index);
    fabric_resent_of[number]++;
    if (fabric_resent_packets == responder_pause_at_resent)
      responder_hold = 1;
  endfunction

  // The slot is taken to be free again a while after the last resend event,
  // and a resent packet after that starts a resend of its own.
  always @(posedge mac_clk)
    if (resend_slot_busy && mac_cycle - resend_slot_mark > 160) begin
      resend_slot_busy = 0;
      for (int index = 0; index < 128; index++)
        fabric_resend_next[index] = -1;
    end

  // MAC_TX MONITOR
  int       mtx_ready_percent;
  bit       mtx_hold;
  bit       mtx_stalled;
  beat_t    mtx_stalled_beat;
  bit [31:0] mtx_stalled_crc;
  bit       mtx_stalled_error;
  byte_list mtx_bytes;
  bit       mtx_open;               // a packet has started and not ended

  initial begin
    mac_tx_tready = 0;
    mtx_ready_percent = 100;
    mtx_hold = 0;
    mtx_stalled = 0;
    mtx_open = 0;
  end

  always @(negedge mac_clk) begin
    beat_t beat;
    bit    ready;
    bit    settled_core_reset;
    ready = !mtx_hold && (mtx_ready_percent >= 100 || random.chance(mtx_ready_percent));
    mac_tx_tready = ready;
    beat.data = mac_tx_tdata;
    beat.keep = mac_tx_tkeep;
    beat.last = mac_tx_tlast;
    settled_core_reset = checks_armed && core_reset_mac_age > RESET_SETTLE_CYCLES;

    if (mtx_stalled && !mac_path_unsettled()) begin
      if (!mac_tx_tvalid)
        fail("mac_tx_tvalid dropped without a transfer");
      else if (beat.data != mtx_stalled_beat.data || beat.keep != mtx_stalled_beat.keep ||
               beat.last != mtx_stalled_beat.last || mac_tx_error != mtx_stalled_error ||
               (beat.last && mac_tx_crc != mtx_stalled_crc))
        fail("mac_tx beat changed while tready was low");
    end
    if (checks_armed && mac_reset_age > RESET_SETTLE_CYCLES && mac_tx_tvalid)
      fail("mac_tx_tvalid high during mac reset");
    if (checks_armed && core_rst_n && core_release_age > 64 && mac_tx_tvalid === 1'b0 &&
        (mac_tx_tlast !== 1'b0 || mac_tx_tkeep !== '0 || mac_tx_error !== 1'b0))
      fail($sformatf("mac_tx_tvalid low with tlast %b, tkeep %h, error %b", mac_tx_tlast, mac_tx_tkeep, mac_tx_error));
    if (settled_core_reset && mac_tx_tvalid && !mtx_open)
      fail("mac_tx_tvalid high during core reset with no packet to end");

    // In a core reset only a beat presented before it, then the error end, may leave.
    if (checks_armed && mac_rst_n && mac_tx_tvalid === 1'b1 && ready) begin
      if (settled_core_reset && !(beat.last && mac_tx_error) && !mtx_stalled)
        fail("mac_tx beat other than the error end during core reset");
      if (settled_core_reset && beat.last && mac_tx_error && beat.keep != 32'hFFFF_FFFF)
        fail($sformatf("error end beat with tkeep %h, not all ones", beat.keep));
      if (mac_tx_error) begin
        if (!beat.last)
          fail("mac_tx_error without mac_tx_tlast");
        if (core_rst_n && core_release_age > 64)
          fail("mac_tx_error outside a core reset");
        if (!mtx_open)
          fail("mac_tx error end with no packet open");
        fabric_end_packet(1'b1, 32'h0);
      end else begin
        fabric_collect_beat(beat, mac_tx_crc);
      end
    end
    mtx_stalled = checks_armed && mac_tx_tvalid === 1'b1 && !ready;
    mtx_stalled_beat = beat;
    mtx_stalled_crc = mac_tx_crc;
    mtx_stalled_error = mac_tx_error;
  end

  // The MAC drops a packet it was taking when it is reset.
  always @(negedge mac_clk)
    if (!mac_rst_n && mtx_open) begin
      mtx_bytes.delete();
      mtx_open = 0;
    end

  function automatic void fabric_collect_beat(beat_t beat, bit [31:0] crc);
    int count;
    count = 0;
    if (!mtx_open && latency_probe)
      fabric_first_beat_ns.push_back(now_ps());
    mtx_open = 1;
    for (int lane = 0; lane < 32; lane++) begin
      if (beat.keep[lane]) begin
        if (lane != count)
          fail($sformatf("mac_tx_tkeep %h not contiguous from lane 0", beat.keep));
        count++;
        mtx_bytes.push_back(beat.data[8*lane +: 8]);
      end
    end
    if (!beat.last && count != 32)
      fail($sformatf("mac_tx beat before tlast not full (tkeep %h)", beat.keep));
    if (count == 0)
      fail("mac_tx beat with no byte");
    if (mtx_bytes.size() > 9 * 32)
      fail("mac_tx packet longer than 9 beats");
    if (beat.last)
      fabric_end_packet(1'b0, crc);
  endfunction

  function automatic void fabric_end_packet(bit error, bit [31:0] crc);
    byte_list bytes;
    bytes = mtx_bytes;
    mtx_bytes.delete();
    mtx_open = 0;
    if (error) begin
      fabric_error_ends++;
      return;
    end
    if (fabric_logging)
      fabric_log.push_back(bytes);
    if (fabric_check(bytes, crc))
      responder_request(bytes);
  endfunction

  // RC RESPONDER
  typedef enum int {
    ACTION_NONE,
    ACTION_LOSE_REQUEST,      // the request at this PSN is lost on the way, once
    ACTION_BAD_RESPONSE,      // the response at this PSN fails its ICRC, once
    ACTION_DUPLICATE_RESPONSE,// the response at this PSN is sent twice, once
    ACTION_FATAL_NAK,         // the request at this PSN is answered by a fatal NAK
    ACTION_HOLD_RESPONSE,     // responses of the READ at this PSN wait for responder_release
    ACTION_LOSE_DUPLICATE,    // a repeated request at this PSN is lost on the way, once
    ACTION_DUPLICATE_LATE     // the response at this PSN is sent again after responder_release
  } responder_action_e;

  // Acknowledge packets at a PSN: lost, held for responder_release, or sent twice, once
  localparam bit [2:0] ACK_LOSE  = 3'b001;
  localparam bit [2:0] ACK_HOLD  = 3'b010;
  localparam bit [2:0] ACK_TWICE = 3'b100;

  typedef struct {
    byte_list bytes;
    bit       error;
    longint   not_before;       // mac cycle
    int       read_qp;          // QP whose READ ends with this packet, or -1
    bit       held;
  } outgoing_t;

  remote_memory responder_memory;
  bit [23:0] responder_expected[128];
  bit        responder_nak_sent[128];
  int        responder_reads_open[128];
  int        responder_reads_peak[128];
  int        responder_limit[128];
  int        responder_reads_total;
  int        responder_reads_total_peak;
  int        responder_ort_limit;
  bit        responder_silent[128];
  int        responder_writes_unacked[128];
  int        responder_ack_every;
  bit        responder_ack_flush;       // ACKs that wait for ack_every leave once the fabric is quiet
  int        responder_ack_drop_percent;
  int        responder_delay_min;
  int        responder_delay_max;
  int        responder_gap_percent;
  bit        responder_strict;
  bit        responder_hold;
  int        responder_pass;             // packets that may still leave while responder_hold is set
  int        responder_pause_at_resent;  // responder_hold rises at this resent packet
  bit        responder_reexecute;        // a repeated READ reads the memory again
  int        responder_executed;
  int        responder_duplicates;
  int        responder_naks;
  responder_action_e responder_action[bit [30:0]];
  int        responder_action_uses[bit [30:0]]; // uses of an action beyond the first
  bit [2:0]  responder_ack_flags[bit [30:0]];
  byte_list  responder_cache[bit [30:0]];
  outgoing_t responder_out[$];

  initial begin
    responder_memory = new();
    responder_ack_every = 1;
    responder_ack_flush = 1;
    responder_ack_drop_percent = 0;
    responder_delay_min = 0;
    responder_delay_max = 0;
    responder_gap_percent = 0;
    responder_strict = 1;
    responder_hold = 0;
    responder_pass = 0;
    responder_pause_at_resent = -1;
    responder_reexecute = 0;
    responder_executed = 0;
    responder_duplicates = 0;
    responder_naks = 0;
    responder_reads_total = 0;
    responder_reads_total_peak = 0;
    responder_ort_limit = 128;
    for (int index = 0; index < 128; index++) begin
      responder_reads_open[index] = 0;
      responder_reads_peak[index] = 0;
      responder_limit[index] = 16;
      responder_silent[index] = 0;
      responder_writes_unacked[index] = 0;
      responder_nak_sent[index] = 0;
    end
  end

  function automatic bit [30:0] responder_key(bit [6:0] number, bit [23:0] psn);
    return {number, psn};
  endfunction

  function automatic void responder_action_used(bit [30:0] key);
    if (responder_action_uses.exists(key) && responder_action_uses[key] > 1) begin
      responder_action_uses[key]--;
      return;
    end
    responder_action_uses.delete(key);
    responder_action.delete(key);
  endfunction

  function automatic void responder_queue(byte_list bytes, bit error, int read_qp, bit held = 0);
    outgoing_t entry;
    entry.bytes = bytes;
    entry.error = error;
    entry.not_before = mac_cycle + longint'(random.between(responder_delay_min, responder_delay_max));
    entry.read_qp = read_qp;
    entry.held = held;
    responder_out.push_back(entry);
  endfunction

  function automatic void responder_acknowledge(bit [6:0] number, bit [23:0] psn, bit [7:0] syndrome);
    bit        error;
    bit [2:0]  flags;
    bit [30:0] key;
    key = responder_key(number, psn);
    flags = 0;
    if (responder_ack_flags.exists(key)) begin
      flags = responder_ack_flags[key];
      responder_ack_flags.delete(key);
    end
    error = (syndrome == SYNDROME_ACK) && responder_ack_drop_percent > 0 && random.chance(responder_ack_drop_percent);
    responder_queue(acknowledge_bytes({17'h0, number}, psn, syndrome), error || flags[0], -1, flags[1]);
    if (flags[2])
      responder_queue(acknowledge_bytes({17'h0, number}, psn, syndrome), 1'b0, -1, flags[1]);
    if (syndrome != SYNDROME_ACK)
      responder_naks++;
  endfunction

  // The remote end of the QP whose destination is in the packet, sending
  // towards our local QP.
  function automatic void responder_request(byte_list bytes);
    bit [23:0]  destination;
    bit [6:0]   number;
    bit [23:0]  psn;
    bit [7:0]   opcode;
    bit [63:0]  address;
    int         length;
    int         count;
    bit [30:0]  key;
    responder_action_e action;

    destination = 24'(get_word_be(bytes, 5, 3));
    number = fabric_local_qp[destination];
    psn = 24'(get_word_be(bytes, 9, 3));
    opcode = bytes[0];
    address = get_word_be(bytes, 12, 8);
    length = int'(get_word_be(bytes, 24, 4));
    count = (opcode == OP_READ_REQUEST) ? (length + 255) / 256 : 1;
    key = responder_key(number, psn);
    action = responder_action.exists(key) ? responder_action[key] : ACTION_NONE;
    if (responder_silent[number])
      return;

    if (psn == responder_expected[number]) begin
      if (action == ACTION_LOSE_REQUEST) begin
        responder_action_used(key);
        return;
      end
      responder_nak_sent[number] = 0;
      responder_gap_allowed[number] = 0;

      // A remote QP that answers with a fatal NAK is in its error state and stays silent.
      if (action == ACTION_FATAL_NAK) begin
        responder_action_used(key);
        responder_acknowledge(number, psn, 8'h62);
        responder_silent[number] = 1;
        return;
      end
      responder_executed++;
      if (opcode == OP_WRITE_ONLY) begin
        byte_list payload;
        for (int index = 0; index < length; index++)
          payload.push_back(bytes[28 + index]);
        responder_memory.write_range(address, payload);
        responder_expected[number] = psn + 1;
        responder_writes_unacked[number]++;
        if (responder_writes_unacked[number] >= responder_ack_every) begin
          responder_acknowledge(number, psn, SYNDROME_ACK);
          responder_writes_unacked[number] = 0;
        end
      end else begin
        bit held;
        held = (action == ACTION_HOLD_RESPONSE);
        if (held)
          responder_action_used(key);
        responder_reads_open[number]++;
        responder_reads_total++;
        if (responder_reads_open[number] > responder_reads_peak[number])
          responder_reads_peak[number] = responder_reads_open[number];
        if (responder_reads_total > responder_reads_total_peak)
          responder_reads_total_peak = responder_reads_total;
        if (responder_reads_open[number] > responder_limit[number])
          fail($sformatf("responder: QP %0d has %0d READs outstanding, over its limit of %0d", number,
                         responder_reads_open[number], responder_limit[number]));
        for (int response = 0; response < count; response++) begin
          byte_list packet;
          packet = responder_read_response(number, psn, address, length, response);
          responder_send_response(number, psn + 24'(response), packet, response == count - 1, held);
        end
        responder_expected[number] = psn + 24'(count);
      end
      return;
    end

    if (psn_after(responder_expected[number], psn)) begin
      if (action == ACTION_LOSE_DUPLICATE) begin
        responder_action_used(key);
        return;
      end
      responder_duplicates++;
      if (opcode == OP_WRITE_ONLY) begin
        responder_acknowledge(number, responder_expected[number] - 1, SYNDROME_ACK);
      end else begin
        for (int response = 0; response < count; response++) begin
          bit [30:0] cached;
          cached = responder_key(number, psn + 24'(response));
          if (responder_reexecute)
            void'(responder_read_response(number, psn, address, length, response));
          if (!responder_cache.exists(cached))
            fail($sformatf("responder: duplicate READ QP %0d PSN %h was never answered", number, psn));
          else
            responder_send_response(number, psn + 24'(response), responder_cache[cached], 1'b0, 1'b0);
        end
      end
      return;
    end

    if (responder_strict && !responder_gap_allowed[number])
      fail($sformatf("responder: QP %0d PSN %h arrived while %h was expected", number, psn,
                     responder_expected[number]));
    if (!responder_nak_sent[number]) begin
      responder_nak_sent[number] = 1;
      responder_acknowledge(number, responder_expected[number], SYNDROME_NAK_SEQ);
    end
  endfunction

  // Response k of a READ, read from the memory now and kept for repeats
  function automatic byte_list responder_read_response(bit [6:0] number, bit [23:0] psn, bit [63:0] address,
                                                       int length, int response);
    byte_list payload;
    byte_list packet;
    bit [7:0] opcode;
    int       count;
    int       size;
    count = (length + 255) / 256;
    size = (response < count - 1) ? 256 : length - 256 * (count - 1);
    payload = responder_memory.read_range(address + 64'(256 * response), size);
    opcode = (count == 1) ? OP_READ_ONLY : (response == 0) ? OP_READ_FIRST :
             (response == count - 1) ? OP_READ_LAST : OP_READ_MIDDLE;
    packet = response_bytes(opcode, {17'h0, number}, psn + 24'(response), payload);
    responder_cache[responder_key(number, psn + 24'(response))] = packet;
    return packet;
  endfunction

  function automatic void responder_send_response(bit [6:0] number, bit [23:0] psn, byte_list packet, bit last,
                                                  bit held);
    bit [30:0]         key;
    responder_action_e action;
    key = responder_key(number, psn);
    action = responder_action.exists(key) ? responder_action[key] : ACTION_NONE;
    if (action == ACTION_BAD_RESPONSE) begin
      responder_action_used(key);
      responder_queue(packet, 1'b1, last ? int'(number) : -1, held);
      return;
    end
    responder_queue(packet, 1'b0, last ? int'(number) : -1, held);
    if (action == ACTION_DUPLICATE_RESPONSE || action == ACTION_DUPLICATE_LATE) begin
      responder_action_used(key);
      responder_queue(packet, 1'b0, -1, held || action == ACTION_DUPLICATE_LATE);
    end
  endfunction

  // A packet of the bench's own ahead of everything queued
  function automatic void responder_inject(byte_list bytes, bit error);
    outgoing_t entry;
    entry.bytes = bytes;
    entry.error = error;
    entry.not_before = 0;
    entry.read_qp = -1;
    entry.held = 0;
    responder_out.push_front(entry);
  endfunction

  function automatic void responder_release();
    foreach (responder_out[index])
      responder_out[index].held = 0;
  endfunction

  // Held packets, taken out of the queue in their order so that a test can
  // place them itself
  function automatic void responder_take_held(ref outgoing_t taken[$]);
    outgoing_t kept[$];
    foreach (responder_out[index])
      if (responder_out[index].held)
        taken.push_back(responder_out[index]);
      else
        kept.push_back(responder_out[index]);
    responder_out = kept;
  endfunction

  // A packet that leaves in order, not before the given mac cycle
  function automatic void responder_requeue(outgoing_t entry, longint not_before);
    entry.not_before = not_before;
    entry.held = 0;
    responder_out.push_back(entry);
  endfunction

  // Remote QP state follows the configuration of the local QP.
  function automatic void responder_configure(bit [6:0] number, bit [23:0] psn, bit [23:0] destination);
    responder_expected[number] = psn;
    responder_nak_sent[number] = 0;
    responder_gap_allowed[number] = 0;
    responder_writes_unacked[number] = 0;
    responder_reads_open[number] = 0;
    responder_silent[number] = 0;
    fabric_local_qp[destination] = number;
  endfunction

  function automatic bit responder_idle();
    return responder_out.size() == 0 && !mrx_busy;
  endfunction

  // Acknowledge writes that wait for ack_every once the fabric is quiet.
  always @(negedge mac_clk)
    if (responder_ack_flush && responder_ack_every > 1 && responder_out.size() == 0 && !mtx_open && mac_cycle % 64 == 0)
      for (int index = 0; index < 128; index++)
        if (responder_writes_unacked[index] > 0) begin
          responder_acknowledge(7'(index), responder_expected[index] - 1, SYNDROME_ACK);
          responder_writes_unacked[index] = 0;
        end

  // MAC_RX DRIVER
  bit        mrx_busy;
  bit        mrx_cut;       // a core reset cut the packet on the bus, so the block drops it
  outgoing_t mrx_packet;
  beat_list  mrx_beats;
  int        mrx_beat;
  bit        mrx_ready_seen;
  int        mrx_sent_packets;
  int        mrx_sent_beats;

  initial begin
    mac_rx_tvalid = 0;
    mac_rx_tdata = '0;
    mac_rx_tkeep = '0;
    mac_rx_tlast = 0;
    mac_rx_error = 0;
    mrx_busy = 0;
    mrx_cut = 0;
    mrx_ready_seen = 0;
    mrx_sent_packets = 0;
    mrx_sent_beats = 0;
  end

  // The MAC loses what it was sending when it is reset.
  function automatic void responder_abort();
    responder_out.delete();
    mrx_busy = 0;
    mrx_cut = 0;
    mac_rx_tvalid = 0;
    for (int index = 0; index < 128; index++)
      responder_reads_open[index] = 0;
    responder_reads_total = 0;
  endfunction

  always @(negedge mac_clk) begin
    if (mac_rx_tvalid && mrx_ready_seen && mrx_busy) begin
      mrx_sent_beats++;
      if (!mac_rst_n)
        fail("mac_rx took a beat while mac_rst_n was low");
      if (mrx_beat == mrx_beats.size() - 1) begin
        mrx_busy = 0;
        if (!mrx_cut)
          mrx_packet_sent(mrx_packet);
        mrx_cut = 0;
      end else begin
        mrx_beat++;
      end
      mac_rx_tvalid = 0;
    end

    // Held responses stay back; everything else leaves in order.
    if (!mrx_busy && (!responder_hold || responder_pass > 0) && mac_rst_n)
      foreach (responder_out[position]) begin
        if (responder_out[position].held)
          continue;
        if (responder_out[position].not_before <= mac_cycle) begin
          mrx_packet = responder_out[position];
          responder_out.delete(position);
          mrx_beats = bytes_to_beats(mrx_packet.bytes);
          mrx_beat = 0;
          mrx_busy = 1;
          if (responder_hold)
            responder_pass--;
        end
        break;
      end

    if (mrx_busy && !mac_rx_tvalid) begin
      if (responder_gap_percent == 0 || !random.chance(responder_gap_percent)) begin
        mac_rx_tvalid = 1;
        mac_rx_tdata = mrx_beats[mrx_beat].data;
        mac_rx_tkeep = mrx_beats[mrx_beat].keep;
        mac_rx_tlast = mrx_beats[mrx_beat].last;
        mac_rx_error = mrx_beats[mrx_beat].last && mrx_packet.error;
      end
    end
    mrx_ready_seen = mac_rx_tready;
    if (checks_armed && (mac_reset_age > RESET_SETTLE_CYCLES || core_reset_mac_age > RESET_SETTLE_CYCLES) &&
        mac_rx_tready)
      fail("mac_rx_tready high during a reset");
  end

  // The block sees the packet once its last beat is in, in arrival order.
  function automatic void mrx_packet_sent(outgoing_t packet);
    rx_reaction reaction;
    mrx_sent_packets++;
    if (packet.read_qp >= 0) begin
      responder_reads_open[packet.read_qp]--;
      responder_reads_total--;
    end
    reaction = model.receive(packet.bytes, packet.error, !resend_slot_busy);
    if (reaction.outcome == RX_ACCEPTED)
      host_response_in(reaction.reads[0]);
    fabric_apply(reaction);
  endfunction
