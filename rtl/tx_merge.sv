// Merges new and replayed request packets, whole packets only, with a right-aligned copy for the CRC.
module tx_merge (
    input  logic         clk,
    input  logic         rst,

    input  logic         new_valid,
    output logic         new_ready,
    input  logic [255:0] new_data,
    input  logic [5:0]   new_bytes,
    input  logic         new_last,
    input  logic [2:0]   new_shift,      // words of zero fill ahead of the packet in the CRC copy

    input  logic         replay_valid,
    output logic         replay_ready,
    input  logic [255:0] replay_data,
    input  logic [5:0]   replay_bytes,
    input  logic         replay_last,
    input  logic [2:0]   replay_shift,
    input  logic         replay_busy,

    output logic         merge_valid,
    input  logic         merge_ready,
    output logic [255:0] merge_data,
    output logic [255:0] merge_crc_data,
    output logic [5:0]   merge_bytes,
    output logic         merge_last,
    output logic         merge_first
);

    // INPUT SELECT
    logic         new_ready_q;
    logic         replay_ready_q;
    logic         in_packet;
    logic         source_replay;       // source of the packet now entering, or of the last one

    logic         take_new;
    logic         take_replay;
    logic         take;
    logic [255:0] take_data;
    logic [5:0]   take_bytes;
    logic         take_last;
    logic [2:0]   take_shift;

    assign take_new = new_valid && new_ready_q;
    assign take_replay = replay_valid && replay_ready_q;
    assign take = take_new || take_replay;
    assign take_data = replay_ready_q ? replay_data : new_data;
    assign take_bytes = replay_ready_q ? replay_bytes : new_bytes;
    assign take_last = replay_ready_q ? replay_last : new_last;
    assign take_shift = replay_ready_q ? replay_shift : new_shift;

    // OUTPUT AND SPARE REGISTERS
    logic         out_valid;
    logic [255:0] out_data;
    logic [255:0] out_crc_data;
    logic [5:0]   out_bytes;
    logic         out_last;
    logic         out_first;

    logic         spare_valid;
    logic [255:0] spare_data;
    logic [5:0]   spare_bytes;
    logic         spare_last;
    logic         spare_first;
    logic [2:0]   spare_shift;

    logic out_free;
    logic load_from_spare;
    logic load_from_input;
    logic spare_valid_next;

    assign out_free = !out_valid || merge_ready;
    assign load_from_spare = out_free && spare_valid;
    assign load_from_input = out_free && !spare_valid && take;
    assign spare_valid_next = out_free ? (spare_valid && take) : (spare_valid || take);

    // CRC ALIGNMENT
    logic [255:0] source_data;
    logic         source_first;
    logic [2:0]   source_shift;
    logic [255:0] current_beat;
    logic [255:0] previous_beat;
    logic [511:0] beat_pair;
    logic [8:0]   pair_offset;
    logic [255:0] aligned_beat;

    assign source_data = spare_valid ? spare_data : take_data;
    assign source_first = spare_valid ? spare_first : !in_packet;
    assign source_shift = spare_valid ? spare_shift : take_shift;

    // The output register always holds the beat before the one being loaded, valid or not.
    always_comb begin
        current_beat = source_data;
        previous_beat = out_data;
        if (source_first) begin
            current_beat[39:32] = 8'hFF;
            previous_beat = '0;
        end else if (out_first) begin
            previous_beat[39:32] = 8'hFF;
        end
    end

    assign beat_pair = {current_beat, previous_beat};
    assign pair_offset = {4'd8 - {1'b0, source_shift}, 5'd0};
    assign aligned_beat = beat_pair[pair_offset +: 256];

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            spare_valid <= spare_valid_next;
            if (out_free) begin
                out_valid <= spare_valid || take;
            end
        end
        if (load_from_spare || load_from_input) begin
            out_data <= source_data;
            out_crc_data <= aligned_beat;
            out_first <= source_first;
        end
        if (load_from_spare) begin
            out_bytes <= spare_bytes;
            out_last <= spare_last;
        end else if (load_from_input) begin
            out_bytes <= take_bytes;
            out_last <= take_last;
        end
        if (take && !load_from_input) begin
            spare_data <= take_data;
            spare_bytes <= take_bytes;
            spare_last <= take_last;
            spare_first <= !in_packet;
            spare_shift <= take_shift;
        end
    end

    // PACKET ARBITRATION
    // Replayed packets win at a packet boundary. While a resend runs, its next packet may not be offered yet, so the busy flag holds the grant.
    logic in_packet_next;
    logic source_replay_next;
    logic replay_waiting;
    logic new_waiting;

    assign in_packet_next = take ? !take_last : in_packet;
    assign replay_waiting = replay_valid && !take_replay;
    assign new_waiting = new_valid && !take_new;

    always_comb begin
        source_replay_next = source_replay;
        if (!in_packet_next) begin
            if (replay_waiting || replay_busy) begin
                source_replay_next = 1'b1;
            end else if (new_waiting) begin
                source_replay_next = 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            in_packet <= 1'b0;
            source_replay <= 1'b0;
            new_ready_q <= 1'b0;
            replay_ready_q <= 1'b0;
        end else begin
            in_packet <= in_packet_next;
            source_replay <= source_replay_next;
            new_ready_q <= !spare_valid_next && !source_replay_next;
            replay_ready_q <= !spare_valid_next && source_replay_next;
        end
    end

    assign new_ready = new_ready_q;
    assign replay_ready = replay_ready_q;
    assign merge_valid = out_valid;
    assign merge_data = out_data;
    assign merge_crc_data = out_crc_data;
    assign merge_bytes = out_bytes;
    assign merge_last = out_last;
    assign merge_first = out_first;

endmodule
