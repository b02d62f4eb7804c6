// Builds CplD TLPs from accepted READ responses and Cpl TLPs for error completions, onto pcie_tx.
module completion_builder #(
    parameter int BEAT_DEPTH = 12
) (
    input  logic         clk,
    input  logic         rst,

    input  logic         beat_valid,
    input  logic [255:0] beat_data,
    input  logic         beat_last,
    output logic [4:0]   beat_space,

    input  logic         cpl_valid,
    output logic         cpl_ready,
    input  logic [1:0]   cpl_kind,       // 0 data, 1 drop the packet, 2 completer abort
    input  logic [15:0]  cpl_requester_id,
    input  logic [7:0]   cpl_tag,
    input  logic [2:0]   cpl_traffic_class,
    input  logic [1:0]   cpl_attr,
    input  logic [6:0]   cpl_lower_addr,
    input  logic [11:0]  cpl_byte_count,
    input  logic [6:0]   cpl_dwords,     // CplD length in DW
    input  logic [3:0]   cpl_beats,      // pcie_tx beats of the TLP
    input  logic [9:0]   cpl_data_end,   // CplD byte just after the payload
    input  logic [1:0]   cpl_lane,
    input  logic [6:0]   cpl_shift,

    input  logic         errcpl_valid,
    output logic         errcpl_ready,
    input  logic [2:0]   errcpl_status,
    input  logic [15:0]  errcpl_req_id,
    input  logic [7:0]   errcpl_tag,
    input  logic [4:0]   errcpl_class,   // TC and Attr[1:0]
    input  logic [6:0]   errcpl_lower_addr,
    input  logic [11:0]  errcpl_byte_count,

    input  logic [15:0]  cfg_completer_id,

    output logic [255:0] pcie_tx_tdata,
    output logic [31:0]  pcie_tx_tkeep,
    output logic         pcie_tx_tlast,
    output logic         pcie_tx_tvalid,
    input  logic         pcie_tx_tready
);

    localparam logic [1:0] TLP_DATA = 2'd0;
    localparam logic [1:0] TLP_DROP = 2'd1;
    localparam logic [1:0] TLP_HEADER = 2'd2;     // completion without data

    localparam logic [1:0] PHASE_LEAD = 2'd0;     // drop whole beats ahead of the payload
    localparam logic [1:0] PHASE_EMIT = 2'd1;
    localparam logic [1:0] PHASE_TAIL = 2'd2;     // drop the beats after the last CplD beat

    logic advance;                                // the port stage has room, so the pipe moves

    // BEAT FIFO
    logic         head_valid;
    logic [255:0] head_data;
    logic         head_last;
    logic         head_pop;

    completion_builder_fifo #(
        .DEPTH (BEAT_DEPTH)
    ) u_beats (
        .clk         (clk),
        .rst         (rst),
        .write_valid (beat_valid),
        .write_data  (beat_data),
        .write_last  (beat_last),
        .space       (beat_space),
        .head_valid  (head_valid),
        .head_data   (head_data),
        .head_last   (head_last),
        .pop         (head_pop)
    );

    // DESCRIPTOR INPUTS
    // One holding register per source. A descriptor that arrives while its register is empty
    // can start at once, so ready comes from the register and no cycle is added.
    logic        data_held;
    logic        data_take;
    logic        data_ready_q;
    logic        data_valid;
    logic [79:0] data_word;
    logic [79:0] data_hold;
    logic [79:0] data_in;

    logic [1:0]  data_kind;
    logic [15:0] data_requester_id;
    logic [7:0]  data_tag;
    logic [2:0]  data_traffic_class;
    logic [1:0]  data_attr;
    logic [6:0]  data_lower_addr;
    logic [11:0] data_byte_count;
    logic [6:0]  data_dwords;
    logic [3:0]  data_beats;
    logic [9:0]  data_end;
    logic [1:0]  data_lane;
    logic [6:0]  data_shift;

    assign cpl_ready = data_ready_q;
    assign data_in = {cpl_kind, cpl_requester_id, cpl_tag, cpl_traffic_class, cpl_attr, cpl_lower_addr,
                      cpl_byte_count, cpl_dwords, cpl_beats, cpl_data_end, cpl_lane, cpl_shift};
    assign data_valid = data_held || (cpl_valid && data_ready_q);
    assign data_word = data_held ? data_hold : data_in;
    assign {data_kind, data_requester_id, data_tag, data_traffic_class, data_attr, data_lower_addr,
            data_byte_count, data_dwords, data_beats, data_end, data_lane, data_shift} = data_word;

    always_ff @(posedge clk) begin
        if (rst) begin
            data_held <= 1'b0;
            data_ready_q <= 1'b0;
        end else begin
            data_held <= data_valid && !data_take;
            data_ready_q <= !(data_valid && !data_take);
        end
    end

    always_ff @(posedge clk) begin
        if (!data_held) begin
            data_hold <= data_in;
        end
    end

    logic        error_held;
    logic        error_take;
    logic        error_ready_q;
    logic        error_valid;
    logic [50:0] error_word;
    logic [50:0] error_hold;
    logic [50:0] error_in;

    logic [2:0]  error_status;
    logic [15:0] error_requester_id;
    logic [7:0]  error_tag;
    logic [2:0]  error_traffic_class;
    logic [1:0]  error_attr;
    logic [6:0]  error_lower_addr;
    logic [11:0] error_byte_count;

    assign errcpl_ready = error_ready_q;
    assign error_in = {errcpl_status, errcpl_req_id, errcpl_tag, errcpl_class, errcpl_lower_addr, errcpl_byte_count};
    assign error_valid = error_held || (errcpl_valid && error_ready_q);
    assign error_word = error_held ? error_hold : error_in;
    assign {error_status, error_requester_id, error_tag, error_traffic_class, error_attr, error_lower_addr,
            error_byte_count} = error_word;

    always_ff @(posedge clk) begin
        if (rst) begin
            error_held <= 1'b0;
            error_ready_q <= 1'b0;
        end else begin
            error_held <= error_valid && !error_take;
            error_ready_q <= !(error_valid && !error_take);
        end
    end

    always_ff @(posedge clk) begin
        if (!error_held) begin
            error_hold <= error_in;
        end
    end

    // SOURCE WINDOW
    // The older source beat sits in a register, the newer one is the FIFO head.
    logic         older_valid;
    logic [255:0] older_data;
    logic         older_last;
    logic         source_pop;
    logic         older_load;

    assign older_load = !older_valid || source_pop;
    assign head_pop = head_valid && older_load;

    always_ff @(posedge clk) begin
        if (rst) begin
            older_valid <= 1'b0;
        end else if (older_load) begin
            older_valid <= head_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (older_load) begin
            older_data <= head_data;
            older_last <= head_last;
        end
    end

    // NEXT TLP
    // Whole TLPs alternate between the two sources when both wait.
    logic        prefer_error;
    logic        pick_error;
    logic        pick_data;
    logic        start_valid;
    logic [1:0]  start_kind;
    logic [95:0] start_header;
    logic [2:0]  data_status;

    assign pick_error = error_valid && (!data_valid || prefer_error);
    assign pick_data = data_valid && !pick_error;
    assign start_valid = pick_error || pick_data;
    assign data_status = (data_kind == 2'd2) ? 3'b100 : 3'b000;

    always_comb begin
        if (pick_error) begin
            start_kind = TLP_HEADER;
            start_header = {error_requester_id, error_tag, 1'b0, error_lower_addr,
                            cfg_completer_id, error_status, 1'b0, error_byte_count,
                            3'b000, 5'b01010, 1'b0, error_traffic_class, 6'd0, error_attr, 12'd0};
        end else if (data_kind == 2'd0) begin
            start_kind = TLP_DATA;
            start_header = {data_requester_id, data_tag, 1'b0, data_lower_addr,
                            cfg_completer_id, data_status, 1'b0, data_byte_count,
                            3'b010, 5'b01010, 1'b0, data_traffic_class, 6'd0, data_attr, 5'd0, data_dwords};
        end else begin
            start_kind = (data_kind == 2'd1) ? TLP_DROP : TLP_HEADER;
            start_header = {data_requester_id, data_tag, 1'b0, data_lower_addr,
                            cfg_completer_id, data_status, 1'b0, data_byte_count,
                            3'b000, 5'b01010, 1'b0, data_traffic_class, 6'd0, data_attr, 12'd0};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            prefer_error <= 1'b0;
        end else if (data_take || error_take) begin
            prefer_error <= data_take;
        end
    end

    // CONTROL
    logic        current_valid;
    logic [1:0]  current_kind;
    logic [95:0] current_header;
    logic [1:0]  current_phase;
    logic [1:0]  current_lead;
    logic [4:0]  current_offset;
    logic [3:0]  current_beats;
    logic [3:0]  current_index;
    logic [9:0]  current_total_left;
    logic [9:0]  current_end_left;
    logic [4:0]  current_start;

    logic        act_valid;
    logic [1:0]  act_kind;
    logic [95:0] act_header;
    logic [1:0]  act_phase;
    logic [1:0]  act_lead;
    logic [4:0]  act_offset;
    logic [3:0]  act_beats;
    logic [3:0]  act_index;
    logic [9:0]  act_total_left;
    logic [9:0]  act_end_left;
    logic [4:0]  act_start;

    always_comb begin
        act_valid = current_valid || start_valid;
        if (current_valid) begin
            act_kind = current_kind;
            act_header = current_header;
            act_phase = current_phase;
            act_lead = current_lead;
            act_offset = current_offset;
            act_beats = current_beats;
            act_index = current_index;
            act_total_left = current_total_left;
            act_end_left = current_end_left;
            act_start = current_start;
        end else begin
            act_kind = start_kind;
            act_header = start_header;
            act_phase = (start_kind == TLP_DROP) ? PHASE_TAIL
                        : ((start_kind == TLP_DATA && data_shift[6:5] != 2'd0) ? PHASE_LEAD : PHASE_EMIT);
            act_lead = data_shift[6:5];
            act_offset = data_shift[4:0];
            act_beats = (start_kind == TLP_DATA) ? data_beats : 4'd1;
            act_index = 4'd0;
            act_total_left = (start_kind == TLP_DATA) ? 10'd12 + {1'b0, data_dwords, 2'b00} : 10'd12;
            act_end_left = data_end;
            act_start = 5'd12 + 5'(data_lane);
        end
    end

    logic       emit;
    logic       finish;
    logic [1:0] phase_next;
    logic       final_beat;

    assign final_beat = act_index == act_beats - 4'd1;

    always_comb begin
        emit = 1'b0;
        source_pop = 1'b0;
        finish = 1'b0;
        phase_next = act_phase;
        if (advance && act_valid) begin
            if (act_kind == TLP_HEADER) begin
                emit = 1'b1;
                finish = 1'b1;
            end else begin
                case (act_phase)
                    PHASE_LEAD: begin
                        source_pop = older_valid;
                        if (older_valid && act_lead == 2'd1) begin
                            phase_next = PHASE_EMIT;
                        end
                    end
                    // The whole packet is in the FIFO before its descriptor arrives, so the
                    // newer beat is there whenever the CplD beat needs it.
                    PHASE_EMIT: begin
                        if (older_valid) begin
                            emit = 1'b1;
                            source_pop = 1'b1;
                            if (final_beat) begin
                                finish = older_last;
                                phase_next = PHASE_TAIL;
                            end
                        end
                    end
                    default: begin
                        source_pop = older_valid;
                        finish = older_valid && older_last;
                    end
                endcase
            end
        end
    end

    assign data_take = advance && !current_valid && pick_data;
    assign error_take = advance && !current_valid && pick_error;

    always_ff @(posedge clk) begin
        if (rst) begin
            current_valid <= 1'b0;
        end else if (advance) begin
            current_valid <= act_valid && !finish;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            current_kind <= act_kind;
            current_header <= act_header;
            current_phase <= phase_next;
            current_lead <= (act_phase == PHASE_LEAD && older_valid) ? act_lead - 2'd1 : act_lead;
            current_offset <= act_offset;
            current_beats <= act_beats;
            current_index <= emit ? act_index + 4'd1 : act_index;
            current_total_left <= emit ? act_total_left - 10'd32 : act_total_left;
            current_end_left <= emit ? act_end_left - 10'd32 : act_end_left;
            current_start <= act_start;
        end
    end

    // SHIFT BY WORDS
    logic         word_valid;
    logic [279:0] word_data;
    logic [1:0]   word_byte_shift;
    logic         word_header_beat;
    logic         word_header_only;
    logic [95:0]  word_header;
    logic [5:0]   word_low;
    logic [5:0]   word_high;
    logic [5:0]   word_keep;
    logic         word_last;

    logic [511:0] window;
    logic [279:0] window_shifted;

    assign window = {head_data, older_data};
    assign window_shifted = 280'(window >> {act_offset[4:2], 5'd0});

    always_ff @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
        end else if (advance) begin
            word_valid <= emit;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            word_data <= window_shifted;
            word_byte_shift <= act_offset[1:0];
            word_header_beat <= act_index == 4'd0;
            word_header_only <= act_kind == TLP_HEADER;
            word_header <= act_header;
            word_low <= (act_index == 4'd0) ? {1'b0, act_start} : 6'd0;
            word_high <= act_end_left[9] ? 6'd0 : ((act_end_left >= 10'd32) ? 6'd32 : act_end_left[5:0]);
            word_keep <= (act_total_left >= 10'd32) ? 6'd32 : act_total_left[5:0];
            word_last <= act_kind == TLP_HEADER || final_beat;
        end
    end

    // SHIFT BY BYTES AND MERGE
    logic         beat_out_valid;
    logic [255:0] beat_out_data;
    logic [31:0]  beat_out_keep;
    logic         beat_out_last;
    logic [255:0] byte_shifted;

    assign byte_shifted = 256'(word_data >> {word_byte_shift, 3'd0});

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_out_valid <= 1'b0;
        end else if (advance) begin
            beat_out_valid <= word_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            for (int lane = 0; lane < 32; lane++) begin
                if (word_header_beat && lane < 12) begin
                    beat_out_data[8*lane +: 8] <= word_header[8*lane +: 8];
                end else if (!word_header_only && 6'(lane) >= word_low && 6'(lane) < word_high) begin
                    beat_out_data[8*lane +: 8] <= byte_shifted[8*lane +: 8];
                end else begin
                    beat_out_data[8*lane +: 8] <= 8'd0;
                end
                beat_out_keep[lane] <= 6'(lane) < word_keep;
            end
            beat_out_last <= word_last;
        end
    end

    // PORT REGISTERS
    // The skid buffer output registers drive pcie_tx directly, and tready only loads them.
    skid_buffer #(
        .WIDTH       (289),
        .RESET_WIDTH (33)
    ) u_port (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (beat_out_valid),
        .in_ready  (advance),
        .in_data   ({beat_out_last, beat_out_keep, beat_out_data}),
        .out_valid (pcie_tx_tvalid),
        .out_ready (pcie_tx_tready),
        .out_data  ({pcie_tx_tlast, pcie_tx_tkeep, pcie_tx_tdata})
    );

endmodule
