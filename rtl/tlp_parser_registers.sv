// Parser status and counters, and the routing of the 0x2000 register range to the window table.
module tlp_parser_registers (
    input  logic        clk,
    input  logic        rst,

    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [11:0] cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_done,
    output logic [31:0] cfg_rdata,
    output logic        cfg_error,

    output logic        win_cfg_valid,
    output logic        win_cfg_write,
    output logic [7:0]  win_cfg_addr,
    output logic [31:0] win_cfg_wdata,
    input  logic        win_cfg_done,
    input  logic [31:0] win_cfg_rdata,
    input  logic        win_cfg_error,

    input  logic        parse_noncontig,
    input  logic        parse_unsupported,
    input  logic        parse_oversize,
    input  logic        stat_write_dropped,
    input  logic        stat_ur_sent,
    input  logic        stat_ca_sent
);

    // DECODE
    logic       window_range;
    logic       local_range;
    logic       local_write;
    logic [2:0] local_offset;

    assign window_range = cfg_addr[11:8] == 4'h0;
    assign local_range = cfg_addr[11:8] == 4'h8 && cfg_addr[7:0] <= 8'd5;
    assign local_offset = cfg_addr[2:0];
    assign local_write = cfg_valid && cfg_write && local_range;

    always_ff @(posedge clk) begin
        if (rst) begin
            win_cfg_valid <= 1'b0;
        end else begin
            win_cfg_valid <= cfg_valid && window_range;
        end
    end

    always_ff @(posedge clk) begin
        if (cfg_valid) begin
            win_cfg_write <= cfg_write;
            win_cfg_addr <= cfg_addr[7:0];
            win_cfg_wdata <= cfg_wdata;
        end
    end

    // STATUS AND COUNTERS
    logic [3:0]  sticky;
    logic [5:1][31:0] counts;
    logic [5:1]  count_event;
    logic [3:0]  sticky_event;

    assign count_event = {stat_ca_sent, stat_ur_sent, stat_write_dropped, parse_unsupported, parse_noncontig};
    assign sticky_event = {parse_oversize, stat_write_dropped, parse_unsupported, parse_noncontig};

    always_ff @(posedge clk) begin
        if (rst) begin
            sticky <= '0;
        end else if (local_write && local_offset == 3'd0) begin
            sticky <= (sticky & ~cfg_wdata[3:0]) | sticky_event;
        end else begin
            sticky <= sticky | sticky_event;
        end
    end

    always_ff @(posedge clk) begin
        for (int index = 1; index <= 5; index++) begin
            if (rst) begin
                counts[index] <= '0;
            end else if (local_write && local_offset == 3'(index)) begin
                counts[index] <= '0;
            end else if (count_event[index]) begin
                counts[index] <= counts[index] + 32'd1;
            end
        end
    end

    // RESPONSE
    logic        local_done;
    logic [31:0] local_rdata;
    logic        local_error;

    always_ff @(posedge clk) begin
        if (rst) begin
            local_done <= 1'b0;
        end else begin
            local_done <= cfg_valid && !window_range;
        end
    end

    always_ff @(posedge clk) begin
        if (cfg_valid) begin
            local_error <= !local_range;
            if (!local_range || cfg_write) begin
                local_rdata <= '0;
            end else begin
                case (local_offset)
                    3'd0: local_rdata <= {28'd0, sticky};
                    3'd1: local_rdata <= counts[1];
                    3'd2: local_rdata <= counts[2];
                    3'd3: local_rdata <= counts[3];
                    3'd4: local_rdata <= counts[4];
                    3'd5: local_rdata <= counts[5];
                    default: local_rdata <= '0;
                endcase
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_done <= 1'b0;
        end else begin
            cfg_done <= local_done || win_cfg_done;
        end
    end

    always_ff @(posedge clk) begin
        if (local_done) begin
            cfg_rdata <= local_rdata;
            cfg_error <= local_error;
        end else if (win_cfg_done) begin
            cfg_rdata <= win_cfg_rdata;
            cfg_error <= win_cfg_error;
        end
    end

endmodule
