// Sweeps the replay buffer and sends again, whole and unchanged, the packets of one QP from a given PSN on.
module replay_resend (
    input  logic         clk,
    input  logic         rst,

    input  logic         resend_valid,
    output logic         resend_ready,
    input  logic [6:0]   resend_qp,
    input  logic [23:0]  resend_psn,
    input  logic [127:0] qp_enable,
    input  logic [127:0] qp_error,
    input  logic [127:0][11:0] down_marks,
    input  logic [127:0] down_marked,

    input  logic         intake_idle,
    input  logic [10:0]  free_pointer,
    input  logic [11:0]  free_position,
    input  logic [10:0]  write_pointer,
    output logic         stall_intake,

    output logic         read_issue,
    output logic [9:0]   read_address,
    output logic [1:0]   return_bank,
    input  logic [255:0] return_data,

    output logic         replay_valid,
    input  logic         replay_ready,
    output logic [255:0] replay_data,
    output logic [5:0]   replay_bytes,
    output logic         replay_last,
    output logic [2:0]   replay_shift,
    output logic         replay_busy,
    output logic         resend_active
);

    // Beats in flight from the read issue to the output, one per holding register below.
    localparam int CREDITS = 4;

    typedef enum logic [1:0] {
        IDLE,
        PENDING,
        RUNNING
    } state_t;

    // REQUEST SLOT
    state_t      state;
    state_t      state_next;
    logic [6:0]  slot_qp;
    logic [23:0] slot_psn;
    logic        slot_qp_usable;
    logic        slot_down_seen;
    logic        resend_ready_q;
    logic [10:0] sweep_pointer;
    logic [10:0] sweep_end;
    logic [2:0]  in_flight;
    logic [2:0]  in_flight_next;
    logic        retire_send;
    logic        retire_drop;
    logic        sweep_done;
    logic        sweep_jump;
    logic [10:0] sweep_start;
    logic [10:0] old_end;
    logic [11:0] slot_mark;
    logic [11:0] slot_distance;
    logic        slot_old;

    // Packets of the slot's QP before its down mark were stored before the QP last went down, so they
    // belong to an earlier connection and are never sent again. They lie from the sweep start to old_end.
    always_comb begin
        slot_mark = '0;
        for (int qp = 0; qp < 128; qp++) begin
            slot_mark |= down_marks[qp] & {12{slot_qp == 7'(qp)}};
        end
    end

    assign slot_distance = slot_mark - free_position;
    assign slot_old = down_marked[slot_qp] && (slot_distance != 12'd0) && !slot_distance[11];

    assign sweep_done = (sweep_pointer == sweep_end) && (in_flight == 3'd0);

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (resend_valid && resend_ready_q) begin
                    state_next = PENDING;
                end
            end
            PENDING: begin
                if (intake_idle) begin
                    state_next = RUNNING;
                end
            end
            RUNNING: begin
                if (sweep_done) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            resend_ready_q <= 1'b0;
            replay_busy <= 1'b0;
            resend_active <= 1'b0;
        end else begin
            state <= state_next;
            resend_ready_q <= state_next == IDLE;
            replay_busy <= state_next == RUNNING;
            resend_active <= state_next != IDLE;
        end
        if (state == IDLE && resend_valid && resend_ready_q) begin
            slot_qp <= resend_qp;
            slot_psn <= resend_psn;
        end
        slot_qp_usable <= qp_enable[slot_qp] && !qp_error[slot_qp];
        if (state == IDLE) begin
            slot_down_seen <= 1'b0;
        end else if (!(qp_enable[slot_qp] && !qp_error[slot_qp])) begin
            slot_down_seen <= 1'b1;
        end
    end

    assign resend_ready = resend_ready_q;
    assign stall_intake = state != IDLE;

    // SWEEP
    assign read_issue = (state == RUNNING) && (sweep_pointer != sweep_end) && ((in_flight - {2'd0, retire_send}) < 3'(CREDITS));
    assign read_address = sweep_pointer[9:0];
    assign in_flight_next = in_flight + {2'd0, read_issue} - {2'd0, retire_send} - {2'd0, retire_drop};

    always_ff @(posedge clk) begin
        if (rst) begin
            in_flight <= '0;
        end else begin
            in_flight <= in_flight_next;
        end
        if (state == PENDING) begin
            sweep_pointer <= free_pointer;
            sweep_start <= free_pointer;
            sweep_end <= write_pointer;
            old_end <= slot_old ? slot_mark[10:0] : free_pointer;
        end else if (sweep_jump) begin
            sweep_pointer <= free_pointer;
        end else if (read_issue) begin
            sweep_pointer <= sweep_pointer + 11'd1;
        end
    end

    // READ RETURN
    // Each read carries its address and whether freeing had passed it when it was issued.
    logic        issued_valid;
    logic [1:0]  issued_bank;
    logic [10:0] issued_address;
    logic        issued_freed;
    logic        access_valid;
    logic [1:0]  access_bank;
    logic [10:0] access_address;
    logic        access_freed;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [10:0] freed_distance;        // only the sign bit is used
    /* verilator lint_on UNUSEDSIGNAL */

    assign freed_distance = free_pointer + ~sweep_pointer;

    always_ff @(posedge clk) begin
        if (rst) begin
            issued_valid <= 1'b0;
            access_valid <= 1'b0;
        end else begin
            issued_valid <= read_issue;
            access_valid <= issued_valid;
        end
        issued_bank <= sweep_pointer[1:0];
        issued_address <= sweep_pointer;
        issued_freed <= !freed_distance[10];
        access_bank <= issued_bank;
        access_address <= issued_address;
        access_freed <= issued_freed;
    end

    assign return_bank = access_bank;

    // HOLDING REGISTERS
    logic         beat_valid;
    logic [255:0] beat_data;
    logic         filter_valid;
    logic [255:0] filter_data;
    logic         filter_keep;
    logic         filter_last;
    logic [5:0]   filter_bytes;
    logic [2:0]   filter_shift;
    logic         out_valid;
    logic [255:0] out_data;
    logic [5:0]   out_bytes;
    logic         out_last;
    logic [2:0]   out_shift;
    logic         spare_valid;
    logic [255:0] spare_data;
    logic [5:0]   spare_bytes;
    logic         spare_last;
    logic [2:0]   spare_shift;

    logic out_free;
    logic filter_leave;
    logic filter_free;
    logic beat_leave;

    assign out_free = !out_valid || replay_ready;
    assign retire_send = out_valid && replay_ready;
    assign filter_leave = filter_valid && (!filter_keep || !spare_valid);
    assign retire_drop = filter_valid && !filter_keep;
    assign filter_free = !filter_valid || filter_leave;
    assign beat_leave = beat_valid && filter_free;

    // HEADER DECODE
    // A sweep starts at a header, and each header gives the length of its packet, so the beat count finds the next one.
    logic [3:0]  remaining;
    logic        packet_keep;
    logic [5:0]  packet_last_bytes;
    logic [2:0]  packet_shift;

    logic        is_header;
    logic        is_read;
    logic [23:0] header_psn;
    logic [6:0]  header_qp;
    logic [9:0]  header_length;
    logic [6:0]  packet_words;
    logic [3:0]  header_beats;
    logic [5:0]  header_last_bytes;
    logic [2:0]  header_shift;
    logic [1:0]  psn_count;
    logic [23:0] psn_distance;
    logic        header_old;
    logic        header_keep;
    logic [255:0] cleared_data;

    assign is_header = remaining == 4'd0;
    assign is_read = beat_data[7:0] == 8'h0C;
    assign header_psn = {beat_data[79:72], beat_data[87:80], beat_data[95:88]};
    assign header_qp = beat_data[198:192];
    assign header_length = {beat_data[209:208], beat_data[223:216]};
    assign packet_words = is_read ? 7'd7 : (7'd7 + 7'((header_length + 10'd3) >> 2));
    assign header_beats = 4'((packet_words + 7'd7) >> 3);
    assign header_last_bytes = {packet_words[2:0] - 3'd1, 2'b00} + 6'd4;
    assign header_shift = 3'd0 - packet_words[2:0];
    assign psn_count = is_read ? (header_length[9:8] + {1'b0, |header_length[7:0]}) : 2'd1;

    // Last PSN minus the resend PSN, as PSN + ~p + count, so its sign bit is the serial compare.
    assign psn_distance = header_psn + ~slot_psn + {22'd0, psn_count};
    // A QP that went down during the resend may have been enabled again for a new connection, so none of its
    // headers read after that moment are kept.
    assign header_keep = (header_qp == slot_qp) && slot_qp_usable && !slot_down_seen && !psn_distance[23] && !header_old;

    // FREED PACKETS
    // A header read after freeing passed it is dropped, and so is every beat up to the free pointer of that moment.
    // The sweep moves there too when freeing has also passed the sweep pointer.
    // A packet whose header was read first is sent whole, because its first beats may already be in tx_merge.
    logic [10:0] beat_address;
    logic        beat_freed;
    logic        skipping;
    logic [10:0] skip_target;
    logic        skip_drop;
    logic        skip_begin;
    logic        header_taken;

    assign header_old = (beat_address - sweep_start) < (old_end - sweep_start);
    assign skip_drop = skipping && (beat_address != skip_target);
    assign header_taken = !skip_drop && !beat_freed;
    assign skip_begin = beat_leave && is_header && !skip_drop && beat_freed;
    assign sweep_jump = skip_begin && !freed_distance[10];

    always_ff @(posedge clk) begin
        if (rst) begin
            skipping <= 1'b0;
        end else if (state == PENDING) begin
            skipping <= 1'b0;
        end else if (skip_begin) begin
            skipping <= 1'b1;
        end else if (beat_leave && !skip_drop) begin
            skipping <= 1'b0;
        end
        if (skip_begin) begin
            skip_target <= free_pointer;
        end
        if (access_valid) begin
            beat_address <= access_address;
            beat_freed <= access_freed;
        end
    end

    always_comb begin
        cleared_data = beat_data;
        if (is_header) begin
            cleared_data[199:192] = 8'h00;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
            filter_valid <= 1'b0;
            remaining <= '0;
        end else begin
            if (access_valid) begin
                beat_valid <= 1'b1;
            end else if (beat_leave) begin
                beat_valid <= 1'b0;
            end
            if (beat_leave) begin
                filter_valid <= 1'b1;
            end else if (filter_leave) begin
                filter_valid <= 1'b0;
            end
            if (beat_leave && is_header) begin
                remaining <= header_taken ? header_beats - 4'd1 : 4'd0;
            end else if (beat_leave) begin
                remaining <= remaining - 4'd1;
            end
        end
        if (access_valid) begin
            beat_data <= return_data;
        end
        if (beat_leave) begin
            filter_data <= cleared_data;
            if (is_header) begin
                filter_keep <= header_keep && header_taken;
                filter_last <= header_beats == 4'd1;
                filter_bytes <= (header_beats == 4'd1) ? header_last_bytes : 6'd32;
                filter_shift <= header_shift;
                packet_keep <= header_keep && header_taken;
                packet_last_bytes <= header_last_bytes;
                packet_shift <= header_shift;
            end else begin
                filter_keep <= packet_keep;
                filter_last <= remaining == 4'd1;
                filter_bytes <= (remaining == 4'd1) ? packet_last_bytes : 6'd32;
                filter_shift <= packet_shift;
            end
        end
    end

    // OUTPUT AND SPARE REGISTERS
    logic send_from_filter;

    assign send_from_filter = filter_leave && filter_keep;

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (out_free) begin
                out_valid <= spare_valid || send_from_filter;
                spare_valid <= 1'b0;
            end else if (send_from_filter) begin
                spare_valid <= 1'b1;
            end
        end
        if (out_free && spare_valid) begin
            out_data <= spare_data;
            out_bytes <= spare_bytes;
            out_last <= spare_last;
            out_shift <= spare_shift;
        end else if (out_free && send_from_filter) begin
            out_data <= filter_data;
            out_bytes <= filter_bytes;
            out_last <= filter_last;
            out_shift <= filter_shift;
        end
        if (!out_free && send_from_filter) begin
            spare_data <= filter_data;
            spare_bytes <= filter_bytes;
            spare_last <= filter_last;
            spare_shift <= filter_shift;
        end
    end

    assign replay_valid = out_valid;
    assign replay_data = out_data;
    assign replay_bytes = out_bytes;
    assign replay_last = out_last;
    assign replay_shift = out_shift;

endmodule
