// Receives TLPs from the PCIe controller, decodes MWr and MRd headers and drops what cannot be served.
module tlp_parser (
    input  logic         clk,
    input  logic         rst,

    input  logic [255:0] pcie_rx_tdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  pcie_rx_tkeep,      // not needed, the Length field gives every beat's bytes
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         pcie_rx_tlast,
    input  logic         pcie_rx_tvalid,
    output logic         pcie_rx_tready,

    // Stage 1 source and lookup flags for window_table
    output logic [127:0] port_header,
    output logic [127:0] queue_header,
    output logic         queue_select,
    output logic         lookup_count,
    output logic [9:0]   lookup_bytes,

    // Stage 2 to send_context, with its decoded header on the first beat
    output logic         tlp_valid,
    input  logic         tlp_ready,
    output logic         tlp_first,
    output logic         tlp_last,
    output logic [255:0] tlp_data,
    output logic [1:0]   tlp_kind,           // 0 MWr, 1 MRd, 2 MRd that gets UR
    output logic [11:0]  tlp_byte_len,
    output logic [9:0]   tlp_dma_len,
    output logic [1:0]   tlp_psn_count,
    output logic [5:0]   tlp_lead,
    output logic [6:0]   tlp_lower_addr,
    output logic [15:0]  tlp_req_id,
    output logic [7:0]   tlp_tag,
    output logic [4:0]   tlp_class,          // TC and Attr[1:0]
    output logic [2:0]   tlp_shift,          // {4 DW header, start}
    output logic [1:0]   tlp_pad,
    output logic [3:0]   tlp_req_beats,
    output logic         tlp_needs_extra,    // the packet has one beat more than the TLP

    output logic         parse_noncontig,    // one-cycle event pulses for the parser registers
    output logic         parse_unsupported,
    output logic         parse_oversize
);

    localparam logic [1:0] KIND_WRITE = 2'd0;
    localparam logic [1:0] KIND_READ = 2'd1;
    localparam logic [1:0] KIND_UR = 2'd2;

    // PORT REGISTERS
    logic [255:0] port_data;
    logic         port_last;
    logic         port_valid;
    logic         port_ready;
    logic         port_beat;

    always_ff @(posedge clk) begin
        port_data <= pcie_rx_tdata;
        port_last <= pcie_rx_tlast;
        port_valid <= pcie_rx_tvalid;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            port_ready <= 1'b0;
        end else begin
            port_ready <= pcie_rx_tready;
        end
    end

    assign port_beat = port_valid && port_ready;

    // INPUT QUEUE
    // The port register loads every cycle, so two beats can still arrive
    // after stage 1 stops: the queue holds them. pcie_rx_tready is raised
    // only when the queue has room for the beat in the port register and
    // the one on the port now.
    logic [255:0] queue_data [2];
    logic         queue_last [2];
    logic [1:0]   queue_count;
    logic [1:0]   queue_count_next;
    logic         queue_push;
    logic         queue_pop;
    logic         push_slot;

    assign queue_pop = tlp_ready && queue_count != 2'd0;
    assign queue_push = port_beat && (queue_count != 2'd0 || !tlp_ready);
    assign queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    assign push_slot = (queue_count == 2'd2 || (queue_count == 2'd1 && !queue_pop));

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_count <= 2'd0;
            queue_select <= 1'b0;
            pcie_rx_tready <= 1'b0;
        end else begin
            queue_count <= queue_count_next;
            queue_select <= queue_count_next != 2'd0;
            pcie_rx_tready <= queue_count_next == 2'd0 || (queue_count_next == 2'd1 && !pcie_rx_tready);
        end
    end

    always_ff @(posedge clk) begin
        if (queue_pop) begin
            queue_data[0] <= queue_data[1];
            queue_last[0] <= queue_last[1];
        end
        if (queue_push) begin
            queue_data[push_slot] <= port_data;
            queue_last[push_slot] <= port_last;
        end
    end

    assign port_header = port_data[127:0];
    assign queue_header = queue_data[0][127:0];

    // STAGE 1 HEADER DECODE
    logic [255:0] in_data;
    logic         in_last;
    logic         in_valid;
    logic         expect_header;

    assign in_data = queue_select ? queue_data[0] : port_data;
    assign in_last = queue_select ? queue_last[0] : port_last;
    assign in_valid = queue_select || port_beat;

    logic [2:0]  fmt;
    logic [4:0]  tlp_type;
    logic [10:0] length_dw;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic        single_dw;
    logic [1:0]  start;
    logic [1:0]  first_high;
    logic [1:0]  last_high;
    logic [1:0]  end_high;
    logic [3:0]  address_dw;            // address[5:2]
    logic        is_write;
    logic        is_read;
    logic        contiguous;
    logic [11:0] byte_len;              // 4096 bytes reads as 0, as in a completion byte count
    logic [9:0]  dma_aligned;
    logic        aligned;
    logic        short_tail;            // the unused bytes at both ends add up to one DW
    logic [3:0]  packet_beats;
    logic [3:0]  tlp_beats;

    assign fmt = in_data[31:29];
    assign tlp_type = in_data[28:24];
    assign length_dw = (in_data[9:0] == 10'd0) ? 11'd1024 : {1'b0, in_data[9:0]};
    assign first_be = in_data[35:32];
    assign last_be = in_data[39:36];
    assign single_dw = in_data[9:0] == 10'd1;
    assign address_dw = fmt[0] ? in_data[101:98] : in_data[69:66];
    assign is_write = fmt[2:1] == 2'b01 && tlp_type == 5'd0;
    assign is_read = fmt[2:1] == 2'b00 && tlp_type == 5'd0;

    always_comb begin
        casez (first_be)
            4'b???1: start = 2'd0;
            4'b??10: start = 2'd1;
            4'b?100: start = 2'd2;
            4'b1000: start = 2'd3;
            default: start = 2'd0;
        endcase
        casez (first_be)
            4'b1???: first_high = 2'd3;
            4'b01??: first_high = 2'd2;
            4'b001?: first_high = 2'd1;
            default: first_high = 2'd0;
        endcase
        casez (last_be)
            4'b1???: last_high = 2'd3;
            4'b01??: last_high = 2'd2;
            4'b001?: last_high = 2'd1;
            default: last_high = 2'd0;
        endcase
    end

    assign end_high = single_dw ? first_high : last_high;

    always_comb begin
        if (single_dw) begin
            case (first_be)
                4'b0001, 4'b0010, 4'b0100, 4'b1000,
                4'b0011, 4'b0110, 4'b1100,
                4'b0111, 4'b1110, 4'b1111: contiguous = 1'b1;
                default: contiguous = 1'b0;
            endcase
        end else begin
            contiguous = (first_be == 4'b1000 || first_be == 4'b1100 || first_be == 4'b1110 || first_be == 4'b1111)
                      && (last_be == 4'b0001 || last_be == 4'b0011 || last_be == 4'b0111 || last_be == 4'b1111);
        end
    end

    always_comb begin
        if (single_dw) begin
            byte_len = (first_be == 4'd0) ? 12'd1 : {10'd0, first_high} - {10'd0, start} + 12'd1;
        end else begin
            byte_len = 12'({length_dw, 2'b00} - 13'd3 + {11'd0, last_high} - {11'd0, start});
        end
    end

    // A READ whose bytes span more than 64 DWs starts at the 64-byte aligned
    // address, so that no CplD carries more than 64 DWs. Its DMA length then
    // counts from address[5:2] and start cancels out.
    assign aligned = length_dw > 11'd64 && length_dw <= 11'd128;
    assign dma_aligned = 10'({length_dw[7:0] + {4'd0, address_dw}, 2'b00} - 10'd3 + {8'd0, last_high});

    // Packet length is 28 + byte length rounded up to a DW, which is one DW
    // less than 4L when start is above the last byte's lane.
    assign short_tail = !single_dw && start > last_high;
    assign packet_beats = 4'((length_dw - {10'd0, short_tail} + 11'd14) >> 3);
    assign tlp_beats = 4'((length_dw + (fmt[0] ? 11'd11 : 11'd10)) >> 3);

    logic         stage1_valid;
    logic         stage1_first;
    logic         stage1_last;
    logic [255:0] stage1_data;
    logic         stage1_write;
    logic         stage1_read;
    logic         stage1_contiguous;
    logic         stage1_write_oversize;
    logic         stage1_read_oversize;
    logic         stage1_aligned;
    logic [11:0]  stage1_byte_len;
    logic [9:0]   stage1_dma_aligned;
    logic [1:0]   stage1_start;
    logic [1:0]   stage1_pad;
    logic [3:0]   stage1_packet_beats;
    logic [3:0]   stage1_tlp_beats;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
            expect_header <= 1'b1;
            lookup_count <= 1'b0;
        end else if (tlp_ready) begin
            stage1_valid <= in_valid;
            if (in_valid) begin
                expect_header <= in_last;
            end
            lookup_count <= in_valid && expect_header
                         && ((is_write && contiguous && length_dw <= 11'd64) || (is_read && length_dw <= 11'd128));
        end
    end

    always_ff @(posedge clk) begin
        if (tlp_ready) begin
            stage1_first <= expect_header;
            stage1_last <= in_last;
            stage1_data <= in_data;
            stage1_write <= is_write;
            stage1_read <= is_read;
            stage1_contiguous <= contiguous;
            stage1_write_oversize <= length_dw > 11'd64;
            stage1_read_oversize <= length_dw > 11'd128;
            stage1_aligned <= aligned;
            stage1_byte_len <= byte_len;
            stage1_dma_aligned <= dma_aligned;
            stage1_start <= start;
            stage1_pad <= 2'(start - end_high + 2'd3);
            stage1_packet_beats <= packet_beats;
            stage1_tlp_beats <= tlp_beats;
        end
    end

    assign lookup_bytes = stage1_byte_len[9:0];

    // STAGE 2 CLASSIFY
    logic       dropping;               // rest of a dropped TLP, or the data beats of an MRd
    logic       unsupported;
    logic       write_noncontig;
    logic       write_oversize;
    logic       read_oversize;
    logic       drop_header;
    logic       keep_beat;
    logic [1:0] kind;
    logic [5:0] lead;
    logic [9:0] dma_len;
    logic [6:0] lower_addr;

    assign unsupported = !stage1_write && !stage1_read;
    assign write_noncontig = stage1_write && !stage1_contiguous;
    assign write_oversize = stage1_write && stage1_contiguous && stage1_write_oversize;
    assign read_oversize = stage1_read && stage1_read_oversize;
    assign drop_header = unsupported || write_noncontig || write_oversize;
    assign keep_beat = stage1_valid && (stage1_first ? !drop_header : !dropping);
    assign kind = stage1_write ? KIND_WRITE : read_oversize ? KIND_UR : KIND_READ;

    assign lower_addr = {stage1_data[29] ? stage1_data[102:98] : stage1_data[70:66], stage1_start};
    assign lead = (stage1_read && stage1_aligned) ? lower_addr[5:0] : 6'd0;
    assign dma_len = (stage1_read && stage1_aligned) ? stage1_dma_aligned : stage1_byte_len[9:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            tlp_valid <= 1'b0;
            dropping <= 1'b0;
            parse_noncontig <= 1'b0;
            parse_unsupported <= 1'b0;
            parse_oversize <= 1'b0;
        end else begin
            if (tlp_ready) begin
                tlp_valid <= keep_beat;
                if (stage1_valid) begin
                    dropping <= stage1_first ? (!stage1_last && (drop_header || stage1_read)) : (dropping && !stage1_last);
                end
            end
            parse_noncontig <= tlp_ready && stage1_valid && stage1_first && write_noncontig;
            parse_unsupported <= tlp_ready && stage1_valid && stage1_first && unsupported;
            parse_oversize <= tlp_ready && stage1_valid && stage1_first && (write_oversize || read_oversize);
        end
    end

    always_ff @(posedge clk) begin
        if (tlp_ready) begin
            tlp_first <= stage1_first;
            tlp_last <= stage1_last || (stage1_first && stage1_read);
            tlp_data <= stage1_data;
            tlp_kind <= kind;
            tlp_byte_len <= stage1_byte_len;
            tlp_dma_len <= dma_len;
            tlp_psn_count <= (dma_len > 10'd512) ? 2'd3 : (dma_len > 10'd256) ? 2'd2 : 2'd1;
            tlp_lead <= lead;
            tlp_lower_addr <= lower_addr;
            tlp_req_id <= stage1_data[63:48];
            tlp_tag <= stage1_data[47:40];
            tlp_class <= {stage1_data[22:20], stage1_data[13:12]};
            tlp_shift <= {stage1_data[29], stage1_start};
            tlp_pad <= stage1_pad;
            tlp_req_beats <= stage1_packet_beats;
            tlp_needs_extra <= stage1_packet_beats > stage1_tlp_beats;
        end
    end

endmodule
