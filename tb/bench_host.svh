  // PCIE HOST: TLP DRIVER ON PCIE_RX

  tlp       host_queue[$];
  int       host_queue_gap[$];        // idle cycles before each queued TLP
  tlp       host_tlp;                 // TLP on the bus
  bit       host_active;
  beat_list host_beats;
  int       host_beat;                // index of the beat on the bus
  bit       host_ready_seen;
  bit       host_paused;
  int       host_gap_percent;
  longint   host_accepted_beats;
  longint   host_first_cycle;         // first and last accepted beat of a measurement
  longint   host_last_cycle;
  longint   host_measured_beats;
  bit       host_measuring;
  longint   host_tlp_start_cycle;
  int       host_tlps_accepted;

  // Latency probe: accept cycle of the first beat of each TLP, in order
  longint   host_accept_time_ns[$];
  bit       latency_probe;
  bit       host_random_class;        // MWrs and MRds get a random TC and Attr

  initial begin
    pcie_rx_tvalid = 0;
    pcie_rx_tdata = '0;
    pcie_rx_tkeep = '0;
    pcie_rx_tlast = 0;
    host_tlp = null;
    host_active = 0;
    host_beat = 0;
    host_ready_seen = 0;
    host_paused = 0;
    host_gap_percent = 0;
    host_accepted_beats = 0;
    host_measuring = 0;
    host_measured_beats = 0;
    host_tlps_accepted = 0;
    latency_probe = 0;
    host_random_class = 0;
  end

  function automatic void host_send(tlp request);
    if (host_random_class && (request.is_read() || request.is_write())) begin
      request.traffic_class = 3'(random.below(8));
      request.attributes = 2'(random.below(4));
    end
    host_queue.push_back(request);
    host_queue_gap.push_back(0);
  endfunction

  // Idle cycles on pcie_rx between the TLP queued last and the one before it
  function automatic void host_space_last(int gap);
    host_queue_gap[host_queue_gap.size() - 1] = gap;
  endfunction

  function automatic bit host_idle();
    return host_queue.size() == 0 && !host_active;
  endfunction

  // The PCIe controller is reset with core_rst_n: whatever it was sending is gone.
  function automatic void host_abort();
    host_queue.delete();
    host_queue_gap.delete();
    host_active = 0;
    pcie_rx_tvalid = 0;
    pcie_rx_tlast = 0;
  endfunction

  always @(negedge core_clk) begin
    bit accepted_last;
    accepted_last = 0;
    if (pcie_rx_tvalid && host_ready_seen && host_active) begin
      host_accepted_beats++;
      if (host_measuring) begin
        if (host_measured_beats == 0)
          host_first_cycle = core_cycle;
        host_last_cycle = core_cycle;
        host_measured_beats++;
      end
      if (host_beat == 0 && latency_probe)
        host_accept_time_ns.push_back(now_ps());
      if (!core_rst_n)
        fail("pcie_rx took a beat while core_rst_n was low");
      accepted_last = pcie_rx_tlast;
      host_beat++;
      pcie_rx_tvalid = 0;
    end
    if (accepted_last) begin
      host_active = 0;
      host_tlp_accepted(host_tlp);
    end

    if (!host_active && host_queue.size() > 0 && !host_paused) begin
      if (host_queue_gap[0] > 0) begin
        host_queue_gap[0]--;
      end else begin
        host_tlp = host_queue.pop_front();
        void'(host_queue_gap.pop_front());
        host_beats = host_tlp.beats();
        host_beat = 0;
        host_active = 1;
      end
    end

    if (host_active && !pcie_rx_tvalid) begin
      if (host_gap_percent == 0 || !random.chance(host_gap_percent)) begin
        pcie_rx_tvalid = 1;
        pcie_rx_tdata = host_beats[host_beat].data;
        pcie_rx_tkeep = host_beats[host_beat].keep;
        pcie_rx_tlast = host_beats[host_beat].last;
      end
    end
    host_ready_seen = pcie_rx_tready;
    if (core_quiet() && pcie_rx_tready)
      fail("pcie_rx tready high during core reset");
  end

  // COMPLETION SCOREBOARD
  // Parser completions are expected as they are predicted. CplDs of a READ
  // follow from the READ itself, one per response in order, and a CA may
  // end the READ once its QP has gone down.
  completion  host_expected[256][$];
  read_record host_record[256];
  int         host_read_responses[256];
  int         host_read_delivered[256];
  bit         host_read_may_abort[256];
  int         host_responses_in[256];   // responses of the READ that are wholly in on mac_rx
  int         cpl_responses_in;         // the same, when the completion on pcie_tx began
  bit         host_tag_busy[256];
  int         host_reads_open;
  int         host_completions_seen;
  int         host_completion_beats;
  int         host_aborts_seen;
  bit         host_unissue_allowed[256]; // the READ of this MRd may turn into a UR (window change)
  bit         host_logging;
  byte_list   host_log[$];              // completions seen while host_logging is set

  initial begin
    host_reads_open = 0;
    host_completions_seen = 0;
    host_completion_beats = 0;
    host_aborts_seen = 0;
    host_logging = 0;
    for (int index = 0; index < 256; index++) begin
      host_tag_busy[index] = 0;
      host_record[index] = null;
      host_unissue_allowed[index] = 0;
    end
  end

  function automatic void host_expect(completion expected);
    host_expected[expected.tag].push_back(expected);
  endfunction

  function automatic void host_allow_abort(read_record read);
    if (host_record[read.tag] == read)
      host_read_may_abort[read.tag] = 1;
  endfunction

  function automatic int host_free_tag();
    int start;
    start = random.below(256);
    for (int step = 0; step < 256; step++)
      if (!host_tag_busy[(start + step) % 256])
        return (start + step) % 256;
    return -1;
  endfunction

  // Prediction for each TLP as it is taken
  function automatic void host_tlp_accepted(tlp request);
    prediction result;
    host_tlps_accepted++;
    result = model.accept_tlp(request);
    case (result.outcome)
      OUTCOME_WRITE: fabric_expect(result.packet);
      OUTCOME_READ: begin
        fabric_expect(result.packet);
        host_record[request.tag] = result.read;
        host_read_responses[request.tag] = 0;
        host_read_delivered[request.tag] = 0;
        host_read_may_abort[request.tag] = 0;
        host_responses_in[request.tag] = 0;
      end
      OUTCOME_READ_UR, OUTCOME_READ_CA: host_expect(result.error_completion);
      default: ;
    endcase
  endfunction

  function automatic void host_response_in(read_record read);
    if (host_record[read.tag] == read)
      host_responses_in[read.tag]++;
  endfunction

  function automatic void host_forget();
    for (int index = 0; index < 256; index++) begin
      host_expected[index].delete();
      host_record[index] = null;
      host_tag_busy[index] = 0;
    end
    host_reads_open = 0;
    cpl_bytes.delete();
  endfunction

  function automatic void host_end_tag(int tag);
    if (host_expected[tag].size() != 0)
      fail($sformatf("tag %0d ended with completions still expected", tag));
    host_record[tag] = null;
    host_tag_busy[tag] = 0;
    host_reads_open--;
  endfunction

  // COMPLETION MONITOR ON PCIE_TX
  int       cpl_ready_percent;        // 100 = always ready
  bit       cpl_hold;                 // ready held low
  bit       cpl_stalled;
  beat_t    cpl_stalled_beat;
  byte_list cpl_bytes;
  bit       cpl_measuring;
  longint   cpl_first_cycle;
  longint   cpl_last_cycle;
  longint   cpl_measured_beats;

  initial begin
    pcie_tx_tready = 0;
    cpl_ready_percent = 100;
    cpl_hold = 0;
    cpl_stalled = 0;
    cpl_measuring = 0;
    cpl_measured_beats = 0;
  end

  always @(negedge core_clk) begin
    beat_t beat;
    bit    ready;
    ready = !cpl_hold && (cpl_ready_percent >= 100 || random.chance(cpl_ready_percent));
    pcie_tx_tready = ready;
    beat.data = pcie_tx_tdata;
    beat.keep = pcie_tx_tkeep;
    beat.last = pcie_tx_tlast;

    if (cpl_stalled && !core_path_unsettled()) begin
      if (!pcie_tx_tvalid)
        fail("pcie_tx_tvalid dropped without a transfer");
      else if (beat.data != cpl_stalled_beat.data || beat.keep != cpl_stalled_beat.keep ||
               beat.last != cpl_stalled_beat.last)
        fail("pcie_tx beat changed while tready was low");
    end
    if (core_quiet() && pcie_tx_tvalid)
      fail("pcie_tx_tvalid high during core reset");

    if (checks_armed && core_rst_n && pcie_tx_tvalid === 1'b1 && ready) begin
      host_completion_beats++;
      if (cpl_measuring) begin
        if (cpl_measured_beats == 0)
          cpl_first_cycle = core_cycle;
        cpl_last_cycle = core_cycle;
        cpl_measured_beats++;
      end
      host_collect_beat(beat);
    end
    cpl_stalled = checks_armed && pcie_tx_tvalid === 1'b1 && !ready;
    cpl_stalled_beat = beat;
  end

  function automatic void host_collect_beat(beat_t beat);
    int count;
    count = 0;
    if (cpl_bytes.size() == 0)
      cpl_responses_in = host_responses_in[beat.data[79:72]];
    for (int lane = 0; lane < 32; lane++) begin
      if (beat.keep[lane]) begin
        if (lane != count)
          fail($sformatf("pcie_tx_tkeep %h not contiguous from lane 0", beat.keep));
        count++;
        cpl_bytes.push_back(beat.data[8*lane +: 8]);
      end
    end
    if (!beat.last && count != 32)
      fail($sformatf("pcie_tx beat before tlast not full (tkeep %h)", beat.keep));
    if (count == 0)
      fail("pcie_tx beat with no byte");
    if (beat.last) begin
      host_completion_done(cpl_bytes);
      cpl_bytes.delete();
    end
    if (cpl_bytes.size() > 32 * 12)
      fail("pcie_tx TLP longer than any completion");
  endfunction

  function automatic void host_compare(completion expected, byte_list bytes);
    byte_list wanted;
    int       first;
    wanted = expected.bytes();
    if (wanted == bytes)
      return;
    first = -1;
    for (int index = 0; index < wanted.size() && index < bytes.size(); index++)
      if (first < 0 && wanted[index] != bytes[index])
        first = index;
    fail($sformatf("completion mismatch for %s (%0d bytes expected, %0d seen, first difference at byte %0d)\n  expected %s\n  seen     %s",
                   expected.describe(), wanted.size(), bytes.size(), first, hex_bytes(wanted, 64),
                   hex_bytes(bytes, 64)));
  endfunction

  function automatic void host_completion_done(byte_list bytes);
    bit [31:0]  dword0;
    bit [31:0]  dword2;
    bit [7:0]   tag;
    completion  expected;
    read_record read;
    int         response;

    host_completions_seen++;
    if (bytes.size() < 12) begin
      fail($sformatf("pcie_tx TLP of %0d bytes", bytes.size()));
      return;
    end
    dword0 = get_dword_le(bytes, 0);
    dword2 = get_dword_le(bytes, 8);
    tag = dword2[15:8];
    if (dword0[28:24] != 5'b01010 || !(dword0[31:29] inside {3'b000, 3'b010})) begin
      fail($sformatf("pcie_tx TLP is not a completion: %s", hex_bytes(bytes)));
      return;
    end
    if (host_logging)
      host_log.push_back(bytes);
    completion_seen(tag, dword0, get_dword_le(bytes, 4));

    // The link runs a Max_Payload_Size of 256 bytes at most.
    if (dword0[31:29] == 3'b010 && (dword0[9:0] == 0 || dword0[9:0] > 64))
      fail($sformatf("CplD for tag %0d with Length %0d, over 64 DWs", tag, dword0[9:0]));

    if (host_unissue_allowed[tag] && dword0[31:29] == 3'b000 && host_record[tag] != null &&
        host_read_responses[tag] == 0)
      unissue_read(tag, bytes);

    if (host_expected[tag].size() > 0) begin
      expected = host_expected[tag].pop_front();
      host_compare(expected, bytes);
      host_end_tag(tag);
      return;
    end

    read = host_record[tag];
    if (read == null) begin
      fail($sformatf("unexpected completion for tag %0d: %s", tag, hex_bytes(bytes)));
      return;
    end
    response = host_read_responses[tag];
    if (dword0[31:29] == 3'b000) begin
      if (!host_read_may_abort[tag])
        fail($sformatf("Cpl without data for tag %0d while its QP %0d is active: %s", tag, read.qp,
                       hex_bytes(bytes)));
      host_aborts_seen++;
      host_compare(read.abort_completion(response, host_read_delivered[tag], model.completer_id), bytes);
      host_end_tag(tag);
      return;
    end
    expected = read.data_completion(response, host_read_delivered[tag], model.completer_id);
    host_compare(expected, bytes);
    if (exact_counters && response >= cpl_responses_in)
      fail($sformatf("CplD %0d of tag %0d began before its response was wholly in", response, tag));
    if (response < read.psn_count - 1 && (int'(expected.lower_address) + expected.data.size()) % 64 != 0)
      fail($sformatf("CplD %0d of tag %0d does not end on a 64-byte boundary", response, tag));
    host_read_responses[tag]++;
    host_read_delivered[tag] += expected.data.size();
    if (host_read_responses[tag] == read.psn_count) begin
      if (host_read_delivered[tag] != read.byte_length)
        fail($sformatf("tag %0d delivered %0d of %0d bytes", tag, host_read_delivered[tag], read.byte_length));
      host_end_tag(tag);
    end
  endfunction

  // HOST REQUESTS
  task automatic host_read(bit [63:0] address, int length, bit four_dw = 0, bit [15:0] requester_id = 16'h0100);
    int tag;
    tag = host_free_tag();
    while (tag < 0) begin
      @(negedge core_clk);
      tag = host_free_tag();
    end
    host_tag_busy[tag] = 1;
    host_reads_open++;
    host_send(make_read(address, length, four_dw || address[63:32] != 0, requester_id, 8'(tag)));
  endtask

  task automatic host_read_raw(bit four_dw, bit [63:0] dword_address, int length_dw, bit [3:0] first_be,
                               bit [3:0] last_be, bit [15:0] requester_id = 16'h0100);
    int tag;
    tag = host_free_tag();
    while (tag < 0) begin
      @(negedge core_clk);
      tag = host_free_tag();
    end
    host_tag_busy[tag] = 1;
    host_reads_open++;
    host_send(make_raw(0, four_dw, dword_address, length_dw, first_be, last_be, requester_id, 8'(tag), random));
  endtask

  // An address at or above 4 GB needs the 4 DW header, as on a real link.
  function automatic void host_write(bit [63:0] address, int length, bit four_dw = 0);
    byte_list data;
    for (int index = 0; index < length; index++)
      data.push_back(8'(random.word()));
    host_send(make_write(address, data, four_dw || address[63:32] != 0, 16'h0100, 8'(random.word())));
  endfunction

  function automatic void host_write_raw(bit four_dw, bit [63:0] dword_address, int length_dw, bit [3:0] first_be,
                                         bit [3:0] last_be);
    host_send(make_raw(1, four_dw, dword_address, length_dw, first_be, last_be, 16'h0100, 8'(random.word()), random));
  endfunction

  // A TLP of another kind, with the given data DWs
  function automatic void host_other(bit [2:0] format, bit [4:0] tlp_type, int length_dw, bit [63:0] address);
    tlp request;
    request = new();
    request.format = format;
    request.tlp_type = tlp_type;
    request.length_dw = 10'(length_dw);
    request.first_be = 4'hF;
    request.last_be = (length_dw > 1) ? 4'hF : 4'h0;
    request.requester_id = 16'h0100;
    request.tag = 8'(random.word());
    request.dword_address = address;
    if (format[1])
      for (int index = 0; index < length_dw * 4; index++)
        request.payload.push_back(8'(random.word()));
    host_send(request);
  endfunction
