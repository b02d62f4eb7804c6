`timescale 1ns/1ps

// Unit test of the TX units wired together, against a sequential model of the TLP outcomes.
module tx_path_tb #(
    parameter int WINDOWS = 8
);

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #0.5 clk = !clk;

    // DUT SIGNALS
    logic [255:0] pcie_rx_tdata = '0;
    logic [31:0]  pcie_rx_tkeep = '0;
    logic         pcie_rx_tlast = 1'b0;
    logic         pcie_rx_tvalid = 1'b0;
    logic         pcie_rx_tready;

    logic [127:0] port_header;
    logic [127:0] queue_header;
    logic         queue_select;
    logic         lookup_count;
    logic [9:0]   lookup_bytes;
    logic         win_hit;
    logic [6:0]   win_qp;
    logic [63:0]  win_translation;

    logic         tlp_valid;
    logic         tlp_ready;
    logic         tlp_first;
    logic         tlp_last;
    logic [255:0] tlp_data;
    logic [1:0]   tlp_kind;
    logic [11:0]  tlp_byte_len;
    logic [9:0]   tlp_dma_len;
    logic [1:0]   tlp_psn_count;
    logic [5:0]   tlp_lead;
    logic [6:0]   tlp_lower_addr;
    logic [15:0]  tlp_req_id;
    logic [7:0]   tlp_tag;
    logic [2:0]   tlp_shift;
    logic [1:0]   tlp_pad;
    logic [3:0]   tlp_req_beats;
    logic         tlp_needs_extra;
    logic         parse_noncontig;
    logic         parse_unsupported;
    logic         parse_oversize;

    logic         win_cfg_valid;
    logic         win_cfg_write;
    logic [7:0]   win_cfg_addr;
    logic [31:0]  win_cfg_wdata;
    logic         win_cfg_done;
    logic [31:0]  win_cfg_rdata;
    logic         win_cfg_error;

    logic         tx_cfg_valid = 1'b0;
    logic         tx_cfg_write = 1'b0;
    logic [11:0]  tx_cfg_addr = '0;
    logic [31:0]  tx_cfg_wdata = '0;
    logic         tx_cfg_done;
    logic [31:0]  tx_cfg_rdata;
    logic         tx_cfg_error;

    // send-side fields are reached through config_decode, as in the block
    logic         access_valid = 1'b0;
    logic         access_write = 1'b0;
    logic [15:0]  access_addr = '0;
    logic [31:0]  access_wdata = '0;
    logic         access_done;
    logic [31:0]  access_rdata;
    logic         access_error;
    logic         target_write;
    logic [11:0]  target_addr;
    logic [31:0]  target_wdata;
    logic         target_cancel;
    logic         qp_cfg_valid;
    logic         qp_cfg_done;
    logic [31:0]  qp_cfg_rdata;
    logic         qp_cfg_error;

    logic [127:0] qp_enable = '0;
    logic [127:0] qp_error = '0;
    logic         read_done_valid = 1'b0;
    logic [6:0]   read_done_qp = '0;

    logic         ort_alloc_valid;
    logic         ort_alloc_ready = 1'b0;
    logic [6:0]   ort_alloc_qp;
    logic [23:0]  ort_alloc_first_psn;
    logic [1:0]   ort_alloc_psn_count;
    logic [15:0]  ort_alloc_req_id;
    logic [7:0]   ort_alloc_tag;
    logic [9:0]   ort_alloc_byte_len;
    logic [5:0]   ort_alloc_lead;
    logic [6:0]   ort_alloc_lower_addr;

    logic         errcpl_valid;
    logic         errcpl_ready = 1'b0;
    logic [2:0]   errcpl_status;
    logic [15:0]  errcpl_req_id;
    logic [7:0]   errcpl_tag;
    logic [6:0]   errcpl_lower_addr;
    logic [11:0]  errcpl_byte_count;

    logic         stat_write_dropped;
    logic         stat_ur_sent;
    logic         stat_ca_sent;

    logic         pkt_valid;
    logic         pkt_ready;
    logic         pkt_first;
    logic         pkt_last;
    logic [255:0] pkt_data;
    logic         pkt_read;
    logic [6:0]   pkt_qp;
    logic [23:0]  pkt_psn;
    logic [23:0]  pkt_dest_qp;
    logic [31:0]  pkt_rkey;
    logic [31:0]  pkt_va_low;
    logic         pkt_va_carry;
    logic [31:0]  pkt_translation_high;
    logic [31:0]  pkt_base_high;
    logic [9:0]   pkt_dma_len;
    logic [1:0]   pkt_pad;
    logic [3:0]   pkt_beats;
    logic         pkt_needs_extra;
    logic [2:0]   pkt_shift;
    logic [5:0]   pkt_last_bytes;
    logic [5:0]   pkt_payload_end;

    logic [15:0]  cfg_pkey = 16'hffff;
    logic         req_valid;
    logic         req_ready = 1'b0;
    logic [255:0] req_data;
    logic [5:0]   req_bytes;
    logic         req_last;
    logic [6:0]   req_qp;
    logic [3:0]   req_beats;

    // DUT
    tlp_parser u_parser (.*);

    tlp_parser_registers u_parser_registers (
        .clk, .rst,
        .cfg_valid(tx_cfg_valid), .cfg_write(tx_cfg_write), .cfg_addr(tx_cfg_addr), .cfg_wdata(tx_cfg_wdata),
        .cfg_done(tx_cfg_done), .cfg_rdata(tx_cfg_rdata), .cfg_error(tx_cfg_error),
        .win_cfg_valid, .win_cfg_write, .win_cfg_addr, .win_cfg_wdata,
        .win_cfg_done, .win_cfg_rdata, .win_cfg_error,
        .parse_noncontig, .parse_unsupported, .parse_oversize,
        .stat_write_dropped, .stat_ur_sent, .stat_ca_sent
    );

    window_table #(.WINDOWS(WINDOWS)) u_windows (
        .clk, .rst, .port_header, .queue_header, .queue_select, .advance(tlp_ready),
        .lookup_count, .lookup_bytes, .win_hit, .win_qp, .win_translation,
        .win_cfg_valid, .win_cfg_write, .win_cfg_addr, .win_cfg_wdata,
        .win_cfg_done, .win_cfg_rdata, .win_cfg_error
    );

    send_context u_send (
        .clk, .rst,
        .tlp_valid, .tlp_ready, .tlp_first, .tlp_last, .tlp_data, .tlp_kind, .tlp_byte_len, .tlp_dma_len,
        .tlp_psn_count, .tlp_lead, .tlp_lower_addr, .tlp_req_id, .tlp_tag, .tlp_shift, .tlp_pad,
        .tlp_req_beats, .tlp_needs_extra, .win_hit, .win_qp, .win_translation,
        .qp_enable, .qp_error, .read_done_valid, .read_done_qp,
        .ort_alloc_valid, .ort_alloc_ready, .ort_alloc_qp, .ort_alloc_first_psn, .ort_alloc_psn_count,
        .ort_alloc_req_id, .ort_alloc_tag, .ort_alloc_byte_len, .ort_alloc_lead, .ort_alloc_lower_addr,
        .errcpl_valid, .errcpl_ready, .errcpl_status, .errcpl_req_id, .errcpl_tag, .errcpl_lower_addr,
        .errcpl_byte_count, .stat_write_dropped, .stat_ur_sent, .stat_ca_sent,
        .cfg_valid(qp_cfg_valid), .cfg_write(target_write), .cfg_addr(target_addr), .cfg_wdata(target_wdata),
        .cfg_cancel(target_cancel), .cfg_done(qp_cfg_done), .cfg_rdata(qp_cfg_rdata), .cfg_error(qp_cfg_error),
        .pkt_valid, .pkt_ready, .pkt_first, .pkt_last, .pkt_data, .pkt_read, .pkt_qp, .pkt_psn,
        .pkt_dest_qp, .pkt_rkey, .pkt_va_low, .pkt_va_carry, .pkt_translation_high, .pkt_base_high,
        .pkt_dma_len, .pkt_pad, .pkt_beats, .pkt_needs_extra, .pkt_shift, .pkt_last_bytes, .pkt_payload_end
    );

    request_builder u_builder (.*);

    config_decode u_decode (
        .clk, .rst,
        .cfg_valid(access_valid), .cfg_write(access_write), .cfg_addr(access_addr), .cfg_wdata(access_wdata),
        .cfg_done(access_done), .cfg_rdata(access_rdata), .cfg_error(access_error),
        .target_write, .target_addr, .target_wdata, .target_cancel,
        .core_config_valid(), .core_config_done(1'b0), .core_config_rdata(32'd0), .core_config_error(1'b0),
        .tx_valid(), .tx_done(1'b0), .tx_rdata(32'd0), .tx_error(1'b0),
        .send_qp_valid(qp_cfg_valid), .send_qp_done(qp_cfg_done), .send_qp_rdata(qp_cfg_rdata),
        .send_qp_error(qp_cfg_error),
        .ack_qp_valid(), .ack_qp_done(1'b0), .ack_qp_rdata(32'd0), .ack_qp_error(1'b0),
        .qp_state_valid(), .qp_state_done(1'b0), .qp_state_rdata(32'd0), .qp_state_error(1'b0)
    );

    // TEST SETTINGS
    string test_name;
    int    cycle = 0;
    int    errors = 0;
    int    req_ready_percent = 100;
    int    ort_ready_percent = 100;
    int    errcpl_ready_percent = 100;
    int    gap_percent = 0;
    int    done_delay_min = 4;
    int    done_delay_max = 20;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string message);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, message);
        if (errors > 20) begin
            $display("FAIL: too many errors");
            $finish;
        end
    endtask

    // MODEL STATE
    typedef struct {
        bit        enable;
        bit [5:0]  size_log2;
        bit [6:0]  qp;
        bit [63:0] base;
        bit [63:0] offset;
    } window_t;

    window_t   model_window [WINDOWS];
    bit [23:0] model_psn [128];
    bit [31:0] model_bytes [128];
    bit [31:0] model_rkey [128];
    bit [23:0] model_dest_qp [128];
    bit [4:0]  model_limit [128];
    bit [63:0] model_remote_base [128];
    bit [31:0] model_window_tlps [WINDOWS];
    bit [31:0] model_window_bytes [WINDOWS];
    bit [31:0] model_counts [1:5];
    bit [3:0]  model_sticky;

    // Fields whose value depends on the free point of a configuration write
    bit        psn_free [128];
    bit        rkey_free [128];

    typedef struct {
        bit [6:0]  qp;
        bit [23:0] first_psn;
        bit [1:0]  psn_count;
        bit [15:0] req_id;
        bit [7:0]  tag;
        bit [9:0]  byte_len;
        bit [5:0]  lead;
        bit [6:0]  lower_addr;
    } ort_t;

    typedef struct {
        bit [2:0]  status;
        bit [15:0] req_id;
        bit [7:0]  tag;
        bit [6:0]  lower_addr;
        bit [11:0] byte_count;
    } errcpl_t;

    byte unsigned expected_bytes [$];
    int           expected_length [$];
    int           expected_qp [$];
    ort_t         expected_ort [$];
    errcpl_t      expected_errcpl [$];
    int           packets_expected = 0;
    int           packets_seen = 0;

    // PCIE DRIVER
    typedef struct {
        bit [255:0] data;
        bit [31:0]  keep;
        bit         last;
    } beat_t;

    beat_t beat_queue [$];
    int    beats_accepted = 0;
    int    first_accept_cycle = -1;
    int    last_accept_cycle = -1;
    int    accept_cycles [$];            // acceptance cycle of each TLP's first beat
    bit    accept_in_tlp = 1'b0;

    always @(posedge clk) begin
        if (!rst && pcie_rx_tvalid && pcie_rx_tready) begin
            beats_accepted <= beats_accepted + 1;
            if (first_accept_cycle < 0) first_accept_cycle <= cycle;
            last_accept_cycle <= cycle;
            if (!accept_in_tlp) accept_cycles.push_back(cycle);
            accept_in_tlp <= !pcie_rx_tlast;
        end
    end

    initial begin
        forever begin
            bit taken;
            @(posedge clk);
            taken = pcie_rx_tvalid && pcie_rx_tready;
            #0.1;
            if (taken) begin
                pcie_rx_tvalid = 1'b0;
            end
            if (!pcie_rx_tvalid && beat_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
                beat_t beat;
                beat = beat_queue.pop_front();
                pcie_rx_tdata = beat.data;
                pcie_rx_tkeep = beat.keep;
                pcie_rx_tlast = beat.last;
                pcie_rx_tvalid = 1'b1;
            end
        end
    end

    // TLP CONSTRUCTION AND MODEL
    function automatic bit [63:0] size_mask(input bit [5:0] size_log2);
        int size;
        size = (size_log2 < 12) ? 12 : (size_log2 > 40) ? 40 : int'(size_log2);
        return (64'd1 << size) - 64'd1;
    endfunction

    function automatic int lookup(input bit [63:0] address);
        for (int window = 0; window < WINDOWS; window++) begin
            if (model_window[window].enable
                && ((address ^ model_window[window].base) & ~size_mask(model_window[window].size_log2)) == 64'd0) begin
                return window;
            end
        end
        return -1;
    endfunction

    function automatic bit qp_is_active(input bit [6:0] qp);
        return qp_enable[qp] && !qp_error[qp];
    endfunction

    task automatic push_header(input byte unsigned packet [$], input bit [7:0] opcode, input bit [1:0] pad,
                               input bit [6:0] qp, input bit [23:0] psn, input bit [63:0] va, input bit [9:0] dma_len,
                               output byte unsigned result [$]);
        result = packet;
        result.push_back(opcode);
        result.push_back({2'b00, pad, 4'b0000});
        result.push_back(cfg_pkey[15:8]);
        result.push_back(cfg_pkey[7:0]);
        result.push_back(8'd0);
        result.push_back(model_dest_qp[qp][23:16]);
        result.push_back(model_dest_qp[qp][15:8]);
        result.push_back(model_dest_qp[qp][7:0]);
        result.push_back(8'h80);
        result.push_back(psn[23:16]);
        result.push_back(psn[15:8]);
        result.push_back(psn[7:0]);
        for (int index = 7; index >= 0; index--) result.push_back(va[8 * index +: 8]);
        for (int index = 3; index >= 0; index--) result.push_back(model_rkey[qp][8 * index +: 8]);
        result.push_back(8'd0);
        result.push_back(8'd0);
        result.push_back({6'd0, dma_len[9:8]});
        result.push_back(dma_len[7:0]);
    endtask

    // Sends one TLP and records what must come out of it.
    task automatic send_tlp(input bit [2:0] fmt, input bit [4:0] tlp_type, input int length, input bit [3:0] first_be,
                            input bit [3:0] last_be, input bit [63:0] address, input bit [15:0] req_id, input bit [7:0] tag);
        byte unsigned tlp [$];
        bit [31:0] dws [4];
        int header_bytes;
        int length_dw;
        bit is_write;
        bit is_read;
        int start;
        int first_high;
        int last_high;
        int byte_len;
        bit contiguous;
        bit [63:0] first_address;
        int window;
        bit [6:0] qp;
        bit [63:0] translation;

        header_bytes = fmt[0] ? 16 : 12;
        length_dw = (length == 0) ? 1024 : length;
        dws[0] = {fmt, tlp_type, 14'd0, 10'(length)};
        dws[1] = {req_id, tag, last_be, first_be};
        if (fmt[0]) begin
            dws[2] = address[63:32];
            dws[3] = {address[31:2], 2'b00};
        end else begin
            dws[2] = {address[31:2], 2'b00};
            dws[3] = 32'd0;
        end
        for (int dw = 0; dw < header_bytes / 4; dw++) begin
            for (int index = 0; index < 4; index++) tlp.push_back(dws[dw][8 * index +: 8]);
        end
        if (fmt[1]) begin
            for (int index = 0; index < 4 * length_dw; index++) tlp.push_back(8'($urandom));
        end
        for (int offset = 0; offset < tlp.size(); offset += 32) begin
            beat_t beat;
            beat.data = '0;
            beat.keep = '0;
            for (int lane = 0; lane < 32 && offset + lane < tlp.size(); lane++) begin
                beat.data[8 * lane +: 8] = tlp[offset + lane];
                beat.keep[lane] = 1'b1;
            end
            beat.last = offset + 32 >= tlp.size();
            beat_queue.push_back(beat);
        end

        // Outcome, in the order of the interface table
        is_write = fmt[2:1] == 2'b01 && tlp_type == 5'd0;
        is_read = fmt[2:1] == 2'b00 && tlp_type == 5'd0;
        start = first_be[0] ? 0 : first_be[1] ? 1 : first_be[2] ? 2 : first_be[3] ? 3 : 0;
        first_high = first_be[3] ? 3 : first_be[2] ? 2 : first_be[1] ? 1 : 0;
        last_high = last_be[3] ? 3 : last_be[2] ? 2 : last_be[1] ? 1 : 0;
        if (length_dw == 1) begin
            byte_len = (first_be == 0) ? 1 : first_high - start + 1;
            contiguous = first_be inside {4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0110, 4'b1100,
                                          4'b0111, 4'b1110, 4'b1111};
        end else begin
            byte_len = 4 * (length_dw - 1) + last_high - start + 1;
            contiguous = first_be inside {4'b1000, 4'b1100, 4'b1110, 4'b1111} && last_be inside {4'b0001, 4'b0011, 4'b0111, 4'b1111};
        end
        first_address = {address[63:2], 2'(start)};
        if (!fmt[0]) first_address[63:32] = 32'd0;
        if ($test$plusargs("trace")) begin
            $display("tlp fmt %b type %b length %0d be %b %b address %h id %h: window %0d", fmt, tlp_type, length,
                     first_be, last_be, first_address, req_id, lookup(first_address));
        end

        if (!is_write && !is_read) begin
            model_counts[2]++;
            model_sticky[1] = 1'b1;
            return;
        end
        if (is_write && !contiguous) begin
            model_counts[1]++;
            model_sticky[0] = 1'b1;
            return;
        end
        if (is_write && length_dw > 64) begin
            model_sticky[3] = 1'b1;
            return;
        end
        if (is_read && length_dw > 128) begin
            errcpl_t cpl;
            cpl = '{3'b001, req_id, tag, first_address[6:0], 12'(byte_len)};
            expected_errcpl.push_back(cpl);
            model_counts[4]++;
            model_sticky[3] = 1'b1;
            return;
        end
        window = lookup(first_address);
        if (window >= 0) begin
            model_window_tlps[window]++;
            model_window_bytes[window] += byte_len;
        end
        if (window < 0 || !qp_is_active(model_window[window].qp)) begin
            if (is_write) begin
                model_counts[3]++;
                model_sticky[2] = 1'b1;
            end else begin
                errcpl_t cpl;
                cpl = '{(window < 0) ? 3'b001 : 3'b100, req_id, tag, first_address[6:0], 12'(byte_len)};
                expected_errcpl.push_back(cpl);
                model_counts[(window < 0) ? 4 : 5]++;
            end
            return;
        end

        qp = model_window[window].qp;
        translation = model_remote_base[qp] + model_window[window].offset
                    + (first_address & size_mask(model_window[window].size_log2));
        if (is_write) begin
            byte unsigned packet [$];
            int pad;
            pad = (4 - byte_len % 4) % 4;
            push_header(packet, 8'h0a, 2'(pad), qp, model_psn[qp], translation, 10'(byte_len), packet);
            for (int index = 0; index < byte_len; index++) packet.push_back(tlp[header_bytes + start + index]);
            for (int index = 0; index < pad; index++) packet.push_back(8'd0);
            foreach (packet[index]) expected_bytes.push_back(packet[index]);
            expected_length.push_back(packet.size());
            expected_qp.push_back(qp);
            model_psn[qp] = model_psn[qp] + 24'd1;
            model_bytes[qp] = model_bytes[qp] + byte_len;
        end else begin
            byte unsigned packet [$];
            int lead;
            int dma_len;
            int psn_count;
            ort_t ort;
            lead = (byte_len > 256) ? int'(first_address[5:0]) : 0;
            dma_len = byte_len + lead;
            psn_count = (dma_len + 255) / 256;
            push_header(packet, 8'h0c, 2'd0, qp, model_psn[qp], translation - 64'(lead), 10'(dma_len), packet);
            foreach (packet[index]) expected_bytes.push_back(packet[index]);
            expected_length.push_back(packet.size());
            expected_qp.push_back(qp);
            ort = '{qp, model_psn[qp], 2'(psn_count), req_id, tag, 10'(byte_len), 6'(lead), first_address[6:0]};
            expected_ort.push_back(ort);
            model_psn[qp] = model_psn[qp] + 24'(psn_count);
        end
        packets_expected++;
    endtask

    // CONFIGURATION ACCESS
    task automatic tx_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                             output bit [31:0] rdata, output bit error);
        @(posedge clk);
        #0.1;
        tx_cfg_valid = 1'b1;
        tx_cfg_write = write;
        tx_cfg_addr = address;
        tx_cfg_wdata = wdata;
        @(posedge clk);
        #0.1;
        tx_cfg_valid = 1'b0;
        for (int wait_cycles = 0; !tx_cfg_done; wait_cycles++) begin
            if (wait_cycles > 300) begin
                fail($sformatf("no answer from 0x2%03x", address));
                return;
            end
            @(posedge clk);
            #0.1;
        end
        rdata = tx_cfg_rdata;
        error = tx_cfg_error;
    endtask

    task automatic qp_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                             output bit [31:0] rdata, output bit error);
        @(posedge clk);
        #0.1;
        access_valid = 1'b1;
        access_write = write;
        access_addr = {4'h3, address};
        access_wdata = wdata;
        @(posedge clk);
        #0.1;
        access_valid = 1'b0;
        for (int wait_cycles = 0; !access_done; wait_cycles++) begin
            if (wait_cycles > 300) begin
                fail($sformatf("no answer from 0x3%03x", address));
                return;
            end
            @(posedge clk);
            #0.1;
        end
        rdata = access_rdata;
        error = access_error;
    endtask

    task automatic tx_write(input bit [11:0] address, input bit [31:0] wdata);
        bit [31:0] rdata;
        bit error;
        tx_access(1'b1, address, wdata, rdata, error);
        if (error) fail($sformatf("write of 0x2%03x answered error", address));
    endtask

    task automatic tx_check(input bit [11:0] address, input bit [31:0] expected);
        bit [31:0] rdata;
        bit error;
        tx_access(1'b0, address, 32'd0, rdata, error);
        if (error || rdata !== expected) begin
            fail($sformatf("0x2%03x read 0x%08x error %0d, expected 0x%08x", address, rdata, error, expected));
        end
    endtask

    task automatic qp_write(input bit [11:0] address, input bit [31:0] wdata);
        bit [31:0] rdata;
        bit error;
        qp_access(1'b1, address, wdata, rdata, error);
        if (error) fail($sformatf("write of 0x3%03x answered error", address));
    endtask

    task automatic qp_check(input bit [11:0] address, input bit [31:0] expected);
        bit [31:0] rdata;
        bit error;
        qp_access(1'b0, address, 32'd0, rdata, error);
        if (error || rdata !== expected) begin
            fail($sformatf("0x3%03x read 0x%08x error %0d, expected 0x%08x", address, rdata, error, expected));
        end
    endtask

    task automatic set_window(input int window, input bit enable, input int size_log2, input bit [6:0] qp,
                              input bit [63:0] base, input bit [63:0] offset);
        model_window[window] = '{enable, 6'(size_log2), qp, base, offset};
        tx_write(12'(16 * window + 1), base[31:0]);
        tx_write(12'(16 * window + 2), base[63:32]);
        tx_write(12'(16 * window + 3), offset[31:0]);
        tx_write(12'(16 * window + 4), offset[63:32]);
        tx_write(12'(16 * window + 0), {9'd0, qp, 2'd0, 6'(size_log2), 7'd0, enable});
    endtask

    task automatic set_qp(input bit [6:0] qp, input bit [23:0] psn, input bit [31:0] rkey, input bit [23:0] dest_qp,
                          input bit [4:0] limit, input bit [63:0] remote_base);
        model_psn[qp] = psn;
        model_bytes[qp] = 32'd0;
        model_rkey[qp] = rkey;
        model_dest_qp[qp] = dest_qp;
        model_limit[qp] = limit;
        model_remote_base[qp] = {remote_base[63:12], 12'd0};
        qp_write({qp, 4'd0}, {8'd0, psn});
        qp_write({qp, 4'd1}, 32'd0);
        qp_write({qp, 4'd2}, rkey);
        qp_write({qp, 4'd3}, {8'd0, dest_qp});
        qp_write({qp, 4'd4}, {27'd0, limit});
        qp_write({qp, 4'd5}, remote_base[31:0]);
        qp_write({qp, 4'd6}, remote_base[63:32]);
    endtask

    // REQUEST MONITOR
    int  packet_offset = 0;
    int  output_beats = 0;
    int  first_request_cycles [$];
    int  ort_transfers = 0;
    int  read_packets_started = 0;
    bit  last_req_valid = 1'b0;
    bit  last_req_ready = 1'b0;
    bit [255:0] last_req_data;

    always @(posedge clk) begin
        if (!rst) begin
            if (last_req_valid && !last_req_ready && (!req_valid || req_data !== last_req_data)) begin
                fail("req_valid dropped or req_data changed without a transfer");
            end
            if (req_valid && req_ready) begin
                output_beats++;
                if (packet_offset == 0) begin
                    first_request_cycles.push_back(cycle);
                    free_header = req_data;
                    if (expected_length.size() == 0) begin
                        fail("request packet that was not expected");
                    end else begin
                        int beats;
                        beats = (expected_length[0] + 31) / 32;
                        if (req_qp !== expected_qp[0] || int'(req_beats) != beats) begin
                            fail($sformatf("packet %0d first beat qp %0d beats %0d, expected qp %0d beats %0d",
                                           packets_seen, req_qp, req_beats, expected_qp[0], beats));
                        end
                        if (req_data[7:0] == 8'h0c) begin
                            read_packets_started++;
                            if (read_packets_started > ort_transfers + ((ort_alloc_valid && ort_alloc_ready) ? 1 : 0)) begin
                                fail("READ request left before its ORT allocation");
                            end
                        end
                    end
                end
                if (expected_length.size() != 0) begin
                    int remaining;
                    remaining = expected_length[0] - packet_offset;
                    if (remaining > 32 && (req_last || req_bytes != 6'd32)) begin
                        fail($sformatf("packet %0d beat at %0d: last %0d bytes %0d too early", packets_seen, packet_offset, req_last, req_bytes));
                    end
                    if (remaining <= 32 && (!req_last || int'(req_bytes) != remaining)) begin
                        fail($sformatf("packet %0d last beat: last %0d bytes %0d, expected %0d", packets_seen, req_last, req_bytes, remaining));
                    end
                    for (int lane = 0; lane < 32 && lane < remaining; lane++) begin
                        int position;
                        byte unsigned expected;
                        position = packet_offset + lane;
                        expected = expected_bytes.pop_front();
                        if (position >= 9 && position <= 11 && psn_free[expected_qp[0]]) continue;
                        if (position >= 20 && position <= 23 && rkey_free[expected_qp[0]]) continue;
                        if (req_data[8 * lane +: 8] !== expected) begin
                            fail($sformatf("packet %0d byte %0d is 0x%02x, expected 0x%02x",
                                           packets_seen, position, req_data[8 * lane +: 8], expected));
                        end
                    end
                    if (req_last || remaining <= 32) begin
                        check_free_fields();
                        packet_offset = 0;
                        void'(expected_length.pop_front());
                        void'(expected_qp.pop_front());
                        packets_seen++;
                    end else begin
                        packet_offset += 32;
                    end
                end
            end
            last_req_valid = req_valid;
            last_req_ready = req_ready;
            last_req_data = req_data;
        end
    end

    // PSN and R_Key of a QP with a configuration write against traffic:
    // consecutive PSNs with at most one jump to the written value, and one
    // change of R_Key to the written value.
    bit [23:0] free_psn_written;
    bit [31:0] free_rkey_written;
    bit        free_psn_seen_jump;
    bit        free_rkey_seen_change;
    bit [23:0] free_psn_next;
    bit        free_psn_started;
    bit [31:0] free_rkey_current;
    bit [1:0]  free_psn_step;
    bit [255:0] free_header;

    task automatic check_free_fields();
        bit [6:0] qp;
        bit [23:0] psn;
        bit [31:0] rkey;
        bit [9:0] dma_len;
        bit [255:0] header;
        qp = 7'(expected_qp[0]);
        header = free_header;
        psn = {header[79:72], header[87:80], header[95:88]};
        rkey = {header[167:160], header[175:168], header[183:176], header[191:184]};
        dma_len = {header[209:208], header[223:216]};
        if (psn_free[qp]) begin
            if (free_psn_started && psn != free_psn_next) begin
                if (free_psn_seen_jump || psn != free_psn_written) fail($sformatf("PSN 0x%06x breaks the sequence", psn));
                free_psn_seen_jump = 1'b1;
            end
            free_psn_started = 1'b1;
            free_psn_next = psn + ((header[7:0] == 8'h0c) ? 24'((dma_len + 255) / 256) : 24'd1);
        end
        if (rkey_free[qp]) begin
            if (rkey != free_rkey_current) begin
                if (free_rkey_seen_change || rkey != free_rkey_written) fail($sformatf("R_Key 0x%08x unexpected", rkey));
                free_rkey_seen_change = 1'b1;
                free_rkey_current = rkey;
            end
        end
    endtask

    // ORT AND ERROR COMPLETION MONITORS
    typedef struct {
        bit [6:0] qp;
        int       due;
    } done_t;

    done_t pending_done [$];
    int    outstanding [128];
    int    max_outstanding [128];
    int    late_answers = 0;
    int    error_completions = 0;

    int    target_cancels = 0;
    always @(posedge clk) if (!rst && qp_cfg_done) late_answers++;
    always @(posedge clk) if (!rst && target_cancel) target_cancels++;
    int    last_done_due = 0;
    bit    last_ort_valid = 1'b0;
    bit    last_ort_ready = 1'b0;
    bit    last_err_valid = 1'b0;
    bit    last_err_ready = 1'b0;

    always @(posedge clk) begin
        if (!rst) begin
            if (last_ort_valid && !last_ort_ready && !ort_alloc_valid) fail("ort_alloc_valid dropped without a transfer");
            if (last_err_valid && !last_err_ready && !errcpl_valid) fail("errcpl_valid dropped without a transfer");
            if (ort_alloc_valid && ort_alloc_ready) begin
                ort_t got;
                done_t done;
                ort_transfers++;
                got = '{ort_alloc_qp, ort_alloc_first_psn, ort_alloc_psn_count, ort_alloc_req_id, ort_alloc_tag,
                        ort_alloc_byte_len, ort_alloc_lead, ort_alloc_lower_addr};
                if (expected_ort.size() == 0) begin
                    fail("ORT allocation that was not expected");
                end else begin
                    ort_t want;
                    want = expected_ort.pop_front();
                    if (psn_free[want.qp]) got.first_psn = want.first_psn;
                    if (got != want) begin
                        fail($sformatf("ORT allocation qp %0d psn 0x%06x count %0d id 0x%04x tag %0d len %0d lead %0d low 0x%02x, expected qp %0d psn 0x%06x count %0d id 0x%04x tag %0d len %0d lead %0d low 0x%02x",
                                       got.qp, got.first_psn, got.psn_count, got.req_id, got.tag, got.byte_len, got.lead, got.lower_addr,
                                       want.qp, want.first_psn, want.psn_count, want.req_id, want.tag, want.byte_len, want.lead, want.lower_addr));
                    end
                end
                outstanding[ort_alloc_qp]++;
                if (outstanding[ort_alloc_qp] > max_outstanding[ort_alloc_qp]) max_outstanding[ort_alloc_qp] = outstanding[ort_alloc_qp];
                if (outstanding[ort_alloc_qp] > ((model_limit[ort_alloc_qp] == 0) ? 16 : int'(model_limit[ort_alloc_qp]))) begin
                    fail($sformatf("QP %0d has %0d READs outstanding", ort_alloc_qp, outstanding[ort_alloc_qp]));
                end
                done.qp = ort_alloc_qp;
                done.due = cycle + int'($urandom_range(done_delay_max, done_delay_min));
                if (done.due <= last_done_due) done.due = last_done_due + 1;
                last_done_due = done.due;
                pending_done.push_back(done);
            end
            if (errcpl_valid && errcpl_ready) begin
                errcpl_t got;
                error_completions++;
                got = '{errcpl_status, errcpl_req_id, errcpl_tag, errcpl_lower_addr, errcpl_byte_count};
                if (expected_errcpl.size() == 0) begin
                    fail("error completion that was not expected");
                end else begin
                    errcpl_t want;
                    want = expected_errcpl.pop_front();
                    if (got != want) begin
                        fail($sformatf("errcpl status %0d id 0x%04x tag %0d low 0x%02x count %0d, expected %0d 0x%04x %0d 0x%02x %0d",
                                       got.status, got.req_id, got.tag, got.lower_addr, got.byte_count,
                                       want.status, want.req_id, want.tag, want.lower_addr, want.byte_count));
                    end
                end
            end
            last_ort_valid = ort_alloc_valid;
            last_ort_ready = ort_alloc_ready;
            last_err_valid = errcpl_valid;
            last_err_ready = errcpl_ready;
        end
    end

    // RECEIVE SIDE AND REPLAY SIDE MODELS
    initial begin
        forever begin
            @(posedge clk);
            #0.1;
            req_ready = $urandom_range(99) < req_ready_percent;
            ort_alloc_ready = $urandom_range(99) < ort_ready_percent;
            errcpl_ready = $urandom_range(99) < errcpl_ready_percent;
            read_done_valid = 1'b0;
            if (pending_done.size() > 0 && pending_done[0].due <= cycle) begin
                done_t done;
                done = pending_done.pop_front();
                read_done_valid = 1'b1;
                read_done_qp = done.qp;
                outstanding[done.qp]--;
            end
        end
    end

    // PIPE ASSERTIONS
    // The value forwarded into the update stage must equal the context that
    // one-at-a-time processing would give: the shadow holds every ctx0 write
    // in the order the update stage makes them.
    bit [55:0] shadow_ctx0 [128];
    bit        shadow_known [128];

    always @(posedge clk) begin
        if (!rst && u_send.update_valid && u_send.advance) begin
            if ((u_send.writes_ctx0 || (u_send.update.config_slot && !u_send.update.kind[0]))
                && shadow_known[u_send.update_qp] && u_send.ctx0_current !== shadow_ctx0[u_send.update_qp]) begin
                fail($sformatf("forwarded ctx0 of QP %0d is 0x%014x, sequential value 0x%014x",
                               u_send.update_qp, u_send.ctx0_current, shadow_ctx0[u_send.update_qp]));
            end
        end
        if (!rst && u_send.ctx0_write_enable) begin
            for (int bit_index = 0; bit_index < 56; bit_index++) begin
                if (u_send.ctx0_write_mask[bit_index]) shadow_ctx0[u_send.update_qp][bit_index] = u_send.ctx0_write_data[bit_index];
            end
            if (u_send.ctx0_write_mask[55:0] == {56{1'b1}}) shadow_known[u_send.update_qp] = 1'b1;
        end
        if (!rst && u_send.update_valid && u_send.outstanding !== u_send.read_count[u_send.update_qp]) begin
            fail($sformatf("update stage count %0d, QP %0d count %0d", u_send.outstanding, u_send.update_qp,
                           u_send.read_count[u_send.update_qp]));
        end
    end

    always @(posedge clk) begin
        if ($test$plusargs("trace") && !rst && u_send.advance && u_send.update_valid && u_send.update.header) begin
            $display("cycle %0d update kind %0d qp %0d active %0d id %h", cycle, u_send.update.kind, u_send.update_qp,
                     u_send.qp_active, u_send.update.data[114 +: 16]);
        end
        if ($test$plusargs("trace") && !rst && u_parser.tlp_valid && u_parser.tlp_ready && u_parser.tlp_first) begin
            $display("cycle %0d parser kind %0d id %h hit %0d", cycle, u_parser.tlp_kind, u_parser.tlp_req_id, win_hit);
        end
    end

    // TEST SEQUENCES
    task automatic reset_and_configure(input int qps);
        rst = 1'b1;
        repeat (5) @(posedge clk);
        #0.1;
        rst = 1'b0;
        repeat (3) @(posedge clk);
        for (int window = 0; window < WINDOWS; window++) model_window[window].enable = 1'b0;
        for (int qp = 0; qp < 128; qp++) begin
            psn_free[qp] = 1'b0;
            rkey_free[qp] = 1'b0;
            shadow_known[qp] = 1'b0;
            model_limit[qp] = 5'd0;
        end
        for (int qp = 0; qp < qps; qp++) begin
            set_qp(7'(qp), 24'($urandom), $urandom, 24'($urandom), 5'($urandom_range(16, 1)),
                   {$urandom, $urandom});
        end
    endtask

    task automatic wait_idle(input int limit_cycles);
        int quiet;
        quiet = 0;
        for (int wait_cycles = 0; wait_cycles < limit_cycles; wait_cycles++) begin
            @(posedge clk);
            if (beat_queue.size() == 0 && !pcie_rx_tvalid && expected_length.size() == 0
                && expected_ort.size() == 0 && expected_errcpl.size() == 0 && pending_done.size() == 0) begin
                quiet++;
                if (quiet > 20) return;
            end else begin
                quiet = 0;
            end
        end
        fail($sformatf("not idle after %0d cycles: %0d beats to send, %0d packets, %0d ORT, %0d errcpl expected",
                       limit_cycles, beat_queue.size(), expected_length.size(), expected_ort.size(), expected_errcpl.size()));
    endtask

    task automatic check_registers();
        for (int window = 0; window < WINDOWS; window++) begin
            tx_check(12'(16 * window + 5), model_window_tlps[window]);
            tx_check(12'(16 * window + 6), model_window_bytes[window]);
        end
        tx_check(12'h800, {28'd0, model_sticky});
        for (int index = 1; index <= 5; index++) tx_check(12'(12'h800 + index), model_counts[index]);
    endtask

    task automatic check_qp_fields(input int qps);
        for (int qp = 0; qp < qps; qp++) begin
            if (!psn_free[qp]) qp_check({7'(qp), 4'd0}, {8'd0, model_psn[qp]});
            qp_check({7'(qp), 4'd1}, model_bytes[qp]);
            if (!rkey_free[qp]) qp_check({7'(qp), 4'd2}, model_rkey[qp]);
            qp_check({7'(qp), 4'd3}, {8'd0, model_dest_qp[qp]});
            qp_check({7'(qp), 4'd4}, {27'd0, model_limit[qp]});
            qp_check({7'(qp), 4'd5}, {model_remote_base[qp][31:12], 12'd0});
            qp_check({7'(qp), 4'd6}, model_remote_base[qp][63:32]);
            qp_check({7'(qp), 4'd7}, 32'd0);
        end
    endtask

    // Random address inside window w, or anywhere when w < 0.
    function automatic bit [63:0] window_address(input int window, input int span);
        bit [63:0] address;
        bit [63:0] mask;
        if (window < 0) return {$urandom, $urandom};
        mask = size_mask(model_window[window].size_log2);
        address = (model_window[window].base & ~mask) | ({$urandom, $urandom} & mask);
        // keep the TLP inside the window most of the time
        if (span > 0 && (address & mask) > mask - 64'(span)) address = address - 64'(span);
        return address;
    endfunction

    task automatic random_tlp(input int qps);
        int choice;
        int window;
        bit [2:0] fmt;
        int length;
        bit [3:0] first_be;
        bit [3:0] last_be;
        bit [63:0] address;
        choice = $urandom_range(99);
        window = ($urandom_range(9) == 0) ? -1 : int'($urandom_range(WINDOWS - 1));
        first_be = 4'($urandom);
        last_be = 4'($urandom);
        if (choice < 40) begin
            fmt = {2'b01, 1'($urandom)};
            length = ($urandom_range(3) == 0) ? int'($urandom_range(64, 1)) : int'($urandom_range(4, 1));
            if ($urandom_range(5) != 0) begin
                first_be = (length == 1) ? 4'b0011 << $urandom_range(2) : 4'b1111 << $urandom_range(3);
                last_be = 4'b1111 >> $urandom_range(3);
                if (length == 1 && $urandom_range(1) == 0) first_be = 4'($urandom_range(15, 1));
            end
        end else if (choice < 80) begin
            fmt = {2'b00, 1'($urandom)};
            length = ($urandom_range(2) == 0) ? int'($urandom_range(128, 1)) : int'($urandom_range(4, 1));
            if (length > 1 && first_be == 0) first_be = 4'b1000;
            if (length > 1 && last_be == 0) last_be = 4'b0001;
        end else if (choice < 85) begin
            fmt = {2'b01, 1'($urandom)};
            length = ($urandom_range(9) == 0) ? 0 : int'($urandom_range(80, 65));
            first_be = 4'b1111;
            last_be = 4'b1111;
        end else if (choice < 90) begin
            fmt = {2'b00, 1'($urandom)};
            length = ($urandom_range(3) == 0) ? 0 : int'($urandom_range(300, 129));
            if (first_be == 0) first_be = 4'b1111;
            if (last_be == 0) last_be = 4'b1111;
        end else begin
            fmt = 3'($urandom);
            length = int'($urandom_range(4, 1));
            send_tlp(fmt, ($urandom_range(1) == 0) ? 5'b01010 : 5'($urandom_range(31, 1)), length,
                     first_be, last_be, {$urandom, $urandom}, 16'($urandom), 8'($urandom));
            return;
        end
        if (length == 1) last_be = 4'd0;
        address = window_address(window, 4 * length);
        send_tlp(fmt, 5'd0, length, first_be, last_be, address, 16'($urandom), 8'($urandom));
    endtask

    task automatic configure_windows(input int qps);
        for (int window = 0; window < WINDOWS; window++) begin
            int size;
            size = (window == WINDOWS - 2) ? 40 : int'($urandom_range(24, 12));
            // even windows lie below 4 GB, where 3 DW headers reach them
            set_window(window, window == 0 || $urandom_range(7) != 0, size, 7'($urandom_range(qps - 1)),
                       {(window % 2 == 0) ? 32'd0 : $urandom, $urandom}, {$urandom, $urandom});
            model_window_tlps[window] = 0;
            model_window_bytes[window] = 0;
        end
        // two overlapping windows: the lower index must win
        set_window(WINDOWS - 1, 1'b1, 30, 7'($urandom_range(qps - 1)), model_window[1].base, {$urandom, $urandom});
        for (int index = 1; index <= 5; index++) model_counts[index] = 0;
        model_sticky = 4'd0;
    endtask

    task automatic run_random();
        int qps;
        qps = 12;
        reset_and_configure(qps);
        configure_windows(qps);
        for (int qp = 0; qp < qps; qp++) begin
            qp_enable[qp] = qp < 2 || $urandom_range(5) != 0;
            qp_error[qp] = qp >= 2 && $urandom_range(7) == 0;
        end
        req_ready_percent = 70;
        ort_ready_percent = 60;
        errcpl_ready_percent = 50;
        gap_percent = 20;
        for (int index = 0; index < 1500; index++) begin
            random_tlp(qps);
            while (beat_queue.size() > 40) @(posedge clk);
        end
        wait_idle(40000);
        check_registers();
        check_qp_fields(qps);
        $display("random: %0d TLPs gave %0d packets", 1500, packets_seen);
    endtask

    // Back-to-back TLPs on one QP whose packets have as many beats as the TLPs.
    task automatic run_stream();
        int beats;
        int span;
        reset_and_configure(2);
        set_window(0, 1'b1, 24, 7'd1, 64'h0000_0000_4000_0000, 64'h0000_1000_0000_0000);
        model_window_tlps[0] = 0;
        model_window_bytes[0] = 0;
        model_limit[1] = 5'd16;
        qp_write({7'd1, 4'd4}, 32'd16);
        qp_enable[1] = 1'b1;
        done_delay_min = 6;
        done_delay_max = 10;
        repeat (5) @(posedge clk);
        for (int index = 0; index < 300; index++) begin
            case (index % 3)
                0: send_tlp(3'b000, 5'd0, 1, 4'b1111, 4'b0000, window_address(0, 64), 16'h0100, 8'(index));
                1: send_tlp(3'b010, 5'd0, 1, 4'b1111, 4'b0000, window_address(0, 64), 16'h0100, 8'(index));
                default: send_tlp({2'b01, 1'(index / 3)}, 5'd0, 64, 4'b1111, 4'b1111, window_address(0, 512), 16'h0100, 8'(index));
            endcase
        end
        beats = beat_queue.size();
        wait_idle(20000);
        span = last_accept_cycle - first_accept_cycle + 1;
        $display("stream: %0d beats accepted in %0d cycles, %0d output beats, %0d packets of %0d", beats_accepted, span, output_beats, packets_seen, packets_expected);
        $display("stream: %0d beats per 1000 cycles", (beats_accepted * 1000) / span);
        if (span != beats) fail($sformatf("%0d beats took %0d cycles", beats, span));
        if (output_beats != beats) fail($sformatf("%0d TLP beats gave %0d request beats", beats, output_beats));
        check_qp_fields(2);
    endtask

    // Edges from the one that accepts a TLP's first beat to the one that
    // loads req_valid. With req_ready high the beat is taken one edge later.
    task automatic run_latency();
        reset_and_configure(2);
        set_window(0, 1'b1, 16, 7'd1, 64'h0000_0000_8000_0000, 64'd0);
        qp_enable[1] = 1'b1;
        repeat (5) @(posedge clk);
        accept_cycles.delete();
        first_request_cycles.delete();
        send_tlp(3'b010, 5'd0, 1, 4'b1111, 4'b0000, 64'h0000_0000_8000_0100, 16'd1, 8'd1);
        wait_idle(200);
        send_tlp(3'b000, 5'd0, 1, 4'b1111, 4'b0000, 64'h0000_0000_8000_0200, 16'd1, 8'd2);
        wait_idle(200);
        for (int index = 0; index < 2; index++) begin
            int latency;
            latency = first_request_cycles[index] - 1 - accept_cycles[index];
            $display("latency: TLP %0d accepted at edge %0d, first request beat taken at %0d: req_valid loaded %0d edges after acceptance",
                     index, accept_cycles[index], first_request_cycles[index], latency);
            if (latency != 7) fail($sformatf("latency %0d, expected 7", latency));
        end
    endtask

    // Register access, errors and configuration writes against traffic.
    task automatic run_config();
        bit [31:0] rdata;
        bit error;
        reset_and_configure(4);
        configure_windows(4);
        for (int window = 0; window < WINDOWS; window++) begin
            tx_check(12'(16 * window + 0), {9'd0, model_window[window].qp, 2'd0, model_window[window].size_log2, 7'd0,
                                            model_window[window].enable});
            tx_check(12'(16 * window + 1), model_window[window].base[31:0]);
            tx_check(12'(16 * window + 2), model_window[window].base[63:32]);
            tx_check(12'(16 * window + 3), model_window[window].offset[31:0]);
            tx_check(12'(16 * window + 4), model_window[window].offset[63:32]);
        end
        begin
            bit [11:0] bad [6] = '{12'(16 * WINDOWS), 12'h007, 12'h00f, 12'h806, 12'h100, 12'hfff};
            foreach (bad[index]) begin
                tx_access(1'b0, bad[index], 32'd0, rdata, error);
                if (!error) fail($sformatf("0x2%03x did not answer error", bad[index]));
            end
        end
        begin
            bit [11:0] bad [3] = '{12'h008, 12'h80f, 12'h800 + 12'd9};
            foreach (bad[index]) begin
                qp_access(1'b1, bad[index], 32'd0, rdata, error);
                if (!error) fail($sformatf("0x3%03x did not answer error", bad[index]));
            end
        end
        qp_write({7'd3, 4'd7}, 32'd5);
        qp_check({7'd3, 4'd7}, 32'd5);
        qp_write({7'd3, 4'd7}, 32'd0);
        check_qp_fields(4);

        // traffic on every QP, with next PSN and R_Key of QP 2 written in the middle
        for (int qp = 0; qp < 4; qp++) qp_enable[qp] = 1'b1;
        set_window(0, 1'b1, 20, 7'd2, 64'h0000_0000_4000_0000, 64'd0);
        set_window(1, 1'b1, 20, 7'd1, 64'h0000_0000_4010_0000, 64'd0);
        req_ready_percent = 80;
        for (int index = 0; index < 200; index++) begin
            bit [2:0] fmt;
            fmt = ($urandom_range(1) == 0) ? 3'b000 : 3'b010;
            send_tlp(fmt, 5'd0, int'($urandom_range(2, 1)), 4'b1111, 4'b1111, window_address(index % 2, 16), 16'd7, 8'(index));
        end
        psn_free[2] = 1'b1;
        rkey_free[2] = 1'b1;
        free_psn_written = 24'h123456;
        free_rkey_written = 32'hfeedbeef;
        free_rkey_current = model_rkey[2];
        while (beat_queue.size() > 150) @(posedge clk);
        qp_write({7'd2, 4'd0}, {8'd0, free_psn_written});
        qp_write({7'd2, 4'd2}, free_rkey_written);
        wait_idle(20000);
        if (!free_psn_seen_jump) fail("no packet of QP 2 used the written PSN");
        if (!free_rkey_seen_change) fail("no packet of QP 2 used the written R_Key");
        qp_access(1'b0, {7'd2, 4'd0}, 32'd0, rdata, error);
        if (rdata[23:0] !== free_psn_next) fail($sformatf("next PSN of QP 2 reads 0x%06x, expected 0x%06x", rdata[23:0], free_psn_next));
        check_registers();

        // clearing: counters by any write, sticky bits by writing 1
        tx_write(12'h800, 32'h5);
        model_sticky = model_sticky & 4'b1010;
        tx_check(12'h800, {28'd0, model_sticky});
        for (int index = 1; index <= 5; index++) begin
            tx_write(12'(12'h800 + index), 32'hffff_ffff);
            model_counts[index] = 0;
        end
        tx_write(12'h005, 32'd1);
        model_window_tlps[0] = 0;
        tx_write(12'h016, 32'd1);
        model_window_bytes[1] = 0;
        check_registers();
    endtask

    // Read limits, ORT back-pressure and error completion back-pressure.
    task automatic run_limits();
        reset_and_configure(3);
        set_window(0, 1'b1, 20, 7'd0, 64'h0000_0000_2000_0000, 64'd0);
        set_window(1, 1'b1, 20, 7'd1, 64'h0000_0000_2010_0000, 64'd0);
        set_window(2, 1'b1, 20, 7'd2, 64'h0000_0000_2020_0000, 64'd0);
        qp_enable[0] = 1'b1;
        qp_enable[1] = 1'b1;
        model_limit[0] = 5'd16;
        qp_write({7'd0, 4'd4}, 32'd0);
        model_limit[0] = 5'd0;
        model_limit[1] = 5'd1;
        qp_write({7'd1, 4'd4}, 32'd1);
        done_delay_min = 60;
        done_delay_max = 90;
        ort_ready_percent = 30;
        errcpl_ready_percent = 20;
        for (int index = 0; index < 64; index++) begin
            int length;
            length = int'($urandom_range(128, 1));
            send_tlp(3'b000, 5'd0, length, 4'b1111, (length == 1) ? 4'b0000 : 4'b1111, window_address(index % 4 == 3 ? 1 : 0, 4 * length),
                     16'd3, 8'(index));
            if (index % 5 == 0) send_tlp(3'b000, 5'd0, 1, 4'b0001, 4'b0000, window_address(2, 4), 16'd4, 8'(index));
            if (index % 7 == 0) send_tlp(3'b010, 5'd0, 2, 4'b1100, 4'b0011, window_address(0, 8), 16'd5, 8'(index));
        end
        wait_idle(40000);
        check_registers();
        check_qp_fields(3);

        // the limit is reached exactly: 16 for a limit of 0, 1 for QP 1
        max_outstanding[0] = 0;
        max_outstanding[1] = 0;
        done_delay_min = 400;
        done_delay_max = 400;
        ort_ready_percent = 100;
        for (int index = 0; index < 20; index++) begin
            send_tlp(3'b000, 5'd0, 1, 4'b1111, 4'b0000, window_address(0, 4), 16'd6, 8'(index));
        end
        for (int index = 0; index < 3; index++) begin
            send_tlp(3'b000, 5'd0, 1, 4'b1111, 4'b0000, window_address(1, 4), 16'd6, 8'(index));
        end
        wait_idle(40000);
        if (max_outstanding[0] != 16 || max_outstanding[1] != 1) begin
            fail($sformatf("largest outstanding counts %0d and %0d, limits 16 and 1", max_outstanding[0], max_outstanding[1]));
        end

        // Send-side accesses behind a READ held at its limit. A slot that reaches the entry
        // register while the pipe holds writes ctx2 and ctx3 at once and answers, any other
        // access is cancelled by the decoder after 256 cycles and must never take effect.
        begin
            bit [31:0] rdata;
            bit        error;
            int        cancels;
            done_delay_min = 1400;
            done_delay_max = 1400;
            send_tlp(3'b000, 5'd0, 1, 4'b1111, 4'b0000, window_address(1, 4), 16'd8, 8'd1);
            send_tlp(3'b000, 5'd0, 1, 4'b1111, 4'b0000, window_address(1, 4), 16'd8, 8'd2);
            while (expected_ort.size() > 1) @(posedge clk);
            repeat (20) @(posedge clk);
            late_answers = 0;
            cancels = target_cancels;
            qp_access(1'b1, {7'd1, 4'd2}, 32'h1357_2468, rdata, error);
            if (error) fail("R_Key write behind a held READ answered error");
            model_rkey[1] = 32'h1357_2468;
            qp_access(1'b1, {7'd1, 4'd0}, 32'h00ab_cdef, rdata, error);
            if (!error) fail("next PSN write behind a held READ did not time out");
            qp_access(1'b1, {7'd1, 4'd2}, 32'h0bad_0bad, rdata, error);
            if (!error) fail("second R_Key write behind a held READ did not time out");
            qp_access(1'b0, {7'd1, 4'd3}, 32'd0, rdata, error);
            if (!error) fail("read behind a held READ did not time out");
            qp_check({7'd1, 4'd7}, 32'd1);
            if (target_cancels - cancels != 3) fail($sformatf("%0d cancels for 3 timed-out accesses", target_cancels - cancels));
            wait_idle(40000);
            repeat (50) @(posedge clk);
            if (late_answers != 2) fail($sformatf("%0d send-side answers for 2 accesses answered in time", late_answers));
            check_qp_fields(3);

            // the same with the pipe empty, so the next PSN slot waits in the entry register
            send_tlp(3'b000, 5'd0, 1, 4'b1111, 4'b0000, window_address(1, 4), 16'd8, 8'd3);
            send_tlp(3'b000, 5'd0, 1, 4'b1111, 4'b0000, window_address(1, 4), 16'd8, 8'd4);
            while (expected_ort.size() > 1) @(posedge clk);
            repeat (20) @(posedge clk);
            late_answers = 0;
            qp_access(1'b1, {7'd1, 4'd1}, 32'h0000_0777, rdata, error);
            if (!error) fail("bytes-sent write behind a held READ did not time out");
            if (u_send.entry_valid !== 1'b1 || u_send.entry.config_slot !== 1'b1) fail("the slot did not wait in the entry register");
            wait_idle(40000);
            repeat (50) @(posedge clk);
            if (late_answers != 0) fail("a timed-out send-side access answered late");
            check_qp_fields(3);
        end

        // A count written while a READ of that QP waits at the limit: the
        // READ goes at once, and the end of the older READ then finds the
        // count at 0 and leaves it there.
        done_delay_min = 300;
        done_delay_max = 300;
        send_tlp(3'b000, 5'd0, 1, 4'b1111, 4'b0000, window_address(1, 4), 16'd9, 8'd1);
        send_tlp(3'b000, 5'd0, 1, 4'b1111, 4'b0000, window_address(1, 4), 16'd9, 8'd2);
        while (expected_ort.size() > 1) @(posedge clk);
        repeat (50) @(posedge clk);
        if (expected_ort.size() != 1) fail("second READ did not wait at the limit");
        qp_write({7'd1, 4'd7}, 32'd0);
        outstanding[1] = 0;
        repeat (20) @(posedge clk);
        if (expected_ort.size() != 0) fail("READ still waits after its count was written to 0");
        wait_idle(40000);
        repeat (50) @(posedge clk);
        check_qp_fields(3);
    endtask

    // Sub-DW stores at every alignment and partial first and last BE.
    task automatic run_alignment();
        reset_and_configure(2);
        set_window(0, 1'b1, 12, 7'd1, 64'h1234_5678_9abc_d000, 64'hffff_ffff_ffff_f800);
        set_window(1, 1'b1, 40, 7'd1, 64'h0000_0000_0000_0000, 64'h0000_0000_0000_0123);
        model_window_tlps[0] = 0;
        model_window_bytes[0] = 0;
        model_window_tlps[1] = 0;
        model_window_bytes[1] = 0;
        for (int index = 1; index <= 5; index++) model_counts[index] = 0;
        model_sticky = 4'd0;
        qp_enable[1] = 1'b1;
        req_ready_percent = 50;
        for (int first = 1; first < 16; first++) begin
            send_tlp(3'b010, 5'd0, 1, 4'(first), 4'd0, 64'h1234_5678_9abc_d010, 16'd1, 8'(first));
            send_tlp(3'b011, 5'd0, 1, 4'(first), 4'd0, 64'h1234_5678_9abc_d7fc, 16'd1, 8'(first));
            send_tlp(3'b000, 5'd0, 1, 4'(first), 4'd0, 64'h1234_5678_9abc_d020, 16'd1, 8'(first));
        end
        send_tlp(3'b000, 5'd0, 1, 4'd0, 4'd0, 64'h1234_5678_9abc_d044, 16'd1, 8'd99);
        for (int length = 2; length <= 66; length++) begin
            for (int edge_case = 0; edge_case < 4; edge_case++) begin
                send_tlp({2'b01, 1'(length % 2)}, 5'd0, length, 4'b1111 << edge_case, 4'b1111 >> (3 - edge_case),
                         64'h0000_0000_0001_0000 + 64'(4 * edge_case), 16'd2, 8'(length));
            end
            send_tlp(3'b010, 5'd0, length, 4'b0111, 4'b1111, 64'h0000_0000_0001_0100, 16'd2, 8'(length));
            send_tlp(3'b010, 5'd0, length, 4'b1111, 4'b1110, 64'h0000_0000_0001_0200, 16'd2, 8'(length));
        end
        for (int length = 60; length <= 128; length += 3) begin
            for (int offset = 0; offset < 64; offset += 20) begin
                send_tlp({2'b00, 1'(offset % 2)}, 5'd0, length, 4'b1111 << (offset % 4), 4'b1111 >> (offset % 3),
                         64'h0000_0000_0002_0000 + 64'(offset & ~3), 16'd3, 8'(offset));
            end
        end
        wait_idle(40000);
        check_registers();
        check_qp_fields(2);
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "random";
        case (test_name)
            "random": run_random();
            "stream": run_stream();
            "latency": run_latency();
            "config": run_config();
            "limits": run_limits();
            "alignment": run_alignment();
            default: fail({"unknown test ", test_name});
        endcase
        $display("%s: %0d request packets, %0d ORT allocations and %0d error completions checked", test_name,
                 packets_seen, ort_transfers, error_completions);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
