// Unit test of rx_fifo with bad packets, stalls and resets of both domains.
module rx_fifo_tb;

  int core_ps = 1111;
  int mac_ps = 1176;
  int seed = 1;
  int resets = 20;

  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic core_rst = 1'b1;
  logic mac_rst = 1'b1;

  logic [255:0] mac_rx_tdata = '0;
  logic [31:0]  mac_rx_tkeep = '0;
  logic         mac_rx_tlast = 1'b0;
  logic         mac_rx_tvalid = 1'b0;
  logic         mac_rx_error = 1'b0;
  logic         mac_rx_tready;
  logic         rxf_valid;
  logic         rxf_ready = 1'b0;
  logic [255:0] rxf_data;
  logic [5:0]   rxf_bytes;
  logic         rxf_last;
  logic         rxf_abort;

  rx_fifo dut (.*);

  int errors = 0;

  always #(core_ps / 2.0 * 1ps) core_clk = ~core_clk;
  always #(mac_ps / 2.0 * 1ps) mac_clk = ~mac_clk;

  function automatic logic [255:0] beat_word(int id, int beat);
    logic [255:0] word;
    for (int k = 0; k < 8; k++) begin
      word[32*k +: 32] = (id * 32'h9E3779B1) ^ (beat * 32'h85EBCA6B) ^ (k * 32'hC2B2AE35);
    end
    word[31:0] = {id[15:0], beat[7:0], 8'h5A};
    return word;
  endfunction

  // Ids 11 and 23 modulo 37 are too long; every seventh packet ends in error
  function automatic int packet_beats(int id);
    if (id % 37 == 11) return 10;
    if (id % 37 == 23) return 12;
    return 1 + ((id * 7 + 3) % 9);
  endfunction

  function automatic logic [5:0] packet_tail(int id);
    return 6'(1 + ((id * 13) % 32));
  endfunction

  function automatic bit packet_error(int id);
    return id % 7 == 3;
  endfunction

  function automatic bit packet_good(int id);
    return packet_beats(id) <= 9 && !packet_error(id) && id % 31 != 5;
  endfunction

  // MAC SOURCE
  // Packets with id 5 modulo 31 carry the error on their first beat instead.
  int  next_id = 0;
  int  next_beat = 0;
  int  started_good [$];
  bit  source_enable = 1'b1;
  bit  source_dense = 1'b0;

  always @(posedge mac_clk) begin
    if (mac_rst) begin
      mac_rx_tvalid <= 1'b0;
      if (next_beat != 0) begin
        next_id = next_id + 1;
        next_beat = 0;
      end
    end else begin
      if (mac_rx_tvalid && mac_rx_tready) begin
        if (next_beat == 0 && packet_good(next_id)) begin
          started_good.push_back(next_id);
        end
        if (mac_rx_tlast) begin
          next_id = next_id + 1;
          next_beat = 0;
        end else begin
          next_beat = next_beat + 1;
        end
      end
      if (!mac_rx_tvalid || mac_rx_tready) begin
        logic is_last;
        is_last = next_beat == packet_beats(next_id) - 1;
        mac_rx_tvalid <= (source_enable || next_beat != 0) && (source_dense || $urandom_range(7) != 0);
        mac_rx_tdata <= beat_word(next_id, next_beat);
        mac_rx_tlast <= is_last;
        mac_rx_tkeep <= is_last ? 32'((64'd1 << packet_tail(next_id)) - 1) : 32'hFFFF_FFFF;
        mac_rx_error <= (is_last && packet_error(next_id)) || (next_beat == 0 && next_id % 31 == 5);
      end
    end
  end

  // CORE SINK
  int  sink_id = -1;
  int  sink_beat = 0;
  int  last_seen_id = -1;
  int  received [$];
  int  aborts = 0;
  bit  ready_always = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      sink_id = -1;
      sink_beat = 0;
    end else begin
      if (rxf_abort) begin
        aborts++;
        if (sink_id < 0) begin
          errors++;
          $display("ERROR abort outside a packet at %0t", $time);
        end
        sink_id = -1;
        sink_beat = 0;
      end
      if (rxf_valid && rxf_ready) begin
        int id;
        id = {16'd0, rxf_data[31:16]};
        if (sink_id < 0) begin
          if (id <= last_seen_id) begin
            errors++;
            $display("ERROR packet %0d after packet %0d at %0t", id, last_seen_id, $time);
          end
          if (!packet_good(id)) begin
            errors++;
            $display("ERROR bad packet %0d delivered at %0t", id, $time);
          end
          sink_id = id;
          sink_beat = 0;
          last_seen_id = id;
        end
        if (rxf_data != beat_word(sink_id, sink_beat)) begin
          errors++;
          $display("ERROR packet %0d beat %0d has a wrong word at %0t", sink_id, sink_beat, $time);
        end
        if (rxf_last != (sink_beat == packet_beats(sink_id) - 1)
            || rxf_bytes != (rxf_last ? packet_tail(sink_id) : 6'd32)) begin
          errors++;
          $display("ERROR packet %0d beat %0d last %b bytes %0d at %0t", sink_id, sink_beat, rxf_last, rxf_bytes, $time);
        end
        if (rxf_last) begin
          received.push_back(sink_id);
          sink_id = -1;
          sink_beat = 0;
        end else begin
          sink_beat = sink_beat + 1;
        end
      end
    end
    rxf_ready <= ready_always || ($urandom_range(3) != 0);
  end

  // VALID RULE ON RXF
  // Outside a clear, a presented beat stays until it is taken.
  logic         held_valid = 1'b0;
  logic [255:0] held_data;

  always @(posedge core_clk) begin
    if (held_valid && dut.core_run && !core_rst && (!rxf_valid || rxf_data != held_data)) begin
      errors++;
      $display("ERROR rxf beat withdrawn or changed while stalled at %0t", $time);
    end
    held_valid <= rxf_valid && !rxf_ready && dut.core_run_next;
    held_data <= rxf_data;
  end

  // NO TRANSFER IN RESET
  int core_reset_cycles = 0;
  int mac_reset_cycles = 0;
  logic core_clear_seen_before = 1'b0;

  always @(posedge core_clk) begin
    core_reset_cycles <= core_rst ? core_reset_cycles + 1 : 0;
    if (core_rst && core_reset_cycles > 0 && rxf_valid) begin
      errors++;
      $display("ERROR rxf_valid in core reset at %0t", $time);
    end
  end

  always @(posedge mac_clk) begin
    mac_reset_cycles <= mac_rst ? mac_reset_cycles + 1 : 0;
    core_clear_seen_before <= dut.u_handshake.core_clear_seen;
    if (mac_rst && mac_reset_cycles > 0 && mac_rx_tready) begin
      errors++;
      $display("ERROR mac_rx_tready in mac reset at %0t", $time);
    end
    if (core_rst && core_clear_seen_before && mac_rx_tready) begin
      errors++;
      $display("ERROR mac_rx_tready while the core side is in reset at %0t", $time);
    end
  end

  // RESET SEQUENCES
  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (cycles) @(negedge core_clk);
    core_rst = 1'b0;
  endtask

  task automatic mac_reset(int cycles);
    @(negedge mac_clk);
    mac_rst = 1'b1;
    repeat (cycles) @(negedge mac_clk);
    mac_rst = 1'b0;
  endtask

  int checked_from;
  int mac_beats = 0;
  int core_beats = 0;
  int mac_cycles_in_window = 0;
  bit rate_window = 1'b0;

  always @(posedge mac_clk) begin
    if (rate_window) begin
      mac_cycles_in_window <= mac_cycles_in_window + 1;
      mac_beats <= mac_beats + int'(mac_rx_tvalid && mac_rx_tready);
    end
  end

  always @(posedge core_clk) begin
    if (rate_window) begin
      core_beats <= core_beats + int'(rxf_valid && rxf_ready);
    end
  end

  initial begin
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($value$plusargs("mac_ps=%d", mac_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets));
    void'($urandom(seed));

    fork
      core_reset(4);
      mac_reset(4);
    join
    repeat (3000) @(posedge core_clk);

    for (int round = 0; round < resets; round++) begin
      repeat ($urandom_range(400, 50)) @(posedge core_clk);
      case ($urandom_range(4))
        0: core_reset($urandom_range(12, 1));
        1: mac_reset($urandom_range(12, 1));
        2: fork
             core_reset($urandom_range(20, 1));
             mac_reset($urandom_range(20, 1));
           join
        3: fork
             core_reset($urandom_range(6, 1));
             begin
               repeat ($urandom_range(30, 1)) @(posedge mac_clk);
               mac_reset($urandom_range(6, 1));
             end
           join
        default: fork
             mac_reset($urandom_range(6, 1));
             begin
               repeat ($urandom_range(30, 1)) @(posedge core_clk);
               core_reset($urandom_range(6, 1));
             end
           join
      endcase
    end

    // Quiet end: every good packet started from here on must arrive
    repeat (200) @(posedge core_clk);
    checked_from = started_good.size();
    repeat (3000) @(posedge core_clk);

    // Full rate: the slower side must move one beat in every cycle
    source_dense = 1'b1;
    ready_always = 1'b1;
    repeat (300) @(posedge core_clk);
    rate_window = 1'b1;
    repeat (1000) @(posedge core_clk);
    rate_window = 1'b0;
    if (core_ps <= mac_ps && mac_beats * 1000 < mac_cycles_in_window * 995) begin
      errors++;
      $display("ERROR mac side moved %0d beats in %0d cycles", mac_beats, mac_cycles_in_window);
    end
    if (core_ps > mac_ps && core_beats < 995) begin
      errors++;
      $display("ERROR core side took %0d beats in 1000 cycles", core_beats);
    end
    $display("rx_fifo_tb rate: core %0d beats in 1000 cycles, mac %0d beats in %0d cycles",
             core_beats, mac_beats, mac_cycles_in_window);

    source_enable = 1'b0;
    repeat (600) @(posedge core_clk);

    for (int index = checked_from; index < started_good.size(); index++) begin
      if (!(started_good[index] inside {received})) begin
        errors++;
        $display("ERROR good packet %0d never delivered", started_good[index]);
      end
    end
    if (received.size() < 200) begin
      errors++;
      $display("ERROR only %0d packets delivered", received.size());
    end
    $display("rx_fifo_tb packets %0d aborts %0d errors %0d", received.size(), aborts, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL watchdog");
  end

endmodule
