// Outstanding-read table: matches ACKs, NAKs and READ responses to live READs and decides each message.
module read_tracker #(
    parameter int QUEUE_DEPTH = 9
) (
    input  logic         clk,
    input  logic         rst,

    input  logic         ort_alloc_valid,
    output logic         ort_alloc_ready,
    input  logic [6:0]   ort_alloc_qp,
    input  logic [23:0]  ort_alloc_first_psn,
    input  logic [1:0]   ort_alloc_psn_count,
    input  logic [15:0]  ort_alloc_req_id,
    input  logic [7:0]   ort_alloc_tag,
    input  logic [9:0]   ort_alloc_byte_len,
    input  logic [5:0]   ort_alloc_lead,
    input  logic [6:0]   ort_alloc_lower_addr,
    input  logic [4:0]   ort_alloc_class,    // TC and Attr[1:0]

    input  logic         message_valid,
    input  logic [2:0]   message_kind,
    input  logic [6:0]   message_qp,
    input  logic [23:0]  message_psn,
    input  logic         verdict_valid,
    input  logic         verdict_ok,
    input  logic         verdict_cut,
    input  logic [8:0]   verdict_bytes,
    output logic [4:0]   message_space,

    input  logic [127:0] qp_enable,
    input  logic [127:0] qp_error,
    input  logic         qp_down_valid,
    input  logic [6:0]   qp_down_qp,

    output logic         event_valid,
    output logic [1:0]   event_kind,     // 0 acknowledge up to psn, 1 sequence NAK at psn, 2 fatal
    output logic [6:0]   event_qp,
    output logic [23:0]  event_psn,

    output logic         read_done_valid,
    output logic [6:0]   read_done_qp,

    output logic         cpl_valid,
    input  logic         cpl_ready,
    output logic [1:0]   cpl_kind,       // 0 data, 1 drop the packet, 2 completer abort
    output logic [15:0]  cpl_requester_id,
    output logic [7:0]   cpl_tag,
    output logic [2:0]   cpl_traffic_class,
    output logic [1:0]   cpl_attr,
    output logic [6:0]   cpl_lower_addr,
    output logic [11:0]  cpl_byte_count,
    output logic [6:0]   cpl_dwords,     // CplD length in DW
    output logic [3:0]   cpl_beats,      // pcie_tx beats of the TLP
    output logic [9:0]   cpl_data_end,   // CplD byte just after the payload
    output logic [1:0]   cpl_lane,
    output logic [6:0]   cpl_shift,

    output logic         count_duplicate,
    output logic         count_lost,
    output logic         count_unexpected,
    output logic         count_sequence_nak,
    output logic         count_fatal_nak,
    output logic         count_abort
);

    localparam logic [2:0] KIND_ACK = 3'd0;
    localparam logic [2:0] KIND_SEQUENCE_NAK = 3'd1;
    localparam logic [2:0] KIND_FATAL_NAK = 3'd2;
    localparam logic [2:0] KIND_FIRST = 3'd4;
    localparam logic [2:0] KIND_MIDDLE = 3'd5;
    localparam logic [2:0] KIND_LAST = 3'd6;
    localparam logic [2:0] KIND_ONLY = 3'd7;

    // ORT ENTRY FLOPS
    logic [127:0] entry_valid;
    logic [127:0] entry_done;
    logic [127:0] entry_claimed;
    logic [127:0] entry_abort;        // completer abort still to be sent
    logic [127:0][6:0] entry_qp;
    logic [127:0][1:0] entry_received;

    logic [6:0]   ort_head;
    logic [127:0] tail_onehot;
    logic [7:0]   ort_used;
    logic [127:0] tail_ge;

    // ALLOCATION AND RETIRE
    logic         alloc_take;
    logic         alloc_qp_up;
    logic         retire;
    logic [7:0]   used_next;
    logic [127:0] retireable;
    logic         retire_current;
    logic         retire_following;

    assign alloc_take = ort_alloc_valid && ort_alloc_ready;
    assign alloc_qp_up = qp_enable[ort_alloc_qp] && !qp_error[ort_alloc_qp];
    assign used_next = ort_used + 8'(alloc_take) - 8'(retire);

    // An entry at the tail that can retire stays so until it does, so the decision is taken one
    // cycle ahead, for the tail and for the entry after it, and kept in a flop.
    assign retireable = entry_valid & entry_done & ~entry_abort;
    assign retire_current = |(tail_onehot & retireable);
    assign retire_following = |({tail_onehot[126:0], tail_onehot[127]} & retireable);

    always_ff @(posedge clk) begin
        if (rst) begin
            retire <= 1'b0;
            ort_head <= '0;
            tail_onehot <= 128'd1;
            tail_ge <= '1;
            ort_used <= '0;
            ort_alloc_ready <= 1'b0;
        end else begin
            retire <= retire ? retire_following : retire_current;
            ort_head <= ort_head + 7'(alloc_take);
            if (retire) begin
                tail_onehot <= {tail_onehot[126:0], tail_onehot[127]};
                tail_ge <= tail_onehot[127] ? '1 : tail_ge & ~tail_onehot;
            end
            ort_used <= used_next;
            ort_alloc_ready <= used_next < 8'd128;
        end
    end

    // The table macros are written only here, one cycle after the flops
    logic        alloc_write;
    logic [6:0]  alloc_address;
    logic [63:0] alloc_low;
    logic [63:0] alloc_high;

    always_ff @(posedge clk) begin
        if (rst) begin
            alloc_write <= 1'b0;
        end else begin
            alloc_write <= alloc_take;
        end
    end

    always_ff @(posedge clk) begin
        alloc_address <= ort_head;
        alloc_low <= {2'd0, ort_alloc_class, ort_alloc_qp, ort_alloc_tag, ort_alloc_req_id, ort_alloc_psn_count,
                      ort_alloc_first_psn};
        alloc_high <= {41'd0, ort_alloc_lower_addr, ort_alloc_lead, ort_alloc_byte_len};
    end

    // SEARCH
    logic        flush;
    logic        issue_valid;
    logic [3:0]  issue_slot;
    logic [6:0]  issue_qp;
    logic        issue_claimer;
    logic        result_valid;
    logic [3:0]  result_slot;
    logic        result_found;
    logic [6:0]  result_entry;
    logic        claim_valid;
    logic [6:0]  claim_entry;
    logic        marking;
    logic [6:0]  marking_qp;
    logic [127:0] match;

    read_tracker_search u_search (
        .clk           (clk),
        .rst           (rst),
        .flush         (flush),
        .mark_valid    (qp_down_valid),
        .mark_qp       (qp_down_qp),
        .issue_valid   (issue_valid),
        .issue_slot    (issue_slot),
        .issue_qp      (issue_qp),
        .issue_claimer (issue_claimer),
        .entry_valid   (entry_valid),
        .entry_done    (entry_done),
        .entry_claimed (entry_claimed),
        .entry_qp      (entry_qp),
        .tail_ge       (tail_ge),
        .result_valid  (result_valid),
        .result_slot   (result_slot),
        .result_found  (result_found),
        .result_entry  (result_entry),
        .claim_valid   (claim_valid),
        .claim_entry   (claim_entry),
        .marking       (marking),
        .marking_qp    (marking_qp),
        .match         (match)
    );

    // MESSAGE QUEUE
    logic        fetch_ready;
    logic        fetch_take;
    logic [3:0]  fetch_slot;
    logic [2:0]  fetch_kind;
    logic [6:0]  fetch_qp;
    logic [23:0] fetch_psn;
    logic        fetch_found;
    logic [6:0]  fetch_entry;
    logic        queue_commit;
    logic [1:0][3:0] verdict_slot_of;
    logic [1:0]      verdict_ready_of;
    logic [1:0]      verdict_pass_of;
    logic [1:0]      verdict_cut_of;
    logic [1:0][8:0] verdict_length_of;

    read_tracker_queue #(
        .DEPTH (QUEUE_DEPTH)
    ) u_queue (
        .clk            (clk),
        .rst            (rst),
        .message_valid  (message_valid),
        .message_kind   (message_kind),
        .message_qp     (message_qp),
        .message_psn    (message_psn),
        .verdict_valid  (verdict_valid),
        .verdict_ok     (verdict_ok),
        .verdict_cut    (verdict_cut),
        .verdict_bytes  (verdict_bytes),
        .message_space  (message_space),
        .issue_enable   (!qp_down_valid),
        .issue_valid    (issue_valid),
        .issue_slot     (issue_slot),
        .issue_qp       (issue_qp),
        .issue_claimer  (issue_claimer),
        .result_valid   (result_valid),
        .result_slot    (result_slot),
        .result_found   (result_found),
        .result_entry   (result_entry),
        .fetch_valid    (fetch_ready),
        .fetch_take     (fetch_take),
        .fetch_slot     (fetch_slot),
        .fetch_kind     (fetch_kind),
        .fetch_qp       (fetch_qp),
        .fetch_psn      (fetch_psn),
        .fetch_found    (fetch_found),
        .fetch_entry    (fetch_entry),
        .verdict_slot   (verdict_slot_of),
        .verdict_ready  (verdict_ready_of),
        .verdict_pass   (verdict_pass_of),
        .verdict_cut_of (verdict_cut_of),
        .verdict_length (verdict_length_of),
        .commit         (queue_commit),
        .flush          (flush)
    );

    // ENTRY READ PIPELINE
    // fetch: read address register, access: macro cycle, readout: read register at the macros,
    // decide: fields and checks for the decision, refreshed every cycle while the slot waits.
    logic        fetch_valid;
    logic        fetch_abort;         // completer abort slot from the walker
    logic [3:0]  fetch_slot_q;
    logic [2:0]  fetch_kind_q;
    logic [6:0]  fetch_qp_q;
    logic [23:0] fetch_psn_q;
    logic        fetch_found_q;
    logic [6:0]  fetch_entry_q;

    logic        access_valid;
    logic        access_abort;
    logic [3:0]  access_slot;
    logic [2:0]  access_kind;
    logic [6:0]  access_qp;
    logic [23:0] access_psn;
    logic [23:0] access_compare_psn;  // PSN - 1 for a sequence NAK, the PSN it acknowledges
    logic        access_found;
    logic [6:0]  access_entry;

    logic        readout_valid;
    logic        readout_abort;
    logic [3:0]  readout_slot;
    logic [2:0]  readout_kind;
    logic [6:0]  readout_qp;
    logic [23:0] readout_psn;
    logic [23:0] readout_compare_psn;
    logic        readout_found;
    logic [6:0]  readout_entry;
    logic [61:0] readout_low;
    logic [22:0] readout_high;

    logic        decide_valid;
    logic        commit;
    logic        decide_free;
    logic        readout_move;
    logic        readout_free;
    logic        access_move;
    logic        access_free;
    logic        fetch_move;
    logic        fetch_free;

    assign decide_free = !decide_valid || commit;
    assign readout_move = readout_valid && decide_free;
    assign readout_free = !readout_valid || readout_move;
    assign access_move = access_valid && readout_free;
    assign access_free = !access_valid || access_move;
    assign fetch_move = fetch_valid && access_free;
    assign fetch_free = !fetch_valid || fetch_move;

    logic [63:0] ort_low_data;
    logic [63:0] ort_high_data;

    regfile_128x64 u_ort_lo (
        .clk          (clk),
        .read_enable  (fetch_move),
        .read_addr    (fetch_entry_q),
        .read_data    (ort_low_data),
        .write_enable (alloc_write),
        .write_addr   (alloc_address),
        .write_mask   ('1),
        .write_data   (alloc_low)
    );

    regfile_128x64 u_ort_hi (
        .clk          (clk),
        .read_enable  (fetch_move),
        .read_addr    (fetch_entry_q),
        .read_data    (ort_high_data),
        .write_enable (alloc_write),
        .write_addr   (alloc_address),
        .write_mask   ('1),
        .write_data   (alloc_high)
    );

    // Completer aborts take a slot ahead of messages, one at a time
    logic       abort_any;
    logic       abort_inflight;
    logic [6:0] walk_entry;
    logic       abort_issue;

    assign abort_issue = abort_any && !abort_inflight && entry_abort[walk_entry] && fetch_free;
    assign fetch_take = fetch_ready && fetch_free && !abort_issue;

    always_ff @(posedge clk) begin
        if (rst) begin
            abort_any <= 1'b0;
            walk_entry <= '0;
        end else begin
            abort_any <= entry_abort != '0;
            if (abort_any && !abort_inflight && (abort_issue || !entry_abort[walk_entry])) begin
                walk_entry <= walk_entry + 7'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fetch_valid <= 1'b0;
            access_valid <= 1'b0;
            readout_valid <= 1'b0;
        end else begin
            if (fetch_free) begin
                fetch_valid <= abort_issue || fetch_take;
            end else if (flush && !fetch_abort) begin
                fetch_valid <= 1'b0;
            end
            if (access_free) begin
                access_valid <= fetch_move && !(flush && !fetch_abort);
            end else if (flush && !access_abort) begin
                access_valid <= 1'b0;
            end
            if (readout_free) begin
                readout_valid <= access_move && !(flush && !access_abort);
            end else if (flush && !readout_abort) begin
                readout_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_free) begin
            fetch_abort <= abort_issue;
            fetch_slot_q <= fetch_slot;
            fetch_kind_q <= fetch_kind;
            fetch_qp_q <= fetch_qp;
            fetch_psn_q <= fetch_psn;
            fetch_found_q <= abort_issue || fetch_found;
            fetch_entry_q <= abort_issue ? walk_entry : fetch_entry;
        end
        if (access_free) begin
            access_abort <= fetch_abort;
            access_slot <= fetch_slot_q;
            access_kind <= fetch_kind_q;
            access_qp <= fetch_qp_q;
            access_psn <= fetch_psn_q;
            access_compare_psn <= (fetch_kind_q == KIND_SEQUENCE_NAK) ? fetch_psn_q - 24'd1 : fetch_psn_q;
            access_found <= fetch_found_q;
            access_entry <= fetch_entry_q;
        end
        if (readout_free) begin
            readout_abort <= access_abort;
            readout_slot <= access_slot;
            readout_kind <= access_kind;
            readout_qp <= access_qp;
            readout_psn <= access_psn;
            readout_compare_psn <= access_compare_psn;
            readout_found <= access_found;
            readout_entry <= access_entry;
            readout_low <= ort_low_data[61:0];
            readout_high <= ort_high_data[22:0];
        end
    end

    // ENTRY FIELDS
    logic [23:0] readout_first;
    logic [1:0]  readout_count;
    logic [9:0]  readout_byte_len;
    logic [5:0]  readout_lead;
    logic [6:0]  readout_lower;
    logic [23:0] readout_diff;
    logic [10:0] readout_sum;
    logic [10:0] readout_rest;
    logic        readout_rest_ok;

    assign readout_first = readout_low[23:0];
    assign readout_count = readout_low[25:24];
    assign readout_byte_len = readout_high[9:0];
    assign readout_lead = readout_high[15:10];
    assign readout_lower = readout_high[22:16];
    assign readout_diff = readout_compare_psn - readout_first;
    assign readout_sum = {1'b0, readout_byte_len} + 11'(readout_lead);
    assign readout_rest = readout_sum - {1'b0, readout_count - 2'd1, 8'd0};
    assign readout_rest_ok = readout_rest[10:9] == 2'd0 && readout_rest[8:0] != 9'd0;

    // DECIDE REGISTER
    logic        decide_abort;
    logic [3:0]  decide_slot;
    logic [2:0]  decide_kind;
    logic [6:0]  decide_qp;
    logic [23:0] decide_psn;
    logic        decide_found;
    logic [6:0]  decide_entry;
    logic        decide_claimer;
    logic [23:0] decide_first;
    logic [1:0]  decide_count;
    logic [15:0] decide_requester_id;
    logic [7:0]  decide_tag;
    logic [4:0]  decide_class;        // TC and Attr[1:0]
    logic [9:0]  decide_byte_len;
    logic [5:0]  decide_lead;
    logic [6:0]  decide_lower;
    logic [10:0] decide_sum;          // byte length + lead
    logic [8:0]  decide_rest;         // payload expected in the last response
    logic        decide_rest_ok;
    logic [9:0]  decide_dword_bias;   // lane + 3 - lead, for the first response
    logic [9:0]  decide_end_bias;     // 12 + lane - lead, for the first response
    logic        decide_small;        // difference 0 to 3
    logic        decide_wrap;         // difference 2^23 to 2^23 + 3
    logic        decide_ahead;        // difference 4 to 2^23 - 1
    logic [1:0]  decide_low;

    // refreshed every cycle
    logic [1:0]  decide_received;
    logic        decide_live;
    logic        decide_verdict;
    logic        decide_pass;
    logic        decide_cut;          // the response was cut by a FIFO clear and has no effect
    logic        decide_length_full;
    logic        decide_length_rest;
    logic [6:0]  decide_dwords_first;
    logic [6:0]  decide_dwords_later;
    logic [9:0]  decide_end_first;
    logic [9:0]  decide_end_later;

    logic [9:0]  readout_dword_bias;
    logic [9:0]  readout_end_bias;

    assign readout_dword_bias = 10'(readout_lower[1:0]) + 10'd3 - 10'(readout_lead);
    assign readout_end_bias = 10'd12 + 10'(readout_lower[1:0]) - 10'(readout_lead);

    always_ff @(posedge clk) begin
        if (rst) begin
            decide_valid <= 1'b0;
        end else if (decide_free) begin
            decide_valid <= readout_move && !(flush && !readout_abort);
        end
    end

    always_ff @(posedge clk) begin
        if (readout_move) begin
            decide_abort <= readout_abort;
            decide_slot <= readout_slot;
            decide_kind <= readout_kind;
            decide_qp <= readout_abort ? readout_low[56:50] : readout_qp;
            decide_psn <= readout_psn;
            decide_found <= readout_found;
            decide_entry <= readout_entry;
            decide_claimer <= !readout_abort && readout_found
                              && (readout_kind == KIND_LAST || readout_kind == KIND_ONLY);
            decide_first <= readout_first;
            decide_count <= readout_count;
            decide_requester_id <= readout_low[41:26];
            decide_tag <= readout_low[49:42];
            decide_class <= readout_low[61:57];
            decide_byte_len <= readout_byte_len;
            decide_lead <= readout_lead;
            decide_lower <= readout_lower;
            decide_sum <= readout_sum;
            decide_rest <= readout_rest[8:0];
            decide_rest_ok <= readout_rest_ok;
            decide_dword_bias <= readout_dword_bias;
            decide_end_bias <= readout_end_bias;
            decide_small <= readout_diff[23:2] == 22'd0;
            decide_wrap <= readout_diff[23] && readout_diff[22:2] == 21'd0;
            decide_ahead <= !readout_diff[23] && readout_diff[22:2] != 21'd0;
            decide_low <= readout_diff[1:0];
        end
    end

    // The slot entering decide and the slot staying there are refreshed side by side, because
    // the choice between them comes late from the commit. Side 0 is the slot in decide, side 1
    // the slot in readout.
    logic [1:0][6:0] side_entry;
    logic [1:0][8:0] side_rest;
    logic [1:0][9:0] side_dword_bias;
    logic [1:0][9:0] side_end_bias;
    logic [1:0][8:0] side_length;
    logic [1:0][9:0] side_first_sum;

    assign verdict_slot_of[0] = decide_slot;
    assign verdict_slot_of[1] = readout_slot;

    assign side_entry[0] = decide_entry;
    assign side_entry[1] = readout_entry;
    assign side_rest[0] = decide_rest;
    assign side_rest[1] = readout_rest[8:0];
    assign side_dword_bias[0] = decide_dword_bias;
    assign side_dword_bias[1] = readout_dword_bias;
    assign side_end_bias[0] = decide_end_bias;
    assign side_end_bias[1] = readout_end_bias;
    assign side_length[0] = verdict_length_of[0];
    assign side_length[1] = verdict_length_of[1];

    logic [1:0][1:0] fresh_received;
    logic [1:0]      fresh_live;
    logic [1:0]      fresh_verdict;
    logic [1:0]      fresh_pass;
    logic [1:0]      fresh_cut;
    logic [1:0]      fresh_length_full;
    logic [1:0]      fresh_length_rest;
    logic [1:0][6:0] fresh_dwords_first;
    logic [1:0][6:0] fresh_dwords_later;
    logic [1:0][9:0] fresh_end_first;
    logic [1:0][9:0] fresh_end_later;

    assign fresh_verdict = verdict_ready_of;
    assign fresh_pass = verdict_pass_of;
    assign fresh_cut = verdict_cut_of;

    always_comb begin
        for (int side = 0; side < 2; side++) begin
            fresh_received[side] = entry_received[side_entry[side]];
            fresh_live[side] = entry_valid[side_entry[side]] && !entry_done[side_entry[side]];
            fresh_length_full[side] = side_length[side] == 9'd256;
            fresh_length_rest[side] = side_length[side] == side_rest[side];
            side_first_sum[side] = 10'(side_length[side]) + side_dword_bias[side];
            fresh_dwords_first[side] = 7'(side_first_sum[side] >> 2);
            fresh_dwords_later[side] = 7'((10'(side_length[side]) + 10'd3) >> 2);
            fresh_end_first[side] = 10'(side_length[side]) + side_end_bias[side];
            fresh_end_later[side] = 10'(side_length[side]) + 10'd12;
        end
    end

    // Both sides go into their own registers, and the decision picks the side by a flop
    logic            decide_arrived;   // the slot entered decide in the last cycle
    logic [1:0][1:0] kept_received;
    logic [1:0]      kept_live;
    logic [1:0]      kept_verdict;
    logic [1:0]      kept_pass;
    logic [1:0]      kept_cut;
    logic [1:0]      kept_length_full;
    logic [1:0]      kept_length_rest;
    logic [1:0][6:0] kept_dwords_first;
    logic [1:0][6:0] kept_dwords_later;
    logic [1:0][9:0] kept_end_first;
    logic [1:0][9:0] kept_end_later;

    always_ff @(posedge clk) begin
        decide_arrived <= readout_move;
        kept_received <= fresh_received;
        kept_live <= fresh_live;
        kept_verdict <= fresh_verdict;
        kept_pass <= fresh_pass;
        kept_cut <= fresh_cut;
        kept_length_full <= fresh_length_full;
        kept_length_rest <= fresh_length_rest;
        kept_dwords_first <= fresh_dwords_first;
        kept_dwords_later <= fresh_dwords_later;
        kept_end_first <= fresh_end_first;
        kept_end_later <= fresh_end_later;
    end

    assign decide_received = kept_received[decide_arrived];
    assign decide_live = kept_live[decide_arrived];
    assign decide_verdict = kept_verdict[decide_arrived];
    assign decide_pass = kept_pass[decide_arrived];
    assign decide_cut = kept_cut[decide_arrived];
    assign decide_length_full = kept_length_full[decide_arrived];
    assign decide_length_rest = kept_length_rest[decide_arrived];
    assign decide_dwords_first = kept_dwords_first[decide_arrived];
    assign decide_dwords_later = kept_dwords_later[decide_arrived];
    assign decide_end_first = kept_end_first[decide_arrived];
    assign decide_end_later = kept_end_later[decide_arrived];

    // DECISION
    logic        last_accept_valid;
    logic        hold_for_update;
    logic        output_free;
    logic        is_response;
    logic        is_ack;
    logic        is_sequence_nak;
    logic        is_fatal_nak;
    logic        qp_up;
    logic        live;
    logic [1:0]  index;
    logic        at_expected;
    logic        after_expected;
    logic        last_index;
    logic        opcode_fits;
    logic        length_fits;
    logic        accept;
    logic        complete;
    logic        lost;
    logic        duplicate;
    logic        fence;

    // The refreshed fields miss an update made by the commit just before, so a slot that enters
    // behind an accepted slot of the same entry waits one cycle.
    assign hold_for_update = last_accept_valid;
    assign commit = decide_valid && !hold_for_update && (output_free || (!decide_abort && !decide_kind[2]))
                    && (decide_abort || !decide_kind[2] || decide_verdict);

    assign is_response = !decide_abort && decide_kind[2];
    assign is_ack = !decide_abort && decide_kind == KIND_ACK;
    assign is_sequence_nak = !decide_abort && decide_kind == KIND_SEQUENCE_NAK;
    assign is_fatal_nak = !decide_abort && decide_kind == KIND_FATAL_NAK;

    // A QP marked down this cycle or the cycle before is not yet in the refreshed fields
    logic       marked_before;
    logic [6:0] marked_before_qp;

    always_ff @(posedge clk) begin
        if (rst) begin
            marked_before <= 1'b0;
        end else begin
            marked_before <= marking;
        end
    end

    always_ff @(posedge clk) begin
        marked_before_qp <= marking_qp;
    end

    assign qp_up = !(marking && marking_qp == decide_qp) && !(marked_before && marked_before_qp == decide_qp);
    assign live = decide_found && decide_live;
    assign index = decide_received;

    // serial compare of the message PSN with the expected PSN, first PSN + index
    assign at_expected = decide_small && decide_low == index;
    assign after_expected = (decide_small && decide_low > index) || decide_ahead
                            || (decide_wrap && decide_low < index);
    assign fence = at_expected || after_expected;

    assign last_index = index == decide_count - 2'd1;
    always_comb begin
        case (decide_kind)
            KIND_ONLY:   opcode_fits = decide_count == 2'd1;
            KIND_FIRST:  opcode_fits = decide_count != 2'd1 && index == 2'd0;
            KIND_LAST:   opcode_fits = decide_count != 2'd1 && last_index;
            KIND_MIDDLE: opcode_fits = decide_count != 2'd1 && index != 2'd0 && !last_index;
            default:     opcode_fits = 1'b0;
        endcase
    end
    assign length_fits = decide_pass && (last_index ? decide_length_rest && decide_rest_ok
                                                    : decide_length_full);

    assign accept = is_response && qp_up && live && at_expected && opcode_fits && length_fits;
    assign complete = accept && last_index;
    assign lost = is_response && !decide_cut && qp_up && live && after_expected;
    assign duplicate = is_response && !decide_cut && qp_up && live && !at_expected && !after_expected;
    assign flush = commit && decide_claimer && !complete;
    assign queue_commit = commit && !decide_abort;

    always_ff @(posedge clk) begin
        if (rst) begin
            last_accept_valid <= 1'b0;
            abort_inflight <= 1'b0;
        end else begin
            last_accept_valid <= commit && accept && readout_move && readout_entry == decide_entry;
            if (abort_issue) begin
                abort_inflight <= 1'b1;
            end else if (commit && decide_abort) begin
                abort_inflight <= 1'b0;
            end
        end
    end

    // ENTRY UPDATES
    logic [127:0] mark;

    assign mark = marking ? match & ~entry_done : '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid <= '0;
            entry_done <= '0;
            entry_claimed <= '0;
            entry_abort <= '0;
        end else begin
            for (int index_entry = 0; index_entry < 128; index_entry++) begin
                if (alloc_take && ort_head == 7'(index_entry)) begin
                    entry_valid[index_entry] <= 1'b1;
                    entry_done[index_entry] <= !alloc_qp_up;
                    entry_abort[index_entry] <= !alloc_qp_up;
                end else begin
                    if (retire && tail_onehot[index_entry]) begin
                        entry_valid[index_entry] <= 1'b0;
                    end
                    if (mark[index_entry] || (commit && complete && decide_entry == 7'(index_entry))) begin
                        entry_done[index_entry] <= 1'b1;
                    end
                    if (mark[index_entry]) begin
                        entry_abort[index_entry] <= 1'b1;
                    end else if (commit && decide_abort && decide_entry == 7'(index_entry)) begin
                        entry_abort[index_entry] <= 1'b0;
                    end
                end
                if (flush || (alloc_take && ort_head == 7'(index_entry))) begin
                    entry_claimed[index_entry] <= 1'b0;
                end else if (claim_valid && claim_entry == 7'(index_entry)) begin
                    entry_claimed[index_entry] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int index_entry = 0; index_entry < 128; index_entry++) begin
            if (alloc_take && ort_head == 7'(index_entry)) begin
                entry_qp[index_entry] <= ort_alloc_qp;
                entry_received[index_entry] <= 2'd0;
            end else if (commit && accept && decide_entry == 7'(index_entry)) begin
                entry_received[index_entry] <= index + 2'd1;
            end
        end
    end

    // EVENTS TO THE ACK PIPE
    logic       event_go;
    logic [1:0] event_kind_next;
    logic       event_at_expected;

    always_comb begin
        event_go = 1'b0;
        event_kind_next = 2'd0;
        event_at_expected = 1'b0;
        if (is_ack && qp_up) begin
            event_go = 1'b1;
            event_kind_next = (live && fence) ? 2'd1 : 2'd0;
            event_at_expected = live && fence;
        end
        if (is_sequence_nak && qp_up) begin
            event_go = 1'b1;
            event_kind_next = 2'd1;
            event_at_expected = live && fence;
        end
        if (is_fatal_nak && qp_up) begin
            event_go = 1'b1;
            event_kind_next = 2'd2;
        end
        if (accept) begin
            event_go = 1'b1;
            event_kind_next = 2'd0;
        end
        if (lost) begin
            event_go = 1'b1;
            event_kind_next = 2'd1;
            event_at_expected = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            event_valid <= 1'b0;
            read_done_valid <= 1'b0;
        end else begin
            event_valid <= commit && event_go;
            read_done_valid <= commit && (complete || decide_abort);
        end
    end

    always_ff @(posedge clk) begin
        event_kind <= event_kind_next;
        event_qp <= decide_qp;
        event_psn <= event_at_expected ? decide_first + 24'(index) : decide_psn;
        read_done_qp <= decide_qp;
    end

    // COMPLETION DESCRIPTORS
    logic        first_response;
    logic [6:0]  cpl_dwords_next;

    assign first_response = index == 2'd0;
    assign cpl_dwords_next = first_response ? decide_dwords_first : decide_dwords_later;

    // Two descriptor registers, the first one driving the outputs, so that a commit looks only at
    // registered state and never waits on cpl_ready in the same cycle.
    logic        spare_valid;
    logic [79:0] spare_word;
    logic [79:0] push_word;
    logic        push;
    logic        pop;

    assign push = commit && (is_response || decide_abort);
    assign pop = cpl_valid && cpl_ready;
    assign output_free = !(cpl_valid && spare_valid);
    assign push_word = {decide_abort ? 2'd2 : (accept ? 2'd0 : 2'd1),
                        decide_requester_id,
                        decide_tag,
                        decide_class,
                        first_response ? decide_lower : decide_lower - 7'(decide_lead),
                        first_response ? 12'(decide_byte_len)
                                       : {1'b0, decide_sum[10:8] - {1'b0, index}, decide_sum[7:0]},
                        cpl_dwords_next,
                        4'((10'(cpl_dwords_next) + 10'd10) >> 3),
                        first_response ? decide_end_first : decide_end_later,
                        first_response ? decide_lower[1:0] : 2'd0,
                        first_response ? 7'd4 + 7'(decide_lead) - 7'(decide_lower[1:0])
                                       : ((decide_kind == KIND_MIDDLE) ? 7'd0 : 7'd4)};

    always_ff @(posedge clk) begin
        if (rst) begin
            cpl_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (!cpl_valid || pop) begin
                cpl_valid <= spare_valid || push;
            end
            spare_valid <= !pop && (spare_valid || (push && cpl_valid));
        end
    end

    always_ff @(posedge clk) begin
        if (!cpl_valid || pop) begin
            {cpl_kind, cpl_requester_id, cpl_tag, cpl_traffic_class, cpl_attr, cpl_lower_addr, cpl_byte_count,
             cpl_dwords, cpl_beats, cpl_data_end, cpl_lane, cpl_shift} <= spare_valid ? spare_word : push_word;
        end
        if (!spare_valid || pop) begin
            spare_word <= push_word;
        end
    end

    // COUNTER EVENTS
    always_ff @(posedge clk) begin
        if (rst) begin
            count_duplicate <= 1'b0;
            count_lost <= 1'b0;
            count_unexpected <= 1'b0;
            count_sequence_nak <= 1'b0;
            count_fatal_nak <= 1'b0;
            count_abort <= 1'b0;
        end else begin
            count_duplicate <= commit && duplicate;
            count_lost <= commit && lost;
            count_unexpected <= commit && !decide_abort && !(is_response && decide_cut)
                                && (!qp_up || (is_response && (!live || (at_expected && !accept))));
            count_sequence_nak <= commit && is_sequence_nak && qp_up;
            count_fatal_nak <= commit && is_fatal_nak && qp_up;
            count_abort <= commit && decide_abort;
        end
    end

endmodule
