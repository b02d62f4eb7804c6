  // TESTS

  // Each run executes in a process of its own once the power-on reset is
  // over, which keeps the generated code of each process small.
  bit test_started;
  bit test_known;
  initial test_started = 0;

  function automatic bit test_is(string name);
    if (test_name != name)
      return 0;
    test_known = 1;
    return 1;
  endfunction

  // PARTS OF A RUN
  // Some runs chain several tests. With +part=NAME a run executes only that
  // part, straight after the power-on reset.
  string part_name;
  bit    part_known;
  int    parts_begun;

  initial begin
    if (!$value$plusargs("part=%s", part_name))
      part_name = "";
    part_known = 0;
    parts_begun = 0;
  end

  function automatic bit part_is(string name);
    if (part_name != "" && part_name != name)
      return 0;
    if (part_name == name)
      part_known = 1;
    parts_begun++;
    return 1;
  endfunction

  // A later part starts from the power-on state wherever its checks could
  // tell the difference. Windows and QPs go down, the core configuration
  // returns to its reset values and the bench settings to their defaults.
  // Counters, unreset fields and the remote memory carry over, and the model
  // follows them.
  task automatic part_begin(string name);
    if (parts_begun == 1)
      return;
    ring_wait();
    if (!all_quiet())
      fail($sformatf("part %s began with traffic still expected", name));
    note($sformatf("part %s", name));

    // Windows and QPs down
    for (int index = 0; index < window_count; index++)
      ring_post_write(16'h2000 + 16'(16 * index), model.read_register(16'h2000 + 16'(16 * index)) & ~32'h1);
    for (int index = 0; index < 128; index++)
      if (qp_used[index]) begin
        ring_post_write(16'h5000 + 16'(index), 32'h2);
        forget_qp(index);
      end

    // Core configuration
    ring_post_write(16'h1000, 32'd4096);
    ring_post_write(16'h1001, 32'd7);
    ring_post_write(16'h1002, 32'h0);
    ring_post_write(16'h1003, 32'hFFFF);
    ring_sync();

    // Bench settings
    host_gap_percent = 0;
    host_random_class = 0;
    host_measuring = 0;
    host_logging = 0;
    latency_probe = 0;
    cpl_ready_percent = 100;
    cpl_hold = 0;
    cpl_measuring = 0;
    mtx_ready_percent = 100;
    mtx_hold = 0;
    fabric_allow_timeouts = 0;
    fabric_loose = 0;
    fabric_logging = 0;
    fabric_forward_strays = 0;
    fabric_shift = 0;
    fabric_shift_seen = 0;
    fabric_unshifted = 0;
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
    responder_ort_limit = 128;
    exact_counters = 1;
    class_checking = 0;
    for (int index = 0; index < 128; index++) begin
      responder_silent[index] = 0;
      fabric_optional_read[index] = 0;
    end
    for (int index = 0; index < 256; index++)
      host_unissue_allowed[index] = 0;
  endtask

  initial begin
    wait (test_started);
    if (test_is("workload")) begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_is("parser")) begin
      if (part_is("parser"))
        test_parser();
      if (part_is("completion_class")) begin
        part_begin("completion_class");
        test_completion_class();
      end
      if (part_is("completion_size")) begin
        part_begin("completion_size");
        test_completion_size();
      end
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_is("ring")) begin
      if (part_is("ring"))
        test_ring();
      if (part_is("context_write")) begin
        part_begin("context_write");
        test_context_write();
      end
      if (part_is("window_write")) begin
        part_begin("window_write");
        test_window_write();
      end
      if (part_is("window_offset")) begin
        part_begin("window_offset");
        test_window_offset();
      end
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_is("stream")) begin
      test_stream();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_is("psn")) begin
      test_psn();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_is("replay")) begin
      if (part_is("replay"))
        test_replay();
      if (part_is("resend_freed")) begin
        part_begin("resend_freed");
        test_resend_freed();
      end
      if (part_is("qp_reuse")) begin
        part_begin("qp_reuse");
        test_qp_reuse();
      end
      if (part_is("resend_reuse")) begin
        part_begin("resend_reuse");
        test_resend_reuse();
      end
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_is("lost")) begin
      test_lost();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_is("qp_error")) begin
      test_qp_error();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_is("random")) begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_is("reset_ring")) begin
      test_reset_ring();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_is("reset_traffic")) begin
      test_reset_traffic();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_is("reset_sweep")) begin
      test_reset_sweep();
      finish_run();
    end
  end

  // Beats of a TLP, header included
  function automatic int tlp_beats(tlp request);
    return (request.bytes().size() + 31) / 32;
  endfunction

  // WORKLOAD
  // Back-to-back TLPs on one QP whose packets have as many beats as their
  // TLPs, then READ responses that fill the RX FIFO before pcie_tx opens.
  task automatic test_workload();
    int        beats;
    int        step;
    bit [63:0] address;
    int        stalled;
    longint    figure;

    find_windows();
    configure_window(0, 64'h0000_0000_8000_0000, 20, 5, 64'h0000_0000_0010_0000);
    configure_window(1, 64'h0000_0010_0000_0000, 20, 5, 64'h0000_0000_0020_0000);
    configure_qp(5, 24'hFFFF00);
    ring_sync();

    // TX: 256-byte MWr, one-beat MRd and 4-byte MWr in turn
    beats = 0;
    step = 0;
    while (beats < 700) begin
      case (step % 3)
        0: begin
          address = (step % 2 == 0) ? 64'h0000_0000_8000_0000 : 64'h0000_0010_0000_0000;
          host_write(address + 64'(256 * (step % 512)), 256, step % 2 == 1);
          beats += 9;
        end
        1: begin
          host_read(64'h0000_0000_8008_0000 + 64'(64 * (step % 1024)), 64);
          beats += 1;
        end
        default: begin
          host_write(64'h0000_0000_800C_0000 + 64'(4 * (step % 4096)), 4);
          beats += 1;
        end
      endcase
      step++;
    end
    foreach (host_queue[index])
      if (tlp_beats(host_queue[index]) != (model_packet_beats(host_queue[index])))
        fail("workload TLP whose packet has another beat count");
    host_measured_beats = 0;
    host_measuring = 1;
    while (!host_idle())
      @(negedge core_clk);
    @(negedge core_clk);
    host_measuring = 0;
    figure = host_measured_beats * 1000 / (host_last_cycle - host_first_cycle + 1);
    $display("FIGURE tx_beats_per_kcycle %0d", figure);
    note($sformatf("TX: %0d beats in %0d core cycles", host_measured_beats, host_last_cycle - host_first_cycle + 1));
    wait_quiet();

    // Window 1 offsets above 64 kB
    for (int index = 1; index < 16; index += 3) begin
      host_write(64'h0000_0010_0000_0000 + (64'(index) << 16) + 64'h40, 32);
      host_read(64'h0000_0010_0000_0000 + (64'(index) << 16) + 64'h800, 64);
    end
    wait_quiet();

    // RX: 512-byte READs, two responses each, held in the RX FIFO
    cpl_hold = 1;
    for (int index = 0; index < 15; index++)
      host_read(64'h0000_0000_8004_0000 + 64'(512 * index), 512);
    stalled = 0;
    for (int waited = 0; stalled < 64 && waited < 20000; waited++) begin
      @(negedge mac_clk);
      stalled = (mrx_busy && !mac_rx_tready && responder_out.size() > 0) ? stalled + 1 : 0;
    end
    if (stalled < 64)
      fail("the RX FIFO never filled with pcie_tx held");
    cpl_measured_beats = 0;
    cpl_measuring = 1;
    cpl_hold = 0;
    wait_quiet();
    cpl_measuring = 0;
    if (cpl_measured_beats < 256)
      fail($sformatf("RX measurement over only %0d beats", cpl_measured_beats));
    figure = cpl_measured_beats * 1000 / (cpl_last_cycle - cpl_first_cycle + 1);
    $display("FIGURE rx_beats_per_kcycle %0d", figure);
    note($sformatf("RX: %0d beats in %0d core cycles", cpl_measured_beats, cpl_last_cycle - cpl_first_cycle + 1));

    // One-response READs queued in the tracker behind a held pcie_tx
    cpl_hold = 1;
    for (int index = 0; index < 40; index++)
      host_read(64'h0000_0000_8006_0000 + 64'(16 * index), 4 + 4 * (index % 3));
    wait_core(3000);
    cpl_hold = 0;
    wait_quiet();
    check_everything();
  endtask

  function automatic int model_packet_beats(tlp request);
    int start;
    int stop;
    int length;
    if (request.is_read())
      return 1;
    start = lowest_set(request.first_be);
    stop = (request.length_value() == 1) ? highest_set(request.first_be)
           : (request.length_value() - 1) * 4 + highest_set(request.last_be);
    length = stop - start + 1;
    return (28 + length + (4 - length % 4) % 4 + 31) / 32;
  endfunction

  // PARSER, WINDOWS AND COMPLETION FORMATS
  task automatic test_parser();
    bit [63:0] base0;
    bit [63:0] base2;
    bit [63:0] address;
    bit [15:0] unmapped[$];
    int        offsets[$];
    int        lengths[$];

    find_windows();

    // Reset values
    for (int index = 0; index < window_count; index++) begin
      ring_expect(16'h2000 + 16'(16 * index), 32'h0, 32'h1);
      ring_expect(16'h2000 + 16'(16 * index) + 16'h5, 32'h0);
      ring_expect(16'h2000 + 16'(16 * index) + 16'h6, 32'h0);
    end
    for (int offset = 0; offset <= 3; offset++)
      ring_expect_model(16'h1000 + 16'(offset));
    check_counters();
    check_idle_status();
    for (int number = 0; number < 128; number += 9)
      ring_expect(16'h5000 + 16'(number), 32'h0);

    // Addresses with no register
    unmapped = '{16'h0003, 16'h0FFF, 16'h1006, 16'h1FFF, 16'h2007, 16'h200F, 16'h2806, 16'h2FFF, 16'h3008,
                 16'h37FF, 16'h4003, 16'h47FF, 16'h4807, 16'h4FFF, 16'h5080, 16'h5FFF, 16'h6000, 16'hFFFF};
    unmapped.push_back(16'h2000 + 16'(16 * window_count));
    foreach (unmapped[index])
      ring_expect(unmapped[index], 32'h0);
    ring_write(16'h6000, 32'h1234_5678);
    ring_expect(16'h6000, 32'h0);

    // Every writable bit of the last window
    begin
      bit [15:0] last;
      last = 16'h2000 + 16'(16 * (window_count - 1));
      ring_write(last + 0, 32'hFFFF_FFFE);
      ring_expect(last + 0, 32'h007F_3F00);
      ring_write(last + 0, 32'h0055_2A00);
      ring_expect_model(last + 0);
      for (int offset = 1; offset <= 4; offset++) begin
        ring_write(last + 16'(offset), 32'hA5C3_0F00 ^ 32'(offset * 32'h1111_1111));
        ring_expect_model(last + 16'(offset));
      end
    end

    // Windows: w0 inside w1, w2 above 4 GB, w3 on a disabled QP
    base0 = 64'h0000_0000_4000_0000;
    base2 = 64'h0000_0ABC_0000_0000;
    configure_window(0, base0, 16, 1, 64'h0000_0000_0123_4567);
    configure_window(1, base0, 24, 2, 64'h0000_0001_0000_0000);
    configure_window(2, base2, 32, 3, 64'hFFFF_FFFF_F000_0000);
    configure_window(3, 64'h0000_0000_6000_0000, 12, 4, 64'h0);
    configure_qp(1, 24'h000010);
    configure_qp(2, 24'h7FFFF0);
    configure_qp(3, 24'hFFFFF8, 4);
    configure_qp(4, 24'h123456);
    ring_write(16'h5004, 32'h0);
    ring_write(16'h1002, 32'h0000_BEEF);
    ring_write(16'h1003, 32'h0000_8001);
    ring_sync();

    mtx_ready_percent = 70;
    cpl_ready_percent = 60;
    host_gap_percent = 10;

    // Sub-DW stores at every alignment
    for (int start = 0; start < 4; start++)
      for (int length = 1; length <= 4 - start; length++)
        host_write(base0 + 64'h40 + 64'(16 * length) + 64'(start), length);

    // Multi-DW writes with partial first and last enables, 3 DW and 4 DW
    for (int start = 0; start < 4; start++)
      for (int stop = 0; stop < 4; stop++)
        for (int dwords = 2; dwords <= 5; dwords += 3) begin
          int length;
          length = (dwords - 1) * 4 + stop + 1 - start;
          host_write(base0 + 64'h0010_0000 + 64'(64 * (start * 4 + stop)) + 64'(start), length);
          host_write(base2 + 64'h0000_1000 + 64'(64 * (start * 4 + stop)) + 64'(start), length, 1);
        end
    host_write(base0 + 64'h0020_0001, 255);
    host_write(base2 + 64'h0020_0000, 256, 1);
    host_write(base0 + 64'h0030_0003, 200);

    // Non-contiguous enables, one and two DW
    host_write_raw(0, base0 + 64'h100, 1, 4'b0101, 4'b0000);
    host_write_raw(0, base0 + 64'h100, 1, 4'b1001, 4'b0000);
    host_write_raw(0, base0 + 64'h100, 1, 4'b1010, 4'b0000);
    host_write_raw(1, base2 + 64'h100, 1, 4'b1011, 4'b0000);
    host_write_raw(0, base0 + 64'h100, 1, 4'b1101, 4'b0000);
    host_write_raw(0, base0 + 64'h100, 1, 4'b0000, 4'b0000);
    host_write_raw(0, base0 + 64'h100, 2, 4'b0001, 4'b1111);
    host_write_raw(0, base0 + 64'h100, 2, 4'b1111, 4'b1000);
    host_write_raw(1, base2 + 64'h100, 2, 4'b0110, 4'b0001);
    host_write_raw(0, base0 + 64'h100, 2, 4'b1000, 4'b0010);
    host_write_raw(0, base0 + 64'h100, 3, 4'b0100, 4'b1111);
    host_write_raw(0, base0 + 64'h100, 2, 4'b1111, 4'b0000);

    // Oversize writes: L = 65 and L = 0 (1024 DW)
    host_write_raw(0, base0 + 64'h200, 65, 4'b1111, 4'b1111);
    host_write_raw(1, base2 + 64'h200, 0, 4'b1111, 4'b1111);

    // Reads of 1 to 512 bytes at several offsets
    offsets = '{0, 1, 2, 3, 32, 63, 64};
    lengths = '{1, 2, 3, 4, 5, 7, 8, 64, 100, 255, 256, 257, 300, 384, 449, 511, 512};
    foreach (offsets[row])
      foreach (lengths[column]) begin
        address = base0 + 64'h0001_0000 + 64'(1024 * (row * 20 + column)) + 64'(offsets[row]);
        if (offsets[row] + lengths[column] <= 1024)
          host_read(address, lengths[column], 0, 16'h0100 + 16'(row));
        address = base2 + 64'h0040_0000 + 64'(1024 * (row * 20 + column)) + 64'(offsets[row]);
        host_read(address, lengths[column], 1, 16'h0A00 + 16'(column));
      end
    // Reads that mix with the writes above
    host_read(base0 + 64'h0010_0000, 512);
    host_read(base0 + 64'h42, 2);
    host_read(base0 + 64'h51, 1);

    // Zero-length and non-contiguous reads
    host_read_raw(0, base0 + 64'h0002_0010, 1, 4'b0000, 4'b0000);
    host_read_raw(0, base0 + 64'h0002_0020, 1, 4'b0101, 4'b0000);
    host_read_raw(1, base2 + 64'h0002_0030, 2, 4'b0010, 4'b1000);
    host_read_raw(0, base0 + 64'h0002_0040, 2, 4'b1001, 4'b0110);

    // UR: too long, no window; CA: disabled QP
    host_read_raw(0, base0 + 64'h0003_0000, 129, 4'b1111, 4'b1111);
    host_read_raw(1, base2 + 64'h0003_0004, 0, 4'b1110, 4'b0111);
    host_read(64'h0000_0000_5000_0002, 16);
    host_read(64'h0000_0ABD_0000_0000, 600 - 100, 1);
    host_read(64'h0000_0000_6000_0123, 77);
    host_write(64'h0000_0000_5000_0000, 16);
    host_write(64'h0000_0000_6000_0040, 16);

    // TLPs of other kinds, dropped whole
    host_other(3'b010, 5'b01010, 8, base0);
    host_other(3'b000, 5'b00001, 1, base0);
    host_other(3'b011, 5'b10000, 4, base0);
    host_other(3'b010, 5'b00010, 1, base0);
    host_other(3'b000, 5'b00100, 1, base0);
    host_other(3'b010, 5'b00101, 1, base0);
    host_other(3'b011, 5'b00000 | 5'b11011, 20, base2);
    host_write(base0 + 64'h0000_0300, 64);
    host_read(base0 + 64'h0000_0300, 64);

    wait_quiet(40000);
    mtx_ready_percent = 100;
    cpl_ready_percent = 100;
    host_gap_percent = 0;

    // Sticky status is write-one-to-clear
    ring_expect(16'h2800, 32'hF);
    ring_write(16'h2800, 32'h5);
    ring_expect(16'h2800, 32'hA);
    check_everything();
    ring_write(16'h2800, 32'hA);
    ring_expect(16'h2800, 32'h0);

    // Counters clear on write
    for (int offset = 1; offset <= 5; offset++)
      ring_write(16'h2800 + 16'(offset), 32'hFFFF_FFFF);
    ring_write(16'h2005, 32'h1);
    ring_write(16'h2006, 32'h0);
    check_counters();

    window_sizes();
  endtask

  // WINDOW SIZES
  // Every window is taken through every size from 4 kB to 1 TB. At each size
  // the last DW inside the window and the DWs just below and just above it
  // are written, and the middle of the window is read. Each base holds a
  // pattern below the size, which the compare must ignore. The windows lie
  // 4 TB apart, so at every size each window gives two packets and two drops.
  task automatic window_sizes();
    bit [63:0] base[16];
    bit [63:0] size;
    bit [63:0] start;
    bit [31:0] dropped;
    bit [31:0] dropped_before;
    int        packets_before;
    int        hit_sizes;
    int        miss_sizes;

    hit_sizes = 0;
    miss_sizes = 0;
    ring_read_value(16'h2803, dropped_before);
    for (int index = 0; index < window_count; index++) begin
      base[index] = 64'h0000_55A5_A5A5_A5A5 + (64'(index) << 42);
      configure_window(index, base[index], 12, 1 + index % 3, 64'h0000_0000_0FFF_F000 + (64'(index) << 32));
    end
    ring_sync();

    for (int log2_size = 12; log2_size <= 40; log2_size++) begin
      for (int index = 0; index < window_count; index++)
        ring_post_write(16'h2000 + 16'(16 * index), {9'h0, 7'(1 + index % 3), 2'b00, 6'(log2_size), 8'h01});
      ring_sync();
      size = 64'h1 << log2_size;
      packets_before = fabric_new_packets;
      for (int index = 0; index < window_count; index++) begin
        start = base[index] & ~(size - 64'h1);
        host_write(start + size - 64'h4, 4);
        host_write(start - 64'h4, 4);
        host_write(start + size, 4);
        host_read(start + (size >> 1), 64);
      end

      // The next size must not reach a TLP still in front of the window stage
      wait_sent();
      ring_read_value(16'h2803, dropped);
      if (fabric_new_packets - packets_before == 2 * window_count)
        hit_sizes++;
      else
        fail($sformatf("window size 2^%0d: %0d packets, expected %0d", log2_size, fabric_new_packets - packets_before,
                       2 * window_count));
      if (dropped - dropped_before == 32'(2 * window_count))
        miss_sizes++;
      else
        fail($sformatf("window size 2^%0d: %0d MWrs dropped for no window, expected %0d", log2_size,
                       dropped - dropped_before, 2 * window_count));
      dropped_before = dropped;
    end
    note($sformatf("window sizes: edge writes inside hit at %0d sizes, outside missed at %0d sizes", hit_sizes,
                   miss_sizes));
    if (hit_sizes == 0 || miss_sizes == 0)
      fail("window sizes: the sweep never reached both sides of a window edge");
    check_everything();
  endtask

  // RING NODE
  task automatic ring_two_frames(bit [31:0] header0, bit [31:0] data0, bit [31:0] header1, bit [31:0] data1,
                                 output bit [31:0] answer[4]);
    @(negedge ring_clk);
    ring_in_valid <= 1;
    ring_in_data <= header0;
    @(negedge ring_clk);
    ring_in_data <= data0;
    @(negedge ring_clk);
    ring_in_data <= header1;
    answer[0] = ring_out_data;
    @(negedge ring_clk);
    ring_in_data <= data1;
    answer[1] = ring_out_data;
    @(negedge ring_clk);
    ring_in_valid <= 0;
    answer[2] = ring_out_data;
    @(negedge ring_clk);
    answer[3] = ring_out_data;
    ring_frames += 2;
  endtask

  task automatic test_ring();
    bit [31:0] answer[4];
    bit [31:0] data;
    bit [1:0]  status;
    bit        valid;
    bit [31:0] header;

    find_windows();
    ring_expect(16'h0000, 32'h5254_0001);
    ring_expect(16'h0001, 32'h0);
    ring_write(16'h0001, 32'hA5A5_5A5A);
    ring_expect_model(16'h0001);
    ring_write(16'h0000, 32'h0);
    ring_expect(16'h0000, 32'h5254_0001);
    ring_expect(16'h0002, 32'h0);
    ring_write(16'h0003, 32'h1);
    ring_write(16'h0FFF, 32'h1);
    ring_expect(16'h0003, 32'h0);
    ring_expect(16'h0001, 32'hA5A5_5A5A);

    // Frames for other nodes and answers pass unchanged
    ring_frame({8'h2B, 1'b1, 1'b0, 2'b00, 4'h0, 16'h1000}, 32'h1111_2222, valid, header, data);
    ring_frame({8'h00, 1'b0, 1'b0, 2'b00, 4'h0, 16'h0001}, 32'h0, valid, header, data);
    ring_frame({NODE_ID, 1'b0, 1'b1, 2'b01, 4'h0, 16'h1000}, 32'hDEAD_BEEF, valid, header, data);
    ring_frame({NODE_ID, 1'b1, 1'b1, 2'b11, 4'h0, 16'h0001}, 32'h0BAD_F00D, valid, header, data);
    ring_expect(16'h0001, 32'hA5A5_5A5A);
    ring_two_frames({8'h07, 1'b0, 1'b0, 2'b00, 4'h0, 16'h0000}, 32'h0, ring_header(0, 16'h0000), 32'h0, answer);
    if (answer[2][21:20] != RING_OK || answer[3] != 32'h5254_0001)
      fail($sformatf("back-to-back local read answered %h %h", answer[2], answer[3]));

    // A core request behind one in flight is BUSY and not executed
    ring_write(16'h1002, 32'h0000_1234);
    ring_sync();
    ring_two_frames(ring_header(1, 16'h1002), 32'h0000_4321, ring_header(1, 16'h1002), 32'h0000_9999, answer);
    if (answer[0][21:20] != RING_OK || answer[2][21:20] != RING_BUSY)
      fail($sformatf("write behind a write answered %h then %h", answer[0], answer[2]));
    model.completer_id = 16'h4321;
    ring_maybe_busy = 1;
    ring_busy_deadline = ring_cycle + 120;
    ring_expect_model(16'h1002);

    ring_two_frames(ring_header(0, 16'h1000), 32'h0, ring_header(0, 16'h0002), 32'h0, answer);
    if (answer[0][21:20] != RING_PENDING || answer[1] != 0)
      fail($sformatf("core read answered %h %h, not PENDING", answer[0], answer[1]));
    if (answer[2][21:20] != RING_OK || answer[3] != 32'h2)
      fail($sformatf("status during a core read is %h %h, expected in flight", answer[2], answer[3]));
    repeat (60) @(negedge ring_clk);
    ring_expect(16'h0002, 32'h4);
    ring_access(0, 16'h1000, 0, status, data);
    if (status != RING_OK || data != 32'd4096)
      fail($sformatf("held read of 0x1000 answered %b %h", status, data));
    ring_expect(16'h0002, 32'h0);

    // Another request discards a held result
    ring_access(0, 16'h1001, 0, status, data);
    if (status != RING_PENDING)
      fail($sformatf("read of 0x1001 answered %b, not PENDING", status));
    repeat (60) @(negedge ring_clk);
    ring_expect(16'h0002, 32'h4);
    ring_maybe_busy = 0;
    ring_expect(16'h1003, 32'h0000_FFFF);
    ring_expect(16'h0002, 32'h0);
    ring_access(0, 16'h1001, 0, status, data);
    if (status != RING_PENDING)
      fail($sformatf("read of a discarded result answered %b, not PENDING", status));
    repeat (60) @(negedge ring_clk);
    ring_access(0, 16'h1001, 0, status, data);
    if (status != RING_OK || data != 32'd7)
      fail($sformatf("held read of 0x1001 answered %b %h", status, data));

    // A local access leaves a held result alone
    ring_access(0, 16'h1003, 0, status, data);
    repeat (60) @(negedge ring_clk);
    ring_expect(16'h0001, 32'hA5A5_5A5A);
    ring_write(16'h0001, 32'h0000_0077);
    ring_access(0, 16'h1003, 0, status, data);
    if (status != RING_OK || data != 32'hFFFF)
      fail($sformatf("held read of 0x1003 after local accesses answered %b %h", status, data));

    // A read of an address with no register holds an error
    ring_access(0, 16'h7123, 0, status, data);
    if (status != RING_PENDING)
      fail($sformatf("read of 0x7123 answered %b, not PENDING", status));
    repeat (80) @(negedge ring_clk);
    ring_access(0, 16'h7123, 0, status, data);
    if (status != RING_ERROR)
      fail($sformatf("held read of 0x7123 answered %b, not ERROR", status));

    // Every core register keeps what was written
    for (int offset = 0; offset <= 3; offset++) begin
      ring_write(16'h1000 + 16'(offset), random.word() | 32'h1);
      ring_expect_model(16'h1000 + 16'(offset));
    end
    for (int number = 0; number < 128; number += 37) begin
      for (int offset = 0; offset < 8; offset++) begin
        ring_write(16'h3000 + 16'(16 * number + offset), random.word());
        ring_expect_model(16'h3000 + 16'(16 * number + offset));
      end
      for (int offset = 0; offset < 3; offset++) begin
        ring_write(16'h4000 + 16'(16 * number + offset), random.word());
        ring_expect_model(16'h4000 + 16'(16 * number + offset));
      end
      ring_write(16'h5000 + 16'(number), 32'h3);
      ring_expect_model(16'h5000 + 16'(number));
      ring_write(16'h5000 + 16'(number), 32'h0);
      ring_expect_model(16'h5000 + 16'(number));
    end
    ring_write(16'h1000, 32'd4096);
    ring_write(16'h1001, 32'd7);
    ring_sync();
  endtask

  // STREAMS AND LATENCY
  task automatic measure_latency(string kind, int limit_ps);
    longint accepted;
    longint seen;
    longint latency;
    host_accept_time_ns.delete();
    fabric_first_beat_ns.delete();
    latency_probe = 1;
    case (kind)
      "read":  host_read(64'h0000_0000_9000_0000, 64);
      "short": host_write(64'h0000_0000_9000_1000, 4);
      default: host_write(64'h0000_0000_9000_2000, 256);
    endcase
    wait_quiet();
    latency_probe = 0;
    if (host_accept_time_ns.size() != 1 || fabric_first_beat_ns.size() != 1) begin
      fail("latency probe saw no TLP or no packet");
      return;
    end
    accepted = host_accept_time_ns[0] - longint'($floor(core_period_ns * 500.0 + 0.5));
    seen = fabric_first_beat_ns[0] - longint'(mac_period_ns * 500.0);
    latency = seen - accepted;
    note($sformatf("%s: TLP accepted to first mac_tx beat %0d ps (bound %0d ps)", kind, latency, limit_ps));
    if (latency > limit_ps)
      fail($sformatf("%s latency %0d ps over %0d ps", kind, latency, limit_ps));
  endtask

  // TX PATH HELD AT MAC_TX
  // From an idle block with mac_tx_tready low, one-beat MWrs are taken until
  // the TX FIFO and the beat registers in front of it are full. The count
  // depends on the idle cycles between the TLPs.
  localparam int TX_HELD_TLPS[5] = '{85, 83, 81, 81, 81};

  task automatic tx_held_intake();
    for (int gap = 0; gap < 5; gap++) begin
      int earlier;
      int stalled;
      earlier = host_tlps_accepted;
      mtx_hold = 1;
      for (int index = 0; index < 100; index++) begin
        host_write(64'h0000_0000_9030_0000 + 64'(16 * index), 4);
        host_space_last(gap);
      end
      stalled = 0;
      while (stalled < 300) begin
        @(negedge core_clk);
        stalled = (!pcie_rx_tready && !host_idle()) ? stalled + 1 : 0;
      end
      note($sformatf("mac_tx held, %0d idle cycles between TLPs: %0d TLPs taken", gap, host_tlps_accepted - earlier));
      if (host_tlps_accepted - earlier != TX_HELD_TLPS[gap])
        fail($sformatf("mac_tx held with %0d idle cycles between TLPs: %0d one-beat TLPs taken, expected %0d", gap,
                       host_tlps_accepted - earlier, TX_HELD_TLPS[gap]));
      mtx_hold = 0;
      wait_quiet();
    end
  endtask

  // RX FIFO FILL
  // READ responses pile up in the RX FIFO with pcie_tx held. The FIFO stops
  // taking beats when it holds 64, whatever its pointers, so two fills whose
  // start pointers differ by an odd count must take the same number of
  // beats. The core side reads the same beats ahead of the stall each time.
  // A one-beat ACK that changes nothing sets the pointer parity.
  task automatic rx_fifo_fill();
    int     taken[2];
    longint start;
    int     stalled;
    start = mrx_sent_beats;
    for (int round = 0; round < 2; round++) begin
      if (round == 1 && (mrx_sent_beats - start) % 2 == 0) begin
        responder_inject(acknowledge_bytes(24'd9, model.qp[9].next_psn - 24'd1, SYNDROME_ACK), 1'b0);
        wait_quiet();
      end
      if (round == 1 && (mrx_sent_beats - start) % 2 == 0)
        fail("RX FIFO fill: the second fill starts at the same pointer parity");
      start = mrx_sent_beats;
      cpl_hold = 1;
      for (int index = 0; index < 12; index++)
        host_read(64'h0000_0000_9040_0000 + 64'(512 * index), 512);
      stalled = 0;
      for (int waited = 0; stalled < 64 && waited < 20000; waited++) begin
        @(negedge mac_clk);
        stalled = (mrx_busy && !mac_rx_tready && responder_out.size() > 0) ? stalled + 1 : 0;
      end
      if (stalled < 64)
        fail("RX FIFO fill: the FIFO never filled with pcie_tx held");
      taken[round] = int'(mrx_sent_beats - start);
      note($sformatf("RX FIFO fill %0d: %0d beats taken before mac_rx_tready stayed low", round, taken[round]));
      cpl_hold = 0;
      wait_quiet();
    end
    if (taken[0] < 64 || taken[0] != taken[1])
      fail($sformatf("RX FIFO fill: %0d and %0d beats taken, expected the same count of at least 64", taken[0],
                     taken[1]));
  endtask

  task automatic test_stream();
    int     limit_ps;
    longint figure;

    find_windows();
    configure_window(0, 64'h0000_0000_9000_0000, 28, 9, 64'h0);
    configure_qp(9, 24'h00ABCD);
    ring_sync();

    // 12 core cycles to the TX FIFO write, then the FIFO crossing: the Gray
    // write pointer changes at the write edge, three mac cycles synchronize
    // it and two more read the macro and register the port.
    limit_ps = int'((12.0 * core_period_ns + 6.0 * mac_period_ns) * 1000.0);
    measure_latency("read", limit_ps);
    measure_latency("short", limit_ps);
    measure_latency("long", limit_ps);

    // 4-byte MWr stream on one QP
    for (int index = 0; index < 2000; index++)
      host_write(64'h0000_0000_9010_0000 + 64'(4 * index), 4);
    host_measured_beats = 0;
    host_measuring = 1;
    while (!host_idle())
      @(negedge core_clk);
    host_measuring = 0;
    figure = host_measured_beats * 1000 / (host_last_cycle - host_first_cycle + 1);
    note($sformatf("4-byte MWr stream: %0d beats per 1000 core cycles", figure));
    if (figure < 897)
      fail($sformatf("4-byte MWr stream sustained %0d beats per 1000 core cycles, below 95%% of 944", figure));
    wait_quiet();

    // One-beat MRd stream on one QP, held by the read limit, with every TC and Attr
    host_random_class = 1;
    for (int index = 0; index < 200; index++)
      host_read(64'h0000_0000_9020_0000 + 64'(64 * index), 64);
    wait_quiet();

    // MRds of 253 to 256 bytes at every DW offset, with and without the lead
    for (int index = 0; index < 48; index++)
      host_read(64'h0000_0000_9028_0000 + 64'(1024 * index) + 64'(index % 64), 256 - (index / 4) % 4);
    wait_quiet();
    host_random_class = 0;

    tx_held_intake();
    rx_fifo_fill();

    // One-beat packets interleaved over one QP per window, four sets of QPs
    for (int set = 0; set < 4; set++) begin
      for (int index = 0; index < window_count; index++) begin
        int number;
        number = 16 + set * 16 + index;
        configure_qp(number, 24'(number * 99991));
        configure_window(index, 64'h0000_0001_0000_0000 + (64'(index) << 28), 28, number, 64'(number) << 20);
      end
      ring_sync();
      for (int index = 0; index < 600; index++)
        host_write(64'h0000_0001_0000_0000 + (64'(index % window_count) << 28) + 64'(4 * index), 4);
      wait_quiet();
    end
    case_ack_compare_wrap();
    check_everything();
  endtask
