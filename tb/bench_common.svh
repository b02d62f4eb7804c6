  // SHARED STEPS OF THE TESTS

  int  window_count;               // WINDOWS, found from the register map
  bit  qp_used[128];
  bit  window_used[16];

  initial begin
    window_count = 4;
    for (int index = 0; index < 128; index++)
      qp_used[index] = 0;
    for (int index = 0; index < 16; index++)
      window_used[index] = 0;
  end

  // MODEL SELF-CHECK ON KNOWN PACKETS AND COMPLETIONS
  task automatic bench_self_test();
    byte_list   bytes;
    byte_list   payload;
    bago_model  sample;
    prediction  result;
    completion  cpl;
    int         expected_sizes[3];
    int         expected_counts[3];
    int         expected_lower[3];

    bytes = request_bytes(OP_READ_REQUEST, 16'hFFFF, 24'h5, 24'h000100, 64'h1234_5000, 32'h1234, 32'd64, payload);
    if (crc_engine::packet(bytes) != 32'h84C5_6746)
      fail($sformatf("model CRC of the READ example is %h", crc_engine::packet(bytes)));
    payload.push_back(8'hAA);
    payload.push_back(8'hBB);
    bytes = request_bytes(OP_WRITE_ONLY, 16'hFFFF, 24'h5, 24'h000101, 64'h1234_5002, 32'h1234, 32'd2, payload);
    if (crc_engine::packet(bytes) != 32'hD714_6044)
      fail($sformatf("model CRC of the WRITE example is %h", crc_engine::packet(bytes)));

    sample = new(4);
    sample.window[0].enable = 1;
    sample.window[0].log2_size = 12;
    sample.window[0].base = 64'h1000;
    sample.window[0].qp = 3;
    sample.qp[3].enable = 1;
    result = sample.accept_tlp(make_read(64'h1020, 512, 0, 16'h0100, 8'd1));
    expected_sizes = '{224, 256, 32};
    expected_counts = '{512, 288, 32};
    expected_lower = '{'h20, 'h00, 'h00};
    if (result.outcome != OUTCOME_READ || result.read.psn_count != 3 || result.read.lead != 32 ||
        result.read.dma_length != 544)
      fail("model READ example: wrong lead, length or PSN count");
    else begin
      int delivered;
      delivered = 0;
      for (int response = 0; response < 3; response++) begin
        cpl = result.read.data_completion(response, delivered, 16'h0);
        if (cpl.data.size() != expected_sizes[response] || cpl.byte_count != 12'(expected_counts[response]) ||
            cpl.lower_address != 7'(expected_lower[response]))
          fail($sformatf("model CplD %0d of the 512-byte example: %s", response, cpl.describe()));
        delivered += cpl.data.size();
      end
    end
    result = sample.accept_tlp(make_read(64'h1002, 1, 0, 16'h0100, 8'd2));
    cpl = result.read.data_completion(0, 0, 16'h0);
    bytes = cpl.bytes();
    if (cpl.length_dw() != 1 || cpl.byte_count != 1 || cpl.lower_address != 7'h02 || bytes.size() != 16 ||
        bytes[14] != result.read.data[0])
      fail($sformatf("model one-byte CplD example: %s", cpl.describe()));

    // 256 bytes from A[1:0] = 2 take the lead of A[5:0] = 6.
    result = sample.accept_tlp(make_read(64'h1006, 256, 0, 16'h0100, 8'd3));
    if (result.read.lead != 6 || result.read.dma_length != 262 || result.read.psn_count != 2)
      fail("model 256-byte READ at 0x1006: wrong lead, length or PSN count");
    else begin
      cpl = result.read.data_completion(0, 0, 16'h0);
      if (cpl.length_dw() != 63 || cpl.byte_count != 256 || cpl.lower_address != 7'h06 || cpl.data.size() != 250)
        fail($sformatf("model first CplD of the 256-byte example: %s", cpl.describe()));
      cpl = result.read.data_completion(1, 250, 16'h0);
      if (cpl.length_dw() != 2 || cpl.byte_count != 6 || cpl.lower_address != 7'h00 || cpl.data.size() != 6)
        fail($sformatf("model second CplD of the 256-byte example: %s", cpl.describe()));
    end
  endtask

  // RESETS
  task automatic power_on_reset();
    core_rst_n = 0;
    mac_rst_n = 0;
    ring_rst_n = 0;
    #(POWER_ON_RESET_NS);
    checks_armed = 1;
    #(1.0 + 0.37 * random.below(20));
    ring_rst_n = 1;
    #(0.53 * random.below(20));
    core_rst_n = 1;
    #(0.41 * random.below(20));
    mac_rst_n = 1;
    repeat (40) @(negedge ring_clk);
  endtask

  // The PCIe controller is reset with the core; the remote ends keep their state.
  // Long enough for the ring node to see the core in reset
  task automatic core_reset_assert();
    core_rst_n = 0;
    host_abort();
    repeat (6) @(negedge ring_clk);
    ring_core_in_reset = 1;
  endtask

  task automatic core_reset_release();
    core_rst_n = 1;
    core_reset_forget();
    repeat (12) @(negedge ring_clk);
    ring_core_in_reset = 0;
  endtask

  // What the block and the PCIe controller held is gone once the core reset
  // ends. The MAC is not reset: a packet of which the block took a beat is
  // dropped, and one not yet begun arrives whole afterwards.
  function automatic void core_reset_forget();
    if (mrx_busy && mrx_beat > 0)
      mrx_cut = 1;
    model.core_reset();
    host_forget();
    fabric_forget();
    responder_out.delete();
    for (int index = 0; index < 128; index++)
      qp_used[index] = 0;
    for (int index = 0; index < 16; index++)
      window_used[index] = 0;
  endfunction

  task automatic core_reset_pulse(real length_ns);
    core_rst_n = 0;
    host_abort();
    #(length_ns);
    core_rst_n = 1;
    core_reset_forget();
    repeat (12) @(negedge ring_clk);
  endtask

  // Packets in the fabric FIFOs are lost; the ack rules recover them.
  task automatic mac_reset_pulse(real length_ns);
    foreach (fabric_new[index])
      fabric_new[index].lossy = 1;
    mac_rst_n = 0;
    responder_abort();
    #(length_ns);
    mac_rst_n = 1;
  endtask

  task automatic ring_reset_pulse(real length_ns);
    ring_rst_n = 0;
    ring_in_valid <= 0;
    #(length_ns);
    ring_rst_n = 1;
    ring_maybe_busy = 1;
    ring_busy_deadline = ring_cycle + 120;
    repeat (8) @(negedge ring_clk);
  endtask

  // WINDOW COUNT
  // Window registers above WINDOWS answer ERROR.
  task automatic find_windows();
    bit [1:0]  status;
    bit [31:0] data;
    window_count = 0;
    for (int index = 0; index < 16; index++) begin
      ring_read(16'h2000 + 16'(16 * index) + 16'h1, status, data);
      if (status == RING_OK && window_count == index)
        window_count = index + 1;
      else if (status == RING_OK)
        fail($sformatf("window %0d answers although window %0d does not", index, window_count));
      else if (status != RING_ERROR)
        fail($sformatf("window %0d base read ended with status %b", index, status));
    end
    if (window_count < 4 || window_count > 16)
      fail($sformatf("WINDOWS found to be %0d, outside 4 to 16", window_count));
    if (window_count < 4)
      window_count = 4;
    model.windows = window_count;
    note($sformatf("WINDOWS = %0d", window_count));
  endtask

  // CONFIGURATION
  function automatic bit [23:0] destination_of(int number);
    return 24'h0A_0000 + 24'(number * 5 + 3);
  endfunction

  function automatic bit [63:0] remote_base_of(int number);
    return {16'h0000, 8'(number + 1), 8'h40, 32'h0};
  endfunction

  function automatic void configure_qp(int number, bit [23:0] psn, int limit = 0, bit [31:0] rkey = 0);
    bit [15:0] send;
    bit [15:0] ack;
    bit [63:0] base;
    send = 16'h3000 + 16'(16 * number);
    ack = 16'h4000 + 16'(16 * number);
    base = remote_base_of(number);
    if (rkey == 0)
      rkey = 32'hC0DE_0000 | 32'(number * 257);
    ring_post_write(16'h5000 + 16'(number), 32'h2);
    ring_post_write(send + 0, {8'h0, psn});
    ring_post_write(send + 1, random.word());
    ring_post_write(send + 2, rkey);
    ring_post_write(send + 3, {8'h0, destination_of(number)});
    ring_post_write(send + 4, 32'(limit));
    ring_post_write(send + 5, base[31:0]);
    ring_post_write(send + 6, base[63:32]);
    ring_post_write(send + 7, 32'h0);
    ring_post_write(ack + 0, {8'h0, psn - 24'd1});
    ring_post_write(ack + 1, {8'h0, psn - 24'd1});
    ring_post_write(ack + 2, 32'h0);
    ring_post_write(16'h5000 + 16'(number), 32'h1);
    responder_configure(7'(number), psn, destination_of(number));
    responder_limit[number] = (limit == 0) ? 16 : limit;
    qp_used[number] = 1;
  endfunction

  function automatic void configure_window(int index, bit [63:0] base, int log2_size, int number, bit [63:0] offset);
    bit [15:0] address;
    address = 16'h2000 + 16'(16 * index);
    ring_post_write(address + 0, {9'h0, 7'(number), 2'b00, 6'(log2_size), 8'h00});
    ring_post_write(address + 1, base[31:0]);
    ring_post_write(address + 2, base[63:32]);
    ring_post_write(address + 3, offset[31:0]);
    ring_post_write(address + 4, offset[63:32]);
    ring_post_write(address + 5, 32'h0);
    ring_post_write(address + 6, 32'h0);
    ring_post_write(address + 0, {9'h0, 7'(number), 2'b00, 6'(log2_size), 8'h01});
    window_used[index] = 1;
  endfunction

  // Host address of a byte inside window w
  function automatic bit [63:0] window_address(int index, bit [63:0] in_window);
    return model.window[index].base + (in_window & ~(~64'h0 << model.window[index].log2_size));
  endfunction

  // WAITING
  function automatic bit all_quiet();
    if (!host_idle() || host_reads_open != 0 || fabric_new.size() != 0 || responder_out.size() != 0 || mrx_busy ||
        mtx_open)
      return 0;
    for (int index = 0; index < 128; index++)
      if (fabric_resend_wanted[index].size() != 0 && !fabric_wanted_freed(7'(index)))
        return 0;
    return 1;
  endfunction

  int quiet_cycles;
  initial quiet_cycles = 0;
  always @(negedge core_clk)
    quiet_cycles <= all_quiet() ? quiet_cycles + 1 : 0;

  function automatic void report_stuck();
    fail($sformatf("traffic did not finish: host queue %0d, reads open %0d, packets expected %0d, responder queue %0d",
                   host_queue.size(), host_reads_open, fabric_new.size(), responder_out.size()));
    for (int index = 0; index < 256; index++)
      if (host_tag_busy[index] && host_record[index] != null)
        note($sformatf("open read tag %0d QP %0d PSN %h, %0d responses delivered", index, host_record[index].qp,
                       host_record[index].first_psn, host_read_responses[index]));
    if (fabric_new.size() > 0)
      note($sformatf("next expected packet QP %0d PSN %h", fabric_new[0].local_qp, fabric_new[0].psn));
    for (int index = 0; index < 128; index++)
      if (fabric_resend_wanted[index].size() != 0)
        note($sformatf("resend of QP %0d from PSN %h expected", index, fabric_resend_wanted[index][0]));
    if (mrx_busy || mtx_open)
      note($sformatf("packet still open on %s", mrx_busy ? "mac_rx" : "mac_tx"));
  endfunction

  bit stuck_report;
  initial stuck_report = 0;
  always @(posedge core_clk)
    if (stuck_report) begin
      stuck_report <= 0;
      report_stuck();
    end

  task automatic wait_quiet(int limit_cycles = 20000);
    longint start;
    start = core_cycle;
    repeat (2) @(negedge core_clk);
    while (quiet_cycles < 100 && core_cycle - start < limit_cycles)
      @(negedge core_clk);
    stuck_report = (quiet_cycles < 100);
    repeat (200) @(negedge core_clk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // REGISTER CHECKS
  function automatic void check_qp(int number);
    bit [15:0] send;
    bit [15:0] ack;
    send = 16'h3000 + 16'(16 * number);
    ack = 16'h4000 + 16'(16 * number);
    for (int offset = 0; offset < 8; offset++)
      ring_post_expect_model(send + 16'(offset));
    if (exact_counters)
      for (int offset = 0; offset < 3; offset++)
        ring_post_expect_model(ack + 16'(offset));
    else
      ring_post_expect(ack, {8'h0, model.qp[number].next_psn - 24'd1});
    ring_post_expect_model(16'h5000 + 16'(number));
  endfunction

  function automatic void check_counters();
    ring_post_expect_model(16'h2800);
    for (int offset = 1; offset <= 5; offset++)
      ring_post_expect_model(16'h2800 + 16'(offset));
    if (exact_counters)
      for (int offset = 0; offset <= 6; offset++)
        ring_post_expect_model(16'h4800 + 16'(offset));
    for (int index = 0; index < window_count; index++)
      if (window_used[index]) begin
        ring_post_expect_model(16'h2000 + 16'(16 * index) + 16'h5);
        ring_post_expect_model(16'h2000 + 16'(16 * index) + 16'h6);
      end
  endfunction

  // Idle block: nothing stored, no resend, both FIFOs empty
  function automatic void check_idle_status();
    ring_post_expect(16'h1004, 32'h0);
    ring_post_expect(16'h1005, 32'h0);
  endfunction

  task automatic check_everything();
    wait_quiet();
    for (int index = 0; index < 128; index++)
      if (qp_used[index])
        check_qp(index);
    check_counters();
    check_idle_status();
    ring_wait();
  endtask

  // END OF A RUN
  task automatic finish_run();
    ring_wait();
    if (part_name != "" && !part_known)
      fail($sformatf("run %s has no part %s", test_name, part_name));
    if (!all_quiet())
      fail("run ended with traffic still expected");
    note($sformatf("%0d TLPs, %0d new packets, %0d resent, %0d timeouts, %0d completions, %0d ring frames",
                   host_tlps_accepted, fabric_new_packets, fabric_resent_packets, fabric_timeouts,
                   host_completions_seen, ring_frames));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask
