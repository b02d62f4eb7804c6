// Unit test of the ack pipe against a per-QP model, with dense events on few QPs.
`timescale 1ns/1ps
module ack_context_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #1 clk = ~clk;

    int errors = 0;
    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // DUT
    logic         event_valid = 1'b0;
    logic [1:0]   event_kind = '0;
    logic [6:0]   event_qp = '0;
    logic [23:0]  event_psn = '0;
    logic         timeout_valid = 1'b0;
    logic         timeout_ready;
    logic [6:0]   timeout_qp = '0;
    logic [127:0] qp_enable = '0;
    logic [127:0] qp_error = '0;
    logic [2:0]   cfg_retry_limit = 3'd3;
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
        .count_duplicate        (1'b0),
        .count_lost             (1'b0),
        .count_parse_unexpected (1'b0),
        .count_unexpected       (1'b0),
        .count_sequence_nak     (1'b0),
        .count_fatal_nak        (1'b0),
        .count_abort            (1'b0),
        .cfg_valid              (cfg_valid),
        .cfg_write              (cfg_write),
        .cfg_addr               (cfg_addr),
        .cfg_wdata              (cfg_wdata),
        .cfg_done               (cfg_done),
        .cfg_rdata              (cfg_rdata),
        .cfg_error              (cfg_error)
    );

    // MODEL
    // The model takes each slot as it reaches the update stage, in the order the DUT chose,
    // and predicts the outputs of the next cycle.
    localparam int QPS = 5;                 // QP 4 stays disabled

    int  acked [QPS];
    int  rewind [QPS];
    int  retry [QPS];
    int  model_dropped = 0;
    bit  checking = 1'b0;

    bit  want_resend;
    int  want_resend_qp;
    int  want_resend_psn;
    bit  want_shadow;
    int  want_shadow_qp;
    int  want_shadow_psn;
    bit  want_fail;
    int  want_fail_qp;
    bit  want_read;
    int  want_read_data;
    int  pending_events [$];
    int  slots = 0;
    int  resends = 0;
    int  fails = 0;

    function automatic bit after(int a, int b);
        int distance = (a - b) & 'hFFFFFF;
        return distance != 0 && distance < 'h800000;
    endfunction

    always @(posedge clk) begin
        if (!rst && checking) begin
            // outputs of the slot decided one cycle ago
            if (resend_valid !== want_resend || (want_resend && (resend_qp != want_resend_qp || resend_psn != want_resend_psn))) begin
                $display("ERROR: cycle %0d resend %0d %0d/%0d, expected %0d %0d/%0d", cycle, resend_valid,
                         resend_qp, resend_psn, want_resend, want_resend_qp, want_resend_psn);
                errors++;
            end
            if (shadow_write_valid !== want_shadow
                || (want_shadow && (shadow_write_qp != want_shadow_qp || shadow_write_psn != 13'(want_shadow_psn)))) begin
                $display("ERROR: cycle %0d shadow %0d %0d/%0d, expected %0d %0d/%0d", cycle, shadow_write_valid,
                         shadow_write_qp, shadow_write_psn, want_shadow, want_shadow_qp, 13'(want_shadow_psn));
                errors++;
            end
            if (qp_fail_valid !== want_fail || (want_fail && qp_fail_qp != want_fail_qp)) begin
                $display("ERROR: cycle %0d qp_fail %0d %0d, expected %0d %0d", cycle, qp_fail_valid, qp_fail_qp,
                         want_fail, want_fail_qp);
                errors++;
            end
            if (want_read && (!cfg_done || cfg_rdata != want_read_data)) begin
                $display("ERROR: cycle %0d config read %0d/%h, expected %h", cycle, cfg_done, cfg_rdata, want_read_data);
                errors++;
            end
            if (resend_valid && resend_ready) resends++;
            if (qp_fail_valid) fails++;
        end

        want_resend = 1'b0;
        want_shadow = 1'b0;
        want_fail = 1'b0;
        want_read = 1'b0;
        if (!rst && u_ack.update_valid) begin
            int kind;
            int qp;
            int psn;
            bit up;
            bit free;
            kind = u_ack.update_kind;
            qp = u_ack.update_qp;
            psn = u_ack.update_psn;
            up = qp_enable[qp] && !qp_error[qp];
            free = resend_ready && !resend_valid;
            slots++;
            if (kind <= 2) begin
                if (pending_events.size() == 0 || pending_events[0] != ((kind << 8) | qp)) begin
                    $display("ERROR: cycle %0d slot kind %0d QP %0d out of order", cycle, kind, qp);
                    errors++;
                end else begin
                    void'(pending_events.pop_front());
                end
            end
            if (qp < QPS) begin
                int acknowledged;
                acknowledged = (kind == 1) ? ((psn - 1) & 'hFFFFFF) : psn;
                case (kind)
                    0, 1: begin
                        if (up && after(acknowledged, acked[qp])) begin
                            acked[qp] = acknowledged;
                            retry[qp] = 0;
                            want_shadow = 1'b1;
                            want_shadow_qp = qp;
                            want_shadow_psn = acknowledged;
                        end
                    end
                    5: begin
                        case (u_ack.request_field)
                            0: begin
                                acked[qp] = u_ack.request_wdata & 'hFFFFFF;
                                want_shadow = 1'b1;
                                want_shadow_qp = qp;
                                want_shadow_psn = acked[qp];
                            end
                            1: rewind[qp] = u_ack.request_wdata & 'hFFFFFF;
                            default: retry[qp] = u_ack.request_wdata & 7;
                        endcase
                    end
                    4: begin
                        want_read = 1'b1;
                        case (u_ack.request_field)
                            0: want_read_data = acked[qp];
                            1: want_read_data = rewind[qp];
                            default: want_read_data = retry[qp];
                        endcase
                    end
                    default: ;
                endcase
                if (up && (kind == 1 || kind == 3)) begin
                    int from;
                    from = (kind == 3) ? ((acked[qp] + 1) & 'hFFFFFF) : psn;
                    if (!free) begin
                        model_dropped++;
                    end else if (retry[qp] == cfg_retry_limit) begin
                        want_fail = 1'b1;
                        want_fail_qp = qp;
                    end else begin
                        retry[qp]++;
                        rewind[qp] = from;
                        want_resend = 1'b1;
                        want_resend_qp = qp;
                        want_resend_psn = from;
                    end
                end
                if (up && kind == 2) begin
                    want_fail = 1'b1;
                    want_fail_qp = qp;
                end
            end
        end
    end

    // STIMULUS
    bit stimulus_on = 1'b0;

    always @(negedge clk) begin
        resend_ready <= $urandom_range(3) != 0;
        if (stimulus_on && $urandom_range(99) < 70) begin
            int qp;
            int choice;
            int base;
            qp = $urandom_range(QPS - 1);
            choice = $urandom_range(99);
            base = acked[qp];
            event_valid <= 1'b1;
            event_qp <= 7'(qp);
            event_kind <= (choice < 55) ? 2'd0 : ((choice < 97) ? 2'd1 : 2'd2);
            event_psn <= 24'(base + $urandom_range(8) - 3);
            pending_events.push_back((((choice < 55) ? 0 : ((choice < 97) ? 1 : 2)) << 8) | qp);
        end else begin
            event_valid <= 1'b0;
        end
    end

    task automatic config_access(input bit write, input int address, input int wdata, output int rdata);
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
    endtask

    task automatic timeout(int qp);
        @(negedge clk);
        timeout_valid <= 1'b1;
        timeout_qp <= 7'(qp);
        @(posedge clk);
        while (!timeout_ready) @(posedge clk);
        @(negedge clk);
        timeout_valid <= 1'b0;
    endtask

    // MAIN
    initial begin
        int rdata;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst <= 1'b0;
        qp_enable[3:0] = 4'hF;
        checking = 1'b1;
        for (int qp = 0; qp < QPS; qp++) begin
            config_access(1'b1, 16 * qp, (qp == 2) ? 'hFFFFFC : 100 * qp, rdata);
            config_access(1'b1, 16 * qp + 1, 0, rdata);
            config_access(1'b1, 16 * qp + 2, 0, rdata);
        end
        stimulus_on = 1'b1;
        for (int step = 0; step < 3000; step++) begin
            int choice = $urandom_range(9);
            if (choice < 3) timeout($urandom_range(QPS - 1));
            else if (choice < 6) config_access(1'b0, 16 * $urandom_range(QPS - 1) + $urandom_range(2), 0, rdata);
            else if (choice == 6) config_access(1'b1, 16 * $urandom_range(QPS - 1) + 2, $urandom_range(2), rdata);
            else repeat ($urandom_range(4)) @(posedge clk);
        end
        stimulus_on = 1'b0;
        repeat (10) @(posedge clk);
        config_access(1'b0, 'h802, 0, rdata);
        if (rdata != model_dropped) begin
            $display("ERROR: dropped resends counter %0d, expected %0d", rdata, model_dropped);
            errors++;
        end
        if (pending_events.size() != 0) begin
            $display("ERROR: %0d events never reached the update stage", pending_events.size());
            errors++;
        end
        $display("slots %0d resends %0d fails %0d dropped %0d", slots, resends, fails, model_dropped);
        if (errors == 0) $display("PASS ack_context_tb");
        else $display("FAIL ack_context_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL ack_context_tb: watchdog");
        $finish;
    end

endmodule
