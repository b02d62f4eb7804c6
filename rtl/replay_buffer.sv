// Replay buffer of 1024 beats that keeps every request packet until it is acknowledged.
module replay_buffer (
    input  logic         clk,
    input  logic         rst,

    input  logic         req_valid,
    output logic         req_ready,
    input  logic [255:0] req_data,
    input  logic [5:0]   req_bytes,
    input  logic         req_last,
    input  logic [6:0]   req_qp,
    input  logic [3:0]   req_beats,

    input  logic         shadow_write_valid,
    input  logic [6:0]   shadow_write_qp,
    input  logic [12:0]  shadow_write_psn,

    input  logic         resend_valid,
    output logic         resend_ready,
    input  logic [6:0]   resend_qp,
    input  logic [23:0]  resend_psn,

    output logic         timeout_valid,
    input  logic         timeout_ready,
    output logic [6:0]   timeout_qp,

    input  logic [127:0] qp_enable,
    input  logic [127:0] qp_error,
    input  logic [23:0]  cfg_timeout_cycles,

    output logic [10:0]  replay_occupancy,
    output logic         replay_resend_active,

    output logic         new_valid,
    input  logic         new_ready,
    output logic [255:0] new_data,
    output logic [5:0]   new_bytes,
    output logic         new_last,
    output logic [2:0]   new_shift,

    output logic         replay_valid,
    input  logic         replay_ready,
    output logic [255:0] replay_data,
    output logic [5:0]   replay_bytes,
    output logic         replay_last,
    output logic [2:0]   replay_shift,
    output logic         replay_busy
);

    // INTAKE
    logic        req_ready_q;
    logic        req_fire;
    logic        in_packet;
    logic        first_beat;
    logic [11:0] write_position;        // write pointer with one more wrap bit
    logic [10:0] write_pointer;
    logic [10:0] complete_pointer;
    logic [10:0] free_pointer;
    logic [10:0] free_space;
    logic [2:0]  packet_shift;
    logic [2:0]  beat_shift;
    logic [2:0]  header_shift;
    logic [2:0]  payload_words;
    logic        stall_intake;

    assign req_fire = req_valid && req_ready_q;
    assign write_pointer = write_position[10:0];
    assign first_beat = !in_packet;

    // Zero words ahead of the packet so that it ends on a beat boundary (packet length is 28 bytes plus the padded payload).
    assign payload_words = 3'(({1'b0, req_data[220:216]} + 6'd3) >> 2);
    assign header_shift = (req_data[7:0] == 8'h0C) ? 3'd1 : (3'd1 - payload_words);
    assign beat_shift = first_beat ? header_shift : packet_shift;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_packet <= 1'b0;
            write_position <= '0;
            complete_pointer <= '0;
        end else if (req_fire) begin
            in_packet <= !req_last;
            write_position <= write_position + 12'd1;
            if (req_last) begin
                complete_pointer <= write_pointer + 11'd1;
            end
        end
        if (req_fire && first_beat) begin
            packet_shift <= header_shift;
        end
    end

    // Free space is taken from the free pointer of the previous cycle, which can only understate it.
    logic [10:0] write_pointer_next;
    logic        waiting_first;
    logic        space_ok;
    logic        pass_room_next;
    logic        in_packet_next;

    assign write_pointer_next = write_pointer + {10'd0, req_fire};
    assign waiting_first = req_valid && !req_ready_q && !in_packet;
    assign in_packet_next = req_fire ? !req_last : in_packet;

    always_comb begin
        if (waiting_first) begin
            space_ok = free_space >= {7'd0, req_beats};
        end else if (req_fire) begin
            space_ok = free_space >= 11'd10;
        end else begin
            space_ok = free_space >= 11'd9;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            free_space <= '0;
            req_ready_q <= 1'b0;
        end else begin
            free_space <= 11'd1024 - (write_pointer_next - free_pointer);
            req_ready_q <= pass_room_next && (in_packet_next || (space_ok && !stall_intake));
        end
    end

    assign req_ready = req_ready_q;

    // PASS-THROUGH TO TX_MERGE
    logic         pass_valid;
    logic         spare_valid;
    logic [255:0] spare_data;
    logic [5:0]   spare_bytes;
    logic         spare_last;
    logic [2:0]   spare_shift;
    logic         pass_free;
    logic         spare_valid_next;

    assign pass_free = !pass_valid || new_ready;
    assign spare_valid_next = pass_free ? (spare_valid && req_fire) : (spare_valid || req_fire);
    assign pass_room_next = !spare_valid_next;

    always_ff @(posedge clk) begin
        if (rst) begin
            pass_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            spare_valid <= spare_valid_next;
            if (pass_free) begin
                pass_valid <= spare_valid || req_fire;
            end
        end
        if (pass_free && spare_valid) begin
            new_data <= spare_data;
            new_bytes <= spare_bytes;
            new_last <= spare_last;
            new_shift <= spare_shift;
        end else if (pass_free && req_fire) begin
            new_data <= req_data;
            new_bytes <= req_bytes;
            new_last <= req_last;
            new_shift <= beat_shift;
        end
        if (req_fire && !(pass_free && !spare_valid)) begin
            spare_data <= req_data;
            spare_bytes <= req_bytes;
            spare_last <= req_last;
            spare_shift <= beat_shift;
        end
    end

    assign new_valid = pass_valid;

    // START-OF-PACKET BITS
    // The last beat of a packet also sets the bit after it, so the walker always finds the end of a complete packet.
    logic [1023:0] start_bits;
    logic [9:0]    sentinel_address;

    assign sentinel_address = write_pointer[9:0] + 10'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            start_bits <= '0;
        end else if (req_fire) begin
            start_bits[write_pointer[9:0]] <= first_beat;
            if (req_last) begin
                start_bits[sentinel_address] <= 1'b1;
            end
        end
    end

    // DOWN MARKS
    // A down QP's mark follows the write position, so after the QP is enabled again every packet before
    // the mark belongs to its old connection. A sweep drops a mark within 130 cycles of freeing reaching it,
    // long before the 12-bit distance to the free position could wrap. The sweep reads a mark in one cycle,
    // compares it with the free position in the next and clears it in the third, only for a QP that was up
    // in the first two: a mark changes only while its QP is down, and the free position only advances.
    logic [127:0][11:0] down_marks;
    logic [127:0]  down_marked;
    logic [11:0]   free_position;
    logic [6:0]    sweep_qp;
    logic [6:0]    sweep_read_qp;
    logic [11:0]   sweep_read_mark;
    logic          sweep_read_up;
    logic [6:0]    sweep_clear_qp;
    logic          sweep_clear;
    logic [11:0]   sweep_distance;
    logic          sweep_reached;

    assign sweep_distance = sweep_read_mark - free_position;
    assign sweep_reached = (sweep_distance == 12'd0) || sweep_distance[11];

    always_ff @(posedge clk) begin
        if (rst) begin
            sweep_qp <= '0;
            sweep_read_up <= 1'b0;
            sweep_clear <= 1'b0;
            down_marked <= '0;
        end else begin
            sweep_qp <= sweep_qp + 7'd1;
            sweep_read_up <= qp_enable[sweep_qp] && !qp_error[sweep_qp];
            sweep_clear <= sweep_read_up && qp_enable[sweep_read_qp] && !qp_error[sweep_read_qp] && sweep_reached;
            for (int qp = 0; qp < 128; qp++) begin
                if (qp_error[qp] || !qp_enable[qp]) begin
                    down_marked[qp] <= 1'b1;
                end else if (sweep_clear && sweep_clear_qp == 7'(qp)) begin
                    down_marked[qp] <= 1'b0;
                end
            end
        end
        sweep_read_qp <= sweep_qp;
        sweep_read_mark <= down_marks[sweep_qp];
        sweep_clear_qp <= sweep_read_qp;
        for (int qp = 0; qp < 128; qp++) begin
            if (qp_error[qp] || !qp_enable[qp]) begin
                down_marks[qp] <= write_position;
            end
        end
    end

    // FREE WALKER AND RESEND
    logic        walker_issue;
    logic [9:0]  walker_address;
    logic [1:0]  walker_bank;
    logic        resend_issue;
    logic [9:0]  resend_address;
    logic [1:0]  resend_bank;
    logic [3:0]  busy_banks;
    logic        head_known;
    logic [6:0]  head_qp;
    logic [255:0] bank_rdata [4];
    logic [37:0]  bank_fields [4];
    logic [37:0]  walker_fields;
    logic [255:0] resend_rdata;

    always_comb begin
        busy_banks = '0;
        if (req_fire) begin
            busy_banks[write_pointer[1:0]] = 1'b1;
        end
        if (resend_issue) begin
            busy_banks[resend_address[1:0]] = 1'b1;
        end
    end

    // Header fields for the walker: opcode, PSN low bits, local QP and DMA length
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_fields[bank] = {bank_rdata[bank][7:0], bank_rdata[bank][84:80], bank_rdata[bank][95:88], bank_rdata[bank][198:192], bank_rdata[bank][209:208], bank_rdata[bank][223:216]};
        end
    end

    assign walker_fields = bank_fields[walker_bank];
    assign resend_rdata = bank_rdata[resend_bank];

    replay_free_walker u_free_walker (
        .clk                 (clk),
        .rst                 (rst),
        .start_bits          (start_bits),
        .start_write         (req_fire),
        .start_write_address (write_pointer[9:0]),
        .start_write_first   (first_beat),
        .start_write_last    (req_last),
        .complete_pointer    (complete_pointer),
        .busy_banks          (busy_banks),
        .read_issue          (walker_issue),
        .read_address        (walker_address),
        .return_bank         (walker_bank),
        .return_opcode       (walker_fields[37:30]),
        .return_psn          (walker_fields[29:17]),
        .return_qp           (walker_fields[16:10]),
        .return_length       (walker_fields[9:0]),
        .shadow_write_valid  (shadow_write_valid),
        .shadow_write_qp     (shadow_write_qp),
        .shadow_write_psn    (shadow_write_psn),
        .qp_enable           (qp_enable),
        .qp_error            (qp_error),
        .down_marks          (down_marks),
        .down_marked         (down_marked),
        .free_pointer        (free_pointer),
        .free_position       (free_position),
        .head_known          (head_known),
        .head_qp             (head_qp)
    );

    replay_resend u_resend (
        .clk            (clk),
        .rst            (rst),
        .resend_valid   (resend_valid),
        .resend_ready   (resend_ready),
        .resend_qp      (resend_qp),
        .resend_psn     (resend_psn),
        .qp_enable      (qp_enable),
        .qp_error       (qp_error),
        .down_marks     (down_marks),
        .down_marked    (down_marked),
        .intake_idle    (!in_packet && !req_ready_q),
        .free_pointer   (free_pointer),
        .free_position  (free_position),
        .write_pointer  (write_pointer),
        .stall_intake   (stall_intake),
        .read_issue     (resend_issue),
        .read_address   (resend_address),
        .return_bank    (resend_bank),
        .return_data    (resend_rdata),
        .replay_valid   (replay_valid),
        .replay_ready   (replay_ready),
        .replay_data    (replay_data),
        .replay_bytes   (replay_bytes),
        .replay_last    (replay_last),
        .replay_shift   (replay_shift),
        .replay_busy    (replay_busy),
        .resend_active  (replay_resend_active)
    );

    // BANK PORTS
    // One access per bank and cycle: the write first, then the resend sweep, then the walker, which gave way to both above.
    logic [3:0]   bank_enable;
    logic [3:0]   bank_write;
    logic [7:0]   bank_row [4];
    logic [255:0] write_data;

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            if (rst) begin
                bank_enable[bank] <= 1'b0;
                bank_write[bank] <= 1'b0;
            end else begin
                bank_enable[bank] <= 1'b0;
                bank_write[bank] <= 1'b0;
                if (req_fire && write_pointer[1:0] == 2'(bank)) begin
                    bank_enable[bank] <= 1'b1;
                    bank_write[bank] <= 1'b1;
                end else if (resend_issue && resend_address[1:0] == 2'(bank)) begin
                    bank_enable[bank] <= 1'b1;
                end else if (walker_issue && walker_address[1:0] == 2'(bank)) begin
                    bank_enable[bank] <= 1'b1;
                end
            end
            if (req_fire && write_pointer[1:0] == 2'(bank)) begin
                bank_row[bank] <= write_pointer[9:2];
            end else if (resend_issue && resend_address[1:0] == 2'(bank)) begin
                bank_row[bank] <= resend_address[9:2];
            end else if (walker_issue && walker_address[1:0] == 2'(bank)) begin
                bank_row[bank] <= walker_address[9:2];
            end
        end
    end

    // The stored copy carries the local QP in packet byte 24, the DMA length top byte that is always zero on the wire.
    always_ff @(posedge clk) begin
        if (req_fire) begin
            write_data <= req_data;
            if (first_beat) begin
                write_data[199:192] <= {1'b0, req_qp};
            end
        end
    end

    sram_256x128 u_bank0_lo (.clk(clk), .ce(bank_enable[0]), .we(bank_write[0]), .addr(bank_row[0]), .wdata(write_data[127:0]),   .rdata(bank_rdata[0][127:0]));
    sram_256x128 u_bank0_hi (.clk(clk), .ce(bank_enable[0]), .we(bank_write[0]), .addr(bank_row[0]), .wdata(write_data[255:128]), .rdata(bank_rdata[0][255:128]));
    sram_256x128 u_bank1_lo (.clk(clk), .ce(bank_enable[1]), .we(bank_write[1]), .addr(bank_row[1]), .wdata(write_data[127:0]),   .rdata(bank_rdata[1][127:0]));
    sram_256x128 u_bank1_hi (.clk(clk), .ce(bank_enable[1]), .we(bank_write[1]), .addr(bank_row[1]), .wdata(write_data[255:128]), .rdata(bank_rdata[1][255:128]));
    sram_256x128 u_bank2_lo (.clk(clk), .ce(bank_enable[2]), .we(bank_write[2]), .addr(bank_row[2]), .wdata(write_data[127:0]),   .rdata(bank_rdata[2][127:0]));
    sram_256x128 u_bank2_hi (.clk(clk), .ce(bank_enable[2]), .we(bank_write[2]), .addr(bank_row[2]), .wdata(write_data[255:128]), .rdata(bank_rdata[2][255:128]));
    sram_256x128 u_bank3_lo (.clk(clk), .ce(bank_enable[3]), .we(bank_write[3]), .addr(bank_row[3]), .wdata(write_data[127:0]),   .rdata(bank_rdata[3][127:0]));
    sram_256x128 u_bank3_hi (.clk(clk), .ce(bank_enable[3]), .we(bank_write[3]), .addr(bank_row[3]), .wdata(write_data[255:128]), .rdata(bank_rdata[3][255:128]));

    // TIMEOUT
    logic [23:0] timeout_count;
    logic        timeout_valid_q;
    logic        counting;

    assign counting = head_known && !stall_intake && !timeout_valid_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            timeout_count <= '0;
            timeout_valid_q <= 1'b0;
        end else begin
            if (!counting) begin
                timeout_count <= '0;
            end else if (timeout_count >= cfg_timeout_cycles) begin
                timeout_count <= '0;
                timeout_valid_q <= 1'b1;
            end else begin
                timeout_count <= timeout_count + 24'd1;
            end
            if (timeout_valid_q && timeout_ready) begin
                timeout_valid_q <= 1'b0;
            end
        end
        if (counting && timeout_count >= cfg_timeout_cycles) begin
            timeout_qp <= head_qp;
        end
    end

    assign timeout_valid = timeout_valid_q;

    // STATUS
    always_ff @(posedge clk) begin
        if (rst) begin
            replay_occupancy <= '0;
        end else begin
            replay_occupancy <= write_pointer - free_pointer;
        end
    end

endmodule
