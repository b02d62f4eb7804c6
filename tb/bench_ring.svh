  // RING MASTER AND MONITOR

  bit        ring_sampled_valid;
  bit [31:0] ring_sampled_data;
  bit        ring_sampled_is_data;
  bit [31:0] ring_sampled_header;
  bit        ring_previous_valid;
  bit [31:0] ring_previous_data;
  bit        ring_previous_is_data;
  bit [31:0] ring_previous_header;
  bit        ring_phase_data;         // the next valid word driven is a data word
  bit [31:0] ring_frame_header;       // header of the frame being driven
  bit        ring_relaxed;            // words near a ring reset release are judged by the test
  bit        ring_maybe_busy;         // a core access may still be in flight
  longint    ring_busy_deadline;
  bit        ring_core_in_reset;      // the test expects ERROR for core addresses
  int        ring_core_accesses;      // accesses that reached the core side
  int        ring_frames;

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
    ring_previous_valid = 0;
    ring_previous_data = 0;
    ring_previous_is_data = 0;
    ring_sampled_valid = 0;
    ring_sampled_data = 0;
    ring_sampled_is_data = 0;
    ring_phase_data = 0;
    ring_relaxed = 0;
    ring_maybe_busy = 0;
    ring_busy_deadline = 0;
    ring_core_in_reset = 0;
    ring_core_accesses = 0;
    ring_frames = 0;
  end

  function automatic bit ring_answered_here(bit [31:0] header);
    return header[31:24] == NODE_ID && !header[22];
  endfunction

  // Each word sampled on ring_in leaves ring_out after the next rising edge.

  always @(posedge ring_clk) begin
    ring_previous_valid <= ring_sampled_valid;
    ring_previous_data <= ring_sampled_data;
    ring_previous_is_data <= ring_sampled_is_data;
    ring_previous_header <= ring_sampled_header;
    ring_sampled_valid <= ring_in_valid && ring_rst_n;
    ring_sampled_data <= ring_in_data;
    if (!ring_rst_n) begin
      ring_phase_data <= 0;
    end else if (ring_in_valid) begin
      ring_sampled_is_data <= ring_phase_data;
      ring_sampled_header <= ring_phase_data ? ring_frame_header : ring_in_data;
      if (!ring_phase_data)
        ring_frame_header <= ring_in_data;
      ring_phase_data <= !ring_phase_data;
    end
  end

  always @(negedge ring_clk) begin
    if (checks_armed && ring_reset_age > RESET_SETTLE_CYCLES && ring_out_valid)
      fail("ring_out_valid high during ring reset");
    if (checks_armed && ring_rst_n && ring_release_age > 6 && !ring_relaxed) begin
      if (!ring_previous_valid) begin
        if (ring_out_valid)
          fail($sformatf("ring_out_valid high in an idle slot (data %h)", ring_out_data));
      end else if (!ring_out_valid) begin
        fail($sformatf("ring word %h did not come out on ring_out", ring_previous_data));
      end else if (!ring_answered_here(ring_previous_header)) begin
        if (ring_out_data != ring_previous_data)
          fail($sformatf("ring word %h passed on as %h", ring_previous_data, ring_out_data));
      end else if (!ring_previous_is_data) begin
        if (ring_out_data[31:24] != ring_previous_data[31:24] || ring_out_data[23] != ring_previous_data[23] ||
            ring_out_data[22] != 1'b1 || ring_out_data[19:16] != 4'h0 || ring_out_data[15:0] != ring_previous_data[15:0])
          fail($sformatf("ring answer header %h for request %h", ring_out_data, ring_previous_data));
      end else if (ring_previous_header[23] && ring_out_data != ring_previous_data) begin
        fail($sformatf("ring answer to a write echoes %h, not %h", ring_out_data, ring_previous_data));
      end
    end
  end

  task automatic ring_frame(bit [31:0] header, bit [31:0] data, output bit answer_valid,
                            output bit [31:0] answer_header, output bit [31:0] answer_data);
    @(negedge ring_clk);
    ring_in_valid <= 1;
    ring_in_data <= header;
    @(negedge ring_clk);
    ring_in_data <= data;
    @(negedge ring_clk);
    ring_in_valid <= 0;
    ring_in_data <= 32'h0;
    answer_valid = ring_out_valid;
    answer_header = ring_out_data;
    @(negedge ring_clk);
    answer_valid = answer_valid && ring_out_valid;
    answer_data = ring_out_data;
    ring_frames++;
  endtask

  function automatic bit [31:0] ring_header(bit write, bit [15:0] address);
    return {NODE_ID, write, 1'b0, 2'b00, 4'h0, address};
  endfunction

  // One request to this node
  task automatic ring_access_now(bit write, bit [15:0] address, bit [31:0] data, output bit [1:0] status,
                             output bit [31:0] answer);
    bit        valid;
    bit [31:0] header;
    ring_frame(ring_header(write, address), data, valid, header, answer);
    status = header[21:20];
    if (!valid) begin
      fail($sformatf("no ring answer to %s %h", write ? "write" : "read", address));
      status = RING_ERROR;
      return;
    end
    if (!write && status != RING_OK && answer != 0)
      fail($sformatf("ring read %h answered status %b with data %h, not 0", address, status, answer));
  endtask

  function automatic bit ring_core_address(bit [15:0] address);
    return address >= 16'h1000;
  endfunction

  function automatic void ring_check_busy(bit [15:0] address);
    if (!ring_maybe_busy || ring_cycle > ring_busy_deadline)
      fail($sformatf("ring request %h answered BUSY with no core access in flight", address));
  endfunction

  // Write; a core write is posted. The model takes it when it is answered.
  task automatic ring_write_now(bit [15:0] address, bit [31:0] data);
    bit [1:0]   status;
    bit [31:0]  answer;
    completion  aborted[$];
    read_record aborted_reads[$];
    int         tries;
    tries = 0;
    forever begin
      ring_access_now(1, address, data, status, answer);
      if (status != RING_BUSY || !ring_core_address(address))
        break;
      ring_check_busy(address);
      tries++;
      if (tries > 100) begin
        fail($sformatf("ring write %h stays BUSY", address));
        return;
      end
    end
    if (!ring_core_address(address)) begin
      if (status != ((address <= 16'h0002) ? RING_OK : RING_ERROR))
        fail($sformatf("ring write to local %h answered %b", address, status));
      if (status == RING_OK)
        model.write_register(address, data, aborted, aborted_reads);
      return;
    end
    if (ring_core_in_reset) begin
      if (status != RING_ERROR)
        fail($sformatf("ring write %h during core reset answered %b, not ERROR", address, status));
      return;
    end
    if (status != RING_OK) begin
      fail($sformatf("ring write %h answered %b, not OK", address, status));
      return;
    end
    ring_core_accesses++;
    ring_maybe_busy = 1;
    ring_busy_deadline = ring_cycle + 120;
    if (model.register_exists(address)) begin
      model.write_register(address, data, aborted, aborted_reads);
      foreach (aborted_reads[index])
        host_allow_abort(aborted_reads[index]);
    end
  endtask

  // Read; returns the status of the final answer.
  task automatic ring_read_now(bit [15:0] address, output bit [1:0] status, output bit [31:0] data);
    bit [31:0] answer;
    int        tries;
    tries = 0;
    forever begin
      ring_access_now(0, address, 0, status, answer);
      if (status != RING_BUSY || !ring_core_address(address))
        break;
      ring_check_busy(address);
      tries++;
      if (tries > 100) begin
        fail($sformatf("ring read %h stays BUSY", address));
        return;
      end
    end
    data = answer;
    if (!ring_core_address(address)) begin
      if (status != ((address <= 16'h0002) ? RING_OK : RING_ERROR))
        fail($sformatf("ring read of local %h answered %b", address, status));
      return;
    end
    if (ring_core_in_reset) begin
      if (status != RING_ERROR)
        fail($sformatf("ring read %h during core reset answered %b, not ERROR", address, status));
      return;
    end
    if (status != RING_PENDING) begin
      fail($sformatf("ring read %h answered %b, not PENDING", address, status));
      return;
    end
    ring_core_accesses++;
    ring_maybe_busy = 1;
    ring_busy_deadline = ring_cycle + 120;
    tries = 0;
    forever begin
      ring_access_now(0, address, 0, status, answer);
      if (status != RING_BUSY)
        break;
      ring_check_busy(address);
      tries++;
      if (tries > 100) begin
        fail($sformatf("ring read %h never completes", address));
        return;
      end
    end
    ring_maybe_busy = 0;
    data = answer;
    if (status == RING_PENDING)
      fail($sformatf("ring read %h answered PENDING again instead of its held result", address));
  endtask

  // Read a register and compare it with the model, or with the value given.
  task automatic ring_expect_now(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [1:0]  status;
    bit [31:0] data;
    bit [1:0]  wanted;
    ring_read_now(address, status, data);
    wanted = (model.register_exists(address) && !(ring_core_in_reset && ring_core_address(address))) ? RING_OK : RING_ERROR;
    if (status != wanted)
      fail($sformatf("ring read %h ended with status %b, expected %b", address, status, wanted));
    else if (status == RING_OK && (data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // RING SERVER
  // Tests post requests and wait for their tickets; one process runs them in
  // order. This keeps the timed code in one place.
  typedef enum int {
    RING_OP_WRITE,
    RING_OP_EXPECT,
    RING_OP_EXPECT_MODEL,
    RING_OP_READ,
    RING_OP_ACCESS
  } ring_op_e;

  typedef struct {
    ring_op_e  kind;
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    bit [31:0] mask;
  } ring_op_t;

  ring_op_t  ring_ops[$];
  int        ring_posted;
  int        ring_finished;
  bit [1:0]  ring_result_status;
  bit [31:0] ring_result_data;

  initial begin
    ring_posted = 0;
    ring_finished = 0;
  end

  function automatic int ring_post(ring_op_e kind, bit [15:0] address, bit [31:0] data = 0,
                                   bit [31:0] mask = 32'hFFFF_FFFF, bit write = 0);
    ring_op_t op;
    op.kind = kind;
    op.write = write;
    op.address = address;
    op.data = data;
    op.mask = mask;
    ring_ops.push_back(op);
    ring_posted++;
    return ring_posted;
  endfunction

  function automatic void ring_post_write(bit [15:0] address, bit [31:0] data);
    void'(ring_post(RING_OP_WRITE, address, data));
  endfunction

  function automatic void ring_post_expect(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    void'(ring_post(RING_OP_EXPECT, address, expected, mask));
  endfunction

  function automatic void ring_post_expect_model(bit [15:0] address);
    void'(ring_post(RING_OP_EXPECT_MODEL, address));
  endfunction

  initial begin
    ring_op_t  op;
    bit [1:0]  status;
    bit [31:0] data;
    forever begin
      while (ring_ops.size() == 0)
        @(negedge ring_clk);
      op = ring_ops.pop_front();
      case (op.kind)
        RING_OP_WRITE: ring_write_now(op.address, op.data);
        RING_OP_EXPECT: ring_expect_now(op.address, op.data, op.mask);
        RING_OP_EXPECT_MODEL: ring_expect_now(op.address, model.read_register(op.address), op.mask);
        RING_OP_READ: begin
          ring_read_now(op.address, status, data);
          ring_result_status = status;
          ring_result_data = data;
        end
        default: begin
          ring_access_now(op.write, op.address, op.data, status, data);
          ring_result_status = status;
          ring_result_data = data;
        end
      endcase
      ring_finished++;
    end
  end

  task automatic ring_wait();
    while (ring_finished < ring_posted)
      @(negedge ring_clk);
  endtask

  task automatic ring_write(bit [15:0] address, bit [31:0] data);
    ring_post_write(address, data);
    ring_wait();
  endtask

  task automatic ring_expect(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    ring_post_expect(address, expected, mask);
    ring_wait();
  endtask

  task automatic ring_expect_model(bit [15:0] address);
    ring_post_expect_model(address);
    ring_wait();
  endtask

  task automatic ring_read(bit [15:0] address, output bit [1:0] status, output bit [31:0] data);
    void'(ring_post(RING_OP_READ, address));
    ring_wait();
    status = ring_result_status;
    data = ring_result_data;
  endtask

  task automatic ring_read_value(bit [15:0] address, output bit [31:0] data);
    bit [1:0] status;
    ring_read(address, status, data);
    if (status != RING_OK)
      fail($sformatf("ring read %h ended with status %b", address, status));
  endtask

  task automatic ring_access(bit write, bit [15:0] address, bit [31:0] data, output bit [1:0] status,
                             output bit [31:0] answer);
    void'(ring_post(RING_OP_ACCESS, address, data, 32'hFFFF_FFFF, write));
    ring_wait();
    status = ring_result_status;
    answer = ring_result_data;
  endtask

  // A posted write has reached its register once a later read returns.
  task automatic ring_sync();
    ring_post_expect_model(16'h1001);
    ring_wait();
  endtask
