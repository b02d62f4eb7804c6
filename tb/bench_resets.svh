  // RESET TESTS

  // Ring accesses so far have the given parity once one more access is made.
  task automatic ring_parity_before_last(int parity);
    if ((ring_core_accesses + 1) % 2 != parity)
      ring_sync();
  endtask

  task automatic check_core_reset_values();
    for (int index = 0; index < window_count; index++)
      ring_expect(16'h2000 + 16'(16 * index), 32'h0, 32'h1);
    for (int offset = 0; offset <= 3; offset++)
      ring_expect_model(16'h1000 + 16'(offset));
    for (int offset = 0; offset <= 5; offset++)
      ring_expect_model(16'h2800 + 16'(offset));
    for (int offset = 0; offset <= 6; offset++)
      ring_expect_model(16'h4800 + 16'(offset));
    ring_expect(16'h1004, 32'h0);
  endtask

  // Bytes of the open mac_tx packet still to come, from its DMA length
  function automatic int mtx_bytes_left();
    int length;
    if (mtx_bytes.size() < 28)
      return 32;
    length = (mtx_bytes[0] == OP_WRITE_ONLY) ? int'(get_word_be(mtx_bytes, 24, 4)) : 0;
    return 28 + length + (4 - length % 4) % 4 - mtx_bytes.size();
  endfunction

  task automatic check_all_qps_down();
    for (int number = 0; number < 128; number++)
      ring_expect(16'h5000 + 16'(number), 32'h0);
  endtask

  // Fresh lanes after a core reset; the remote memory is what the responder holds.
  task automatic restart_lanes(int first_qp);
    model.memory.copy_from(responder_memory);
    setup_lanes(first_qp, 24'(random.word()));
    for (int offset = 0; offset <= 6; offset++)
      ring_write(16'h4800 + 16'(offset), 32'h0);
    ring_sync();
  endtask

  function automatic void compare_memory();
    int differences;
    differences = 0;
    foreach (model.memory.contents[address])
      if (responder_memory.read_byte(address) != model.memory.contents[address]) begin
        if (differences < 4)
          fail($sformatf("remote byte %h is %h, expected %h", address, responder_memory.read_byte(address),
                         model.memory.contents[address]));
        differences++;
      end
    if (differences > 0)
      fail($sformatf("%0d remote bytes differ from the writes", differences));
  endfunction

  // TX FIFO CLEAR AFTER A CORE RESET
  // The error beat stays on tlast, tkeep and error until the mac side runs
  // again, and they fall at the fifth mac_clk edge after the fifth core_clk
  // edge that sees core_rst_n high. The release is placed so that no mac_clk
  // edge comes within 150 ps of that core_clk edge.
  real last_core_rise;
  real last_mac_rise;
  always @(posedge core_clk) last_core_rise = $realtime;
  always @(posedge mac_clk) last_mac_rise = $realtime;

  localparam int TX_CLEAR_CORE_EDGES = 5;
  localparam int TX_CLEAR_MAC_EDGES = 5;

  task automatic core_reset_release_timed();
    real clear_end;
    real offset;
    do begin
      @(negedge core_clk);
      clear_end = last_core_rise + real'(TX_CLEAR_CORE_EDGES) * core_period_ns;
      offset = clear_end - last_mac_rise;
      offset = offset - $floor(offset / mac_period_ns) * mac_period_ns;
    end while (offset < 0.15 || offset > mac_period_ns - 0.15);
    if (mac_tx_tvalid !== 1'b0 || mac_tx_tlast !== 1'b1 || mac_tx_tkeep !== '1 || mac_tx_error !== 1'b1)
      fail($sformatf("mac_tx valid %b, tlast %b, tkeep %h, error %b before the core reset ends, not the error beat",
                     mac_tx_tvalid, mac_tx_tlast, mac_tx_tkeep, mac_tx_error));
    fork
      watch_tx_clear_end(clear_end);
    join_none
    core_reset_release();
  endtask

  task automatic watch_tx_clear_end(real clear_end);
    int edges;
    bit held;
    edges = 0;
    while (edges <= TX_CLEAR_MAC_EDGES) begin
      @(posedge mac_clk);
      if ($realtime <= clear_end)
        continue;
      edges++;
      @(negedge mac_clk);
      held = mac_tx_tlast === 1'b1 && mac_tx_tkeep === '1 && mac_tx_error === 1'b1;
      if (mac_tx_tvalid !== 1'b0)
        fail($sformatf("mac_tx_tvalid high %0d mac_clk edges after the TX FIFO clear ended", edges));
      else if (edges < TX_CLEAR_MAC_EDGES && !held)
        fail($sformatf("the error beat left the port %0d mac_clk edges after the TX FIFO clear, expected %0d", edges,
                       TX_CLEAR_MAC_EDGES));
      else if (edges >= TX_CLEAR_MAC_EDGES && (mac_tx_tlast !== 1'b0 || mac_tx_tkeep !== '0 || mac_tx_error !== 1'b0))
        fail($sformatf("tlast %b, tkeep %h, error %b %0d mac_clk edges after the TX FIFO clear ended, expected all 0",
                       mac_tx_tlast, mac_tx_tkeep, mac_tx_error, edges));
    end
  endtask

  // DR9: EACH RESET ALONE AFTER AN ODD AND AN EVEN NUMBER OF ACCESSES
  task automatic test_reset_ring();
    bit [1:0]  status;
    bit [31:0] data;
    find_windows();
    setup_lanes(90, 24'h100000);

    for (int parity = 0; parity < 2; parity++) begin
      // Core reset: the last access is a write of a register with a reset value.
      ring_parity_before_last(1 - parity);
      ring_write(16'h1002, 32'h0000_A5A0 + 32'(parity));
      repeat (100) @(negedge ring_clk);
      note($sformatf("core reset after %0d core accesses", ring_core_accesses));
      core_reset_assert();
      ring_expect(16'h0002, 32'h1);
      ring_access(0, 16'h1002, 0, status, data);
      if (status != RING_ERROR)
        fail($sformatf("core read during core reset answered %b", status));
      ring_access(1, 16'h1002, 32'h1234, status, data);
      if (status != RING_ERROR)
        fail($sformatf("core write during core reset answered %b", status));
      #(CORE_RESET_NS);
      core_reset_release();
      ring_expect(16'h0002, 32'h0);
      ring_expect(16'h1002, 32'h0);
      check_core_reset_values();
      if (parity == 0)
        check_all_qps_down();
      restart_lanes(90);

      // Ring reset: the last access clears a counter that traffic then raises.
      ring_parity_before_last(1 - parity);
      ring_write(16'h2005, 32'h0);
      repeat (100) @(negedge ring_clk);
      for (int index = 0; index < 5; index++)
        host_write(lane_base(0) + 64'(64 * index), 8);
      wait_quiet();
      note($sformatf("ring reset after %0d core accesses", ring_core_accesses));
      ring_write(16'h0001, 32'h0000_5A5A);
      ring_reset_pulse(RING_RESET_NS);
      model.ring_reset();
      ring_expect(16'h0002, 32'h0);
      ring_expect(16'h0001, 32'h0);
      ring_expect_model(16'h2005);
      ring_expect_model(16'h1002);
      ring_expect(16'h0002, 32'h0);
    end

    // A frame at each ring cycle after the ring reset ends: ignored whole or
    // answered whole, and answered from the fourth edge on.
    for (int step = 0; step < 8; step++) begin
      bit        valid[2];
      bit [31:0] word[2];
      ring_relaxed = 1;
      ring_rst_n = 0;
      #(RING_RESET_NS);
      @(negedge ring_clk);
      ring_rst_n = 1;
      repeat (step) @(negedge ring_clk);
      ring_in_valid <= 1;
      ring_in_data <= ring_header(0, 16'h0000);
      @(negedge ring_clk);
      ring_in_data <= 32'h0;
      @(negedge ring_clk);
      ring_in_valid <= 0;
      valid[0] = ring_out_valid;
      word[0] = ring_out_data;
      @(negedge ring_clk);
      valid[1] = ring_out_valid;
      word[1] = ring_out_data;
      model.ring_reset();
      if (valid[0] != valid[1])
        fail($sformatf("frame %0d ring cycles after the ring reset was half answered", step));
      else if (valid[0] && (word[0] != {NODE_ID, 8'h40, 16'h0000} || word[1] != 32'h5254_0001))
        fail($sformatf("frame %0d ring cycles after the ring reset answered %h %h", step, word[0], word[1]));
      else if (!valid[0] && step >= 4)
        fail($sformatf("frame %0d ring cycles after the ring reset was ignored", step));
      repeat (4) @(negedge ring_clk);
      ring_relaxed = 0;
      ring_maybe_busy = 1;
      ring_busy_deadline = ring_cycle + 120;
    end
    ring_expect_model(16'h1002);

    // Mac reset alone touches neither side of the ring crossing.
    ring_write(16'h1002, 32'h0000_0033);
    repeat (100) @(negedge ring_clk);
    mac_reset_pulse(MAC_RESET_NS);
    ring_expect_model(16'h1002);
    check_everything();
  endtask

  // EACH RESET ALONE IN MID-TRAFFIC
  task automatic test_reset_traffic();
    find_windows();
    setup_lanes(100, 24'h00F000);
    ring_write(16'h1000, 32'd800);
    ring_sync();

    // Ring reset: nothing is lost.
    for (int lane = 0; lane < 4; lane++)
      random_traffic(lane, 50, 30);
    wait_core(300);
    ring_reset_pulse(RING_RESET_NS);
    model.ring_reset();
    wait_quiet();
    check_everything();

    // Mac reset: packets in the fabric FIFOs are lost and come back by the ack rules.
    exact_counters = 0;
    fabric_loose = 1;
    fabric_allow_timeouts = 1;
    for (int lane = 0; lane < 4; lane++)
      random_traffic(lane, 60, 30);
    wait_core(250 + random.below(100));
    mac_reset_pulse(MAC_RESET_NS);
    responder_inject(acknowledge_bytes(24'd100, responder_expected[100] - 1, SYNDROME_ACK), 1'b0);
    wait_quiet(60000);
    compare_memory();
    check_everything();
    case_rx_clear_cut();
    check_everything();

    // Core reset with a packet started on mac_tx
    for (int lane = 0; lane < 4; lane++)
      random_traffic(lane, 60, 30);
    for (int index = 0; index < 8; index++)
      host_write(lane_base(1) + 64'(256 * index), 256);
    begin
      int waited;
      waited = 0;
      while (!(mtx_open && mtx_bytes.size() >= 32 && mtx_bytes_left() >= 64) && waited < 20000) begin
        @(negedge mac_clk);
        waited++;
      end
      if (waited >= 20000)
        fail("no multi-beat packet on mac_tx to cut");
    end
    mtx_hold = 1;
    begin
      int ends;
      ends = fabric_error_ends;
      core_reset_assert();
      mtx_hold = 0;
      ring_expect(16'h0002, 32'h1, 32'h1);
      ring_expect(16'h1000, 32'h0);
      #(CORE_RESET_NS);
      if (fabric_error_ends != ends + 1)
        fail($sformatf("the packet open at the core reset ended with %0d error beats", fabric_error_ends - ends));
    end
    core_reset_release_timed();
    host_read(lane_base(0), 8);
    wait_quiet();
    check_core_reset_values();
    check_all_qps_down();
    for (int number = 100; number < 104; number++)
      ring_expect(16'h3000 + 16'(16 * number) + 16'h7, 32'h0);

    exact_counters = 1;
    fabric_loose = 0;
    fabric_allow_timeouts = 0;
    restart_lanes(100);
    for (int lane = 0; lane < 4; lane++)
      random_traffic(lane, 40, 30);
    wait_quiet();
    ring_write(16'h1000, 32'd4096);
    check_everything();
  endtask

  // RESETS AT THEIR MINIMUM LENGTH, SWEPT OVER CROSSINGS, ALONE AND TOGETHER
  task automatic resets_together(bit core, bit mac, bit ring);
    real core_offset;
    real mac_offset;
    real ring_offset;
    core_offset = 0.013 * random.below(1500);
    mac_offset = 0.013 * random.below(1500);
    ring_offset = 0.013 * random.below(1500);
    if (core)
      host_abort();

    // The bench state follows each pin when it moves. Waiting for the join
    // would let packets pass the core reset unseen by the model, and TLPs
    // taken before a late mac reset would not be marked lossy.
    fork
      if (core) begin
        #(core_offset) core_rst_n = 0;
        host_abort();
        #(CORE_RESET_NS) core_rst_n = 1;
        core_reset_forget();
      end
      if (mac) begin
        #(mac_offset);
        foreach (fabric_new[index])
          fabric_new[index].lossy = 1;
        mac_rst_n = 0;
        responder_abort();
        #(core ? MAC_WITH_CORE_RESET_NS : MAC_RESET_NS) mac_rst_n = 1;
      end
      if (ring) begin
        #(ring_offset) ring_rst_n = 0;
        ring_in_valid <= 0;
        #(RING_RESET_NS) ring_rst_n = 1;
      end
    join
    if (ring) begin
      model.ring_reset();
      ring_maybe_busy = 1;
      ring_busy_deadline = ring_cycle + 120;
    end
    repeat (12) @(negedge ring_clk);
  endtask

  task automatic test_reset_sweep();
    bit [1:0]  status;
    bit [31:0] data;
    int        count;
    find_windows();
    setup_lanes(110, 24'h000500);

    // Core reset at each point of a posted write crossing into the core
    for (int step = 0; step < 24; step++) begin
      ring_access(1, 16'h1002, 32'h0000_1100 + 32'(step), status, data);
      if (status != RING_OK && status != RING_BUSY)
        fail($sformatf("write before the core reset answered %b", status));
      #(1.3 * step);
      core_reset_pulse(CORE_RESET_NS);
      ring_expect(16'h1002, 32'h0);
      ring_expect(16'h0002, 32'h0);
    end

    // Core reset at each point of a read in flight: the held result is dropped.
    for (int step = 0; step < 16; step++) begin
      ring_access(0, 16'h1001, 0, status, data);
      if (status != RING_PENDING)
        fail($sformatf("read before the core reset answered %b", status));
      #(1.9 * step);
      core_reset_pulse(CORE_RESET_NS);
      ring_maybe_busy = 0;
      ring_expect(16'h1001, 32'd7);
    end

    // A core read sent at each point around the end of a core reset
    for (int step = 0; step < 16; step++) begin
      core_rst_n = 0;
      #(CORE_RESET_NS);
      core_rst_n = 1;
      core_reset_forget();
      #(1.7 * step);
      ring_access(0, 16'h1003, 0, status, data);
      if (status == RING_PENDING) begin
        int polls;
        polls = 0;
        do begin
          ring_access(0, 16'h1003, 0, status, data);
          polls++;
        end while (status == RING_BUSY && polls < 100);
        if (status != RING_OK || data != 32'hFFFF)
          fail($sformatf("core read just after a core reset ended with %b %h", status, data));
      end else if (status != RING_ERROR) begin
        fail($sformatf("core read just after a core reset answered %b", status));
      end
      repeat (12) @(negedge ring_clk);
    end
    restart_lanes(110);

    // Ring reset at each ring cycle of a write that clears a counter; traffic
    // during the reset raises the counter, so a repeated clear would show.
    for (int step = 0; step < 12; step++) begin
      bit [31:0] earlier_count;
      for (int index = 0; index < 3; index++)
        host_write(lane_base(0) + 64'(64 * index), 4);
      wait_quiet();
      earlier_count = model.window[0].tlp_count;
      ring_relaxed = 1;
      @(negedge ring_clk);
      ring_in_valid <= 1;
      ring_in_data <= ring_header(1, 16'h2005);
      @(negedge ring_clk);
      ring_in_data <= 32'h0;
      repeat (step / 2) @(negedge ring_clk);
      if (step % 2 == 1)
        #(ring_period_ns / 4.0);
      ring_in_valid <= 0;
      ring_rst_n = 0;

      // Give a clear that was sent before the reset time to finish, so that
      // only a clear repeated after the reset can land among the writes.
      wait_core(64);
      for (int index = 0; index < 5; index++)
        host_write(lane_base(0) + 64'(64 * index), 4);
      wait_quiet();
      #(RING_RESET_NS);
      ring_rst_n = 1;
      model.ring_reset();
      ring_maybe_busy = 1;
      ring_busy_deadline = ring_cycle + 120;
      repeat (12) @(negedge ring_clk);
      ring_relaxed = 0;
      ring_read_value(16'h2005, data);
      if (data != 32'd5 && data != earlier_count + 32'd5)
        fail($sformatf("TLP count %0d after a ring reset during its clear, expected 5 or %0d", data, earlier_count + 32'd5));
      model.window[0].tlp_count = data;
      ring_expect(16'h0002, 32'h0);
    end

    // Mac reset at each mac cycle of a packet crossing the TX FIFO
    exact_counters = 0;
    fabric_loose = 1;
    fabric_allow_timeouts = 1;
    ring_write(16'h1000, 32'd300);
    ring_sync();
    for (int step = 0; step < 16; step++) begin
      host_write(lane_base(1) + 64'(512 * step), 256);
      host_read(lane_base(1) + 64'(512 * step), 64);
      while (!host_idle())
        @(negedge core_clk);
      wait_core(6);
      #(mac_period_ns * step);
      mac_reset_pulse(MAC_RESET_NS);
      wait_quiet();
    end
    compare_memory();

    // Resets together from a random state, then alone
    for (int round = 0; round < 6; round++) begin
      bit core;
      bit mac;
      bit ring;
      case (round)
        0: {core, mac, ring} = 3'b111;
        1: {core, mac, ring} = 3'b110;
        2: {core, mac, ring} = 3'b011;
        3: {core, mac, ring} = 3'b101;
        4: {core, mac, ring} = 3'b010;
        default: {core, mac, ring} = 3'b111;
      endcase
      for (int lane = 0; lane < 4; lane++)
        random_traffic(lane, 30, 30);
      wait_core(random.between(50, 600));
      note($sformatf("resets together: core %0d mac %0d ring %0d", core, mac, ring));
      resets_together(core, mac, ring);
      if (core) begin
        wait_quiet();
        check_core_reset_values();
        restart_lanes(110);
      end
      wait_quiet(60000);
    end
    exact_counters = 1;
    fabric_loose = 0;
    fabric_allow_timeouts = 0;
    restart_lanes(110);
    for (int lane = 0; lane < 4; lane++)
      random_traffic(lane, 20, 30);
    wait_quiet();
    check_everything();
  endtask
