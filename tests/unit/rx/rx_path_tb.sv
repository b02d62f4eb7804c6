// Unit test of the RX units connected: parser, read tracker, ack pipe and completion builder.
`timescale 1ns/1ps
module rx_path_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #1 clk = ~clk;

    int errors = 0;
    int cycle = 0;
    bit trace = 1'b0;

    initial trace = $test$plusargs("trace");

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // DUT SIGNALS
    logic         rxf_valid = 1'b0;
    logic         rxf_ready;
    logic [255:0] rxf_data = '0;
    logic [5:0]   rxf_bytes = '0;
    logic         rxf_last = 1'b0;
    logic         rxf_abort = 1'b0;

    logic [127:0] qp_enable = '0;
    logic [127:0] qp_error = '0;
    logic         qp_down_valid = 1'b0;
    logic [6:0]   qp_down_qp = '0;

    logic         ort_alloc_valid = 1'b0;
    logic         ort_alloc_ready;
    logic [6:0]   ort_alloc_qp = '0;
    logic [23:0]  ort_alloc_first_psn = '0;
    logic [1:0]   ort_alloc_psn_count = '0;
    logic [15:0]  ort_alloc_req_id = '0;
    logic [7:0]   ort_alloc_tag = '0;
    logic [9:0]   ort_alloc_byte_len = '0;
    logic [5:0]   ort_alloc_lead = '0;
    logic [6:0]   ort_alloc_lower_addr = '0;

    logic         message_valid;
    logic [2:0]   message_kind;
    logic [6:0]   message_qp;
    logic [23:0]  message_psn;
    logic         verdict_valid;
    logic         verdict_ok;
    logic         verdict_cut;
    logic [8:0]   verdict_bytes;
    logic [4:0]   message_space;
    logic         beat_valid;
    logic [255:0] beat_data;
    logic         beat_last;
    logic [4:0]   beat_space;
    logic         parse_unexpected;

    logic         event_valid;
    logic [1:0]   event_kind;
    logic [6:0]   event_qp;
    logic [23:0]  event_psn;
    logic         read_done_valid;
    logic [6:0]   read_done_qp;
    logic         cpl_valid;
    logic         cpl_ready;
    logic [1:0]   cpl_kind;
    logic [15:0]  cpl_requester_id;
    logic [7:0]   cpl_tag;
    logic [6:0]   cpl_lower_addr;
    logic [11:0]  cpl_byte_count;
    logic [6:0]   cpl_dwords;
    logic [3:0]   cpl_beats;
    logic [9:0]   cpl_data_end;
    logic [1:0]   cpl_lane;
    logic [6:0]   cpl_shift;
    logic         count_duplicate;
    logic         count_lost;
    logic         count_unexpected;
    logic         count_sequence_nak;
    logic         count_fatal_nak;
    logic         count_abort;

    logic         timeout_valid = 1'b0;
    logic         timeout_ready;
    logic [6:0]   timeout_qp = '0;
    logic [2:0]   cfg_retry_limit = 3'd7;
    logic         resend_valid;
    logic         resend_ready = 1'b1;
    logic [6:0]   resend_qp;
    logic [23:0]  resend_psn;
    logic         shadow_write_valid;
    logic [6:0]   shadow_write_qp;
    logic [12:0]  shadow_write_psn;
    logic         qp_fail_valid;
    logic [6:0]   qp_fail_qp;
    logic         cfg_valid = 1'b0;
    logic         cfg_write = 1'b0;
    logic [11:0]  cfg_addr = '0;
    logic [31:0]  cfg_wdata = '0;
    logic         cfg_done;
    logic [31:0]  cfg_rdata;
    logic         cfg_error;

    logic         errcpl_valid = 1'b0;
    logic         errcpl_ready;
    logic [2:0]   errcpl_status = '0;
    logic [15:0]  errcpl_req_id = '0;
    logic [7:0]   errcpl_tag = '0;
    logic [6:0]   errcpl_lower_addr = '0;
    logic [11:0]  errcpl_byte_count = '0;
    logic [15:0]  cfg_completer_id = 16'hC0DE;
    logic [255:0] pcie_tx_tdata;
    logic [31:0]  pcie_tx_tkeep;
    logic         pcie_tx_tlast;
    logic         pcie_tx_tvalid;
    logic         pcie_tx_tready = 1'b1;

    // DUT
    response_parser u_parser (
        .clk              (clk),
        .rst              (rst),
        .rxf_valid        (rxf_valid),
        .rxf_ready        (rxf_ready),
        .rxf_data         (rxf_data),
        .rxf_bytes        (rxf_bytes),
        .rxf_last         (rxf_last),
        .rxf_abort        (rxf_abort),
        .qp_enable        (qp_enable),
        .qp_error         (qp_error),
        .message_valid    (message_valid),
        .message_kind     (message_kind),
        .message_qp       (message_qp),
        .message_psn      (message_psn),
        .verdict_valid    (verdict_valid),
        .verdict_ok       (verdict_ok),
        .verdict_cut      (verdict_cut),
        .verdict_bytes    (verdict_bytes),
        .message_space    (message_space),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data),
        .beat_last        (beat_last),
        .beat_space       (beat_space),
        .count_unexpected (parse_unexpected)
    );

    read_tracker u_tracker (
        .clk                  (clk),
        .rst                  (rst),
        .ort_alloc_valid      (ort_alloc_valid),
        .ort_alloc_ready      (ort_alloc_ready),
        .ort_alloc_qp         (ort_alloc_qp),
        .ort_alloc_first_psn  (ort_alloc_first_psn),
        .ort_alloc_psn_count  (ort_alloc_psn_count),
        .ort_alloc_req_id     (ort_alloc_req_id),
        .ort_alloc_tag        (ort_alloc_tag),
        .ort_alloc_byte_len   (ort_alloc_byte_len),
        .ort_alloc_lead       (ort_alloc_lead),
        .ort_alloc_lower_addr (ort_alloc_lower_addr),
        .message_valid        (message_valid),
        .message_kind         (message_kind),
        .message_qp           (message_qp),
        .message_psn          (message_psn),
        .verdict_valid        (verdict_valid),
        .verdict_ok           (verdict_ok),
        .verdict_cut          (verdict_cut),
        .verdict_bytes        (verdict_bytes),
        .message_space        (message_space),
        .qp_enable            (qp_enable),
        .qp_error             (qp_error),
        .qp_down_valid        (qp_down_valid),
        .qp_down_qp           (qp_down_qp),
        .event_valid          (event_valid),
        .event_kind           (event_kind),
        .event_qp             (event_qp),
        .event_psn            (event_psn),
        .read_done_valid      (read_done_valid),
        .read_done_qp         (read_done_qp),
        .cpl_valid            (cpl_valid),
        .cpl_ready            (cpl_ready),
        .cpl_kind             (cpl_kind),
        .cpl_requester_id     (cpl_requester_id),
        .cpl_tag              (cpl_tag),
        .cpl_lower_addr       (cpl_lower_addr),
        .cpl_byte_count       (cpl_byte_count),
        .cpl_dwords           (cpl_dwords),
        .cpl_beats            (cpl_beats),
        .cpl_data_end         (cpl_data_end),
        .cpl_lane             (cpl_lane),
        .cpl_shift            (cpl_shift),
        .count_duplicate      (count_duplicate),
        .count_lost           (count_lost),
        .count_unexpected     (count_unexpected),
        .count_sequence_nak   (count_sequence_nak),
        .count_fatal_nak      (count_fatal_nak),
        .count_abort          (count_abort)
    );

    ack_context u_ack (
        .clk                    (clk),
        .rst                    (rst),
        .event_valid            (event_valid),
        .event_kind             (event_kind),
        .event_qp               (event_qp),
        .event_psn              (event_psn),
        .timeout_valid          (timeout_valid),
        .timeout_ready          (timeout_ready),
        .timeout_qp             (timeout_qp),
        .qp_enable              (qp_enable),
        .qp_error               (qp_error),
        .cfg_retry_limit        (cfg_retry_limit),
        .resend_valid           (resend_valid),
        .resend_ready           (resend_ready),
        .resend_qp              (resend_qp),
        .resend_psn             (resend_psn),
        .shadow_write_valid     (shadow_write_valid),
        .shadow_write_qp        (shadow_write_qp),
        .shadow_write_psn       (shadow_write_psn),
        .qp_fail_valid          (qp_fail_valid),
        .qp_fail_qp             (qp_fail_qp),
        .count_duplicate        (count_duplicate),
        .count_lost             (count_lost),
        .count_parse_unexpected (parse_unexpected),
        .count_unexpected       (count_unexpected),
        .count_sequence_nak     (count_sequence_nak),
        .count_fatal_nak        (count_fatal_nak),
        .count_abort            (count_abort),
        .cfg_valid              (cfg_valid),
        .cfg_write              (cfg_write),
        .cfg_addr               (cfg_addr),
        .cfg_wdata              (cfg_wdata),
        .cfg_done               (cfg_done),
        .cfg_rdata              (cfg_rdata),
        .cfg_error              (cfg_error)
    );

    completion_builder u_builder (
        .clk               (clk),
        .rst               (rst),
        .beat_valid        (beat_valid),
        .beat_data         (beat_data),
        .beat_last         (beat_last),
        .beat_space        (beat_space),
        .cpl_valid         (cpl_valid),
        .cpl_ready         (cpl_ready),
        .cpl_kind          (cpl_kind),
        .cpl_requester_id  (cpl_requester_id),
        .cpl_tag           (cpl_tag),
        .cpl_lower_addr    (cpl_lower_addr),
        .cpl_byte_count    (cpl_byte_count),
        .cpl_dwords        (cpl_dwords),
        .cpl_beats         (cpl_beats),
        .cpl_data_end      (cpl_data_end),
        .cpl_lane          (cpl_lane),
        .cpl_shift         (cpl_shift),
        .errcpl_valid      (errcpl_valid),
        .errcpl_ready      (errcpl_ready),
        .errcpl_status     (errcpl_status),
        .errcpl_req_id     (errcpl_req_id),
        .errcpl_tag        (errcpl_tag),
        .errcpl_lower_addr (errcpl_lower_addr),
        .errcpl_byte_count (errcpl_byte_count),
        .cfg_completer_id  (cfg_completer_id),
        .pcie_tx_tdata     (pcie_tx_tdata),
        .pcie_tx_tkeep     (pcie_tx_tkeep),
        .pcie_tx_tlast     (pcie_tx_tlast),
        .pcie_tx_tvalid    (pcie_tx_tvalid),
        .pcie_tx_tready    (pcie_tx_tready)
    );

    // READ RECORDS
    typedef struct {
        int          qp;
        int          psn;
        int          count;
        int          req_id;
        int          tag;
        int          byte_len;
        int          lead;
        longint      host_addr;
        longint      dma_start;
        int          dma_len;
    } read_t;

    read_t reads [$];

    function automatic logic [7:0] memory_byte(longint address);
        return 8'(address ^ (address >> 8) ^ 'h5A);
    endfunction

    function automatic read_t make_read(int qp, int psn, int tag, int byte_len, longint host_addr);
        read_t read;
        read.qp = qp;
        read.psn = psn;
        read.tag = tag;
        read.req_id = 16'h1000 + tag;
        read.byte_len = byte_len;
        read.host_addr = host_addr;
        read.lead = (int'(host_addr % 4) + byte_len > 256) ? int'(host_addr % 64) : 0;
        read.dma_start = host_addr - read.lead;
        read.dma_len = byte_len + read.lead;
        read.count = (read.dma_len + 255) / 256;
        return read;
    endfunction

    // ALLOCATION DRIVER
    read_t alloc_queue [$];

    always @(negedge clk) begin
        if (!rst && alloc_queue.size() > 0) begin
            ort_alloc_valid <= 1'b1;
            ort_alloc_qp <= 7'(alloc_queue[0].qp);
            ort_alloc_first_psn <= 24'(alloc_queue[0].psn);
            ort_alloc_psn_count <= 2'(alloc_queue[0].count);
            ort_alloc_req_id <= 16'(alloc_queue[0].req_id);
            ort_alloc_tag <= 8'(alloc_queue[0].tag);
            ort_alloc_byte_len <= 10'(alloc_queue[0].byte_len);
            ort_alloc_lead <= 6'(alloc_queue[0].lead);
            ort_alloc_lower_addr <= 7'(alloc_queue[0].host_addr);
        end else begin
            ort_alloc_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (ort_alloc_valid && ort_alloc_ready) begin
            void'(alloc_queue.pop_front());
        end
    end

    task automatic allocate(read_t read);
        reads.push_back(read);
        alloc_queue.push_back(read);
    endtask

    task automatic wait_allocated();
        while (alloc_queue.size() > 0 || ort_alloc_valid) begin
            @(posedge clk);
        end
    endtask

    // RX FIFO DRIVER
    typedef struct {
        logic [255:0] data;
        logic [5:0]   bytes;
        logic         last;
        bit           cut;        // not a beat: the FIFO clears here, as after a mac reset
    } beat_t;

    beat_t rx_queue [$];
    bit    rx_hold = 1'b0;
    int    rx_gap_percent = 0;
    int    cut_step = 0;

    // A cut is shown as the RX FIFO shows it: valid low for a cycle, then one abort pulse
    always @(negedge clk) begin
        rxf_abort <= 1'b0;
        if (cut_step == 1) begin
            rxf_abort <= 1'b1;
            cut_step = 2;
        end else if (cut_step == 2) begin
            void'(rx_queue.pop_front());
            cut_step = 0;
        end else if (!rst && !rx_hold && rx_queue.size() > 0 && rx_queue[0].cut && !rxf_valid) begin
            cut_step = 1;
        end else if (!rst && !rx_hold && rx_queue.size() > 0 && !rx_queue[0].cut
                     && (rxf_valid || $urandom_range(99) >= rx_gap_percent)) begin
            rxf_valid <= 1'b1;
            rxf_data <= rx_queue[0].data;
            rxf_bytes <= rx_queue[0].bytes;
            rxf_last <= rx_queue[0].last;
        end else if (!rxf_valid || rxf_ready) begin
            rxf_valid <= 1'b0;
        end
    end

    int rx_first_cycle = -1;

    always @(posedge clk) begin
        if (rxf_valid && rxf_ready) begin
            void'(rx_queue.pop_front());
            if (rx_first_cycle < 0) rx_first_cycle = cycle;
        end
    end

    // With cut_after above 0 only that many beats are queued, then a FIFO clear
    task automatic send_bytes(logic [7:0] packet [$], int cut_after = 0);
        int offset = 0;
        while (offset < packet.size() && (cut_after == 0 || offset < 32 * cut_after)) begin
            beat_t beat;
            beat.cut = 1'b0;
            beat.data = '0;
            beat.bytes = 6'((packet.size() - offset >= 32) ? 32 : packet.size() - offset);
            for (int lane = 0; lane < 32; lane++) begin
                if (offset + lane < packet.size()) begin
                    beat.data[8*lane +: 8] = packet[offset + lane];
                end
            end
            offset += 32;
            beat.last = offset >= packet.size();
            rx_queue.push_back(beat);
        end
        if (cut_after > 0) begin
            beat_t marker;
            marker.cut = 1'b1;
            marker.data = '0;
            marker.bytes = '0;
            marker.last = 1'b0;
            rx_queue.push_back(marker);
        end
    endtask

    function automatic void put_bth(ref logic [7:0] packet [$], input int opcode, input int pad,
                                    input int qp, input int psn);
        packet.push_back(8'(opcode));
        packet.push_back(8'(pad << 4));
        packet.push_back(8'hFF);
        packet.push_back(8'hFF);
        packet.push_back(8'h00);
        packet.push_back(8'h00);
        packet.push_back(8'h00);
        packet.push_back(8'(qp));
        packet.push_back(8'h00);
        packet.push_back(8'(psn >> 16));
        packet.push_back(8'(psn >> 8));
        packet.push_back(8'(psn));
    endfunction

    function automatic void put_aeth(ref logic [7:0] packet [$], input int syndrome);
        packet.push_back(8'(syndrome));
        packet.push_back(8'h00);
        packet.push_back(8'h00);
        packet.push_back(8'h01);
    endfunction

    function automatic int response_opcode(int index, int count);
        if (count == 1) return 'h10;
        if (index == 0) return 'h0D;
        if (index == count - 1) return 'h0F;
        return 'h0E;
    endfunction

    // Response k of a READ, with optional opcode and length overrides for error cases
    task automatic send_response(read_t read, int index, int opcode = -1, int psn = -1, int trim = 0,
                                 int cut_after = 0);
        logic [7:0] packet [$];
        int first = 256 * index;
        int bytes = ((read.dma_len - first) > 256) ? 256 : read.dma_len - first;
        int pad;
        bytes = bytes - trim;
        pad = (4 - bytes % 4) % 4;
        if (opcode < 0) opcode = response_opcode(index, read.count);
        if (psn < 0) psn = read.psn + index;
        put_bth(packet, opcode, pad, read.qp, psn);
        if (trace) $display("%0d queue response qp %0d opcode %h psn %0d bytes %0d at %0d", cycle, read.qp, opcode, psn, bytes, rx_queue.size());
        if (opcode != 'h0E) put_aeth(packet, 0);
        for (int i = 0; i < bytes; i++) packet.push_back(memory_byte(read.dma_start + first + i));
        for (int i = 0; i < pad; i++) packet.push_back(8'h00);
        send_bytes(packet, cut_after);
    endtask

    task automatic send_ack(int qp, int psn, int syndrome = 0);
        logic [7:0] packet [$];
        put_bth(packet, 'h11, 0, qp, psn);
        put_aeth(packet, syndrome);
        send_bytes(packet);
    endtask

    // EXPECTED COMPLETIONS
    // Data completions come in response order. Completer aborts follow ORT order among
    // themselves, and their order against data completions of other READs is free.
    typedef logic [7:0] tlp_t [$];
    tlp_t expected [$];
    tlp_t abort_expected [$];

    function automatic void push_dword(ref logic [7:0] tlp [$], input logic [31:0] word);
        for (int i = 0; i < 4; i++) tlp.push_back(word[8*i +: 8]);
    endfunction

    function automatic int delivered(read_t read, int index);
        return (index == 0) ? 0 : 256 * index - read.lead;
    endfunction

    function automatic int lower_of(read_t read, int index);
        return (index == 0) ? int'(read.host_addr % 128) : int'((read.dma_start + 256 * index) % 128);
    endfunction

    task automatic expect_data(read_t read, int index);
        logic [7:0] tlp [$];
        longint start = (index == 0) ? read.host_addr : read.dma_start + 256 * index;
        int bytes = (index == 0) ? (((read.dma_len > 256) ? 256 : read.dma_len) - read.lead)
                                 : (((read.dma_len - 256 * index) > 256) ? 256 : read.dma_len - 256 * index);
        int lane = (index == 0) ? int'(read.host_addr % 4) : 0;
        int dwords = (lane + bytes + 3) / 4;
        push_dword(tlp, {3'b010, 5'b01010, 14'd0, 10'(dwords)});
        push_dword(tlp, {cfg_completer_id, 3'b000, 1'b0, 12'(read.byte_len - delivered(read, index))});
        push_dword(tlp, {16'(read.req_id), 8'(read.tag), 1'b0, 7'(lower_of(read, index))});
        for (int i = 0; i < 4 * dwords; i++) begin
            tlp.push_back((i >= lane && i < lane + bytes) ? memory_byte(start + i - lane) : 8'h00);
        end
        expected.push_back(tlp);
    endtask

    task automatic expect_abort(read_t read, int index);
        logic [7:0] tlp [$];
        push_dword(tlp, {3'b000, 5'b01010, 24'd0});
        push_dword(tlp, {cfg_completer_id, 3'b100, 1'b0, 12'(read.byte_len - delivered(read, index))});
        push_dword(tlp, {16'(read.req_id), 8'(read.tag), 1'b0, 7'(lower_of(read, index))});
        abort_expected.push_back(tlp);
    endtask

    // RACE OUTCOMES
    // While race_mode is set a READ may end either way, so the monitor only sorts and
    // compares what arrives.
    bit   race_mode = 1'b0;
    tlp_t race_data_tlp;
    tlp_t race_abort_tlp;
    int   race_data = 0;
    int   race_aborts = 0;

    function automatic bit same_tlp(logic [7:0] got [$], tlp_t want);
        if (got.size() != want.size()) return 1'b0;
        foreach (want[i]) if (got[i] !== want[i]) return 1'b0;
        return 1'b1;
    endfunction

    function automatic void race_check(logic [7:0] got [$]);
        if (same_tlp(got, race_data_tlp)) begin
            race_data++;
        end else if (same_tlp(got, race_abort_tlp)) begin
            race_aborts++;
        end else begin
            $display("ERROR: completion of %0d bytes at cycle %0d is neither the CplD nor the CA expected",
                     got.size(), cycle);
            errors++;
        end
    endfunction

    // PCIE TX MONITOR
    tlp_t       error_expected [$];
    int         error_taken_at [$];
    logic [7:0] captured [$];
    int         tx_beats = 0;
    int         tx_first_cycle = -1;
    int         tx_last_cycle = -1;
    int         tlps_seen = 0;
    bit         ready_random = 1'b0;
    bit         ready_low = 1'b0;

    always @(negedge clk) begin
        pcie_tx_tready <= ready_low ? 1'b0 : (ready_random ? ($urandom_range(3) != 0) : 1'b1);
    end

    always @(posedge clk) begin
        if (!rst && pcie_tx_tvalid && pcie_tx_tready) begin
            int keep_bytes;
            keep_bytes = 0;
            tx_beats++;
            if (tx_first_cycle < 0) tx_first_cycle = cycle;
            tx_last_cycle = cycle;
            for (int lane = 0; lane < 32; lane++) begin
                if (pcie_tx_tkeep[lane]) begin
                    if (lane != keep_bytes) begin
                        $display("ERROR: tkeep %h not contiguous at cycle %0d", pcie_tx_tkeep, cycle);
                        errors++;
                    end
                    keep_bytes++;
                    captured.push_back(pcie_tx_tdata[8*lane +: 8]);
                end
            end
            if (!pcie_tx_tlast && keep_bytes != 32) begin
                $display("ERROR: short beat before tlast at cycle %0d", cycle);
                errors++;
            end
            if (keep_bytes % 4 != 0) begin
                $display("ERROR: tkeep not whole DWs at cycle %0d", cycle);
                errors++;
            end
            if (pcie_tx_tlast) begin
                tlps_seen++;
                if (race_mode) begin
                    race_check(captured);
                end else if (captured.size() == 12 && captured[5][7:5] == 3'b001) begin
                    if (error_expected.size() == 0) begin
                        $display("ERROR: unexpected UR completion at cycle %0d", cycle);
                        errors++;
                    end else begin
                        if (tlps_seen - error_taken_at.pop_front() > 8) begin
                            $display("ERROR: UR completion waited behind more than seven TLPs");
                            errors++;
                        end
                        for (int i = 0; i < 12; i++) begin
                            if (captured[i] !== error_expected[0][i]) begin
                                $display("ERROR: UR completion byte %0d is %h, expected %h", i, captured[i],
                                         error_expected[0][i]);
                                errors++;
                                break;
                            end
                        end
                        void'(error_expected.pop_front());
                    end
                end else if (captured.size() == 12 && captured[5][7:5] == 3'b100) begin
                    if (abort_expected.size() == 0) begin
                        $display("ERROR: unexpected completer abort at cycle %0d", cycle);
                        errors++;
                    end else begin
                        for (int i = 0; i < 12; i++) begin
                            if (captured[i] !== abort_expected[0][i]) begin
                                $display("ERROR: completer abort byte %0d is %h, expected %h", i, captured[i],
                                         abort_expected[0][i]);
                                errors++;
                                break;
                            end
                        end
                        void'(abort_expected.pop_front());
                    end
                end else if (expected.size() == 0) begin
                    $display("ERROR: unexpected TLP at cycle %0d: %0d bytes, DW0 %h", cycle, captured.size(),
                             {captured[3], captured[2], captured[1], captured[0]});
                    errors++;
                end else begin
                    tlp_t want;
                    want = expected.pop_front();
                    if (want.size() != captured.size()) begin
                        $display("ERROR: TLP %0d has %0d bytes, expected %0d", tlps_seen, captured.size(), want.size());
                        errors++;
                    end else begin
                        for (int i = 0; i < want.size(); i++) begin
                            if (want[i] !== captured[i]) begin
                                $display("ERROR: TLP %0d byte %0d is %h, expected %h", tlps_seen, i, captured[i], want[i]);
                                errors++;
                                break;
                            end
                        end
                    end
                end
                captured.delete();
            end
        end
    end

    // Output handshake rule: data stays while valid and not ready
    logic         held_valid = 1'b0;
    logic [288:0] held_word;

    always @(posedge clk) begin
        if (!rst) begin
            if (held_valid && (!pcie_tx_tvalid || {pcie_tx_tlast, pcie_tx_tkeep, pcie_tx_tdata} !== held_word)) begin
                $display("ERROR: pcie_tx changed while not ready at cycle %0d", cycle);
                errors++;
            end
            held_valid <= pcie_tx_tvalid && !pcie_tx_tready;
            held_word <= {pcie_tx_tlast, pcie_tx_tkeep, pcie_tx_tdata};
        end
    end

    // The builder relies on a whole packet being in its FIFO before the descriptor
    always @(posedge clk) begin
        if (!rst && u_builder.emit && u_builder.act_kind == 2'd0 && u_builder.act_offset != 5'd0
            && !u_builder.older_last && !u_builder.head_valid) begin
            $display("ERROR: CplD beat emitted without the next source beat at cycle %0d", cycle);
            errors++;
        end
    end

    // QP STATE AND REPLAY MODELS
    int read_done_count [128];
    typedef struct {
        int qp;
        int psn;
    } resend_t;
    resend_t resends [$];
    int      fails [$];
    int      resend_busy = 0;
    bit      resend_model_busy_long = 1'b0;

    initial begin
        for (int qp = 0; qp < 128; qp++) read_done_count[qp] = 0;
    end

    always @(posedge clk) begin
        if (read_done_valid) begin
            read_done_count[read_done_qp]++;
        end
        if (resend_valid && resend_ready) begin
            resend_t request;
            request.qp = resend_qp;
            request.psn = resend_psn;
            resends.push_back(request);
        end
        if (qp_fail_valid) begin
            fails.push_back(qp_fail_qp);
        end
    end

    // The resend slot stays busy for a while after each request
    always @(posedge clk) begin
        if (resend_valid && resend_ready) begin
            resend_busy <= resend_model_busy_long ? 200 : 4;
            resend_ready <= 1'b0;
        end else begin
            if (resend_busy > 0) resend_busy <= resend_busy - 1;
            resend_ready <= resend_busy <= 1;
        end
    end

    // qp_state sets the error flop and pulses qp_down one cycle later

    logic       fail_pending = 1'b0;
    logic [6:0] fail_pending_qp;

    always @(posedge clk) begin
        if (qp_fail_valid && !qp_error[qp_fail_qp]) begin
            qp_error[qp_fail_qp] <= 1'b1;
            fail_pending <= 1'b1;
            fail_pending_qp <= qp_fail_qp;
        end else begin
            fail_pending <= 1'b0;
        end
        if (fail_pending) begin
            qp_down_valid <= 1'b1;
            qp_down_qp <= fail_pending_qp;
        end else begin
            qp_down_valid <= 1'b0;
        end
    end

    // CONFIGURATION ACCESS
    task automatic config_access(input bit write, input int address, input int wdata, output int rdata,
                                 output bit error);
        int waited = 0;
        @(negedge clk);
        cfg_valid <= 1'b1;
        cfg_write <= write;
        cfg_addr <= 12'(address);
        cfg_wdata <= wdata;
        @(negedge clk);
        cfg_valid <= 1'b0;
        while (!cfg_done) begin
            @(negedge clk);
            waited++;
            if (waited > 300) begin
                $display("ERROR: config access %h timed out", address);
                errors++;
                break;
            end
        end
        rdata = cfg_rdata;
        error = cfg_error;
    endtask

    task automatic set_acked(int qp, int psn);
        int rdata;
        bit error;
        config_access(1'b1, 16 * qp + 0, psn, rdata, error);
        config_access(1'b1, 16 * qp + 1, 0, rdata, error);
        config_access(1'b1, 16 * qp + 2, 0, rdata, error);
    endtask

    task automatic check_field(int qp, int field, int want, string what);
        int rdata;
        bit error;
        config_access(1'b0, 16 * qp + field, 0, rdata, error);
        if (error || rdata != want) begin
            $display("ERROR: %s of QP %0d reads %h, expected %h", what, qp, rdata, want);
            errors++;
        end
    endtask

    task automatic check_counter(int index, int want, string what);
        int rdata;
        bit error;
        config_access(1'b0, 'h800 + index, 0, rdata, error);
        if (error || rdata != want) begin
            $display("ERROR: counter %s reads %0d, expected %0d", what, rdata, want);
            errors++;
        end
        config_access(1'b1, 'h800 + index, 0, rdata, error);
    endtask

    task automatic wait_idle(int limit = 2000);
        int quiet = 0;
        int waited = 0;
        while (quiet < 40) begin
            @(posedge clk);
            waited++;
            if (rx_queue.size() == 0 && !rxf_valid && expected.size() == 0 && abort_expected.size() == 0
                && !pcie_tx_tvalid) quiet++;
            else quiet = 0;
            if (waited > limit) begin
                $display("ERROR: not idle after %0d cycles: rx %0d beats, %0d TLPs still expected",
                         limit, rx_queue.size(), expected.size());
                errors++;
                break;
            end
        end
    endtask

    function automatic void check_count(string what, int got, int want);
        if (got != want) begin
            $display("ERROR: %s is %0d, expected %0d", what, got, want);
            errors++;
        end
    endfunction

    // SCENARIOS
    task automatic stream_small();
        int psn = 100;
        int beats = 0;
        int first = reads.size();
        rx_hold = 1'b1;
        for (int n = 0; n < 60; n++) begin
            read_t read = make_read(3, psn, n, 1 + (n * 7) % 16, 64'h1000 + 64 * n + (n % 4));
            allocate(read);
            psn++;
        end
        wait_allocated();
        for (int n = first; n < reads.size(); n++) begin
            send_response(reads[n], 0);
            expect_data(reads[n], 0);
            beats++;
        end
        tx_beats = 0;
        tx_first_cycle = -1;
        rx_first_cycle = -1;
        rx_hold = 1'b0;
        wait_idle();
        $display("latency from the first RX FIFO beat to the first pcie_tx beat: %0d cycles",
                 tx_first_cycle - rx_first_cycle);
        check_count("one-beat CplD beats", tx_beats, beats);
        check_count("cycles for one-beat CplDs", tx_last_cycle - tx_first_cycle + 1, beats);
        check_count("read_done QP 3", read_done_count[3], 60);
        check_field(3, 0, psn - 1, "last acked PSN");
    endtask

    task automatic stream_large();
        int psn = 5000;
        int first = reads.size();
        int beats = 0;
        rx_hold = 1'b1;
        for (int n = 0; n < 30; n++) begin
            read_t read = make_read(4, psn, n, 256, 64'h20000 + 256 * n);
            allocate(read);
            psn++;
        end
        wait_allocated();
        for (int n = first; n < reads.size(); n++) begin
            send_response(reads[n], 0);
            expect_data(reads[n], 0);
            beats += 9;
        end
        tx_beats = 0;
        tx_first_cycle = -1;
        rx_first_cycle = -1;
        rx_hold = 1'b0;
        wait_idle();
        $display("latency from the first RX FIFO beat to the first pcie_tx beat: %0d cycles",
                 tx_first_cycle - rx_first_cycle);
        check_count("256-byte CplD beats", tx_beats, beats);
        check_count("cycles for 256-byte CplDs", tx_last_cycle - tx_first_cycle + 1, beats);
        check_field(4, 0, psn - 1, "last acked PSN");
    endtask

    // Reads of every size class on two QPs, responses interleaved between the QPs
    task automatic mixed_sizes();
        int psn_a = 'hFFFFF0;
        int psn_b = 7;
        read_t list_a [$];
        read_t list_b [$];
        int index_a = 0;
        int response_a = 0;
        int index_b = 0;
        int response_b = 0;
        for (int n = 0; n < 40; n++) begin
            int length = (n % 5 == 0) ? 257 + (n * 37) % 256 : ((n % 5 == 1) ? 512 : 1 + (n * 53) % 256);
            longint address = 64'h40000 + 1024 * n + (n * 13) % 64;
            read_t read_a = make_read(9, psn_a, n, length, address);
            read_t read_b = make_read(10, psn_b, 64 + n, (n * 29) % 512 + 1, address + 'h100000);
            allocate(read_a);
            allocate(read_b);
            list_a.push_back(read_a);
            list_b.push_back(read_b);
            psn_a = (psn_a + read_a.count) % (1 << 24);
            psn_b = psn_b + read_b.count + (n % 3);     // writes between the reads take PSNs
        end
        wait_allocated();
        rx_gap_percent = 30;
        while (index_a < list_a.size() || index_b < list_b.size()) begin
            if (index_a < list_a.size() && ($urandom_range(1) == 0 || index_b >= list_b.size())) begin
                send_response(list_a[index_a], response_a);
                expect_data(list_a[index_a], response_a);
                response_a++;
                if (response_a == list_a[index_a].count) begin
                    response_a = 0;
                    index_a++;
                end
            end else begin
                send_response(list_b[index_b], response_b);
                expect_data(list_b[index_b], response_b);
                response_b++;
                if (response_b == list_b[index_b].count) begin
                    response_b = 0;
                    index_b++;
                end
            end
        end
        wait_idle(20000);
        rx_gap_percent = 0;
        check_count("read_done QP 9", read_done_count[9], 40);
        check_count("read_done QP 10", read_done_count[10], 40);
        check_field(9, 0, (psn_a + (1 << 24) - 1) % (1 << 24), "last acked PSN");
    endtask

    // Duplicate, lost response, read fence and bad lengths on one QP
    task automatic error_cases();
        read_t one;
        read_t three;
        read_t fenced;
        int psn = 300;
        int rdata;
        bit error;
        int base = resends.size();
        one = make_read(12, psn, 1, 64, 64'h8000);
        three = make_read(12, psn + 1, 2, 700, 64'h9010);
        fenced = make_read(12, psn + 6, 3, 8, 64'hA004);
        allocate(one);
        allocate(three);
        allocate(fenced);
        wait_allocated();

        // response, then the same response again
        send_response(one, 0);
        expect_data(one, 0);
        send_response(one, 0);

        // first response, middle lost, last arrives: NAK at the middle
        send_response(three, 0);
        expect_data(three, 0);
        send_response(three, 2);
        wait_idle();
        check_count("resend requests", resends.size(), base + 1);
        if (resends.size() > base && (resends[base].qp != 12 || resends[base].psn != psn + 2)) begin
            $display("ERROR: resend %0d/%0d, expected 12/%0d", resends[base].qp, resends[base].psn, psn + 2);
            errors++;
        end
        check_field(12, 0, psn + 1, "last acked PSN after lost middle");
        check_field(12, 2, 1, "retry count after lost middle");

        // resent READ: the first again (duplicate), middle with a bad length, middle, last
        send_response(three, 0);
        send_response(three, 1, -1, -1, 4);
        send_response(three, 1);
        expect_data(three, 1);
        send_response(three, 2, -1, -1, 1);
        send_response(three, 2, 'h0E);
        send_response(three, 2);
        expect_data(three, 2);
        wait_idle();

        // an ACK for a later WRITE while the READ at psn + 6 is unanswered
        send_ack(12, psn + 8);
        wait_idle();
        check_count("resend requests after fence", resends.size(), base + 2);
        if (resends.size() > base + 1 && resends[base + 1].psn != psn + 6) begin
            $display("ERROR: fence resend at %0d, expected %0d", resends[base + 1].psn, psn + 6);
            errors++;
        end
        check_field(12, 0, psn + 5, "last acked PSN after fence");
        check_field(12, 1, psn + 6, "rewind PSN after fence");
        send_response(fenced, 0);
        expect_data(fenced, 0);
        send_ack(12, psn + 8);
        wait_idle();
        check_field(12, 0, psn + 8, "last acked PSN at the end");
        check_field(12, 2, 0, "retry count at the end");
        check_count("read_done QP 12", read_done_count[12], 3);

        // a response with no READ live, an unknown opcode, a packet for a disabled QP
        send_response(fenced, 0);
        send_ack(12, psn + 3, 'h20);
        send_ack(77, psn);
        send_ack(12 + 128, psn + 8);
        wait_idle();
        check_counter(0, 2, "duplicates");
        check_counter(1, 1, "lost responses");
        check_counter(3, 7, "unexpected");
        check_counter(4, 0, "sequence NAKs");
        check_counter(2, 0, "dropped resends");
        config_access(1'b0, 'h807, 0, rdata, error);
        if (!error) begin
            $display("ERROR: counter offset 7 did not answer error");
            errors++;
        end
    endtask

    // A response and an ACK for the same entry decided in consecutive cycles. Completer aborts,
    // which carry no payload, fill the descriptor path while pcie_tx is held, so the response
    // waits at the decision with the ACK right behind it.
    task automatic hold_case();
        read_t failing [$];
        read_t two;
        int psn = 7000;
        set_acked(15, 499);
        set_acked(14, psn - 1);
        for (int n = 0; n < 12; n++) begin
            read_t read = make_read(15, 500 + n, 200 + n, 8, 64'hD000 + 64 * n);
            allocate(read);
            failing.push_back(read);
        end
        two = make_read(14, psn, 220, 300, 64'hD800 + 16);
        allocate(two);
        wait_allocated();
        ready_low = 1'b1;
        send_ack(15, 500, 'h61);
        for (int n = 0; n < 12; n++) expect_abort(failing[n], 0);
        repeat (120) @(posedge clk);
        send_response(two, 0);
        expect_data(two, 0);
        send_ack(14, psn);
        repeat (60) @(posedge clk);
        ready_low = 1'b0;
        wait_idle();
        check_field(14, 0, psn, "last acked PSN after the held ACK");
        check_field(14, 2, 0, "retry count after the held ACK");
        if (hold_seen == 0) begin
            $display("ERROR: the same-entry hold was never exercised");
            errors++;
        end
        send_response(two, 1);
        expect_data(two, 1);
        wait_idle();
        check_count("read_done QP 15", read_done_count[15], 12);
        check_count("read_done QP 14", read_done_count[14], 1);
        check_counter(5, 1, "fatal NAKs");
        check_counter(6, 12, "completer aborts");
    endtask

    // Full ORT: the READ at the tail gets a completer abort while a later READ waits for its
    // entry, so one QP then has entries on both sides of the wrap.
    task automatic full_case();
        read_t blockers [$];
        read_t list [$];
        read_t late;
        int psn = 40000;
        set_acked(21, 99);
        set_acked(22, psn - 1);
        for (int n = 0; n < 4; n++) begin
            read_t read = make_read(21, 100 + n, 250 + n, 24 + n, 64'hF000 + 256 * n + 4);
            allocate(read);
            blockers.push_back(read);
        end
        for (int n = 0; n < 128; n++) begin
            read_t read = make_read(22, psn, n, 4 + n % 9, 64'h80000 + 64 * n + n % 4);
            allocate(read);
            list.push_back(read);
            psn++;
        end
        repeat (300) @(posedge clk);
        check_count("allocations waiting on a full ORT", alloc_queue.size(), 4);
        send_ack(21, 100, 'h62);
        for (int n = 0; n < 4; n++) expect_abort(blockers[n], 0);
        wait_allocated();
        wait_idle();
        check_count("read_done QP 21", read_done_count[21], 4);
        for (int n = 0; n < 128; n++) begin
            send_response(list[n], 0);
            expect_data(list[n], 0);
        end
        wait_idle(4000);
        check_count("read_done QP 22", read_done_count[22], 128);
        late = make_read(21, 104, 254, 40, 64'hF800);
        allocate(late);
        expect_abort(late, 0);
        wait_allocated();
        wait_idle();
        check_count("read_done QP 21 after a late READ", read_done_count[21], 5);
        check_count("ORT entries in use at the end", u_tracker.ort_used, 0);
        check_counter(5, 1, "fatal NAKs");
        check_counter(6, 5, "completer aborts");
    endtask

    // A fatal NAK with reads outstanding: each gets a completer abort
    task automatic fatal_case();
        read_t list [$];
        int psn = 900;
        int base_fails = fails.size();
        for (int n = 0; n < 4; n++) begin
            read_t read = make_read(20, psn, 100 + n, (n == 1) ? 600 : 32, 64'hC000 + 1024 * n + 8);
            allocate(read);
            list.push_back(read);
            psn += read.count;
        end
        wait_allocated();
        send_response(list[0], 0);
        expect_data(list[0], 0);
        send_response(list[1], 0);
        expect_data(list[1], 0);
        send_ack(20, psn, 'h61);
        expect_abort(list[1], 1);
        expect_abort(list[2], 0);
        expect_abort(list[3], 0);
        wait_idle();
        check_count("qp_fail", fails.size(), base_fails + 1);
        if (fails.size() > 0 && fails[$] != 20) begin
            $display("ERROR: qp_fail for QP %0d", fails[$]);
            errors++;
        end
        check_count("read_done QP 20", read_done_count[20], 4);
        send_response(list[2], 0);
        wait_idle();
        check_counter(5, 1, "fatal NAKs");
        check_counter(6, 3, "completer aborts");
        check_counter(3, 1, "unexpected after fail");
    endtask

    // Retry limit: sequence NAKs until the QP fails, with the resend slot busy for one of them
    task automatic retry_case();
        read_t read;
        int psn = 1200;
        int rdata;
        bit error;
        int base_resends = resends.size();
        int base_fails = fails.size();
        cfg_retry_limit = 3'd2;
        read = make_read(30, psn, 7, 16, 64'hE000);
        allocate(read);
        wait_allocated();
        send_ack(30, psn, 'h60);
        wait_idle();
        send_ack(30, psn, 'h60);
        wait_idle();
        check_field(30, 2, 2, "retry count at the limit");
        send_ack(30, psn, 'h60);
        expect_abort(read, 0);
        wait_idle();
        check_count("qp_fail after retries", fails.size(), base_fails + 1);
        check_count("resends before the fail", resends.size(), base_resends + 2);
        check_counter(4, 3, "sequence NAKs");
        cfg_retry_limit = 3'd7;

        // a timeout while the slot is busy is dropped and counted
        resend_model_busy_long = 1'b1;
        set_acked(31, 49);
        send_ack(31, 50, 'h60);
        wait_idle();
        @(negedge clk);
        timeout_valid <= 1'b1;
        timeout_qp <= 7'd31;
        @(posedge clk);
        while (!timeout_ready) @(posedge clk);
        @(negedge clk);
        timeout_valid <= 1'b0;
        wait_idle();
        check_counter(2, 1, "dropped resends");
        check_field(31, 2, 1, "retry count after a dropped timeout");
        resend_model_busy_long = 1'b0;
        repeat (250) @(posedge clk);
        @(negedge clk);
        timeout_valid <= 1'b1;
        timeout_qp <= 7'd31;
        @(posedge clk);
        while (!timeout_ready) @(posedge clk);
        @(negedge clk);
        timeout_valid <= 1'b0;
        wait_idle();
        if (resends.size() == 0 || resends[$].qp != 31 || resends[$].psn != 50) begin
            $display("ERROR: timeout resend not from last acked + 1");
            errors++;
        end
        check_field(31, 2, 2, "retry count after a timeout");
        check_field(31, 1, 50, "rewind PSN after a timeout");
    endtask

    // Small reads on one QP with random backpressure and error completions mixed in
    task automatic backpressure_case();
        int psn = 20000;
        int first = reads.size();
        ready_random = 1'b1;
        for (int n = 0; n < 50; n++) begin
            read_t read = make_read(40, psn, n, 1 + (n * 41) % 300, 64'h60000 + 512 * n + n % 64);
            allocate(read);
            psn += read.count;
        end
        wait_allocated();
        for (int n = first; n < reads.size(); n++) begin
            for (int k = 0; k < reads[n].count; k++) begin
                send_response(reads[n], k);
                expect_data(reads[n], k);
            end
        end
        wait_idle(20000);
        ready_random = 1'b0;
        check_count("read_done QP 40", read_done_count[40], 50);
    endtask

    // UR completions from the TX parser between a burst of data completions
    task automatic error_completion_case();
        int psn = 30000;
        int first = reads.size();
        rx_hold = 1'b1;
        for (int n = 0; n < 40; n++) begin
            read_t read = make_read(42, psn, n, 8, 64'h70000 + 64 * n);
            allocate(read);
            psn++;
        end
        wait_allocated();
        set_acked(42, 29999);
        for (int n = first; n < reads.size(); n++) begin
            send_response(reads[n], 0);
            expect_data(reads[n], 0);
        end
        rx_hold = 1'b0;
        repeat (12) @(posedge clk);
        for (int n = 0; n < 3; n++) begin
            logic [7:0] tlp [$];
            @(negedge clk);
            errcpl_valid <= 1'b1;
            errcpl_status <= 3'b001;
            errcpl_req_id <= 16'hAB00 + 16'(n);
            errcpl_tag <= 8'h40 + 8'(n);
            errcpl_lower_addr <= 7'h15;
            errcpl_byte_count <= 12'd300;
            push_dword(tlp, {3'b000, 5'b01010, 24'd0});
            push_dword(tlp, {cfg_completer_id, 3'b001, 1'b0, 12'd300});
            push_dword(tlp, {16'hAB00 + 16'(n), 8'h40 + 8'(n), 1'b0, 7'h15});
            error_expected.push_back(tlp);
            @(posedge clk);
            while (!errcpl_ready) @(posedge clk);
            error_taken_at.push_back(tlps_seen);
            @(negedge clk);
            errcpl_valid <= 1'b0;
            repeat (3) @(posedge clk);
        end
        wait_idle();
        check_count("UR completions left", error_expected.size(), 0);
    endtask

    // Responses cut by a FIFO clear after 1 to 8 beats, at the expected PSN, after it, for a
    // disabled QP and with the completion builder full. A cut packet has no effect, and the
    // whole copy that follows is handled as usual.
    int closing_seen = 0;
    int parse_unexpected_count = 0;

    always @(posedge clk) begin
        if (!rst && u_parser.closing) closing_seen++;
        if (trace && rxf_abort) $display("%0d cut with %0d beats of room in the builder", cycle, beat_space);
        if (trace && (message_valid || verdict_valid || beat_valid && beat_last)) $display("%0d parser message %0d kind %0d qp %0d psn %0d verdict %0d ok %0d cut %0d last beat %0d", cycle, message_valid, message_kind, message_qp, message_psn, verdict_valid, verdict_ok, verdict_cut, beat_valid && beat_last);
        if (!rst && parse_unexpected) parse_unexpected_count++;
    end

    task automatic cut_case();
        read_t list [$];
        read_t stray;
        int psn = 800;
        int base_done = read_done_count[60];
        int base_parse_unexpected = parse_unexpected_count;
        int rdata;
        bit error;
        for (int index = 0; index < 7; index++) config_access(1'b1, 'h800 + index, 0, rdata, error);
        set_acked(60, psn - 1);
        for (int n = 0; n < 8; n++) begin
            read_t read = make_read(60, psn, 40 + n, (n % 2 == 0) ? 512 : 200 + 8 * n, 64'h300000 + 1024 * n);
            allocate(read);
            list.push_back(read);
            psn += read.count;
        end
        wait_allocated();

        // cut at the expected PSN, then the whole response
        for (int n = 0; n < 8; n++) begin
            for (int k = 0; k < list[n].count; k++) begin
                int beats = (16 + ((list[n].dma_len - 256 * k > 256) ? 256 : list[n].dma_len - 256 * k) + 31) / 32;
                send_response(list[n], k, -1, -1, 0, 1 + (n + 3 * k) % (beats - 1));
                send_response(list[n], k);
                expect_data(list[n], k);
            end
            if (n == 2) begin
                wait_idle();
                check_field(60, 0, list[n].psn + list[n].count - 1, "last acked PSN after cut responses");
                check_field(60, 2, 0, "retry count after cut responses");
            end
        end
        wait_idle();
        check_count("read_done QP 60 after cuts", read_done_count[60] - base_done, 8);

        // a cut response after the expected PSN makes no NAK, a cut duplicate is not counted
        list.delete();
        for (int n = 0; n < 2; n++) begin
            read_t read = make_read(60, psn, 50 + n, 600, 64'h310000 + 1024 * n);
            allocate(read);
            list.push_back(read);
            psn += read.count;
        end
        wait_allocated();
        send_response(list[0], 1, -1, -1, 0, 4);
        send_response(list[0], 0);
        expect_data(list[0], 0);
        send_response(list[0], 0, -1, -1, 0, 6);
        for (int k = 1; k < 3; k++) begin
            send_response(list[0], k);
            expect_data(list[0], k);
        end
        wait_idle();
        check_field(60, 2, 0, "retry count after a cut response past the expected PSN");

        // a cut packet for a disabled QP is counted once by the parser
        stray = list[1];
        stray.qp = 100;
        send_response(stray, 0, -1, -1, 0, 3);
        send_ack(60, list[0].psn + 2);
        wait_idle();

        for (int k = 0; k < 3; k++) begin
            send_response(list[1], k);
            expect_data(list[1], k);
        end
        wait_idle();

        // cuts while pcie_tx is held by the CplDs of whole responses ahead, so that the
        // builder can be full when the clear comes
        // each round: a whole 9-beat response, a whole 1-beat one from round 8 on, then the cut
        list.delete();
        for (int n = 0; n < 40; n++) begin
            bit short_read = n >= 16 && (n - 16) % 3 == 1;
            read_t read = make_read(60, psn, n, short_read ? 8 : 256, 64'h320000 + 1024 * n);
            allocate(read);
            list.push_back(read);
            psn += read.count;
        end
        wait_allocated();
        closing_seen = 0;
        begin
            int next = 0;
            read_t forced;
            read_t late;
            for (int round = 0; round < 16; round++) begin
                int cut = 1 + round % 8;
                int wait_cycles = 0;
                ready_low = 1'b1;
                for (int whole = 0; whole < 1 + round / 8; whole++) begin
                    send_response(list[next], 0);
                    expect_data(list[next], 0);
                    next++;
                end
                send_response(list[next], 0, -1, -1, 0, cut);
                while ((rx_queue.size() > 0 || cut_step != 0) && wait_cycles < 100) begin
                    @(posedge clk);
                    wait_cycles++;
                end
                repeat (10) @(posedge clk);
                ready_low = 1'b0;
                wait_idle();
                send_response(list[next], 0);
                expect_data(list[next], 0);
                next++;
                wait_idle();
            end

            // The parser fills the builder, so a cut may find it full. The last cut is made
            // with no room shown, and the next response waits behind the closing beat until
            // room is shown again.
            forced = make_read(60, psn, 98, 256, 64'h330000);
            late = make_read(60, psn + 1, 99, 256, 64'h331000);
            allocate(forced);
            allocate(late);
            wait_allocated();
            psn += 2;
            send_response(forced, 0, -1, -1, 0, 5);
            send_response(forced, 0);
            expect_data(forced, 0);
            while (!(rx_queue.size() > 0 && rx_queue[0].cut)) @(posedge clk);
            force u_parser.beat_space = 5'd0;
            repeat (40) @(posedge clk);
            if (rx_queue.size() == 0 || rx_queue[0].cut) begin
                $display("ERROR: a packet was taken while the cut response was still closing");
                errors++;
            end
            release u_parser.beat_space;
            wait_idle();
            send_response(late, 0);
            expect_data(late, 0);
            wait_idle();
        end
        if (closing_seen == 0) begin
            $display("ERROR: no cut met a full completion builder");
            errors++;
        end
        $display("cut responses: builder full at %0d closing cycles", closing_seen);
        check_count("read_done QP 60 at the end", read_done_count[60] - base_done, 52);
        check_field(60, 0, psn - 1, "last acked PSN at the end of the cuts");
        check_counter(0, 0, "duplicates after cuts");
        check_counter(1, 0, "lost responses after cuts");
        check_counter(3, 1, "unexpected after cuts");
        check_count("parser unexpected after cuts", parse_unexpected_count - base_parse_unexpected, 1);
    endtask

    // The last response of a READ against its QP going down, with the down event swept over
    // the cycles around the decision. Each READ must end exactly once, with its CplD or a CA.
    int race_same_cycle = 0;
    int race_cycle_after = 0;
    int race_last_complete = -10;

    always @(posedge clk) begin
        if (!rst && race_mode) begin
            if (u_tracker.marking && u_tracker.commit && u_tracker.is_response
                && u_tracker.decide_qp == u_tracker.marking_qp && u_tracker.at_expected && u_tracker.last_index) begin
                race_same_cycle++;
            end
            if (u_tracker.marking && race_last_complete == cycle - 1) race_cycle_after++;
            if (u_tracker.commit && u_tracker.complete) race_last_complete = cycle;
        end
    end

    task automatic race_case();
        int psn = 2000;
        int latency = -1;
        int outcome_data = 0;
        int outcome_abort = 0;
        race_mode = 1'b1;
        for (int trial = 0; trial < 34; trial++) begin
            read_t read;
            int offset = trial / 2 - 10;
            int done_before;
            int start;
            set_acked(61, psn - 1);
            qp_enable[61] = 1'b1;
            read = make_read(61, psn, trial, (trial % 2 == 0) ? 8 : 512, 64'h400000 + 1024 * trial);
            allocate(read);
            wait_allocated();
            psn += read.count;
            race_data = 0;
            race_aborts = 0;
            if (read.count == 2) begin
                // the first response is accepted well before the sweep
                race_mode = 1'b0;
                send_response(read, 0);
                expect_data(read, 0);
                wait_idle();
                race_mode = 1'b1;
            end
            expect_data(read, read.count - 1);
            race_data_tlp = expected.pop_back();
            expect_abort(read, read.count - 1);
            race_abort_tlp = abort_expected.pop_back();
            done_before = read_done_count[61];
            repeat (10) @(posedge clk);
            @(negedge clk);
            start = cycle;
            send_response(read, read.count - 1);
            if (latency < 0) begin
                // the first trial only measures the cycle of the decision
                while (!(u_tracker.commit && u_tracker.complete)) @(posedge clk);
                latency = cycle - start;
                $display("race: response queued to decision %0d cycles", latency);
            end else begin
                // disable as a ring write does: enable low next cycle, down event 3 cycles after
                while (cycle < start + latency + offset - 4) @(negedge clk);
                qp_enable[61] = 1'b0;
                repeat (2) @(negedge clk);
                qp_down_valid <= 1'b1;
                qp_down_qp <= 7'd61;
                @(negedge clk);
                qp_down_valid <= 1'b0;
            end
            // the CA walker visits one ORT entry per cycle
            repeat (300) @(posedge clk);
            if (race_data + race_aborts != 1) begin
                $display("ERROR: race trial %0d (offset %0d) ended with %0d CplD and %0d CA", trial, offset,
                         race_data, race_aborts);
                errors++;
            end
            if (read_done_count[61] - done_before != 1) begin
                $display("ERROR: race trial %0d ended %0d times", trial, read_done_count[61] - done_before);
                errors++;
            end
            outcome_data += race_data;
            outcome_abort += race_aborts;
        end
        race_mode = 1'b0;
        $display("race: %0d READs completed with data, %0d with CA, decision in the marking cycle %0d, marking right after the decision %0d",
                 outcome_data, outcome_abort, race_same_cycle, race_cycle_after);
        if (outcome_data == 0 || outcome_abort == 0 || race_same_cycle == 0 || race_cycle_after == 0) begin
            $display("ERROR: the sweep missed one side of the race");
            errors++;
        end
        qp_enable[61] = 1'b1;
    endtask

    // DEBUG TRACE
    int hold_seen = 0;

    always @(posedge clk) begin
        if (!rst && u_tracker.decide_valid && u_tracker.hold_for_update) hold_seen++;
        if (trace && u_tracker.commit) begin
            $display("%0d commit abort %0d kind %0d qp %0d psn %0d found %0d entry %0d k %0d live %0d accept %0d lost %0d dup %0d flush %0d",
                     cycle, u_tracker.decide_abort, u_tracker.decide_kind, u_tracker.decide_qp,
                     u_tracker.decide_psn, u_tracker.decide_found, u_tracker.decide_entry,
                     u_tracker.index, u_tracker.decide_live, u_tracker.accept, u_tracker.lost,
                     u_tracker.duplicate, u_tracker.flush);
        end
    end

    // RANDOM TRAFFIC AGAINST A MODEL
    // The model applies the message rules in arrival order and predicts every completion,
    // every event to the ack pipe and the tracker counters.
    typedef struct {
        int read_index;
        int received;
    } live_t;

    typedef struct {
        int kind;
        int qp;
        int psn;
    } event_t;

    event_t expected_events [$];
    int     events_seen = 0;

    always @(posedge clk) begin
        if (event_valid && check_events) begin
            events_seen++;
            if (expected_events.size() == 0) begin
                $display("ERROR: unexpected event %0d QP %0d PSN %0d", event_kind, event_qp, event_psn);
                errors++;
            end else begin
                event_t want;
                want = expected_events.pop_front();
                if (want.kind != event_kind || want.qp != event_qp || want.psn != event_psn) begin
                    $display("ERROR: event %0d is %0d/%0d/%0d, expected %0d/%0d/%0d", events_seen,
                             event_kind, event_qp, event_psn, want.kind, want.qp, want.psn);
                    errors++;
                end
            end
        end
    end

    bit check_events = 1'b0;

    function automatic int psn_add(int psn, int delta);
        return (psn + delta) & 'hFFFFFF;
    endfunction

    function automatic bit at_or_after(int a, int b);
        return ((a - b) & 'hFFFFFF) < 'h800000;
    endfunction

    function automatic void push_event(int kind, int qp, int psn);
        event_t item;
        item.kind = kind;
        item.qp = qp;
        item.psn = psn & 'hFFFFFF;
        expected_events.push_back(item);
    endfunction

    task automatic random_case();
        localparam int QPS = 4;
        live_t live [QPS][$];
        int    next_psn [QPS];
        int    model_duplicate = 0;
        int    model_lost = 0;
        int    model_unexpected = 0;
        int    done_before [QPS];
        int    done_expected [QPS];
        check_events = 1'b1;
        rx_gap_percent = 10;
        ready_random = 1'b1;
        for (int q = 0; q < QPS; q++) begin
            next_psn[q] = (q == 1) ? 'hFFFFE0 : 1000 * q + 50;
            set_acked(50 + q, psn_add(next_psn[q], -1));
            done_before[q] = read_done_count[50 + q];
            done_expected[q] = 0;
        end
        for (int round = 0; round < 3; round++) begin
            // allocate a batch of reads on each QP, with WRITE PSNs between some of them,
            // once the messages of the round before are decided
            wait_idle(40000);
            for (int n = 0; n < 28; n++) begin
                int q = n % QPS;
                int length = ($urandom_range(3) == 0) ? $urandom_range(512, 257) : $urandom_range(64, 1);
                longint address = 64'h100000 * (q + 1) + 1024 * (round * 32 + n) + $urandom_range(63);
                read_t read = make_read(50 + q, next_psn[q], (round * 32 + n) % 256, length, address);
                live_t item;
                allocate(read);
                item.read_index = reads.size() - 1;
                item.received = 0;
                live[q].push_back(item);
                next_psn[q] = psn_add(next_psn[q], read.count + (($urandom_range(2) == 0) ? 1 : 0));
            end
            wait_allocated();

            // messages, mostly the expected next response
            for (int step = 0; step < 160 || live[0].size() + live[1].size() + live[2].size() + live[3].size() > 0; step++) begin
                int q = $urandom_range(QPS - 1);
                int choice = $urandom_range(99);
                bool_message(q, choice, step >= 160, live, next_psn, model_duplicate, model_lost,
                             model_unexpected, done_expected);
                if (rx_queue.size() > 40) begin
                    while (rx_queue.size() > 10) @(posedge clk);
                end
            end
        end
        wait_idle(40000);
        check_count("events left", expected_events.size(), 0);
        for (int q = 0; q < QPS; q++) begin
            check_count($sformatf("read_done QP %0d", 50 + q), read_done_count[50 + q] - done_before[q], done_expected[q]);
        end
        check_counter(0, model_duplicate, "duplicates");
        check_counter(1, model_lost, "lost responses");
        check_counter(3, model_unexpected, "unexpected");
        check_events = 1'b0;
        rx_gap_percent = 0;
        ready_random = 1'b0;
    endtask

    // One message on QP q; when draining, only expected responses are sent
    task automatic bool_message(int q, int choice, bit drain, ref live_t live [4][$], ref int next_psn [4],
                                ref int model_duplicate, ref int model_lost, ref int model_unexpected,
                                ref int done_expected [4]);
        int qp = 50 + q;
        if (trace) $display("%0d model qp %0d choice %0d live %0d head psn %0d received %0d", cycle, qp, choice,
                            live[q].size(), (live[q].size() > 0) ? reads[live[q][0].read_index].psn : -1,
                            (live[q].size() > 0) ? live[q][0].received : -1);
        if (live[q].size() == 0) begin
            if (drain) return;
            // no READ live: an ACK moves the ack state, a response is unexpected
            if (choice < 50) begin
                send_ack(qp, psn_add(next_psn[q], -1));
                push_event(0, qp, psn_add(next_psn[q], -1));
            end else if (reads.size() > 0) begin
                read_t stale = reads[reads.size() - 1];
                stale.qp = qp;
                stale.psn = psn_add(next_psn[q], -1);
                send_response(stale, 0);
                model_unexpected++;
            end
            return;
        end
        begin
            live_t head = live[q][0];
            read_t read = reads[head.read_index];
            int expected_psn = psn_add(read.psn, head.received);
            if (drain || choice < 55) begin
                send_response(read, head.received);
                expect_data(read, head.received);
                push_event(0, qp, expected_psn);
                live[q][0].received++;
                if (live[q][0].received == read.count) begin
                    void'(live[q].pop_front());
                    done_expected[q]++;
                end
            end else if (choice < 65) begin
                // duplicate of an answered response, or of the one before this READ
                if (head.received > 0) begin
                    send_response(read, $urandom_range(head.received - 1));
                end else begin
                    read_t earlier = read;
                    earlier.psn = psn_add(read.psn, -1);
                    send_response(earlier, 0, response_opcode(0, 1));
                end
                model_duplicate++;
            end else if (choice < 72 && head.received + 1 < read.count) begin
                // a later response of the READ: the expected one was lost
                send_response(read, head.received + 1);
                push_event(1, qp, expected_psn);
                model_lost++;
            end else if (choice < 78) begin
                // right PSN, wrong length or wrong opcode
                if (choice < 75) send_response(read, head.received, -1, -1, 1 + $urandom_range(2));
                else send_response(read, head.received, (read.count == 1) ? 'h0F : 'h10);
                model_unexpected++;
            end else if (choice < 88) begin
                // ACK below or beyond the expected PSN: beyond it is handled as a sequence NAK
                int psn = psn_add(expected_psn, $urandom_range(6) - 3);
                send_ack(qp, psn);
                if (at_or_after(psn, expected_psn)) push_event(1, qp, expected_psn);
                else push_event(0, qp, psn);
            end else if (choice < 96) begin
                int psn = psn_add(expected_psn, $urandom_range(6) - 3);
                send_ack(qp, psn, 'h60);
                if (at_or_after(psn_add(psn, -1), expected_psn)) push_event(1, qp, expected_psn);
                else push_event(1, qp, psn);
            end else begin
                // a response for a QP that is not enabled
                read_t stray = read;
                stray.qp = 100;
                send_response(stray, head.received);
                model_unexpected++;
            end
        end
    endtask

    // MAIN
    initial begin
        string test;
        if (!$value$plusargs("test=%s", test)) test = "all";
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst <= 1'b0;
        for (int qp = 0; qp < 64; qp++) qp_enable[qp] = 1'b1;
        repeat (5) @(posedge clk);
        set_acked(3, 99);
        set_acked(4, 4999);
        set_acked(9, 'hFFFFEF);
        set_acked(10, 6);
        set_acked(12, 299);
        set_acked(20, 899);
        set_acked(30, 1199);
        set_acked(40, 19999);

        if (test == "all" || test == "stream") begin
            stream_small();
            stream_large();
        end
        if (test == "all" || test == "mixed") mixed_sizes();
        if (test == "all" || test == "errors") error_cases();
        if (test == "all" || test == "hold") hold_case();
        if (test == "all" || test == "full") full_case();
        if (test == "all" || test == "fatal") fatal_case();
        if (test == "all" || test == "retry") retry_case();
        if (test == "all" || test == "backpressure") backpressure_case();
        if (test == "all" || test == "errcpl") error_completion_case();
        if (test == "all" || test == "random") random_case();
        if (test == "all" || test == "cut") cut_case();
        if (test == "all" || test == "race") race_case();

        repeat (20) @(posedge clk);
        if (expected.size() + abort_expected.size() != 0) begin
            $display("ERROR: %0d TLPs never seen", expected.size() + abort_expected.size());
            errors++;
        end
        if (errors == 0) $display("PASS rx_path_tb %s", test);
        else $display("FAIL rx_path_tb %s: %0d errors", test, errors);
        $finish;
    end

    initial begin
        #400000;
        $display("FAIL rx_path_tb: watchdog");
        $finish;
    end

endmodule
