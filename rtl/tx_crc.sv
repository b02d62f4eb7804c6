// CRC-32 of every request packet, delivered with its last beat to the TX FIFO.
module tx_crc (
    input  logic         clk,
    input  logic         rst,

    input  logic         merge_valid,
    output logic         merge_ready,
    input  logic [255:0] merge_data,
    input  logic [255:0] merge_crc_data,   // right-aligned copy, BTH byte 4 set to 0xFF
    input  logic [5:0]   merge_bytes,
    input  logic         merge_last,
    input  logic         merge_first,

    output logic         txf_valid,
    input  logic         txf_ready,
    output logic [255:0] txf_data,
    output logic [5:0]   txf_bytes,
    output logic         txf_last,
    output logic [31:0]  txf_crc
);

    // CRC MATRICES
    localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

    function automatic logic [31:0] zero_step(input logic [31:0] state);
        zero_step = state[0] ? ((state >> 1) ^ POLYNOMIAL) : (state >> 1);
    endfunction

    // Data bit j enters the register as the polynomial and is then shifted by the 255 - j bits behind it.
    function automatic logic [255:0] beat_mask(input logic [4:0] crc_bit);
        logic [31:0] column;
        logic [255:0] mask;
        column = POLYNOMIAL;
        for (int j = 255; j >= 0; j--) begin
            mask[j] = column[crc_bit];
            column = zero_step(column);
        end
        beat_mask = mask;
    endfunction

    function automatic logic [31:0] advance_mask(input logic [4:0] crc_bit);
        logic [31:0] column;
        logic [31:0] mask;
        for (int k = 0; k < 32; k++) begin
            column = 32'd1 << k;
            for (int n = 0; n < 256; n++) begin
                column = zero_step(column);
            end
            mask[k] = column[crc_bit];
        end
        advance_mask = mask;
    endfunction

    // PIPELINE STATE
    logic         stage_valid;
    logic [255:0] stage_data;
    logic [5:0]   stage_bytes;
    logic         stage_last;
    logic         stage_first;
    logic [3:0][31:0] stage_chunk_crc;

    logic         out_valid;
    logic [255:0] out_data;
    logic [5:0]   out_bytes;
    logic         out_last;
    logic [31:0]  out_crc;

    logic         spare_valid;
    logic [255:0] spare_data;
    logic [5:0]   spare_bytes;
    logic         spare_last;
    logic [31:0]  spare_crc;

    logic         input_ready;

    // PARTIAL CRC PER 64-BIT CHUNK
    logic [3:0][31:0] chunk_crc;
    logic [31:0] beat_crc;
    logic [31:0] advanced_crc;

    for (genvar crc_bit = 0; crc_bit < 32; crc_bit++) begin : g_crc_bit
        localparam logic [255:0] BEAT_MASK = beat_mask(crc_bit);
        localparam logic [31:0] ADVANCE_MASK = advance_mask(crc_bit);
        for (genvar chunk = 0; chunk < 4; chunk++) begin : g_chunk
            assign chunk_crc[chunk][crc_bit] = ^(merge_crc_data[64*chunk +: 64] & BEAT_MASK[64*chunk +: 64]);
        end
        assign advanced_crc[crc_bit] = ^(out_crc & ADVANCE_MASK);
    end

    // Every beat is a full 32 bytes of the right-aligned stream, so the running CRC always moves by one beat.
    assign beat_crc = stage_chunk_crc[0] ^ stage_chunk_crc[1] ^ stage_chunk_crc[2] ^ stage_chunk_crc[3];

    // HANDSHAKE
    logic input_fire;
    logic stage_move;
    logic out_free;
    logic stage_valid_next;
    logic spare_valid_next;

    assign input_fire = merge_valid && input_ready;
    assign out_free = !out_valid || txf_ready;
    assign stage_move = stage_valid && !spare_valid;

    always_comb begin
        stage_valid_next = stage_valid;
        if (stage_move) begin
            stage_valid_next = 1'b0;
        end
        if (input_fire) begin
            stage_valid_next = 1'b1;
        end
        spare_valid_next = spare_valid;
        if (out_free) begin
            spare_valid_next = 1'b0;
        end else if (stage_move) begin
            spare_valid_next = 1'b1;
        end
    end

    // CHUNK STAGE
    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= stage_valid_next;
        end
        if (input_fire) begin
            stage_data <= merge_data;
            stage_bytes <= merge_bytes;
            stage_last <= merge_last;
            stage_first <= merge_first;
            stage_chunk_crc <= chunk_crc;
        end
    end

    // RUNNING CRC AND OUTPUT
    logic [31:0] crc_next;

    assign crc_next = stage_first ? beat_crc : (advanced_crc ^ beat_crc);

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            spare_valid <= spare_valid_next;
            if (out_free) begin
                out_valid <= spare_valid || stage_move;
            end
        end
        if (out_free && spare_valid) begin
            out_data <= spare_data;
            out_bytes <= spare_bytes;
            out_last <= spare_last;
            out_crc <= spare_crc;
        end else if (out_free && stage_move) begin
            out_data <= stage_data;
            out_bytes <= stage_bytes;
            out_last <= stage_last;
            out_crc <= crc_next;
        end
        if (!out_free && stage_move) begin
            spare_data <= stage_data;
            spare_bytes <= stage_bytes;
            spare_last <= stage_last;
            spare_crc <= crc_next;
        end
    end

    // A beat offered while this flop is high always finds the chunk stage free or moving.
    always_ff @(posedge clk) begin
        if (rst) begin
            input_ready <= 1'b0;
        end else begin
            input_ready <= !stage_valid_next || !spare_valid_next;
        end
    end

    assign merge_ready = input_ready;
    assign txf_valid = out_valid;
    assign txf_data = out_data;
    assign txf_bytes = out_bytes;
    assign txf_last = out_last;
    assign txf_crc = out_crc;

endmodule
