// Two random packet sources through tx_merge and tx_crc, checked packet by packet at the FIFO side.
module tx_path_tb;

    localparam int PACKETS = 3000;
    localparam int MAX_BYTES = 288;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = ~clk;

    // PACKET STORE
    logic [7:0] packet_byte [2][PACKETS][MAX_BYTES];
    int         packet_length [2][PACKETS];

    function automatic logic [31:0] reference_crc(int source, int index);
        logic [31:0] crc;
        logic [7:0]  value;
        crc = 32'd0;
        for (int position = 0; position < packet_length[source][index]; position++) begin
            value = (position == 4) ? 8'hFF : packet_byte[source][index][position];
            crc = crc ^ {24'd0, value};
            for (int step = 0; step < 8; step++) begin
                crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
            end
        end
        return crc;
    endfunction

    task automatic build_packet(int source, int index);
        int is_read;
        int dma_length;
        int total;
        is_read = ($urandom % 4) == 0;
        dma_length = is_read ? 1 + ($urandom % 575) : 1 + ($urandom % 256);
        total = is_read ? 28 : 28 + ((dma_length + 3) / 4) * 4;
        for (int position = 0; position < MAX_BYTES; position++) begin
            packet_byte[source][index][position] = 8'($urandom);
        end
        packet_byte[source][index][0] = is_read ? 8'h0C : 8'h0A;
        packet_byte[source][index][4] = 8'h00;
        packet_byte[source][index][24] = 8'h00;
        packet_byte[source][index][25] = 8'h00;
        packet_byte[source][index][26] = 8'(dma_length >> 8);
        packet_byte[source][index][27] = 8'(dma_length);
        packet_length[source][index] = total;
    endtask

    // SOURCES
    logic         source_valid [2];
    logic         source_ready [2];
    logic [255:0] source_data [2];
    logic [5:0]   source_bytes [2];
    logic         source_last [2];
    logic [2:0]   source_shift [2];
    int           source_packet [2];
    int           source_beat [2];
    int           source_rate [2];
    logic         replay_busy;

    task automatic present(int source);
        int index;
        int beats;
        int remaining;
        index = source_packet[source];
        beats = (packet_length[source][index] + 31) / 32;
        remaining = packet_length[source][index] - 32 * source_beat[source];
        for (int lane = 0; lane < 32; lane++) begin
            source_data[source][8*lane +: 8] <= (lane < remaining) ? packet_byte[source][index][32*source_beat[source] + lane] : 8'h00;
        end
        source_bytes[source] <= 6'((remaining >= 32) ? 32 : remaining);
        source_last[source] <= source_beat[source] == beats - 1;
        source_shift[source] <= 3'(((32 - packet_length[source][index] % 32) % 32) / 4);
        source_valid[source] <= 1'b1;
    endtask

    for (genvar source = 0; source < 2; source++) begin : g_source
        always @(posedge clk) begin
            if (rst) begin
                source_valid[source] <= 1'b0;
                source_packet[source] = 0;
                source_beat[source] = 0;
            end else begin
                if (source_valid[source] && source_ready[source]) begin
                    if (source_last[source]) begin
                        source_packet[source] = source_packet[source] + 1;
                        source_beat[source] = 0;
                    end else begin
                        source_beat[source] = source_beat[source] + 1;
                    end
                    source_valid[source] <= 1'b0;
                end
                if (!source_valid[source] || source_ready[source]) begin
                    if (source_packet[source] < PACKETS && ($urandom % 100) < source_rate[source]) begin
                        present(source);
                    end
                end
            end
        end
    end

    // DEVICES UNDER TEST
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

    tx_merge u_merge (
        .clk            (clk),
        .rst            (rst),
        .new_valid      (source_valid[0]),
        .new_ready      (source_ready[0]),
        .new_data       (source_data[0]),
        .new_bytes      (source_bytes[0]),
        .new_last       (source_last[0]),
        .new_shift      (source_shift[0]),
        .replay_valid   (source_valid[1]),
        .replay_ready   (source_ready[1]),
        .replay_data    (source_data[1]),
        .replay_bytes   (source_bytes[1]),
        .replay_last    (source_last[1]),
        .replay_shift   (source_shift[1]),
        .replay_busy    (replay_busy),
        .merge_valid    (merge_valid),
        .merge_ready    (merge_ready),
        .merge_data     (merge_data),
        .merge_crc_data (merge_crc_data),
        .merge_bytes    (merge_bytes),
        .merge_last     (merge_last),
        .merge_first    (merge_first)
    );

    tx_crc u_crc (
        .clk            (clk),
        .rst            (rst),
        .merge_valid    (merge_valid),
        .merge_ready    (merge_ready),
        .merge_data     (merge_data),
        .merge_crc_data (merge_crc_data),
        .merge_bytes    (merge_bytes),
        .merge_last     (merge_last),
        .merge_first    (merge_first),
        .txf_valid      (txf_valid),
        .txf_ready      (txf_ready),
        .txf_data       (txf_data),
        .txf_bytes      (txf_bytes),
        .txf_last       (txf_last),
        .txf_crc        (txf_crc)
    );

    // CHECKER
    int         ready_rate;
    int         errors = 0;
    int         received [2];
    logic [7:0] collected [MAX_BYTES];
    int         collected_length;
    int         output_beats;
    int         cycles;

    task automatic check_packet();
        int matched;
        matched = -1;
        for (int source = 1; source >= 0; source--) begin
            if (matched < 0 && received[source] < PACKETS && packet_length[source][received[source]] == collected_length) begin
                matched = source;
                for (int position = 0; position < collected_length; position++) begin
                    if (collected[position] != packet_byte[source][received[source]][position]) begin
                        matched = -1;
                    end
                end
            end
        end
        if (matched < 0) begin
            $display("ERROR packet of %0d bytes matches neither source head", collected_length);
            errors++;
        end else begin
            if (txf_crc != reference_crc(matched, received[matched])) begin
                $display("ERROR crc %08x expected %08x (source %0d packet %0d)", txf_crc, reference_crc(matched, received[matched]), matched, received[matched]);
                errors++;
            end
            received[matched]++;
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            txf_ready <= 1'b0;
            collected_length = 0;
            output_beats = 0;
        end else begin
            if (txf_valid && txf_ready) begin
                output_beats++;
                if (!txf_last && txf_bytes != 6'd32) begin
                    $display("ERROR short beat before the last");
                    errors++;
                end
                for (int lane = 0; lane < 32; lane++) begin
                    if (lane < txf_bytes && collected_length < MAX_BYTES) begin
                        collected[collected_length] = txf_data[8*lane +: 8];
                        collected_length++;
                    end
                end
                if (txf_last) begin
                    check_packet();
                    collected_length = 0;
                end
            end
            txf_ready <= ($urandom % 100) < ready_rate;
        end
    end

    always @(posedge clk) begin
        cycles++;
    end

    // RUN
    task automatic run_phase(int new_rate, int replay_rate, int output_rate, int busy_mode);
        int start;
        source_rate[0] = new_rate;
        source_rate[1] = replay_rate;
        ready_rate = output_rate;
        start = cycles;
        while ((received[0] < PACKETS || received[1] < PACKETS) && cycles - start < 200000) begin
            @(negedge clk);
            replay_busy = (busy_mode == 1) ? (($urandom % 8) != 0) : 1'b0;
        end
    endtask

    initial begin
        for (int source = 0; source < 2; source++) begin
            for (int index = 0; index < PACKETS; index++) begin
                build_packet(source, index);
            end
            received[source] = 0;
        end
        cycles = 0;
        replay_busy = 1'b0;
        source_rate[0] = 0;
        source_rate[1] = 0;
        ready_rate = 100;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        // Only the new source, full rate, never stalled: one beat per cycle
        begin
            int start_cycle;
            int start_beats;
            source_rate[0] = 100;
            repeat (20) @(posedge clk);
            start_cycle = cycles;
            start_beats = output_beats;
            repeat (1000) @(posedge clk);
            $display("FIGURE tx_path_beats_per_kcycle %0d", (output_beats - start_beats) * 1000 / (cycles - start_cycle));
            if (output_beats - start_beats < 999) begin
                $display("ERROR bubbles on an unstalled stream");
                errors++;
            end
        end

        run_phase(70, 60, 60, 1);

        $display("packets new %0d replay %0d", received[0], received[1]);
        if (received[0] != PACKETS || received[1] != PACKETS) begin
            $display("ERROR not every packet arrived");
            errors++;
        end
        if (errors == 0) begin
            $display("PASS tx_path_tb");
        end else begin
            $display("FAIL tx_path_tb errors=%0d", errors);
        end
        $finish;
    end

endmodule
