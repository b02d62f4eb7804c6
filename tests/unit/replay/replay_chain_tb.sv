// Request packets through replay_buffer, tx_merge and tx_crc, with acknowledgements, timeouts and resends.
module replay_chain_tb;

    localparam int MAX_PACKETS = 12000;
    localparam int MAX_BYTES = 288;

    logic clk = 1'b0;
    logic rst = 1'b1;
    int   cycles = 0;
    int   errors = 0;

    always #5 clk = ~clk;

    always @(posedge clk) begin
        cycles++;
        if (cycles > 600000) begin
            $display("FAIL replay_chain_tb: out of time");
            $finish;
        end
    end

    // PACKET STORE
    logic [7:0] packet_byte [MAX_PACKETS][MAX_BYTES];
    int         packet_length [MAX_PACKETS];
    int         packet_qp [MAX_PACKETS];
    int         packet_psn [MAX_PACKETS];
    int         packet_count [MAX_PACKETS];
    int         packet_accept_cycle [MAX_PACKETS];
    bit         packet_old [MAX_PACKETS];       // stored before its QP last went down
    int         packets = 0;
    int         next_psn [128];

    function automatic int packet_beats(int index);
        return (packet_length[index] + 31) / 32;
    endfunction

    function automatic int last_psn(int index);
        return (packet_psn[index] + packet_count[index] - 1) & 24'hFFFFFF;
    endfunction

    function automatic bit at_or_after(int a, int b, int width);
        int distance;
        distance = (a - b) & ((1 << width) - 1);
        return distance < (1 << (width - 1));
    endfunction

    function automatic int make_packet(int qp, int kind);
        int index;
        int dma_length;
        int is_read;
        index = packets;
        packets++;
        is_read = (kind == 0) ? (($urandom % 4) == 0) : (kind == 1);
        if (kind == 3) begin
            dma_length = 4;
        end else if (kind == 4) begin
            dma_length = 256;
        end else begin
            dma_length = is_read ? 1 + ($urandom % 575) : 1 + ($urandom % 256);
        end
        packet_length[index] = is_read ? 28 : 28 + ((dma_length + 3) / 4) * 4;
        packet_qp[index] = qp;
        packet_psn[index] = next_psn[qp];
        packet_count[index] = is_read ? (dma_length + 255) / 256 : 1;
        next_psn[qp] = (next_psn[qp] + packet_count[index]) & 24'hFFFFFF;
        for (int position = 0; position < MAX_BYTES; position++) begin
            packet_byte[index][position] = (position < packet_length[index]) ? 8'($urandom) : 8'h00;
        end
        packet_byte[index][0] = is_read ? 8'h0C : 8'h0A;
        packet_byte[index][1] = is_read ? 8'h00 : 8'(((4 - dma_length % 4) % 4) << 4);
        packet_byte[index][2] = 8'hFF;
        packet_byte[index][3] = 8'hFF;
        packet_byte[index][4] = 8'h00;
        packet_byte[index][8] = 8'h80;
        packet_byte[index][9] = 8'(packet_psn[index] >> 16);
        packet_byte[index][10] = 8'(packet_psn[index] >> 8);
        packet_byte[index][11] = 8'(packet_psn[index]);
        packet_byte[index][24] = 8'h00;
        packet_byte[index][25] = 8'h00;
        packet_byte[index][26] = 8'(dma_length >> 8);
        packet_byte[index][27] = 8'(dma_length);
        if (!is_read) begin
            for (int position = 28 + dma_length; position < packet_length[index]; position++) begin
                packet_byte[index][position] = 8'h00;
            end
        end
        return index;
    endfunction

    function automatic logic [31:0] reference_crc(int index);
        logic [31:0] crc;
        logic [7:0]  value;
        crc = 32'd0;
        for (int position = 0; position < packet_length[index]; position++) begin
            value = (position == 4) ? 8'hFF : packet_byte[index][position];
            crc = crc ^ {24'd0, value};
            for (int step = 0; step < 8; step++) begin
                crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
            end
        end
        return crc;
    endfunction

    // DEVICE SIGNALS
    logic         req_valid;
    logic         req_ready;
    logic [255:0] req_data;
    logic [5:0]   req_bytes;
    logic         req_last;
    logic [6:0]   req_qp;
    logic [3:0]   req_beats;
    logic         shadow_write_valid;
    logic [6:0]   shadow_write_qp;
    logic [12:0]  shadow_write_psn;
    logic         resend_valid;
    logic         resend_ready;
    logic [6:0]   resend_qp;
    logic [23:0]  resend_psn;
    logic         timeout_valid;
    logic         timeout_ready;
    logic [6:0]   timeout_qp;
    logic [127:0] qp_enable;
    logic [127:0] qp_error;
    logic [23:0]  cfg_timeout_cycles;
    logic [10:0]  replay_occupancy;
    logic         replay_resend_active;
    logic         new_valid;
    logic         new_ready;
    logic [255:0] new_data;
    logic [5:0]   new_bytes;
    logic         new_last;
    logic [2:0]   new_shift;
    logic         replay_valid;
    logic         replay_ready;
    logic [255:0] replay_data;
    logic [5:0]   replay_bytes;
    logic         replay_last;
    logic [2:0]   replay_shift;
    logic         replay_busy;
    logic         merge_valid;
    logic         merge_ready;
    logic [255:0] merge_data;
    logic [255:0] merge_crc_data;
    logic [5:0]   merge_bytes;
    logic         merge_last;
    logic         merge_first;
    logic         txf_valid;
    logic         txf_ready;
    logic [255:0] txf_data;
    logic [5:0]   txf_bytes;
    logic         txf_last;
    logic [31:0]  txf_crc;

    replay_buffer u_buffer (.*);
    tx_merge u_merge (.*);
    tx_crc u_crc (.*);

    // REQUEST DRIVER
    int send_queue [$];
    int send_rate = 100;
    int send_packet = -1;
    int send_beat = 0;
    int accepted [$];
    int accepted_beats = 0;
    int first_accept_cycle = 0;
    int last_accept_cycle = 0;

    task automatic present_beat();
        int remaining;
        remaining = packet_length[send_packet] - 32 * send_beat;
        for (int lane = 0; lane < 32; lane++) begin
            req_data[8*lane +: 8] <= (lane < remaining) ? packet_byte[send_packet][32*send_beat + lane] : 8'h00;
        end
        req_bytes <= 6'((remaining >= 32) ? 32 : remaining);
        req_last <= remaining <= 32;
        req_qp <= (send_beat == 0) ? 7'(packet_qp[send_packet]) : 7'($urandom);
        req_beats <= (send_beat == 0) ? 4'(packet_beats(send_packet)) : 4'($urandom);
        req_valid <= 1'b1;
    endtask

    always @(posedge clk) begin
        if (rst) begin
            req_valid <= 1'b0;
            send_packet = -1;
            send_beat = 0;
        end else begin
            if (req_valid && req_ready) begin
                if (send_beat == 0) begin
                    packet_accept_cycle[send_packet] = cycles;
                    accepted.push_back(send_packet);
                end
                if (accepted_beats == 0) begin
                    first_accept_cycle = cycles;
                end
                last_accept_cycle = cycles;
                accepted_beats++;
                send_beat++;
                if (req_last) begin
                    send_packet = -1;
                    send_beat = 0;
                end
                req_valid <= 1'b0;
            end
            if (!req_valid || req_ready) begin
                if (send_packet < 0 && send_queue.size() > 0 && ($urandom % 100) < send_rate) begin
                    send_packet = send_queue.pop_front();
                end
                if (send_packet >= 0 && (send_beat > 0 || req_valid || ($urandom % 100) < send_rate)) begin
                    present_beat();
                end
            end
        end
    end

    // SOURCE MONITORS
    int         new_seen [$];
    int         replay_seen [$];
    int         replay_expected [$];
    logic [7:0] new_bytes_collected [MAX_BYTES];
    int         new_length = 0;
    logic [7:0] replay_bytes_collected [MAX_BYTES];
    int         replay_length = 0;
    int         new_first_shift;
    int         replay_first_shift;

    function automatic int expected_shift(int index);
        return ((32 - packet_length[index] % 32) % 32) / 4;
    endfunction

    function automatic bit same_packet(int index, int length, bit from_replay);
        if (packet_length[index] != length) begin
            return 1'b0;
        end
        for (int position = 0; position < length; position++) begin
            if ((from_replay ? replay_bytes_collected[position] : new_bytes_collected[position]) != packet_byte[index][position]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            new_length = 0;
            replay_length = 0;
        end
        if (!rst && new_valid && new_ready) begin
            if (new_length == 0) begin
                new_first_shift = new_shift;
            end else if (new_shift != 3'(new_first_shift)) begin
                $display("ERROR new path shift changed inside a packet");
                errors++;
            end
            for (int lane = 0; lane < new_bytes; lane++) begin
                new_bytes_collected[new_length] = new_data[8*lane +: 8];
                new_length++;
            end
            if (new_last) begin
                if (new_seen.size() >= accepted.size() || !same_packet(accepted[new_seen.size()], new_length, 1'b0)) begin
                    $display("ERROR new path packet %0d differs from the accepted one", new_seen.size());
                    errors++;
                end else if (new_first_shift != expected_shift(accepted[new_seen.size()])) begin
                    $display("ERROR new path shift %0d", new_first_shift);
                    errors++;
                end
                new_seen.push_back(accepted[new_seen.size()]);
                new_length = 0;
            end
        end
        if (!rst && replay_valid && replay_ready) begin
            if (replay_length == 0) begin
                replay_first_shift = replay_shift;
            end
            for (int lane = 0; lane < replay_bytes; lane++) begin
                replay_bytes_collected[replay_length] = replay_data[8*lane +: 8];
                replay_length++;
            end
            if (replay_last) begin
                if (replay_seen.size() >= replay_expected.size() || !same_packet(replay_expected[replay_seen.size()], replay_length, 1'b1)) begin
                    $display("ERROR resent packet %0d (%0d bytes) is not the expected one", replay_seen.size(), replay_length);
                    errors++;
                    replay_seen.push_back(-1);
                end else begin
                    if (replay_first_shift != expected_shift(replay_expected[replay_seen.size()])) begin
                        $display("ERROR replay shift %0d", replay_first_shift);
                        errors++;
                    end
                    replay_seen.push_back(replay_expected[replay_seen.size()]);
                end
                replay_length = 0;
            end
        end
    end

    // FIFO SIDE CHECKER
    // Copies of one packet can come from both sources, so every interleaving that still fits is kept.
    int         fifo_ready_rate = 100;
    logic [7:0] fifo_bytes [MAX_BYTES];
    int         fifo_length = 0;
    int         fifo_first_cycle = -1;
    int         fifo_packets = 0;
    int         interleavings [$];
    int         sent [$];

    task automatic check_fifo_packet();
        int next [$];
        int matched;
        matched = -1;
        foreach (interleavings[k]) begin
            int new_index;
            int replay_index;
            new_index = interleavings[k] / 65536;
            replay_index = interleavings[k] % 65536;
            if (new_index < new_seen.size() && fifo_matches(new_seen[new_index])) begin
                next.push_back((new_index + 1) * 65536 + replay_index);
                matched = new_seen[new_index];
            end
            if (replay_index < replay_seen.size() && replay_seen[replay_index] >= 0 && fifo_matches(replay_seen[replay_index])) begin
                next.push_back(new_index * 65536 + replay_index + 1);
                matched = replay_seen[replay_index];
            end
        end
        next = next.unique();
        if (next.size() == 0) begin
            $display("ERROR FIFO packet %0d of %0d bytes fits no interleaving of the sources", fifo_packets, fifo_length);
            errors++;
        end else begin
            interleavings = next;
            if (txf_crc != reference_crc(matched)) begin
                $display("ERROR FIFO crc %08x expected %08x", txf_crc, reference_crc(matched));
                errors++;
            end
            sent.push_back(matched);
        end
        fifo_packets++;
    endtask

    function automatic bit fifo_matches(int index);
        if (packet_length[index] != fifo_length) begin
            return 1'b0;
        end
        for (int position = 0; position < fifo_length; position++) begin
            if (fifo_bytes[position] != packet_byte[index][position]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            txf_ready <= 1'b0;
            fifo_length = 0;
        end else begin
            if (txf_valid && txf_ready) begin
                if (fifo_first_cycle < 0) begin
                    fifo_first_cycle = cycles;
                end
                if (!txf_last && txf_bytes != 6'd32) begin
                    $display("ERROR short FIFO beat before the last");
                    errors++;
                end
                for (int lane = 0; lane < txf_bytes; lane++) begin
                    if (fifo_length < MAX_BYTES) begin
                        fifo_bytes[fifo_length] = txf_data[8*lane +: 8];
                        fifo_length++;
                    end
                end
                if (txf_last) begin
                    check_fifo_packet();
                    fifo_length = 0;
                end
            end
            txf_ready <= ($urandom % 100) < fifo_ready_rate;
        end
    end

    // ACKNOWLEDGEMENTS
    int acked_psn [128];
    int ack_delay = 30;
    bit ack_enable [128];
    int ack_due [$];
    int ack_qp [$];
    int ack_psn [$];
    int direct_qp [$];
    int direct_psn [$];
    int sent_handled = 0;
    int oldest_unfreed = 0;

    always @(posedge clk) begin
        if (rst) begin
            shadow_write_valid <= 1'b0;
        end else begin
            while (sent_handled < sent.size()) begin
                if (ack_enable[packet_qp[sent[sent_handled]]]) begin
                    ack_due.push_back(cycles + ack_delay + ($urandom % 8));
                    ack_qp.push_back(packet_qp[sent[sent_handled]]);
                    ack_psn.push_back(last_psn(sent[sent_handled]));
                end
                sent_handled++;
            end
            shadow_write_valid <= 1'b0;
            if (direct_qp.size() > 0) begin
                acked_psn[direct_qp[0]] = direct_psn[0];
                shadow_write_valid <= 1'b1;
                shadow_write_qp <= 7'(direct_qp[0]);
                shadow_write_psn <= 13'(direct_psn[0]);
                void'(direct_qp.pop_front());
                void'(direct_psn.pop_front());
            end else if (ack_due.size() > 0 && ack_due[0] <= cycles) begin
                void'(ack_due.pop_front());
                if (at_or_after(ack_psn[0], acked_psn[ack_qp[0]], 24)) begin
                    acked_psn[ack_qp[0]] = ack_psn[0];
                    shadow_write_valid <= 1'b1;
                    shadow_write_qp <= 7'(ack_qp[0]);
                    shadow_write_psn <= 13'(ack_psn[0]);
                end
                void'(ack_qp.pop_front());
                void'(ack_psn.pop_front());
            end
        end
    end

    // A direct write of the shadow, as the ack pipe makes when a QP is configured
    task automatic ack_directly(int qp, int psn);
        direct_qp.push_back(qp);
        direct_psn.push_back(psn);
        while (direct_qp.size() > 0) begin
            @(posedge clk);
        end
    endtask

    // Packets are freed in order, so the model frees the longest acknowledged prefix.
    function automatic int model_occupancy();
        int beats;
        while (oldest_unfreed < accepted.size() && (at_or_after(acked_psn[packet_qp[accepted[oldest_unfreed]]], last_psn(accepted[oldest_unfreed]), 24) || qp_error[packet_qp[accepted[oldest_unfreed]]] || packet_old[accepted[oldest_unfreed]])) begin
            oldest_unfreed++;
        end
        beats = 0;
        for (int k = oldest_unfreed; k < accepted.size(); k++) begin
            beats += packet_beats(accepted[k]);
        end
        return beats;
    endfunction

    // TIMEOUTS
    int timeouts = 0;
    int last_timeout_qp = -1;
    bit timeout_accept = 1'b1;

    always @(posedge clk) begin
        if (rst) begin
            timeout_ready <= 1'b0;
        end else begin
            if (timeout_valid && timeout_ready) begin
                timeouts++;
                last_timeout_qp = timeout_qp;
            end
            timeout_ready <= timeout_accept;
        end
    end

    // HELPERS
    task automatic wait_idle(int limit);
        int start;
        start = cycles;
        while ((send_queue.size() > 0 || send_packet >= 0 || fifo_packets < new_seen.size() + replay_seen.size() || new_seen.size() < accepted.size() || ack_due.size() > 0) && cycles - start < limit) begin
            @(posedge clk);
        end
        repeat (60) @(posedge clk);
    endtask

    task automatic check_occupancy(string label);
        int expected;
        expected = model_occupancy();
        if (replay_occupancy != 11'(expected)) begin
            $display("ERROR %s: occupancy %0d, model %0d", label, replay_occupancy, expected);
            errors++;
        end else begin
            $display("%s: occupancy %0d as modelled", label, expected);
        end
    endtask

    task automatic request_resend(int qp, int psn);
        @(negedge clk);
        while (!resend_ready) begin
            @(negedge clk);
        end
        resend_valid = 1'b1;
        resend_qp = 7'(qp);
        resend_psn = 24'(psn);
        @(negedge clk);
        resend_valid = 1'b0;
        @(posedge clk);
        if (resend_ready) begin
            $display("ERROR resend slot still free after a request");
            errors++;
        end
    endtask

    function automatic void expect_resend(int qp, int psn);
        void'(model_occupancy());
        for (int k = oldest_unfreed; k < accepted.size(); k++) begin
            if (packet_qp[accepted[k]] == qp && at_or_after(last_psn(accepted[k]), psn, 24) && !packet_old[accepted[k]]) begin
                replay_expected.push_back(accepted[k]);
            end
        end
    endfunction

    // Resent packets leave as one run: once the first resent packet has entered tx_merge, no
    // new packet may enter until the last one has.
    int resend_left = 0;
    bit resend_started = 1'b0;
    int interleaved = 0;

    always @(posedge clk) begin
        if (!rst && resend_left > 0) begin
            if (new_valid && new_ready && resend_started) begin
                interleaved++;
                $display("ERROR new packet entered tx_merge inside a resend, %0d resent packets still to come", resend_left);
                errors++;
            end
            if (replay_valid && replay_ready) begin
                resend_started = 1'b1;
                if (replay_last) begin
                    resend_left--;
                end
            end
        end
    end

    task automatic wait_resend_done();
        int start;
        start = cycles;
        while (replay_resend_active && cycles - start < 20000) begin
            @(posedge clk);
        end
        if (replay_resend_active) begin
            $display("ERROR resend did not finish");
            errors++;
        end
    endtask

    // SCENARIOS
    initial begin
        int index;
        int head;
        int chosen;

        qp_enable = '1;
        qp_error = '0;
        cfg_timeout_cycles = 24'hFFFFFF;
        resend_valid = 1'b0;
        resend_qp = '0;
        resend_psn = '0;
        interleavings.push_back(0);
        for (int qp = 0; qp < 128; qp++) begin
            next_psn[qp] = $urandom & 24'hFFFFFF;
            if (qp == 6) begin
                next_psn[qp] = 24'hFFFFF0;
            end
            acked_psn[qp] = (next_psn[qp] - 1) & 24'hFFFFFF;
            ack_enable[qp] = 1'b1;
        end
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        for (int qp = 0; qp < 8; qp++) begin
            ack_directly(qp, acked_psn[qp]);
        end
        repeat (10) @(posedge clk);

        // Latency with every stage empty
        index = make_packet(1, 1);
        send_queue.push_back(index);
        while (fifo_first_cycle < 0) begin
            @(posedge clk);
        end
        $display("FIGURE req_to_txf_cycles %0d", fifo_first_cycle - packet_accept_cycle[index]);
        wait_idle(2000);
        check_occupancy("after one packet");

        // Mixed traffic with random gaps, FIFO backpressure and delayed acknowledgements
        send_rate = 85;
        fifo_ready_rate = 70;
        ack_delay = 150;
        for (int k = 0; k < 2500; k++) begin
            send_queue.push_back(make_packet($urandom % 8, 0));
        end
        wait_idle(100000);
        check_occupancy("mixed traffic");

        // Fill without acknowledgements until intake stalls
        send_rate = 100;
        fifo_ready_rate = 100;
        for (int qp = 0; qp < 8; qp++) begin
            ack_enable[qp] = 1'b0;
        end
        for (int k = 0; k < 400; k++) begin
            send_queue.push_back(make_packet($urandom % 8, 0));
        end
        repeat (3000) @(posedge clk);
        check_occupancy("full");
        if (send_packet < 0 || send_beat != 0) begin
            $display("ERROR intake did not stall at a packet boundary");
            errors++;
        end else if (1024 - replay_occupancy >= packet_beats(send_packet)) begin
            $display("ERROR intake stalled with %0d free beats for a packet of %0d", 1024 - replay_occupancy, packet_beats(send_packet));
            errors++;
        end
        if (timeouts != 0) begin
            $display("ERROR timeout raised while disabled");
            errors++;
        end

        // Timeout for the head packet, held until taken, then counted again
        void'(model_occupancy());
        head = accepted[oldest_unfreed];
        timeout_accept = 1'b0;
        cfg_timeout_cycles = 24'd300;
        repeat (400) @(posedge clk);
        if (!timeout_valid || timeout_qp != 7'(packet_qp[head])) begin
            $display("ERROR no timeout for QP %0d (valid %0d qp %0d)", packet_qp[head], timeout_valid, timeout_qp);
            errors++;
        end
        repeat (100) @(posedge clk);
        if (!timeout_valid) begin
            $display("ERROR timeout dropped before it was taken");
            errors++;
        end
        timeout_accept = 1'b1;
        repeat (5) @(posedge clk);
        timeout_accept = 1'b0;
        repeat (320) @(posedge clk);
        if (timeouts != 1 || !timeout_valid) begin
            $display("ERROR timeout count did not restart (%0d taken)", timeouts);
            errors++;
        end
        timeout_accept = 1'b1;
        cfg_timeout_cycles = 24'hFFFFFF;
        repeat (5) @(posedge clk);
        $display("timeouts taken %0d, QP %0d", timeouts, last_timeout_qp);

        // Resend on a full buffer, from the PSN after the first stored packet of one QP
        wait_idle(20000);
        chosen = -1;
        for (int k = oldest_unfreed; k < accepted.size() && chosen < 0; k++) begin
            if (packet_qp[accepted[k]] == 3 && packet_count[accepted[k]] >= 2) begin
                chosen = accepted[k];
            end
        end
        if (chosen < 0) begin
            chosen = accepted[oldest_unfreed];
        end
        expect_resend(packet_qp[chosen], (packet_psn[chosen] + 1) & 24'hFFFFFF);
        $display("resend QP %0d from PSN %06x: %0d packets expected", packet_qp[chosen], (packet_psn[chosen] + 1) & 24'hFFFFFF, replay_expected.size());
        fifo_ready_rate = 40;
        request_resend(packet_qp[chosen], (packet_psn[chosen] + 1) & 24'hFFFFFF);
        wait_resend_done();
        fifo_ready_rate = 100;
        wait_idle(20000);
        if (replay_seen.size() != replay_expected.size()) begin
            $display("ERROR %0d packets resent, %0d expected", replay_seen.size(), replay_expected.size());
            errors++;
        end

        // Resend of a QP in the error state sends nothing, and its packets are freed without acknowledgement
        qp_error[5] = 1'b1;
        request_resend(5, 0);
        wait_resend_done();
        repeat (50) @(posedge clk);
        if (replay_seen.size() != replay_expected.size()) begin
            $display("ERROR packets resent for a QP in the error state");
            errors++;
        end
        check_occupancy("after QP 5 error");

        // Acknowledge every QP but QP 5, whose packets must be freed by its error state alone
        for (int qp = 0; qp < 8; qp++) begin
            ack_enable[qp] = qp != 5;
        end
        for (int qp = 0; qp < 8; qp++) begin
            if (qp != 5) begin
                ack_directly(qp, (next_psn[qp] - 1) & 24'hFFFFFF);
            end
        end
        wait_idle(50000);
        for (int qp = 0; qp < 8; qp++) begin
            if (qp != 5) begin
                ack_directly(qp, (next_psn[qp] - 1) & 24'hFFFFFF);
            end
        end
        repeat (100) @(posedge clk);
        check_occupancy("QP 5 packets freed in the error state");
        qp_error[5] = 1'b0;
        ack_enable[5] = 1'b1;
        ack_directly(5, (next_psn[5] - 1) & 24'hFFFFFF);
        repeat (100) @(posedge clk);
        check_occupancy("drained");

        // Resend while other QPs keep sending: QP 4 is never acknowledged until its packets are resent
        ack_delay = 40;
        fifo_ready_rate = 90;
        ack_enable[4] = 1'b0;
        for (int k = 0; k < 120; k++) begin
            send_queue.push_back(make_packet((k % 3 == 0) ? 4 : 2 + (k % 2), 0));
        end
        for (int k = 0; k < 600; k++) begin
            send_queue.push_back(make_packet(2 + (k % 2), 0));
        end
        while (send_queue.size() > 600) begin
            @(posedge clk);
        end
        send_rate = 0;
        while (send_packet >= 0 || new_seen.size() < accepted.size() || fifo_packets < new_seen.size() + replay_seen.size()) begin
            @(posedge clk);
        end
        repeat (100) @(posedge clk);
        void'(model_occupancy());
        head = accepted[oldest_unfreed];
        index = replay_expected.size();
        for (int k = oldest_unfreed; k < accepted.size(); k++) begin
            if (packet_qp[accepted[k]] == 4) begin
                replay_expected.push_back(accepted[k]);
            end
        end
        $display("resend QP 4 during traffic: %0d packets expected", replay_expected.size() - index);
        send_rate = 100;
        chosen = cycles;
        request_resend(4, packet_psn[head]);
        while (!(replay_valid && replay_ready) && cycles - chosen < 2000) begin
            @(posedge clk);
        end
        $display("first resent beat %0d cycles after the request, with intake busy", cycles - chosen);
        if (cycles - chosen > 100) begin
            $display("ERROR resend waited for intake instead of stalling it");
            errors++;
        end
        wait_resend_done();
        ack_enable[4] = 1'b1;
        ack_directly(4, (next_psn[4] - 1) & 24'hFFFFFF);
        wait_idle(50000);
        check_occupancy("after resend during traffic");
        if (replay_seen.size() != replay_expected.size()) begin
            $display("ERROR %0d packets resent, %0d expected", replay_seen.size(), replay_expected.size());
            errors++;
        end

        // Back-to-back one-beat packets on one QP with prompt acknowledgements, and no timeout while the head keeps moving
        chosen = timeouts;
        cfg_timeout_cycles = 24'd200;
        fifo_ready_rate = 100;
        send_rate = 100;
        ack_delay = 40;
        repeat (20) @(posedge clk);
        index = accepted_beats;
        for (int k = 0; k < 3000; k++) begin
            send_queue.push_back(make_packet(1, (k % 3 == 0) ? 3 : 1));
        end
        for (int k = 0; k < 300; k++) begin
            send_queue.push_back(make_packet(1, 4));
        end
        head = cycles;
        while (send_queue.size() > 0) begin
            @(posedge clk);
        end
        while (send_packet >= 0) begin
            @(posedge clk);
        end
        $display("FIGURE replay_intake_beats_per_kcycle %0d", (accepted_beats - index) * 1000 / (last_accept_cycle - head));
        if ((accepted_beats - index) * 1000 / (last_accept_cycle - head) < 995) begin
            $display("ERROR intake fell below one beat per cycle");
            errors++;
        end
        wait_idle(50000);
        check_occupancy("after the throughput run");
        repeat (1000) @(posedge clk);
        if (timeouts != chosen || timeout_valid) begin
            $display("ERROR timeout raised while the head moved or the buffer was empty");
            errors++;
        end

        // Resends of one-beat READs between one-beat WRITEs of another QP, with new packets
        // waiting at tx_merge and the FIFO side at several rates
        cfg_timeout_cycles = 24'hFFFFFF;
        ack_delay = 40;
        for (int round = 0; round < 12; round++) begin
            int first_psn;
            int rates [6] = '{100, 95, 80, 60, 40, 20};
            fifo_ready_rate = 100;
            send_rate = 100;
            ack_enable[7] = 1'b0;
            first_psn = next_psn[7];
            for (int k = 0; k < 6 + round; k++) begin
                send_queue.push_back(make_packet(7, 1));
                if ((k + round) % 3 != 0) send_queue.push_back(make_packet(2, 3));
            end
            while (send_queue.size() > 0 || send_packet >= 0) @(posedge clk);
            while (new_seen.size() < accepted.size() || fifo_packets < new_seen.size() + replay_seen.size()) @(posedge clk);
            repeat (60) @(posedge clk);
            index = replay_expected.size();
            expect_resend(7, first_psn);
            for (int k = 0; k < 200; k++) send_queue.push_back(make_packet(2 + k % 2, (k % 2 == 0) ? 3 : 1));
            fifo_ready_rate = rates[round % 6];
            repeat (30 + round) @(posedge clk);
            resend_started = 1'b0;
            resend_left = replay_expected.size() - index;
            request_resend(7, first_psn);
            wait_resend_done();
            fifo_ready_rate = 100;
            wait_idle(50000);
            if (resend_left != 0) begin
                $display("ERROR round %0d: %0d resent packets missing", round, resend_left);
                errors++;
                resend_left = 0;
            end
            ack_enable[7] = 1'b1;
            ack_directly(7, (next_psn[7] - 1) & 24'hFFFFFF);
            wait_idle(50000);
            // the walker frees one-beat packets one header read at a time, behind the acks
            for (int settle = 0; settle < 2000 && replay_occupancy != 11'(model_occupancy()); settle++) @(posedge clk);
            check_occupancy($sformatf("one-beat resend round %0d", round));
        end
        $display("one-beat resends: %0d new packets entered inside a resend", interleaved);

        $display("packets accepted %0d, new path %0d, resent %0d, to FIFO %0d", accepted.size(), new_seen.size(), replay_seen.size(), fifo_packets);
        if (fifo_packets != new_seen.size() + replay_seen.size() || new_seen.size() != accepted.size()) begin
            $display("ERROR packet counts do not add up");
            errors++;
        end

        // QP 0 set up again while its packets wait behind an unacknowledged packet of QP 1, with next PSN
        // moved 4096 on (acknowledged first) and then one below the stored PSNs (not acknowledged). The
        // old packets must go with QP 1's ACK, no resend may send them, and QP 1's traffic must go on.
        for (int round = 0; round < 2; round++) begin
            int first_old;
            int blocker;
            int accepted_before;
            cfg_timeout_cycles = 24'hFFFFFF;
            fifo_ready_rate = 100;
            send_rate = 100;
            ack_enable[0] = 1'b0;
            ack_enable[1] = 1'b0;
            blocker = make_packet(1, 3);
            send_queue.push_back(blocker);
            first_old = next_psn[0];
            for (int k = 0; k < 8; k++) begin
                send_queue.push_back(make_packet(0, 3));
            end
            while (send_queue.size() > 0 || send_packet >= 0) @(posedge clk);
            while (new_seen.size() < accepted.size() || fifo_packets < new_seen.size() + replay_seen.size()) @(posedge clk);
            repeat (60) @(posedge clk);
            if (round == 0) begin
                ack_directly(0, (next_psn[0] - 1) & 24'hFFFFFF);
            end
            qp_enable[0] = 1'b0;
            void'(model_occupancy());
            for (int k = oldest_unfreed; k < accepted.size(); k++) begin
                if (packet_qp[accepted[k]] == 0) begin
                    packet_old[accepted[k]] = 1'b1;
                end
            end
            repeat (20) @(posedge clk);
            next_psn[0] = (round == 0) ? ((next_psn[0] + 4096) & 24'hFFFFFF) : ((first_old - 1) & 24'hFFFFFF);
            ack_directly(0, (next_psn[0] - 1) & 24'hFFFFFF);
            qp_enable[0] = 1'b1;
            repeat (20) @(posedge clk);
            check_occupancy($sformatf("QP 0 set up again, round %0d", round));

            index = replay_expected.size();
            expect_resend(0, next_psn[0]);
            request_resend(0, next_psn[0]);
            wait_resend_done();
            wait_idle(20000);
            if (replay_seen.size() != replay_expected.size() || replay_expected.size() != index) begin
                $display("ERROR round %0d: %0d packets resent for QP 0 set up again, none expected", round, replay_seen.size() - index);
                errors++;
            end

            ack_directly(1, last_psn(blocker));
            for (int settle = 0; settle < 2000 && replay_occupancy != 11'(model_occupancy()); settle++) @(posedge clk);
            check_occupancy($sformatf("old packets of QP 0 freed behind QP 1, round %0d", round));
            if (replay_occupancy != 11'd0) begin
                $display("ERROR round %0d: %0d beats left stored", round, replay_occupancy);
                errors++;
            end

            ack_enable[0] = 1'b1;
            ack_enable[1] = 1'b1;
            accepted_before = accepted.size();
            for (int k = 0; k < 120; k++) begin
                send_queue.push_back(make_packet(1, 4));
            end
            wait_idle(50000);
            check_occupancy($sformatf("QP 1 traffic after QP 0 was set up again, round %0d", round));
            if (accepted.size() - accepted_before != 120) begin
                $display("ERROR round %0d: %0d of 120 packets accepted", round, accepted.size() - accepted_before);
                errors++;
            end
        end

        // Core reset in mid-traffic empties the buffer, and traffic then starts afresh
        cfg_timeout_cycles = 24'hFFFFFF;
        fifo_ready_rate = 60;
        for (int qp = 0; qp < 8; qp++) begin
            ack_enable[qp] = 1'b0;
        end
        for (int k = 0; k < 200; k++) begin
            send_queue.push_back(make_packet($urandom % 8, 0));
        end
        repeat (400) @(posedge clk);
        while (send_beat == 0) begin
            @(posedge clk);
        end
        @(negedge clk);
        rst = 1'b1;
        repeat (3) @(posedge clk);
        send_queue.delete();
        ack_due.delete();
        ack_qp.delete();
        ack_psn.delete();
        accepted.delete();
        new_seen.delete();
        replay_seen.delete();
        replay_expected.delete();
        sent.delete();
        interleavings.delete();
        interleavings.push_back(0);
        sent_handled = 0;
        oldest_unfreed = 0;
        fifo_packets = 0;
        @(negedge clk);
        rst = 1'b0;
        repeat (2) @(posedge clk);
        if (replay_occupancy != 11'd0 || txf_valid || replay_valid || new_valid) begin
            $display("ERROR state left over after reset");
            errors++;
        end
        for (int qp = 0; qp < 8; qp++) begin
            ack_enable[qp] = 1'b1;
            ack_directly(qp, (next_psn[qp] - 1) & 24'hFFFFFF);
        end
        for (int k = 0; k < 500; k++) begin
            send_queue.push_back(make_packet($urandom % 8, 0));
        end
        wait_idle(50000);
        check_occupancy("after reset and new traffic");
        if (fifo_packets != new_seen.size() || new_seen.size() != accepted.size() || accepted.size() != 500) begin
            $display("ERROR %0d accepted, %0d on the new path, %0d to the FIFO after reset", accepted.size(), new_seen.size(), fifo_packets);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS replay_chain_tb");
        end else begin
            $display("FAIL replay_chain_tb errors=%0d", errors);
        end
        $finish;
    end

endmodule
