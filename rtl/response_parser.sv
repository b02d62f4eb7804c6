// Parses ACK, NAK and READ response packets from the RX FIFO into messages and payload beats.
module response_parser (
    input  logic         clk,
    input  logic         rst,

    input  logic         rxf_valid,
    output logic         rxf_ready,
    input  logic [255:0] rxf_data,
    input  logic [5:0]   rxf_bytes,
    input  logic         rxf_last,
    input  logic         rxf_abort,

    input  logic [127:0] qp_enable,
    input  logic [127:0] qp_error,

    output logic         message_valid,
    output logic [2:0]   message_kind,
    output logic [6:0]   message_qp,
    output logic [23:0]  message_psn,
    output logic         verdict_valid,
    output logic         verdict_ok,
    output logic         verdict_cut,
    output logic [8:0]   verdict_bytes,
    input  logic [4:0]   message_space,

    output logic         beat_valid,
    output logic [255:0] beat_data,
    output logic         beat_last,
    input  logic [4:0]   beat_space,

    output logic         count_unexpected
);

    localparam logic [2:0] KIND_ACK = 3'd0;
    localparam logic [2:0] KIND_SEQUENCE_NAK = 3'd1;
    localparam logic [2:0] KIND_FATAL_NAK = 3'd2;
    localparam logic [2:0] KIND_FIRST = 3'd4;
    localparam logic [2:0] KIND_MIDDLE = 3'd5;
    localparam logic [2:0] KIND_LAST = 3'd6;
    localparam logic [2:0] KIND_ONLY = 3'd7;

    // INPUT
    logic take;
    logic closing;        // a cut response still owes the builder its closing beat
    logic close_now;

    assign take = rxf_valid && rxf_ready;

    // The builder room does not yet count the beat being written there or the beat taken now,
    // so both are held against it. A fixed margin for them would keep intake off for two cycles
    // after a full builder starts to drain, and pcie_tx would show the gap.
    logic [4:0] beats_on_way;

    assign beats_on_way = 5'(beat_valid) + 5'(take);

    always_ff @(posedge clk) begin
        if (rst) begin
            rxf_ready <= 1'b0;
        end else begin
            rxf_ready <= message_space >= 5'd3 && beat_space > beats_on_way && !rxf_abort && !closing;
        end
    end

    // HEADER FIELDS
    logic [7:0]  opcode;
    logic [1:0]  pad_count;
    logic [6:0]  qp;
    logic        qp_high_zero;
    logic [23:0] psn;
    logic [7:0]  syndrome;
    logic        qp_up;

    assign opcode = rxf_data[7:0];
    assign pad_count = rxf_data[13:12];
    assign qp = rxf_data[62:56];
    assign qp_high_zero = rxf_data[55:40] == 16'd0 && !rxf_data[63];
    assign psn = {rxf_data[79:72], rxf_data[87:80], rxf_data[95:88]};
    assign syndrome = rxf_data[103:96];
    assign qp_up = qp_enable[qp] && !qp_error[qp];

    // OPCODE DECODE
    logic       known;
    logic [2:0] kind;

    always_comb begin
        known = 1'b1;
        kind = KIND_ACK;
        case (opcode)
            8'h0D: kind = KIND_FIRST;
            8'h0E: kind = KIND_MIDDLE;
            8'h0F: kind = KIND_LAST;
            8'h10: kind = KIND_ONLY;
            8'h11: begin
                if (syndrome[7:5] == 3'b000) begin
                    kind = KIND_ACK;
                end else if (syndrome[7:5] == 3'b011) begin
                    kind = (syndrome[4:0] == 5'd0) ? KIND_SEQUENCE_NAK : KIND_FATAL_NAK;
                end else begin
                    known = 1'b0;
                end
                if (!rxf_last || rxf_bytes != 6'd16 || pad_count != 2'd0) begin
                    known = 1'b0;
                end
            end
            default: known = 1'b0;
        endcase
    end

    // PACKET STATE
    logic       in_packet;        // a later beat of a packet is expected
    logic       forwarding;       // the packet is a response whose beats go to the builder
    logic [3:0] beat_index;
    logic [4:0] header_and_pad;   // header length plus pad count of the packet being forwarded
    logic       start;
    logic       accept_start;
    logic       forward_beat;
    logic [4:0] header_and_pad_now;
    logic [8:0] total_bytes;
    logic [9:0] payload;

    assign start = take && !in_packet;
    assign accept_start = start && known && qp_high_zero && qp_up;
    assign forward_beat = take && (in_packet ? forwarding : accept_start && kind[2]);
    assign header_and_pad_now = in_packet ? header_and_pad
                                          : ((kind == KIND_MIDDLE) ? 5'd12 : 5'd16) + 5'(pad_count);
    assign total_bytes = {beat_index, 5'd0} + 9'(rxf_bytes);
    assign payload = {1'b0, total_bytes} - 10'(header_and_pad_now);

    always_ff @(posedge clk) begin
        if (rst) begin
            in_packet <= 1'b0;
            forwarding <= 1'b0;
            beat_index <= '0;
        end else if (rxf_abort) begin
            in_packet <= 1'b0;
            forwarding <= 1'b0;
            beat_index <= '0;
        end else if (take) begin
            in_packet <= !rxf_last;
            beat_index <= rxf_last ? 4'd0 : beat_index + 4'd1;
            if (start) begin
                forwarding <= accept_start && kind[2];
            end
        end
    end

    // CUT PACKET
    // The RX FIFO shows no beat while it pulses rxf_abort, and intake stays off until the cut
    // response is closed. Its message gets a cut verdict at once, and the builder gets one empty
    // beat with last set, which waits for room because the builder may be full.
    always_ff @(posedge clk) begin
        if (rst) begin
            closing <= 1'b0;
        end else if (rxf_abort && forwarding) begin
            closing <= !close_now;
        end else if (close_now) begin
            closing <= 1'b0;
        end
    end

    assign close_now = (closing || (rxf_abort && forwarding)) && beat_space != 5'd0;

    always_ff @(posedge clk) begin
        if (start) begin
            header_and_pad <= header_and_pad_now;
        end
    end

    // OUTPUT REGISTERS
    always_ff @(posedge clk) begin
        if (rst) begin
            message_valid <= 1'b0;
            verdict_valid <= 1'b0;
            beat_valid <= 1'b0;
            count_unexpected <= 1'b0;
        end else begin
            message_valid <= accept_start;
            verdict_valid <= (forward_beat && rxf_last) || (rxf_abort && forwarding);
            beat_valid <= forward_beat || close_now;
            count_unexpected <= start && !accept_start;
        end
    end

    always_ff @(posedge clk) begin
        message_kind <= kind;
        message_qp <= qp;
        message_psn <= psn;
        verdict_ok <= !payload[9] && !rxf_abort;
        verdict_cut <= rxf_abort;
        verdict_bytes <= payload[8:0];
        beat_data <= rxf_data;
        beat_last <= rxf_last || close_now;
    end

endmodule
