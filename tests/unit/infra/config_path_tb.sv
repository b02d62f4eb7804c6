// Unit test of ring_node, config_crossing, config_decode, core_config and qp_state.
module config_path_tb;

  int ring_ps = 5000;
  int core_ps = 1111;
  int seed = 1;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst = 1'b1;
  logic core_rst = 1'b1;

  always #(ring_ps / 2.0 * 1ps) ring_clk = ~ring_clk;
  always #(core_ps / 2.0 * 1ps) core_clk = ~core_clk;

  int errors = 0;

  // RING NODE
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic [7:0]  ring_node_id = 8'h2C;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge_toggle;
  logic [31:0] result_rdata;
  logic        result_error;
  logic        core_reset_flag;

  ring_node u_node (
    .clk (ring_clk),
    .rst (ring_rst),
    .*
  );

  // CORE SIDE
  logic        cfg_valid;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_done;
  logic [31:0] cfg_rdata;
  logic        cfg_error;

  config_crossing u_crossing (
    .clk (core_clk),
    .rst (core_rst),
    .*
  );

  logic        target_write;
  logic [11:0] target_addr;
  logic [31:0] target_wdata;
  logic        target_cancel;
  logic        core_config_valid;
  logic        core_config_done;
  logic [31:0] core_config_rdata;
  logic        core_config_error;
  logic        tx_valid;
  logic        tx_done = 1'b0;
  logic [31:0] tx_rdata = '0;
  logic        tx_error = 1'b0;
  logic        send_qp_valid;
  logic        ack_qp_valid;
  logic        ack_qp_done = 1'b0;
  logic        qp_state_valid;
  logic        qp_state_done;
  logic [31:0] qp_state_rdata;
  logic        qp_state_error;

  // A timed-out access is cancelled at its target 8 cycles before the decoder answers
  int cancels = 0;
  int cancel_age = -1;
  int cancel_to_done = -1;

  always @(posedge core_clk) begin
    if (target_cancel) begin
      cancels++;
      cancel_age = 0;
    end else if (cancel_age >= 0) begin
      cancel_age++;
    end
    if (cfg_done && cancel_age >= 0) begin
      cancel_to_done = cancel_age;
      cancel_age = -1;
    end
  end

  config_decode u_decode (
    .clk           (core_clk),
    .rst           (core_rst),
    .send_qp_done  (1'b0),
    .send_qp_rdata (32'd0),
    .send_qp_error (1'b0),
    .ack_qp_rdata  (32'hDEAD_BEEF),
    .ack_qp_error  (1'b1),
    .*
  );

  logic [23:0] cfg_timeout_cycles;
  logic [2:0]  cfg_retry_limit;
  logic [15:0] cfg_completer_id;
  logic [15:0] cfg_pkey;

  core_config u_core_config (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .cfg_valid            (core_config_valid),
    .cfg_write            (target_write),
    .cfg_addr             (target_addr),
    .cfg_wdata            (target_wdata),
    .cfg_done             (core_config_done),
    .cfg_rdata            (core_config_rdata),
    .cfg_error            (core_config_error),
    .replay_occupancy     (11'd1234),
    .replay_resend_active (1'b1),
    .txf_level            (7'd33),
    .rxf_level            (7'd17),
    .cfg_timeout_cycles   (cfg_timeout_cycles),
    .cfg_retry_limit      (cfg_retry_limit),
    .cfg_completer_id     (cfg_completer_id),
    .cfg_pkey             (cfg_pkey)
  );

  logic         qp_fail_valid = 1'b0;
  logic [6:0]   qp_fail_qp = '0;
  logic [127:0] qp_enable;
  logic [127:0] qp_error;
  logic         qp_down_valid;
  logic [6:0]   qp_down_qp;

  qp_state u_qp_state (
    .clk           (core_clk),
    .rst           (core_rst),
    .cfg_valid     (qp_state_valid),
    .cfg_write     (target_write),
    .cfg_addr      (target_addr),
    .cfg_wdata     (target_wdata),
    .cfg_done      (qp_state_done),
    .cfg_rdata     (qp_state_rdata),
    .cfg_error     (qp_state_error),
    .qp_fail_valid (qp_fail_valid),
    .qp_fail_qp    (qp_fail_qp),
    .qp_enable     (qp_enable),
    .qp_error      (qp_error),
    .qp_down_valid (qp_down_valid),
    .qp_down_qp    (qp_down_qp)
  );

  // TX STUB
  // Answers after a random delay; reads return a function of the offset and
  // every write is logged so that repeats and inventions show up.
  int          tx_delay = 0;
  bit          tx_busy = 1'b0;
  bit          tx_pending_write;
  logic [11:0] tx_pending_addr;
  logic [31:0] tx_pending_data;
  logic [31:0] tx_writes [$];
  int          tx_write_count [logic [31:0]];
  int          ack_qp_delay = 0;

  function automatic logic [31:0] tx_read_value(logic [11:0] offset);
    return {20'hABC00, offset} ^ 32'h1357_9BDF;
  endfunction

  always @(posedge core_clk) begin
    tx_done <= 1'b0;
    if (tx_valid) begin
      if (tx_busy) begin
        errors++;
        $display("ERROR TX target got a second request at %0t", $time);
      end
      tx_busy = 1'b1;
      tx_delay = $urandom_range(60, 1);
      tx_pending_write = target_write;
      tx_pending_addr = target_addr;
      tx_pending_data = target_wdata;
    end else if (tx_busy) begin
      tx_delay--;
      if (tx_delay == 0) begin
        tx_busy = 1'b0;
        tx_done <= 1'b1;
        tx_error <= tx_pending_addr == 12'hFFF;
        tx_rdata <= tx_pending_write ? 32'd0 : tx_read_value(tx_pending_addr);
        if (tx_pending_write) begin
          tx_writes.push_back(tx_pending_data);
          if (tx_write_count.exists(tx_pending_data)) begin
            tx_write_count[tx_pending_data]++;
          end else begin
            tx_write_count[tx_pending_data] = 1;
          end
        end
      end
    end
    if (core_rst) begin
      tx_busy = 1'b0;
    end
    ack_qp_done <= 1'b0;
    if (ack_qp_valid) begin
      ack_qp_delay = 3;
    end else if (ack_qp_delay > 0) begin
      ack_qp_delay--;
      ack_qp_done <= ack_qp_delay == 0;
    end
  end

  // RING MASTER
  typedef struct {
    logic [1:0]  status;
    logic [31:0] data;
    logic [31:0] header;
  } answer_t;

  answer_t answers [$];
  bit      frame_seen_first = 1'b0;
  logic [31:0] first_word;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      if (!frame_seen_first) begin
        first_word = ring_out_data;
        frame_seen_first = 1'b1;
      end else begin
        answer_t answer;
        answer.header = first_word;
        answer.status = first_word[21:20];
        answer.data = ring_out_data;
        answers.push_back(answer);
        frame_seen_first = 1'b0;
      end
    end
    if (ring_rst) begin
      frame_seen_first = 1'b0;
    end
  end

  task automatic frame(input logic [7:0] id, input bit write, input bit response,
                       input logic [15:0] addr, input logic [31:0] data,
                       output answer_t answer);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {id, write, response, 2'b00, 4'd0, addr};
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (answers.size() == 0 && waited < 20) begin
      @(negedge ring_clk);
      waited++;
    end
    if (answers.size() == 0) begin
      errors++;
      $display("ERROR no frame back for %h at %0t", addr, $time);
      answer.status = 2'bxx;
      answer.data = 'x;
      answer.header = 'x;
    end else begin
      answer = answers.pop_front();
      if (id != ring_node_id || response) begin
        if (answer.header != {id, write, response, 2'b00, 4'd0, addr} || answer.data != data) begin
          errors++;
          $display("ERROR forwarded frame changed to %h %h at %0t", answer.header, answer.data, $time);
        end
      end else if (answer.header[31:24] != id || answer.header[23] != write || answer.header[15:0] != addr
          || answer.header[22] != 1'b1) begin
        errors++;
        $display("ERROR answer header %h for %h at %0t", answer.header, addr, $time);
      end
      if (write && id == ring_node_id && !response && answer.data != data) begin
        errors++;
        $display("ERROR write data not echoed for %h at %0t", addr, $time);
      end
    end
  endtask

  task automatic expect_answer(input logic [15:0] addr, input bit write, input logic [31:0] data,
                               input logic [1:0] status, input logic [31:0] read_data, input string what);
    answer_t answer;
    frame(ring_node_id, write, 1'b0, addr, data, answer);
    if (answer.status !== status || (!write && answer.data !== read_data)) begin
      errors++;
      $display("ERROR %s: %h answered status %b data %h, expected %b %h at %0t",
               what, addr, answer.status, answer.data, status, read_data, $time);
    end
  endtask

  // Reads a core register: PENDING first, then OK or ERROR with the data
  task automatic core_read(input logic [15:0] addr, input logic [1:0] status,
                           input logic [31:0] read_data, input string what);
    answer_t answer;
    int tries;
    frame(ring_node_id, 1'b0, 1'b0, addr, 32'd0, answer);
    if (answer.status !== 2'b01) begin
      errors++;
      $display("ERROR %s: first read of %h answered %b at %0t", what, addr, answer.status, $time);
    end
    tries = 0;
    do begin
      repeat (5) @(negedge ring_clk);
      frame(ring_node_id, 1'b0, 1'b0, addr, 32'd0, answer);
      tries++;
    end while (answer.status == 2'b10 && tries < 100);
    if (answer.status !== status || answer.data !== read_data) begin
      errors++;
      $display("ERROR %s: read of %h answered %b %h, expected %b %h at %0t",
               what, addr, answer.status, answer.data, status, read_data, $time);
    end
  endtask

  task automatic core_write(input logic [15:0] addr, input logic [31:0] data, input string what);
    answer_t answer;
    int tries;
    tries = 0;
    do begin
      if (tries > 0) repeat (5) @(negedge ring_clk);
      frame(ring_node_id, 1'b1, 1'b0, addr, data, answer);
      tries++;
    end while (answer.status == 2'b10 && tries < 100);
    if (answer.status !== 2'b00) begin
      errors++;
      $display("ERROR %s: write of %h answered %b at %0t", what, addr, answer.status, $time);
    end
  endtask

  task automatic wait_idle();
    answer_t answer;
    int tries;
    tries = 0;
    do begin
      repeat (5) @(negedge ring_clk);
      frame(ring_node_id, 1'b0, 1'b0, 16'h0002, 32'd0, answer);
      tries++;
    end while (answer.data[1] && tries < 100);
  endtask

  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (cycles) @(negedge core_clk);
    core_rst = 1'b0;
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst = 1'b1;
    repeat (cycles) @(negedge ring_clk);
    ring_rst = 1'b0;
  endtask

  // QP DOWN EVENTS
  int down_events [$];

  always @(posedge core_clk) begin
    if (!core_rst && qp_down_valid) begin
      down_events.push_back(qp_down_qp);
    end
  end

  int sent_ok_writes [$];
  answer_t answer;
  logic [31:0] tag;
  int          choice;
  int          kept_writes = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    fork
      core_reset(8);
      ring_reset(2);
    join
    repeat (30) @(negedge ring_clk);

    // LOCAL REGISTERS
    expect_answer(16'h0000, 1'b0, 0, 2'b00, 32'h5254_0001, "ID");
    expect_answer(16'h0001, 1'b0, 0, 2'b00, 32'd0, "scratch reset");
    expect_answer(16'h0001, 1'b1, 32'hCAFE_F00D, 2'b00, 0, "scratch write");
    expect_answer(16'h0001, 1'b0, 0, 2'b00, 32'hCAFE_F00D, "scratch read");
    expect_answer(16'h0000, 1'b1, 32'h1111_1111, 2'b00, 0, "ID write ignored");
    expect_answer(16'h0000, 1'b0, 0, 2'b00, 32'h5254_0001, "ID after write");
    expect_answer(16'h0002, 1'b0, 0, 2'b00, 32'd0, "status idle");
    expect_answer(16'h0003, 1'b0, 0, 2'b11, 0, "unmapped local read");
    expect_answer(16'h0FFF, 1'b1, 32'h2222_2222, 2'b11, 0, "unmapped local write");
    expect_answer(16'h0001, 1'b0, 0, 2'b00, 32'hCAFE_F00D, "scratch kept");

    // FORWARDING
    frame(8'h2D, 1'b1, 1'b0, 16'h1000, 32'h3333_3333, answer);
    frame(ring_node_id, 1'b0, 1'b1, 16'h1000, 32'h4444_4444, answer);

    // CORE CONFIG RESET VALUES AND WRITES
    core_read(16'h1000, 2'b00, 32'd4096, "timeout reset");
    core_read(16'h1001, 2'b00, 32'd7, "retry reset");
    core_read(16'h1002, 2'b00, 32'd0, "completer reset");
    core_read(16'h1003, 2'b00, 32'h0000_FFFF, "pkey reset");
    core_read(16'h1004, 2'b00, {15'd0, 1'b1, 5'd0, 11'd1234}, "replay status");
    core_read(16'h1005, 2'b00, {9'd0, 7'd17, 9'd0, 7'd33}, "fifo levels");
    core_read(16'h1006, 2'b11, 32'd0, "unmapped core_config");
    core_write(16'h1000, 32'hFF12_3456, "timeout");
    core_write(16'h1003, 32'h0000_8001, "pkey");
    wait_idle();
    if (cfg_timeout_cycles != 24'h12_3456 || cfg_pkey != 16'h8001) begin
      errors++;
      $display("ERROR core_config outputs %h %h", cfg_timeout_cycles, cfg_pkey);
    end
    core_read(16'h1000, 2'b00, 32'h0012_3456, "timeout readback");

    // HELD RESULT RULES
    core_read(16'h2005, 2'b00, tx_read_value(12'h005), "TX read");
    frame(ring_node_id, 1'b0, 1'b0, 16'h2007, 32'd0, answer);
    wait_idle();
    expect_answer(16'h0002, 1'b0, 0, 2'b00, 32'd4, "result held");
    frame(ring_node_id, 1'b0, 1'b0, 16'h2008, 32'd0, answer);
    if (answer.status != 2'b01) begin
      errors++;
      $display("ERROR other address did not discard the held result");
    end
    wait_idle();
    expect_answer(16'h2007, 1'b0, 0, 2'b01, 0, "discarded result starts anew");
    wait_idle();
    expect_answer(16'h2007, 1'b0, 0, 2'b00, tx_read_value(12'h007), "second result");
    expect_answer(16'h0002, 1'b0, 0, 2'b00, 32'd0, "result released");
    frame(ring_node_id, 1'b0, 1'b0, 16'h2FFF, 32'd0, answer);
    frame(ring_node_id, 1'b1, 1'b0, 16'h2001, 32'h5555_0001, answer);
    if (answer.status != 2'b10) begin
      errors++;
      $display("ERROR request during an access answered %b, expected BUSY", answer.status);
    end
    wait_idle();
    expect_answer(16'h2FFF, 1'b0, 0, 2'b11, 0, "held error result");
    expect_answer(16'h2FFF, 1'b0, 0, 2'b01, 0, "released error result starts anew");
    wait_idle();
    if (tx_writes.size() != 0) begin
      errors++;
      $display("ERROR write answered BUSY was executed");
    end

    // DECODE ERRORS AND TIMEOUT
    core_read(16'h6000, 2'b11, 32'd0, "no target");
    core_read(16'hF123, 2'b11, 32'd0, "no target high");
    cancels = 0;
    core_read(16'h3000, 2'b11, 32'd0, "timeout");
    if (cancels != 1 || cancel_to_done != 8) begin
      errors++;
      $display("ERROR timeout: %0d cancels, the last %0d cycles before the answer", cancels, cancel_to_done);
    end
    core_read(16'h4000, 2'b11, 32'd0, "error answer");
    if (cancels != 1) begin
      errors++;
      $display("ERROR cancel sent for an access that was answered");
    end

    // QP STATE
    core_write(16'h5009, 32'd1, "enable 9");
    core_write(16'h507F, 32'd1, "enable 127");
    wait_idle();
    if (!qp_enable[9] || !qp_enable[127] || qp_enable[8]) begin
      errors++;
      $display("ERROR qp_enable %h", qp_enable);
    end
    core_read(16'h5009, 2'b00, 32'd1, "qp 9 enabled");
    core_read(16'h5080, 2'b11, 32'd0, "qp offset out of range");
    @(negedge core_clk);
    qp_fail_valid = 1'b1;
    qp_fail_qp = 7'd9;
    @(negedge core_clk);
    qp_fail_qp = 7'd3;
    @(negedge core_clk);
    qp_fail_qp = 7'd100;
    @(negedge core_clk);
    qp_fail_qp = 7'd9;
    @(negedge core_clk);
    qp_fail_valid = 1'b0;
    core_read(16'h5009, 2'b00, 32'd3, "qp 9 error");
    core_write(16'h507F, 32'd0, "disable 127");
    core_write(16'h5009, 32'd3, "clear error 9");
    wait_idle();
    repeat (10) @(negedge core_clk);
    if (qp_error[9] || !qp_error[3] || !qp_error[100] || qp_enable[127] || !qp_enable[9]) begin
      errors++;
      $display("ERROR qp flags after fail and clear");
    end
    if (down_events.size() != 4 || !(3 inside {down_events}) || !(9 inside {down_events})
        || !(100 inside {down_events}) || !(127 inside {down_events})) begin
      errors++;
      $display("ERROR down events %p", down_events);
    end

    // Several QPs at once come out one by one
    down_events.delete();
    force u_qp_state.fail_now = {1'b1, 31'd0, 16'h8001, 62'd0, 3'b101, 15'd0};
    @(negedge core_clk);
    release u_qp_state.fail_now;
    repeat (20) @(negedge core_clk);
    if (down_events.size() != 5 || down_events[0] != 15 || down_events[1] != 17
        || down_events[2] != 80 || down_events[3] != 95 || down_events[4] != 127) begin
      errors++;
      $display("ERROR queued down events %p", down_events);
    end

    // RESETS
    // A core reset makes core accesses answer ERROR and loses a read in flight
    frame(ring_node_id, 1'b0, 1'b0, 16'h2010, 32'd0, answer);
    fork
      core_reset(60);
    join_none
    repeat (4) @(negedge ring_clk);
    expect_answer(16'h2010, 1'b0, 0, 2'b11, 0, "core in reset");
    frame(ring_node_id, 1'b0, 1'b0, 16'h0002, 32'd0, answer);
    if (answer.data[0] != 1'b1 || answer.data[2] != 1'b0) begin
      errors++;
      $display("ERROR status in core reset %h", answer.data);
    end
    repeat (40) @(negedge ring_clk);
    expect_answer(16'h0002, 1'b0, 0, 2'b00, 32'd0, "status after core reset");
    core_read(16'h1000, 2'b00, 32'd4096, "config reset by core reset");

    // Random accesses with ring and core resets in between: no write may run
    // twice and none may appear that the ring did not send.
    for (int round = 0; round < 60; round++) begin
      tag = 32'hA000_0000 + round;
      frame(ring_node_id, 1'b1, 1'b0, 16'h2100, tag, answer);
      if (answer.status == 2'b00) begin
        sent_ok_writes.push_back(tag);
      end
      repeat ($urandom_range(12)) @(negedge ring_clk);
      choice = $urandom_range(3);
      case (choice)
        0: ring_reset($urandom_range(3, 1));
        1: core_reset($urandom_range(20, 1));
        2: fork
             ring_reset($urandom_range(3, 1));
             core_reset($urandom_range(20, 1));
           join
        default: begin
        end
      endcase
      repeat ($urandom_range(30)) @(negedge ring_clk);

      // Without a core reset an accepted write is never lost
      if ((choice == 0 || choice == 3) && answer.status == 2'b00) begin
        wait_idle();
        if (!tx_write_count.exists(tag)) begin
          errors++;
          $display("ERROR write %h lost without a core reset", tag);
        end
        kept_writes++;
      end
    end
    repeat (100) @(negedge ring_clk);

    foreach (tx_write_count[data]) begin
      if (tx_write_count[data] > 1) begin
        errors++;
        $display("ERROR write %h executed %0d times", data, tx_write_count[data]);
      end
      if (!(data inside {sent_ok_writes})) begin
        errors++;
        $display("ERROR write %h executed but never answered OK", data);
      end
    end

    // Back to normal after all of that
    wait_idle();
    core_write(16'h2100, 32'hB000_0001, "final write");
    wait_idle();
    if (tx_writes.size() == 0 || tx_writes[tx_writes.size() - 1] != 32'hB000_0001) begin
      errors++;
      $display("ERROR final write not executed");
    end
    core_read(16'h2042, 2'b00, tx_read_value(12'h042), "final read");

    $display("config_path_tb writes executed %0d of %0d answered OK, %0d checked kept, errors %0d",
             tx_writes.size(), sent_ok_writes.size() + 1, kept_writes, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL watchdog");
  end

endmodule
