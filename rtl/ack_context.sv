// Ack-side QP context pipe on ctx1: last acked PSN, rewind PSN, retry count, resend requests and RX counters.
module ack_context (
    input  logic         clk,
    input  logic         rst,

    input  logic         event_valid,
    input  logic [1:0]   event_kind,     // 0 acknowledge up to psn, 1 sequence NAK at psn, 2 fatal
    input  logic [6:0]   event_qp,
    input  logic [23:0]  event_psn,

    input  logic         timeout_valid,
    output logic         timeout_ready,
    input  logic [6:0]   timeout_qp,

    input  logic [127:0] qp_enable,
    input  logic [127:0] qp_error,
    input  logic [2:0]   cfg_retry_limit,

    output logic         resend_valid,
    input  logic         resend_ready,
    output logic [6:0]   resend_qp,
    output logic [23:0]  resend_psn,

    output logic         shadow_write_valid,
    output logic [6:0]   shadow_write_qp,
    output logic [12:0]  shadow_write_psn,

    output logic         qp_fail_valid,
    output logic [6:0]   qp_fail_qp,

    input  logic         count_duplicate,
    input  logic         count_lost,
    input  logic         count_parse_unexpected,
    input  logic         count_unexpected,
    input  logic         count_sequence_nak,
    input  logic         count_fatal_nak,
    input  logic         count_abort,

    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [11:0]  cfg_addr,
    input  logic [31:0]  cfg_wdata,
    input  logic         cfg_cancel,
    output logic         cfg_done,
    output logic [31:0]  cfg_rdata,
    output logic         cfg_error
);

    localparam logic [2:0] SLOT_ACK = 3'd0;
    localparam logic [2:0] SLOT_NAK = 3'd1;
    localparam logic [2:0] SLOT_FATAL = 3'd2;
    localparam logic [2:0] SLOT_TIMEOUT = 3'd3;
    localparam logic [2:0] SLOT_READ = 3'd4;
    localparam logic [2:0] SLOT_WRITE = 3'd5;

    // TIMEOUT INPUT
    logic       timeout_pending;
    logic       timeout_take;
    logic [6:0] timeout_pending_qp;

    skid_buffer #(
        .WIDTH (7)
    ) u_timeout (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (timeout_valid),
        .in_ready  (timeout_ready),
        .in_data   (timeout_qp),
        .out_valid (timeout_pending),
        .out_ready (timeout_take),
        .out_data  (timeout_pending_qp)
    );

    // CONFIGURATION REQUEST
    logic        request_valid;       // a context field access waits for a pipe slot
    logic        request_write;
    logic [6:0]  request_qp;
    logic [1:0]  request_field;
    logic [23:0] request_wdata;
    logic        request_take;
    logic        counter_access;
    logic        context_access;
    logic [2:0]  counter_index;

    assign counter_access = cfg_addr[11:3] == 9'h100 && cfg_addr[2:0] != 3'd7;
    assign context_access = !cfg_addr[11] && cfg_addr[3:0] <= 4'd2;
    assign counter_index = cfg_addr[2:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            request_valid <= 1'b0;
        end else if (cfg_valid && context_access) begin
            request_valid <= 1'b1;
        end else if (request_take || cfg_cancel) begin
            request_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (cfg_valid) begin
            request_write <= cfg_write;
            request_qp <= cfg_addr[10:4];
            request_field <= cfg_addr[1:0];
            request_wdata <= cfg_wdata[23:0];
        end
    end

    // PSN + 1 written as gates rather than an adder, so that synthesis keeps one incrementer per
    // forward source instead of sharing a single one behind the forward select.
    function automatic logic [23:0] plus_one(input logic [23:0] value);
        for (int bit_index = 0; bit_index < 24; bit_index++) begin
            plus_one[bit_index] = value[bit_index] ^ (&(value | ~((24'd1 << bit_index) - 24'd1)));
        end
    endfunction

    // SLOT SELECT
    // Events from the read tracker never wait, timeouts and configuration use the free cycles.
    logic        select_valid;
    logic [2:0]  select_kind;
    logic [6:0]  select_qp;
    logic [23:0] select_psn;

    assign timeout_take = timeout_pending && !event_valid;
    assign request_take = request_valid && !event_valid && !timeout_pending;

    always_comb begin
        select_valid = 1'b1;
        select_kind = SLOT_READ;
        select_qp = request_qp;
        select_psn = event_psn;
        if (event_valid) begin
            select_kind = {1'b0, event_kind};
            select_qp = event_qp;
        end else if (timeout_pending) begin
            select_kind = SLOT_TIMEOUT;
            select_qp = timeout_pending_qp;
        end else if (request_valid) begin
            select_kind = request_write ? SLOT_WRITE : SLOT_READ;
        end else begin
            select_valid = 1'b0;
        end
    end

    // PIPE REGISTERS
    // read: read address register, hold: macro cycle, update: forward select and new value,
    // write: write register and outputs. The forward registers cover the three updates whose
    // writes a read of the same QP cannot see yet.
    logic        read_valid;
    logic [2:0]  read_kind;
    logic [6:0]  read_qp;
    logic [23:0] read_psn;

    logic        hold_valid;
    logic [2:0]  hold_kind;
    logic [6:0]  hold_qp;
    logic [23:0] hold_psn;
    logic [23:0] hold_ack_psn;
    logic        hold_qp_up;

    logic        update_valid;
    logic [2:0]  update_kind;
    logic [6:0]  update_qp;
    logic [23:0] update_psn;
    logic [23:0] update_ack_psn;
    logic        update_qp_up;
    logic [50:0] update_read;
    logic        update_hit_first;
    logic        update_hit_second;
    logic        update_hit_third;

    logic        write_valid;
    logic [6:0]  write_qp;
    logic [50:0] write_context;
    logic        second_valid;
    logic [6:0]  second_qp;
    logic [50:0] second_context;
    logic [50:0] third_context;

    logic [63:0] context_read_data;
    logic        write_enable;
    logic [50:0] update_context;

    regfile_128x64 u_ctx1 (
        .clk          (clk),
        .read_enable  (read_valid),
        .read_addr    (read_qp),
        .read_data    (context_read_data),
        .write_enable (write_enable),
        .write_addr   (write_qp),
        .write_mask   ('1),
        .write_data   ({13'd0, write_context})
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            hold_valid <= 1'b0;
            update_valid <= 1'b0;
        end else begin
            read_valid <= select_valid;
            hold_valid <= read_valid;
            update_valid <= hold_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_kind <= select_kind;
        read_qp <= select_qp;
        read_psn <= select_psn;

        hold_kind <= read_kind;
        hold_qp <= read_qp;
        hold_psn <= read_psn;
        hold_ack_psn <= (read_kind == SLOT_NAK) ? read_psn - 24'd1 : read_psn;
        hold_qp_up <= qp_enable[read_qp] && !qp_error[read_qp];

        update_kind <= hold_kind;
        update_qp <= hold_qp;
        update_psn <= hold_psn;
        update_ack_psn <= hold_ack_psn;
        update_qp_up <= hold_qp_up;
        update_read <= context_read_data[50:0];
        update_hit_first <= update_valid && update_qp == hold_qp;
        update_hit_second <= write_valid && write_qp == hold_qp;
        update_hit_third <= second_valid && second_qp == hold_qp;
    end

    // UPDATE STAGE
    logic [50:0] current;
    logic [23:0] current_acked;
    logic [23:0] current_rewind;
    logic [2:0]  current_retry;
    logic [23:0] distance_read;
    logic [23:0] distance_first;
    logic [23:0] distance_second;
    logic [23:0] distance_third;
    logic [23:0] distance;
    logic        advance;
    logic [2:0]  retry_after_ack;
    logic        resend_free;
    logic        wants_resend;
    logic        resend_go;
    logic        resend_drop;
    logic        fail_go;
    logic [23:0] new_acked;
    logic [23:0] new_rewind;
    logic [2:0]  new_retry;
    logic [23:0] resend_from;
    logic        acked_written;

    // one subtractor per forward source, selected afterwards
    assign distance_read = update_ack_psn - update_read[23:0];
    assign distance_first = update_ack_psn - write_context[23:0];
    assign distance_second = update_ack_psn - second_context[23:0];
    assign distance_third = update_ack_psn - third_context[23:0];

    always_comb begin
        if (update_hit_first) begin
            current = write_context;
            distance = distance_first;
        end else if (update_hit_second) begin
            current = second_context;
            distance = distance_second;
        end else if (update_hit_third) begin
            current = third_context;
            distance = distance_third;
        end else begin
            current = update_read;
            distance = distance_read;
        end
    end

    assign current_acked = current[23:0];
    assign current_rewind = current[47:24];
    assign current_retry = current[50:48];

    assign advance = update_qp_up && (update_kind == SLOT_ACK || update_kind == SLOT_NAK)
                     && distance != 24'd0 && !distance[23];
    assign retry_after_ack = advance ? 3'd0 : current_retry;

    // The slot stays busy the cycle after a request is presented
    assign resend_free = resend_ready && !resend_valid;
    assign wants_resend = update_qp_up && (update_kind == SLOT_NAK || update_kind == SLOT_TIMEOUT);
    assign resend_go = wants_resend && resend_free && retry_after_ack != cfg_retry_limit;
    assign resend_drop = wants_resend && !resend_free;
    assign fail_go = update_qp_up && ((update_kind == SLOT_FATAL)
                     || (wants_resend && resend_free && retry_after_ack == cfg_retry_limit));
    // The timeout resend PSN is formed per forward source, ahead of the select
    logic [23:0] next_after_acked;

    always_comb begin
        if (update_hit_first) begin
            next_after_acked = plus_one(write_context[23:0]);
        end else if (update_hit_second) begin
            next_after_acked = plus_one(second_context[23:0]);
        end else if (update_hit_third) begin
            next_after_acked = plus_one(third_context[23:0]);
        end else begin
            next_after_acked = plus_one(update_read[23:0]);
        end
    end

    assign resend_from = (update_kind == SLOT_TIMEOUT) ? next_after_acked : update_psn;

    always_comb begin
        new_acked = advance ? update_ack_psn : current_acked;
        new_rewind = resend_go ? resend_from : current_rewind;
        new_retry = resend_go ? retry_after_ack + 3'd1 : retry_after_ack;
        acked_written = advance;
        if (update_kind == SLOT_WRITE) begin
            case (request_field)
                2'd0: begin
                    new_acked = request_wdata[23:0];
                    acked_written = 1'b1;
                end
                2'd1: new_rewind = request_wdata[23:0];
                default: new_retry = request_wdata[2:0];
            endcase
        end
    end

    assign update_context = {new_retry, new_rewind, new_acked};

    // WRITE STAGE
    logic        update_changes;

    assign update_changes = update_kind != SLOT_READ && update_kind != SLOT_FATAL;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
            second_valid <= 1'b0;
            write_enable <= 1'b0;
            resend_valid <= 1'b0;
            shadow_write_valid <= 1'b0;
            qp_fail_valid <= 1'b0;
        end else begin
            write_valid <= update_valid;
            second_valid <= write_valid;
            write_enable <= update_valid && update_changes;
            resend_valid <= update_valid && resend_go;
            shadow_write_valid <= update_valid && acked_written;
            qp_fail_valid <= update_valid && fail_go;
        end
    end

    always_ff @(posedge clk) begin
        write_qp <= update_qp;
        write_context <= update_context;
        second_qp <= write_qp;
        second_context <= write_context;
        third_context <= second_context;
        resend_qp <= update_qp;
        resend_psn <= resend_from;
        shadow_write_qp <= update_qp;
        shadow_write_psn <= new_acked[12:0];
        qp_fail_qp <= update_qp;
    end

    // COUNTERS
    logic [31:0] counter [7];
    logic [1:0]  increment [7];
    logic        resend_dropped;
    logic        counter_clear;

    always_ff @(posedge clk) begin
        if (rst) begin
            resend_dropped <= 1'b0;
        end else begin
            resend_dropped <= update_valid && resend_drop;
        end
    end

    assign increment[0] = 2'(count_duplicate);
    assign increment[1] = 2'(count_lost);
    assign increment[2] = 2'(resend_dropped);
    assign increment[3] = 2'(count_parse_unexpected) + 2'(count_unexpected);
    assign increment[4] = 2'(count_sequence_nak);
    assign increment[5] = 2'(count_fatal_nak);
    assign increment[6] = 2'(count_abort);
    assign counter_clear = cfg_valid && cfg_write && counter_access;

    // The sums are formed from the counters alone and the late increment only
    // selects one, since a 32-bit carry chain behind the event flags missed
    // timing at the slow corner.
    logic [31:0] counter_plus_one [7];
    logic [31:0] counter_plus_two [7];
    logic [31:0] counter_next [7];

    always_comb begin
        for (int index = 0; index < 7; index++) begin
            counter_plus_one[index] = counter[index] + 32'd1;
            counter_plus_two[index] = counter[index] + 32'd2;
            case (increment[index])
                2'd0:    counter_next[index] = counter[index];
                2'd1:    counter_next[index] = counter_plus_one[index];
                default: counter_next[index] = counter_plus_two[index];
            endcase
        end
    end

    // A clear keeps the events of its own cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int index = 0; index < 7; index++) begin
                counter[index] <= '0;
            end
        end else begin
            for (int index = 0; index < 7; index++) begin
                if (counter_clear && counter_index == 3'(index)) begin
                    counter[index] <= 32'(increment[index]);
                end else begin
                    counter[index] <= counter_next[index];
                end
            end
        end
    end

    // CONFIGURATION ANSWER
    logic [31:0] field_rdata;

    always_comb begin
        case (request_field)
            2'd0: field_rdata = {8'd0, current_acked};
            2'd1: field_rdata = {8'd0, current_rewind};
            default: field_rdata = {29'd0, current_retry};
        endcase
    end

    // Counter and unmapped accesses answer at once, field accesses from the write stage
    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_done <= 1'b0;
        end else begin
            cfg_done <= (cfg_valid && !context_access)
                        || (update_valid && (update_kind == SLOT_READ || update_kind == SLOT_WRITE));
        end
    end

    always_ff @(posedge clk) begin
        if (cfg_valid && !context_access) begin
            cfg_error <= !counter_access;
            cfg_rdata <= counter_access ? counter[counter_index] : 32'd0;
        end else begin
            cfg_error <= 1'b0;
            cfg_rdata <= field_rdata;
        end
    end

endmodule
