// Unit test of tx_fifo with random traffic, stalls and resets of both domains.
module tx_fifo_tb;

  int core_ps = 1111;
  int mac_ps = 1176;
  int seed = 1;
  int resets = 20;

  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic core_rst = 1'b1;
  logic mac_rst = 1'b1;

  logic         txf_valid = 1'b0;
  logic         txf_ready;
  logic [255:0] txf_data = '0;
  logic [5:0]   txf_bytes = '0;
  logic         txf_last = 1'b0;
  logic [31:0]  txf_crc = '0;
  logic [6:0]   txf_level;
  logic [255:0] mac_tx_tdata;
  logic [31:0]  mac_tx_tkeep;
  logic         mac_tx_tlast;
  logic         mac_tx_tvalid;
  logic [31:0]  mac_tx_crc;
  logic         mac_tx_error;
  logic         mac_tx_tready = 1'b0;

  tx_fifo dut (.*);

  int errors = 0;

  always #(core_ps / 2.0 * 1ps) core_clk = ~core_clk;
  always #(mac_ps / 2.0 * 1ps) mac_clk = ~mac_clk;

  function automatic logic [255:0] beat_word(int id, int beat);
    logic [255:0] word;
    for (int k = 0; k < 8; k++) begin
      word[32*k +: 32] = (id * 32'h9E3779B1) ^ (beat * 32'h85EBCA6B) ^ (k * 32'hC2B2AE35);
    end
    word[31:0] = {id[15:0], beat[7:0], 8'hA5};
    return word;
  endfunction

  function automatic logic [31:0] packet_crc(int id);
    return id * 32'h27D4EB2D + 32'd17;
  endfunction

  int one_beat_from = 1 << 30;

  function automatic int packet_beats(int id);
    return (id >= one_beat_from) ? 1 : 1 + ((id * 7 + 3) % 9);
  endfunction

  function automatic logic [5:0] packet_tail(int id);
    return 6'(1 + ((id * 13) % 32));
  endfunction

  // CORE SOURCE
  int  next_id = 0;
  int  next_beat = 0;
  int  accepted_whole [$];
  bit  source_enable = 1'b1;
  bit  source_dense = 1'b0;
  int  core_cycle = 0;
  int  last_core_reset_cycle = -1000;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_rst) begin
      last_core_reset_cycle <= core_cycle;
      txf_valid <= 1'b0;
      if (next_beat != 0) begin
        next_id = next_id + 1;
        next_beat = 0;
      end
    end else begin
      if (txf_valid && txf_ready) begin
        if (txf_last) begin
          accepted_whole.push_back(next_id);
          next_id = next_id + 1;
          next_beat = 0;
        end else begin
          next_beat = next_beat + 1;
        end
      end
      if (!txf_valid || txf_ready) begin
        txf_valid <= source_enable && (source_dense || $urandom_range(7) != 0);
        txf_data <= beat_word(next_id, next_beat);
        txf_last <= next_beat == packet_beats(next_id) - 1;
        txf_bytes <= (next_beat == packet_beats(next_id) - 1) ? packet_tail(next_id) : 6'd32;
        txf_crc <= packet_crc(next_id);
      end
    end
  end

  // MAC SINK
  int  sink_id = -1;
  int  sink_beat = 0;
  int  last_seen_id = -1;
  int  received_whole [$];
  int  error_ends = 0;
  int  mac_cycle = 0;
  int  last_mac_reset_cycle = -1000;
  bit  tready_always = 1'b0;
  bit  tready_low = 1'b0;

  always @(posedge mac_clk) begin
    mac_cycle <= mac_cycle + 1;
    if (mac_rst) begin
      last_mac_reset_cycle <= mac_cycle;
      sink_id = -1;
      sink_beat = 0;
    end else if (mac_tx_tvalid && mac_tx_tready) begin
      if (mac_tx_error) begin
        if (!mac_tx_tlast) begin
          errors++;
          $display("ERROR error beat without tlast at %0t", $time);
        end
        if (sink_id < 0) begin
          errors++;
          $display("ERROR error end outside a packet at %0t", $time);
        end
        error_ends++;
        sink_id = -1;
        sink_beat = 0;
      end else begin
        int id;
        id = {16'd0, mac_tx_tdata[31:16]};
        if (sink_id < 0) begin
          if (id <= last_seen_id && last_seen_id - id < 30000) begin
            errors++;
            $display("ERROR packet %0d after packet %0d at %0t", id, last_seen_id, $time);
          end
          sink_id = id;
          sink_beat = 0;
          last_seen_id = id;
        end
        if (id != sink_id || mac_tx_tdata != beat_word(sink_id, sink_beat)) begin
          errors++;
          $display("ERROR packet %0d beat %0d has a wrong word at %0t", sink_id, sink_beat, $time);
        end
        if (mac_tx_tlast != (sink_beat == packet_beats(sink_id) - 1)) begin
          errors++;
          $display("ERROR packet %0d beat %0d tlast %b at %0t", sink_id, sink_beat, mac_tx_tlast, $time);
        end
        if (mac_tx_tkeep != (mac_tx_tlast ? 32'((64'd1 << packet_tail(sink_id)) - 1) : 32'hFFFF_FFFF)) begin
          errors++;
          $display("ERROR packet %0d tkeep %h at %0t", sink_id, mac_tx_tkeep, $time);
        end
        if (mac_tx_tlast) begin
          if (mac_tx_crc != packet_crc(sink_id)) begin
            errors++;
            $display("ERROR packet %0d crc %h at %0t", sink_id, mac_tx_crc, $time);
          end
          received_whole.push_back(sink_id);
          sink_id = -1;
          sink_beat = 0;
        end else begin
          sink_beat = sink_beat + 1;
        end
      end
    end
    mac_tx_tready <= !tready_low && (tready_always || ($urandom_range(3) != 0));
  end

  // AXI-STREAM RULE ON MAC_TX
  logic         held_valid = 1'b0;
  logic [287:0] held_beat;

  always @(posedge mac_clk) begin
    if (!mac_rst && held_valid && !mac_tx_tvalid) begin
      errors++;
      $display("ERROR mac_tx_tvalid dropped without a transfer at %0t", $time);
    end
    if (!mac_rst && held_valid && mac_tx_tvalid
        && held_beat != {mac_tx_tdata, mac_tx_tkeep}) begin
      errors++;
      $display("ERROR mac_tx beat changed while stalled at %0t", $time);
    end
    held_valid <= mac_tx_tvalid && !mac_tx_tready && !mac_rst;
    held_beat <= {mac_tx_tdata, mac_tx_tkeep};
  end

  // NO TRANSFER IN RESET
  // The core side learns of a mac reset through a synchronizer, so the check
  // starts one cycle after the request is seen.
  logic request_seen_before = 1'b0;

  always @(posedge core_clk) begin
    request_seen_before <= dut.u_handshake.mac_request_seen;
    if (mac_rst && txf_ready && request_seen_before) begin
      errors++;
      $display("ERROR txf_ready high while the mac side is in reset at %0t", $time);
    end
  end

  int mac_reset_cycles = 0;

  always @(posedge mac_clk) begin
    mac_reset_cycles <= mac_rst ? mac_reset_cycles + 1 : 0;
    if (mac_rst && mac_tx_tvalid && mac_reset_cycles > 0) begin
      errors++;
      $display("ERROR mac_tx_tvalid in mac reset at %0t", $time);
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
      mac_beats <= mac_beats + int'(mac_tx_tvalid && mac_tx_tready);
    end
  end

  always @(posedge core_clk) begin
    if (rate_window) begin
      core_beats <= core_beats + int'(txf_valid && txf_ready);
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

    // Quiet end: every packet accepted from here on must arrive
    repeat (200) @(posedge core_clk);
    checked_from = accepted_whole.size();
    repeat (3000) @(posedge core_clk);

    // Full rate: the slower side must move one beat in every cycle
    source_dense = 1'b1;
    tready_always = 1'b1;
    repeat (300) @(posedge core_clk);
    mac_beats = 0;
    core_beats = 0;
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
    $display("tx_fifo_tb rate: core %0d beats in 1000 cycles, mac %0d beats in %0d cycles",
             core_beats, mac_beats, mac_cycles_in_window);

    // One-beat packets: the 64 data words must limit the burst, not the CRC entries
    source_enable = 1'b0;
    repeat (600) @(posedge core_clk);
    one_beat_from = next_id + 1;
    tready_low = 1'b1;
    source_enable = 1'b1;
    repeat (600) @(posedge core_clk);
    if (txf_level != 7'd64 || txf_ready) begin
      errors++;
      $display("ERROR one-beat packets stopped at %0d words with mac_tx held", txf_level);
    end
    source_enable = 1'b0;
    tready_low = 1'b0;
    repeat (600) @(posedge core_clk);
    begin
      int burst = 0;
      real expected;
      @(negedge core_clk);
      source_enable = 1'b1;
      while (txf_ready !== 1'b0 || burst == 0) begin
        @(posedge core_clk);
        burst += int'(txf_valid && txf_ready);
        if (burst > 5000) break;
      end
      // The pointer crossings hold back about ten of the 64 words, so 80% of the ideal burst is
      // asked for, and only with the two clocks close as in the design.
      expected = (core_ps < mac_ps) ? 64.0 * mac_ps / (mac_ps - core_ps) : 5000.0;
      $display("tx_fifo_tb one-beat burst: %0d beats before the first stall, %0.0f from 64 words", burst, expected);
      if (core_ps < mac_ps && mac_ps < 2 * core_ps && burst < 0.8 * expected) begin
        errors++;
        $display("ERROR one-beat burst stalled after %0d beats", burst);
      end
    end
    source_enable = 1'b0;
    repeat (600) @(posedge core_clk);

    for (int index = checked_from; index < accepted_whole.size(); index++) begin
      if (!(accepted_whole[index] inside {received_whole})) begin
        errors++;
        $display("ERROR packet %0d accepted but never sent", accepted_whole[index]);
      end
    end
    if (received_whole.size() < 200) begin
      errors++;
      $display("ERROR only %0d packets sent", received_whole.size());
    end
    $display("tx_fifo_tb packets %0d error ends %0d errors %0d", received_whole.size(), error_ends, errors);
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
