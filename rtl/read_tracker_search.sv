// Finds the oldest live ORT entry of a QP by a circular priority search from the tail, in three stages.
module read_tracker_search (
    input  logic           clk,
    input  logic           rst,
    input  logic           flush,

    input  logic           mark_valid,       // QP down: mark its live entries, ahead of messages
    input  logic [6:0]     mark_qp,
    input  logic           issue_valid,
    input  logic [3:0]     issue_slot,
    input  logic [6:0]     issue_qp,
    input  logic           issue_claimer,

    input  logic [127:0]   entry_valid,
    input  logic [127:0]   entry_done,
    input  logic [127:0]   entry_claimed,
    input  logic [127:0][6:0] entry_qp,
    input  logic [127:0]   tail_ge,          // entry index at or after the tail

    output logic           result_valid,
    output logic [3:0]     result_slot,
    output logic           result_found,
    output logic [6:0]     result_entry,
    output logic           claim_valid,      // registered claim of a LAST or ONLY response
    output logic [6:0]     claim_entry,
    output logic           marking,          // match holds the entries of marking_qp to mark
    output logic [6:0]     marking_qp,
    output logic [127:0]   match
);

    // MATCH VECTOR
    logic         match_valid;
    logic [3:0]   match_slot;
    logic         match_claimer;
    logic [6:0]   match_qp_in;

    assign match_qp_in = mark_valid ? mark_qp : issue_qp;

    always_ff @(posedge clk) begin
        if (rst) begin
            match_valid <= 1'b0;
            marking <= 1'b0;
        end else begin
            match_valid <= issue_valid && !mark_valid && !flush;
            marking <= mark_valid;
        end
    end

    always_ff @(posedge clk) begin
        match_slot <= issue_slot;
        match_claimer <= issue_claimer;
        marking_qp <= mark_qp;
        for (int index = 0; index < 128; index++) begin
            match[index] <= entry_valid[index] && !entry_done[index] && entry_qp[index] == match_qp_in;
        end
    end

    // GROUPS OF SIXTEEN
    // Each group reports its first two candidates, so that the stage after can step over the
    // entry claimed by the message one cycle ahead, which this stage could not see.
    // The claim made one cycle ago reaches the claimed flops only at the end of this cycle.
    logic [127:0] claim_pending;
    logic [127:0] live;
    logic [127:0] older;
    logic [127:0] newer;

    assign claim_pending = claim_valid ? 128'd1 << claim_entry : '0;
    assign live = match & ~entry_claimed & ~claim_pending & ~entry_done;
    assign older = live & tail_ge;
    assign newer = live & ~tail_ge;

    // For every bit, whether one or two bits below it are set, from chunks of four so that
    // the trees stay shallow.
    function automatic logic [31:0] below_counts(input logic [15:0] bits);
        logic [3:0] chunk_one;
        logic [3:0] chunk_two;
        for (int chunk = 0; chunk < 4; chunk++) begin
            logic [3:0] part;
            part = bits[4*chunk +: 4];
            chunk_one[chunk] = |part;
            chunk_two[chunk] = (part[0] && (part[1] || part[2] || part[3])) || (part[1] && (part[2] || part[3]))
                               || (part[2] && part[3]);
        end
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            logic one_full;
            logic two_full;
            logic pair_full;
            logic one_part;
            logic two_part;
            logic [3:0] part;
            one_full = 1'b0;
            two_full = 1'b0;
            pair_full = 1'b0;
            for (int chunk = 0; chunk < bit_index / 4; chunk++) begin
                two_full = two_full || chunk_two[chunk];
                for (int other = 0; other < chunk; other++) begin
                    pair_full = pair_full || (chunk_one[chunk] && chunk_one[other]);
                end
                one_full = one_full || chunk_one[chunk];
            end
            part = bits[4*(bit_index/4) +: 4] & ((4'd1 << (bit_index % 4)) - 4'd1);
            one_part = |part;
            two_part = (part[0] && part[1]) || (part[0] && part[2]) || (part[1] && part[2]);
            below_counts[bit_index] = one_full || one_part;
            below_counts[16 + bit_index] = two_full || pair_full || (one_full && one_part) || two_part;
        end
    endfunction

    function automatic logic [3:0] encode(input logic [15:0] onehot);
        encode = '0;
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            if (onehot[bit_index]) begin
                encode = encode | 4'(bit_index);
            end
        end
    endfunction

    logic        group_valid;
    logic [3:0]  group_slot;
    logic        group_claimer;
    logic [15:0] group_any;          // groups 0-7 hold entries at or after the tail, 8-15 the rest
    logic [15:0] group_two;
    logic [15:0][3:0] group_first;
    logic [15:0][3:0] group_second;

    always_ff @(posedge clk) begin
        if (rst) begin
            group_valid <= 1'b0;
        end else begin
            group_valid <= match_valid && !flush;
        end
    end

    always_ff @(posedge clk) begin
        logic [15:0] bits;
        logic [31:0] counts;
        logic [15:0] first_onehot;
        logic [15:0] second_onehot;
        group_slot <= match_slot;
        group_claimer <= match_claimer;
        for (int group = 0; group < 16; group++) begin
            bits = (group < 8) ? older[16*(group%8) +: 16] : newer[16*(group%8) +: 16];
            counts = below_counts(bits);
            first_onehot = bits & ~counts[15:0];
            second_onehot = bits & counts[15:0] & ~counts[31:16];
            group_any[group] <= bits != 16'd0;
            group_two[group] <= second_onehot != 16'd0;
            group_first[group] <= encode(first_onehot);
            group_second[group] <= encode(second_onehot);
        end
    end

    // CLAIM STEP AND FINAL PICK
    logic [7:0]  last_claim_group;   // one-hot
    logic [3:0]  last_claim_position;
    logic        claim_now;

    logic [15:0] pick_any;
    logic [15:0][3:0] pick_position;
    logic [15:0] pick_onehot;
    logic [6:0]  pick_entry;

    always_comb begin
        for (int group = 0; group < 16; group++) begin
            logic stepped;
            stepped = claim_valid && last_claim_group[group%8]
                      && group_first[group] == last_claim_position;
            pick_any[group] = group_any[group] && (!stepped || group_two[group]);
            pick_position[group] = stepped ? group_second[group] : group_first[group];
        end
        for (int group = 0; group < 16; group++) begin
            pick_onehot[group] = pick_any[group] && !(|(pick_any & ((16'd1 << group) - 16'd1)));
        end
        pick_entry = '0;
        for (int group = 0; group < 16; group++) begin
            if (pick_onehot[group]) begin
                pick_entry = pick_entry | {3'(group % 8), pick_position[group]};
            end
        end
    end

    assign result_valid = group_valid && !flush;
    assign result_slot = group_slot;
    assign result_found = pick_any != 16'd0;
    assign result_entry = pick_entry;
    assign claim_now = result_valid && group_claimer && result_found;

    always_ff @(posedge clk) begin
        if (rst) begin
            claim_valid <= 1'b0;
        end else begin
            claim_valid <= claim_now;
        end
    end

    always_ff @(posedge clk) begin
        for (int group = 0; group < 8; group++) begin
            last_claim_group[group] <= pick_entry[6:4] == 3'(group);
        end
        last_claim_position <= pick_entry[3:0];
        claim_entry <= pick_entry;
    end

endmodule
