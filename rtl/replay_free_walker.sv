// Reads the replay headers from the free pointer on and frees every acknowledged packet in order.
module replay_free_walker (
    input  logic          clk,
    input  logic          rst,

    input  logic [1023:0] start_bits,
    input  logic          start_write,
    input  logic [9:0]    start_write_address,
    input  logic          start_write_first,
    input  logic          start_write_last,
    input  logic [10:0]   complete_pointer,     // end of the last packet written whole

    input  logic [3:0]    busy_banks,
    output logic          read_issue,
    output logic [9:0]    read_address,
    output logic [1:0]    return_bank,
    input  logic [7:0]    return_opcode,
    input  logic [12:0]   return_psn,
    input  logic [6:0]    return_qp,
    input  logic [9:0]    return_length,

    input  logic          shadow_write_valid,
    input  logic [6:0]    shadow_write_qp,
    input  logic [12:0]   shadow_write_psn,
    input  logic [127:0]  qp_enable,
    input  logic [127:0]  qp_error,
    input  logic [127:0][11:0] down_marks,
    input  logic [127:0]  down_marked,

    output logic [10:0]   free_pointer,
    output logic [11:0]   free_position,        // free pointer with one more wrap bit
    output logic          head_known,
    output logic [6:0]    head_qp
);

    localparam int RECORDS = 8;

    // HEADER POSITION AND START-BIT WINDOW
    // The window holds the start bits of the header's 16-beat word and the next one, and the prefetch the word after.
    // The positions above the header are kept as a thermometer, so the next header is one prefix OR away.
    logic [7:0]  header_word;
    logic [7:0]  header_word_next;
    logic [3:0]  header_offset;
    logic [31:0] above_header;
    logic [31:0] window;
    logic [15:0] prefetch;

    logic [31:0] candidates;
    logic [31:0] seen_2;
    logic [31:0] seen_4;
    logic [31:0] seen_8;
    logic [31:0] seen_16;
    logic [31:0] seen;
    logic [31:0] first_found;
    logic [3:0]  found_position;
    logic        crossing;
    logic [31:0] above_found;
    logic [11:0] next_header;

    assign candidates = window & above_header;
    assign seen_2 = candidates | (candidates << 1);
    assign seen_4 = seen_2 | (seen_2 << 2);
    assign seen_8 = seen_4 | (seen_4 << 4);
    assign seen_16 = seen_8 | (seen_8 << 8);
    assign seen = seen_16 | (seen_16 << 16);

    assign first_found = seen & ~{seen[30:0], 1'b0};
    assign crossing = !seen[15];
    assign above_found = crossing ? {16'hFFFF, seen[30:15]} : {seen[30:0], 1'b0};

    assign found_position[0] = |(first_found & 32'hAAAA_AAAA);
    assign found_position[1] = |(first_found & 32'hCCCC_CCCC);
    assign found_position[2] = |(first_found & 32'hF0F0_F0F0);
    assign found_position[3] = |(first_found & 32'hFF00_FF00);

    assign next_header = {crossing ? header_word_next : header_word, found_position};

    // ISSUE
    logic [3:0] outstanding;
    logic       header_complete;
    logic       commit;

    assign header_complete = {header_word[6:0], header_offset} != complete_pointer;
    assign read_issue = header_complete && (outstanding < 4'(RECORDS)) && !busy_banks[header_offset[1:0]];
    assign read_address = {header_word[5:0], header_offset};

    // WINDOW UPDATE WITH START-BIT WRITES
    // Both possible windows are built with this cycle's writes applied, so the issue decision only selects one.
    logic [5:0]  word_after;
    logic [15:0] fetched_word;
    logic [9:0]  sentinel_address;
    logic [47:0] stay_bits;
    logic [47:0] shift_bits;

    assign word_after = header_word[5:0] + 6'd3;
    assign fetched_word = start_bits[16*word_after +: 16];
    assign sentinel_address = start_write_address + 10'd1;

    function automatic logic [47:0] with_writes(input logic [47:0] bits, input logic [5:0] base_word);
        logic [47:0] result;
        logic [5:0]  write_word;
        logic [5:0]  sentinel_word;
        result = bits;
        write_word = start_write_address[9:4] - base_word;
        sentinel_word = sentinel_address[9:4] - base_word;
        if (start_write && write_word < 6'd3) begin
            result[{write_word[1:0], start_write_address[3:0]}] = start_write_first;
        end
        if (start_write && start_write_last && sentinel_word < 6'd3) begin
            result[{sentinel_word[1:0], sentinel_address[3:0]}] = 1'b1;
        end
        with_writes = result;
    endfunction

    assign stay_bits = with_writes({prefetch, window}, header_word[5:0]);
    assign shift_bits = with_writes({fetched_word, prefetch, window[31:16]}, header_word_next[5:0]);

    always_ff @(posedge clk) begin
        if (rst) begin
            header_word <= '0;
            header_word_next <= 8'd1;
            header_offset <= '0;
            above_header <= 32'hFFFF_FFFE;
            window <= '0;
            prefetch <= '0;
        end else begin
            if (read_issue && crossing) begin
                {prefetch, window} <= shift_bits;
            end else begin
                {prefetch, window} <= stay_bits;
            end
            if (read_issue) begin
                header_word <= next_header[11:4];
                header_offset <= next_header[3:0];
                above_header <= above_found;
                if (crossing) begin
                    header_word_next <= header_word_next + 8'd1;
                end
            end
        end
    end

    // READ RETURN
    logic        issued_valid;
    logic [1:0]  issued_bank;
    logic [11:0] issued_next;
    logic        access_valid;
    logic [1:0]  access_bank;
    logic [11:0] access_next;

    always_ff @(posedge clk) begin
        if (rst) begin
            issued_valid <= 1'b0;
            access_valid <= 1'b0;
        end else begin
            issued_valid <= read_issue;
            access_valid <= issued_valid;
        end
        issued_bank <= header_offset[1:0];
        issued_next <= next_header;
        access_bank <= issued_bank;
        access_next <= issued_next;
    end

    assign return_bank = access_bank;

    // HEADER DECODE
    logic        header_valid;
    logic [7:0]  header_opcode;
    logic [12:0] header_psn;
    logic [6:0]  header_qp;
    logic [9:0]  header_length;
    logic [11:0] header_next;
    logic [1:0]  psn_count;
    logic [12:0] last_psn;

    always_ff @(posedge clk) begin
        if (rst) begin
            header_valid <= 1'b0;
        end else begin
            header_valid <= access_valid;
        end
        header_opcode <= return_opcode;
        header_psn <= return_psn;
        header_qp <= return_qp;
        header_length <= return_length;
        header_next <= access_next;
    end

    // A READ takes one PSN per 256 bytes of its DMA length, a WRITE one.
    assign psn_count = (header_opcode == 8'h0C) ? (header_length[9:8] + {1'b0, |header_length[7:0]}) : 2'd1;
    assign last_psn = header_psn + {11'd0, psn_count} - 13'd1;

    // RECORD QUEUE
    logic [6:0]  record_qp [RECORDS];
    logic [12:0] record_last [RECORDS];
    logic [11:0] record_next [RECORDS];
    logic [3:0]  queue_write;
    logic [3:0]  queue_commit;
    logic [3:0]  queue_check;

    always_ff @(posedge clk) begin
        if (header_valid) begin
            record_qp[queue_write[2:0]] <= header_qp;
            record_last[queue_write[2:0]] <= last_psn;
            record_next[queue_write[2:0]] <= header_next;
        end
    end

    // ACK SHADOW
    logic [12:0] shadow [128];

    always_ff @(posedge clk) begin
        if (shadow_write_valid) begin
            shadow[shadow_write_qp] <= shadow_write_psn;
        end
    end

    // FREE CHECK
    // The head record is checked again until it is freed, because a failed check flushes the records behind it.
    logic        select_valid;
    logic [6:0]  select_qp;
    logic [12:0] select_last;
    logic [11:0] select_next;
    logic        lookup_valid;
    logic [6:0]  lookup_qp;
    logic [12:0] lookup_last;
    logic [11:0] lookup_next;
    logic [12:0] lookup_shadow;
    logic        lookup_down;
    logic [11:0] lookup_mark;
    logic        lookup_marked;
    logic [11:0] mark_distance;
    logic        lookup_old;
    logic [12:0] ack_distance;
    logic        freeable;
    logic        flush;
    logic        select_load;

    // A looked-up record is always the oldest, so its header lies at the free position.
    // It was stored before its QP last went down when it lies before that QP's mark.
    assign mark_distance = lookup_mark - free_position;
    assign lookup_old = lookup_marked && (mark_distance != 12'd0) && !mark_distance[11];

    assign ack_distance = lookup_shadow - lookup_last;
    assign freeable = !ack_distance[12] || lookup_down || lookup_old;
    assign commit = lookup_valid && freeable;
    assign flush = lookup_valid && !freeable;
    assign select_load = !flush && (queue_check != queue_write);

    always_ff @(posedge clk) begin
        if (rst) begin
            select_valid <= 1'b0;
            lookup_valid <= 1'b0;
            queue_write <= '0;
            queue_commit <= '0;
            queue_check <= '0;
            outstanding <= '0;
            free_position <= '0;
            head_known <= 1'b0;
        end else begin
            select_valid <= select_load;
            lookup_valid <= select_valid && !flush;
            if (header_valid) begin
                queue_write <= queue_write + 4'd1;
            end
            if (flush) begin
                queue_check <= queue_commit;
            end else if (select_load) begin
                queue_check <= queue_check + 4'd1;
            end
            if (commit) begin
                queue_commit <= queue_commit + 4'd1;
                free_position <= lookup_next;
            end
            outstanding <= outstanding + {3'd0, read_issue} - {3'd0, commit};
            if (commit) begin
                head_known <= 1'b0;
            end else if (flush) begin
                head_known <= 1'b1;
            end
        end
        select_qp <= record_qp[queue_check[2:0]];
        select_last <= record_last[queue_check[2:0]];
        select_next <= record_next[queue_check[2:0]];
        lookup_qp <= select_qp;
        lookup_last <= select_last;
        lookup_next <= select_next;
        lookup_shadow <= shadow[select_qp];
        lookup_down <= qp_error[select_qp] || !qp_enable[select_qp];
        lookup_mark <= down_marks[select_qp];
        lookup_marked <= down_marked[select_qp];
        if (flush) begin
            head_qp <= lookup_qp;
        end
    end

    assign free_pointer = free_position[10:0];

endmodule
