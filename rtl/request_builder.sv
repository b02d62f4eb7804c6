// Builds RDMA WRITE Only and READ Request packets from the send pipe's beats and header fields.
module request_builder (
    input  logic         clk,
    input  logic         rst,

    input  logic         pkt_valid,
    output logic         pkt_ready,
    input  logic         pkt_first,
    input  logic         pkt_last,
    input  logic [255:0] pkt_data,
    input  logic         pkt_read,
    input  logic [6:0]   pkt_qp,
    input  logic [23:0]  pkt_psn,
    input  logic [23:0]  pkt_dest_qp,
    input  logic [31:0]  pkt_rkey,
    input  logic [31:0]  pkt_va_low,
    input  logic         pkt_va_carry,
    input  logic [31:0]  pkt_translation_high,
    input  logic [31:0]  pkt_base_high,
    input  logic [9:0]   pkt_dma_len,
    input  logic [1:0]   pkt_pad,
    input  logic [3:0]   pkt_beats,
    input  logic         pkt_needs_extra,
    input  logic [2:0]   pkt_shift,
    input  logic [5:0]   pkt_last_bytes,
    input  logic [5:0]   pkt_payload_end,

    input  logic [15:0]  cfg_pkey,

    // Allocation handshake, watched so that a READ never leaves before its ORT entry
    input  logic         ort_alloc_valid,
    input  logic         ort_alloc_ready,

    output logic         req_valid,
    input  logic         req_ready,
    output logic [255:0] req_data,
    output logic [5:0]   req_bytes,
    output logic         req_last,
    output logic [6:0]   req_qp,
    output logic [3:0]   req_beats
);

    // PACKET STATE
    logic         take;
    logic         extra;                // the beat after the TLP's last one is still to go
    logic         room;
    logic         room_next;
    logic         emit_extra;
    logic         push;
    logic         use_new;
    logic [127:0] previous;           // bytes 16 to 31 of the last beat taken
    logic [2:0]   shift_held;
    logic         needs_extra_held;
    logic [5:0]   last_bytes_held;
    logic [5:0]   payload_end_held;

    logic [2:0]   shift;
    logic         needs_extra;
    logic [5:0]   last_bytes;
    logic [5:0]   payload_end;
    logic         read_header;
    logic         packet_last;
    logic         extra_next;

    assign take = pkt_valid && pkt_ready;
    assign emit_extra = extra && room;
    assign push = take || emit_extra;
    assign use_new = !extra && pkt_first;
    assign shift = use_new ? pkt_shift : shift_held;
    assign needs_extra = use_new ? pkt_needs_extra : needs_extra_held;
    assign last_bytes = use_new ? pkt_last_bytes : last_bytes_held;
    assign payload_end = use_new ? pkt_payload_end : payload_end_held;
    assign read_header = !extra && pkt_first && pkt_read;
    assign packet_last = extra || read_header || (pkt_last && !needs_extra);
    assign extra_next = extra ? !emit_extra : (take && !read_header && pkt_last && needs_extra);

    always_ff @(posedge clk) begin
        if (rst) begin
            extra <= 1'b0;
            pkt_ready <= 1'b0;
        end else begin
            extra <= extra_next;
            pkt_ready <= room_next && !extra_next;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            previous <= pkt_data[255:128];
        end
        if (take && pkt_first) begin
            shift_held <= pkt_shift;
            needs_extra_held <= pkt_needs_extra;
            last_bytes_held <= pkt_last_bytes;
            payload_end_held <= pkt_payload_end;
        end
    end

    // PAYLOAD SHIFT
    // Payload byte 0 sits at TLP byte 12 + shift and moves to packet byte
    // 28, so output byte j is byte j + 16 + shift of {current, previous}.
    logic [183:0] current;
    logic [311:0] window;               // bytes 16 to 54 of {current, previous}
    logic [255:0] shifted;
    logic [255:0] payload;

    assign current = extra ? 184'd0 : pkt_data[183:0];
    assign window = {current, previous};
    assign shifted = 256'(window >> {shift, 3'b000});

    always_comb begin
        for (int lane = 0; lane < 32; lane++) begin
            payload[8 * lane +: 8] = (packet_last && 6'(lane) >= payload_end) ? 8'd0 : shifted[8 * lane +: 8];
        end
    end

    // HEADER
    logic [63:0]  va;
    logic [31:0]  va_high;
    logic [223:0] header;               // BTH and RETH, wire byte 0 in the low byte

    assign va_high = pkt_translation_high + pkt_base_high + {31'd0, pkt_va_carry};
    assign va = {va_high, pkt_va_low};

    always_comb begin
        header = '0;
        header[7:0] = pkt_read ? 8'h0c : 8'h0a;
        header[15:8] = {2'b00, pkt_pad, 4'b0000};
        header[23:16] = cfg_pkey[15:8];
        header[31:24] = cfg_pkey[7:0];
        header[47:40] = pkt_dest_qp[23:16];
        header[55:48] = pkt_dest_qp[15:8];
        header[63:56] = pkt_dest_qp[7:0];
        header[71:64] = 8'h80;
        header[79:72] = pkt_psn[23:16];
        header[87:80] = pkt_psn[15:8];
        header[95:88] = pkt_psn[7:0];
        for (int index = 0; index < 8; index++) begin
            header[96 + 8 * index +: 8] = va[56 - 8 * index +: 8];
        end
        for (int index = 0; index < 4; index++) begin
            header[160 + 8 * index +: 8] = pkt_rkey[24 - 8 * index +: 8];
        end
        header[215:208] = {6'd0, pkt_dma_len[9:8]};
        header[223:216] = pkt_dma_len[7:0];
    end

    // OUTPUT BEAT
    logic [255:0] beat;
    logic [5:0]   beat_bytes;
    logic         blocked;

    always_comb begin
        beat = payload;
        if (!extra && pkt_first) begin
            beat[223:0] = header;
            if (pkt_read) begin
                beat[255:224] = '0;
            end
        end
    end

    assign beat_bytes = packet_last ? last_bytes : 6'd32;
    assign blocked = take && read_header && ort_alloc_valid && !ort_alloc_ready;

    request_builder_output u_output (
        .clk          (clk),
        .rst          (rst),
        .push         (push),
        .push_data    (beat),
        .push_bytes   (beat_bytes),
        .push_last    (packet_last),
        .push_qp      (pkt_qp),
        .push_beats   (pkt_beats),
        .push_blocked (blocked),
        .unblock      (ort_alloc_valid && ort_alloc_ready),
        .room         (room),
        .room_next    (room_next),
        .req_valid    (req_valid),
        .req_ready    (req_ready),
        .req_data     (req_data),
        .req_bytes    (req_bytes),
        .req_last     (req_last),
        .req_qp       (req_qp),
        .req_beats    (req_beats)
    );

endmodule
