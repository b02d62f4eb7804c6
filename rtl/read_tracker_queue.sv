// Holds parsed RX messages from arrival until their decision, so that a misjudged claim can replay them.
module read_tracker_queue #(
    parameter int DEPTH = 9
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        message_valid,
    input  logic [2:0]  message_kind,
    input  logic [6:0]  message_qp,
    input  logic [23:0] message_psn,
    input  logic        verdict_valid,
    input  logic        verdict_ok,
    input  logic        verdict_cut,
    input  logic [8:0]  verdict_bytes,
    output logic [4:0]  message_space,

    input  logic        issue_enable,
    output logic        issue_valid,
    output logic [3:0]  issue_slot,
    output logic [6:0]  issue_qp,
    output logic        issue_claimer,

    input  logic        result_valid,
    input  logic [3:0]  result_slot,
    input  logic        result_found,
    input  logic [6:0]  result_entry,

    output logic        fetch_valid,
    input  logic        fetch_take,
    output logic [3:0]  fetch_slot,
    output logic [2:0]  fetch_kind,
    output logic [6:0]  fetch_qp,
    output logic [23:0] fetch_psn,
    output logic        fetch_found,
    output logic [6:0]  fetch_entry,

    input  logic [1:0][3:0] verdict_slot,   // the slot in the decision and the one entering it
    output logic [1:0]      verdict_ready,
    output logic [1:0]      verdict_pass,
    output logic [1:0]      verdict_cut_of,
    output logic [1:0][8:0] verdict_length,

    input  logic        commit,
    input  logic        flush
);

    localparam logic [3:0] LAST_SLOT = 4'(DEPTH - 1);

    function automatic logic [3:0] next_slot(input logic [3:0] slot);
        next_slot = (slot == LAST_SLOT) ? 4'd0 : slot + 4'd1;
    endfunction

    // ENTRIES
    logic [DEPTH-1:0][2:0]  kind;
    logic [DEPTH-1:0][6:0]  qp;
    logic [DEPTH-1:0][23:0] psn;
    logic [DEPTH-1:0]       pass;
    logic [DEPTH-1:0]       cut;
    logic [DEPTH-1:0][8:0]  length;
    logic [DEPTH-1:0]       found;
    logic [DEPTH-1:0][6:0]  entry;
    logic [DEPTH-1:0] has_verdict;
    logic [DEPTH-1:0] has_result;

    // POINTERS
    logic [3:0] write_slot;
    logic [3:0] issue_pointer;
    logic [3:0] fetch_pointer;
    logic [3:0] commit_slot;
    logic [4:0] used;
    logic [4:0] unissued;
    logic [4:0] unfetched;
    logic [3:0] newest_slot;        // slot of the message written last, which owns a late verdict
    logic [3:0] verdict_target;
    logic [4:0] used_next;

    assign verdict_target = message_valid ? write_slot : newest_slot;

    // Commit, issue and fetch arrive late in the cycle, so both outcomes of each count are
    // formed first and picked last.
    logic [4:0] used_plus;
    logic [4:0] used_minus;
    logic [4:0] space_plus;
    logic [4:0] space_minus;
    logic [4:0] unissued_plus;
    logic [4:0] unissued_minus;
    logic [4:0] unfetched_plus;
    logic [4:0] unfetched_minus;

    assign used_plus = used + 5'(message_valid);
    assign used_minus = used_plus - 5'd1;
    assign space_plus = 5'(DEPTH) - used_plus;
    assign space_minus = space_plus + 5'd1;
    assign used_next = commit ? used_minus : used_plus;
    assign unissued_plus = unissued + 5'(message_valid);
    assign unissued_minus = unissued_plus - 5'd1;
    assign unfetched_plus = unfetched + 5'(issue_valid);
    assign unfetched_minus = unfetched_plus - 5'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_slot <= '0;
            issue_pointer <= '0;
            fetch_pointer <= '0;
            commit_slot <= '0;
            newest_slot <= '0;
            used <= '0;
            unissued <= '0;
            unfetched <= '0;
            message_space <= '0;
        end else begin
            used <= used_next;
            message_space <= commit ? space_minus : space_plus;
            if (flush) begin
                unissued <= used_minus;
                unfetched <= '0;
            end else begin
                unissued <= issue_valid ? unissued_minus : unissued_plus;
                unfetched <= fetch_take ? unfetched_minus : unfetched_plus;
            end
            if (message_valid) begin
                write_slot <= next_slot(write_slot);
                newest_slot <= write_slot;
            end
            if (commit) begin
                commit_slot <= next_slot(commit_slot);
            end
            if (flush) begin
                issue_pointer <= next_slot(commit_slot);
                fetch_pointer <= next_slot(commit_slot);
            end else begin
                if (issue_valid) begin
                    issue_pointer <= next_slot(issue_pointer);
                end
                if (fetch_take) begin
                    fetch_pointer <= next_slot(fetch_pointer);
                end
            end
        end
    end

    // ENTRY WRITES
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < DEPTH; slot++) begin
            if (message_valid && write_slot == 4'(slot)) begin
                kind[slot] <= message_kind;
                qp[slot] <= message_qp;
                psn[slot] <= message_psn;
            end
            if (verdict_valid && verdict_target == 4'(slot)) begin
                pass[slot] <= verdict_ok;
                cut[slot] <= verdict_cut;
                length[slot] <= verdict_bytes;
            end
            if (result_valid && result_slot == 4'(slot)) begin
                found[slot] <= result_found;
                entry[slot] <= result_entry;
            end
        end
    end

    // Responses get their verdict with the last beat, every other message has it at once
    always_ff @(posedge clk) begin
        if (rst) begin
            has_verdict <= '0;
            has_result <= '0;
        end else begin
            for (int slot = 0; slot < DEPTH; slot++) begin
                if (message_valid && write_slot == 4'(slot)) begin
                    has_verdict[slot] <= !message_kind[2];
                end
                if (verdict_valid && verdict_target == 4'(slot)) begin
                    has_verdict[slot] <= 1'b1;
                end
                if (flush) begin
                    has_result[slot] <= 1'b0;
                end else if (result_valid && result_slot == 4'(slot)) begin
                    has_result[slot] <= 1'b1;
                end else if (message_valid && write_slot == 4'(slot)) begin
                    has_result[slot] <= 1'b0;
                end
            end
        end
    end

    // ISSUE TO THE SEARCH
    // A message goes to the search in its arrival cycle when nothing older waits.
    logic issue_direct;

    assign issue_direct = unissued == 5'd0;
    assign issue_valid = issue_enable && !flush && (!issue_direct || message_valid);
    assign issue_slot = issue_pointer;
    assign issue_qp = issue_direct ? message_qp : qp[issue_pointer];
    assign issue_claimer = issue_direct ? (message_kind == 3'd6 || message_kind == 3'd7)
                                        : (kind[issue_pointer] == 3'd6 || kind[issue_pointer] == 3'd7);

    // FETCH INTO THE ENTRY READ
    // A search result for the slot at the fetch pointer is taken in the cycle it appears.
    logic result_direct;

    assign result_direct = result_valid && result_slot == fetch_pointer;
    assign fetch_valid = !flush && unfetched != 5'd0 && (has_result[fetch_pointer] || result_direct);
    assign fetch_slot = fetch_pointer;
    assign fetch_kind = kind[fetch_pointer];
    assign fetch_qp = qp[fetch_pointer];
    assign fetch_psn = psn[fetch_pointer];
    assign fetch_found = has_result[fetch_pointer] ? found[fetch_pointer] : result_found;
    assign fetch_entry = has_result[fetch_pointer] ? entry[fetch_pointer] : result_entry;

    // VERDICT FOR THE DECISION
    always_comb begin
        for (int side = 0; side < 2; side++) begin
            logic direct;
            direct = verdict_valid && verdict_target == verdict_slot[side];
            verdict_ready[side] = has_verdict[verdict_slot[side]] || direct;
            verdict_pass[side] = direct ? verdict_ok : pass[verdict_slot[side]];
            verdict_cut_of[side] = direct ? verdict_cut : cut[verdict_slot[side]];
            verdict_length[side] = direct ? verdict_bytes : length[verdict_slot[side]];
        end
    end

endmodule
