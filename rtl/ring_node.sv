// Configuration ring node with its local registers and the ring side of the core crossing.
module ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  input  logic [7:0]  ring_node_id,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic [31:0] result_rdata,
  input  logic        result_error,
  input  logic        core_reset_flag
);

  localparam logic [31:0] NODE_ID = 32'h5254_0001;

  localparam logic [1:0] STATUS_OK      = 2'b00;
  localparam logic [1:0] STATUS_PENDING = 2'b01;
  localparam logic [1:0] STATUS_BUSY    = 2'b10;
  localparam logic [1:0] STATUS_ERROR   = 2'b11;

  // PORT REGISTERS
  logic        in_valid;
  logic [31:0] in_data;
  logic [7:0]  node_id;

  // FRAME STATE
  logic        data_word;      // the next valid word is the data word of a frame
  logic        frame_live;     // a header was seen since the reset
  logic        frame_ours;
  logic        frame_write;
  logic [15:0] frame_addr;
  logic [31:0] frame_read_data;
  logic        frame_scratch_write;
  logic        frame_core_start;

  // LOCAL REGISTERS
  logic [31:0] scratch;

  // CORE CROSSING
  logic        acknowledge_seen;
  logic        core_in_reset;
  logic        waiting;        // the core has not yet answered the last request
  logic        waiting_before;
  logic        confirm;        // answer arrived, checked against the reset flag next cycle
  logic        read_in_flight;
  logic        held;
  logic [15:0] held_addr;
  logic [31:0] held_data;
  logic        held_error;
  logic        outstanding;

  // HEADER DECODE
  logic [7:0]  header_id;
  logic        header_write;
  logic        header_response;
  logic [15:0] header_addr;
  logic        header_valid;
  logic        header_ours;
  logic        header_local;
  logic        header_held_hit;
  logic [1:0]  header_status;
  logic [31:0] header_read_data;
  logic        header_core_start;
  logic [31:0] local_status;

  always_ff @(posedge clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
    node_id <= ring_node_id;
  end

  sync_bit u_sync_acknowledge (
    .clk (clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_seen)
  );

  sync_bit u_sync_core_reset (
    .clk (clk),
    .d   (core_reset_flag),
    .q   (core_in_reset)
  );

  assign waiting = request_toggle != acknowledge_seen;
  assign outstanding = waiting || waiting_before || confirm;
  assign local_status = {29'd0, held, outstanding, core_in_reset};

  assign header_id = in_data[31:24];
  assign header_write = in_data[23];
  assign header_response = in_data[22];
  assign header_addr = in_data[15:0];
  assign header_valid = in_valid && !data_word;
  assign header_ours = header_valid && header_id == node_id && !header_response;
  assign header_local = header_addr[15:12] == 4'd0;
  assign header_held_hit = held && !header_write && header_addr == held_addr;

  // REQUEST DECODE
  always_comb begin
    header_status = STATUS_OK;
    header_read_data = '0;
    header_core_start = 1'b0;
    if (header_local) begin
      case (header_addr)
        16'h0000: header_read_data = NODE_ID;
        16'h0001: header_read_data = scratch;
        16'h0002: header_read_data = local_status;
        default:  header_status = STATUS_ERROR;
      endcase
    end else if (core_in_reset) begin
      header_status = STATUS_ERROR;
    end else if (outstanding) begin
      header_status = STATUS_BUSY;
    end else if (header_held_hit) begin
      header_status = held_error ? STATUS_ERROR : STATUS_OK;
      header_read_data = held_error ? 32'd0 : held_data;
    end else begin
      header_status = header_write ? STATUS_OK : STATUS_PENDING;
      header_core_start = 1'b1;
    end
  end

  // FRAMES
  // The header leaves with the answer, the data word follows it one cycle later.
  // The word counter keeps counting in reset and is cleared by an idle cycle,
  // so a frame whose header came in reset is dropped whole at the release
  // instead of its data word being taken for a header.
  always_ff @(posedge clk) begin
    if (rst) begin
      data_word <= in_valid && !data_word;
      frame_live <= 1'b0;
      frame_ours <= 1'b0;
      frame_scratch_write <= 1'b0;
      frame_core_start <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid && (frame_live || !data_word);
      if (in_valid) begin
        data_word <= !data_word;
      end
      if (header_valid) begin
        frame_live <= 1'b1;
        frame_ours <= header_ours;
        frame_scratch_write <= header_ours && header_write && header_addr == 16'h0001;
        frame_core_start <= header_ours && header_core_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      frame_write <= header_write;
      frame_addr <= header_addr;
      frame_read_data <= header_read_data;
    end
    if (header_ours) begin
      ring_out_data <= {header_id, header_write, 1'b1, header_status, 4'd0, header_addr};
    end else if (in_valid && data_word && frame_ours && !frame_write) begin
      ring_out_data <= frame_read_data;
    end else begin
      ring_out_data <= in_data;
    end
  end

  // LOCAL WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
    end else if (in_valid && data_word && frame_scratch_write) begin
      scratch <= in_data;
    end
  end

  // CORE ACCESS
  // The request toggle keeps its value through a ring reset. The core may
  // still be executing the last request, and a toggle loaded from the
  // acknowledge would withdraw it and make the core answer a later request
  // with the old result.
  logic core_start;

  assign core_start = in_valid && data_word && frame_core_start;

  always_ff @(posedge clk) begin
    if (core_start) begin
      request_toggle <= !request_toggle;
      request_write <= frame_write;
      request_addr <= frame_addr;
      request_wdata <= in_data;
    end
  end

  // An answer is taken one cycle after it is seen, and only if the core
  // reset flag is still low, because a core reset also moves the acknowledge.
  always_ff @(posedge clk) begin
    waiting_before <= waiting;
    if (rst) begin
      confirm <= 1'b0;
      read_in_flight <= 1'b0;
      held <= 1'b0;
    end else begin
      confirm <= waiting_before && !waiting;
      if (core_in_reset) begin
        read_in_flight <= 1'b0;
        held <= 1'b0;
      end else if (core_start) begin
        read_in_flight <= !frame_write;
        held <= 1'b0;
      end else if (confirm && read_in_flight) begin
        read_in_flight <= 1'b0;
        held <= 1'b1;
      end else if (header_ours && !header_local && header_held_hit) begin
        held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (confirm && read_in_flight && !core_in_reset) begin
      held_addr <= request_addr;
      held_data <= result_rdata;
      held_error <= result_error;
    end
  end

endmodule
