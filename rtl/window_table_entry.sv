// One BAR window: its registers, address compare, translation adder and hit counters.
module window_table_entry (
    input  logic        clk,
    input  logic        rst,

    input  logic        cfg_write,          // write strobe for this window
    input  logic [2:0]  cfg_offset,
    input  logic [31:0] cfg_wdata,
    output logic [31:0] cfg_rdata,          // register at cfg_offset

    input  logic        advance,
    input  logic [63:0] lookup_address,     // first byte address of the beat in stage 1

    output logic        hit,                // stage 1 registers and the sum they resolve to
    output logic [63:0] translation,
    output logic [6:0]  qp,

    input  logic        count_enable,
    input  logic [9:0]  count_bytes
);

    // REGISTERS
    logic        enable;
    logic [5:0]  size_log2;
    logic [63:0] base;
    logic [63:0] offset;
    logic [6:0]  window_qp;
    logic [31:0] tlp_count;
    logic [31:0] byte_count;

    // Sizes outside 12 to 40 act as the nearest limit.
    logic [39:12] keep_mask;                // address bits below the window size

    always_comb begin
        for (int bit_index = 12; bit_index < 40; bit_index++) begin
            keep_mask[bit_index] = 6'(bit_index) < size_log2;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            enable <= 1'b0;
        end else if (cfg_write && cfg_offset == 3'd0) begin
            enable <= cfg_wdata[0];
        end
    end

    always_ff @(posedge clk) begin
        if (cfg_write) begin
            case (cfg_offset)
                3'd0: begin
                    size_log2 <= cfg_wdata[13:8];
                    window_qp <= cfg_wdata[22:16];
                end
                3'd1: base[31:0] <= cfg_wdata;
                3'd2: base[63:32] <= cfg_wdata;
                3'd3: offset[31:0] <= cfg_wdata;
                3'd4: offset[63:32] <= cfg_wdata;
                default: ;
            endcase
        end
    end

    // COUNTERS
    always_ff @(posedge clk) begin
        if (rst) begin
            tlp_count <= '0;
            byte_count <= '0;
        end else begin
            if (cfg_write && cfg_offset == 3'd5) begin
                tlp_count <= '0;
            end else if (count_enable) begin
                tlp_count <= tlp_count + 32'd1;
            end
            if (cfg_write && cfg_offset == 3'd6) begin
                byte_count <= '0;
            end else if (count_enable) begin
                byte_count <= byte_count + {22'd0, count_bytes};
            end
        end
    end

    always_comb begin
        case (cfg_offset)
            3'd0: cfg_rdata = {9'd0, window_qp, 2'd0, size_log2, 7'd0, enable};
            3'd1: cfg_rdata = base[31:0];
            3'd2: cfg_rdata = base[63:32];
            3'd3: cfg_rdata = offset[31:0];
            3'd4: cfg_rdata = offset[63:32];
            3'd5: cfg_rdata = tlp_count;
            3'd6: cfg_rdata = byte_count;
            default: cfg_rdata = '0;
        endcase
    end

    // STAGE 1 COMPARE AND PARTIAL SUMS
    // The 64-bit sum is split into three parts without carries between
    // them, so that stage 1 holds only 16-bit adders; stage 2 resolves the
    // carries in front of the window select. The QP and offset[63:40] are
    // taken at the same edge, so that a register write never reaches a TLP
    // halfway through the two stages.
    logic [39:0] masked_address;
    logic        match;
    logic [16:0] sum_low;
    logic [16:0] sum_high;
    logic [8:0]  sum_top;
    logic [63:40] offset_top;

    assign masked_address = lookup_address[39:0] & {keep_mask, 12'hfff};
    assign match = enable && (((lookup_address[63:12] ^ base[63:12]) & {24'hffffff, ~keep_mask}) == '0);

    always_ff @(posedge clk) begin
        if (rst) begin
            hit <= 1'b0;
        end else if (advance) begin
            hit <= match;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            sum_low <= {1'b0, offset[15:0]} + {1'b0, masked_address[15:0]};
            sum_high <= {1'b0, offset[31:16]} + {1'b0, masked_address[31:16]};
            sum_top <= {1'b0, offset[39:32]} + {1'b0, masked_address[39:32]};
            offset_top <= offset[63:40];
            qp <= window_qp;
        end
    end

    // STAGE 2 CARRY RESOLUTION
    logic [16:0] high_total;
    logic [8:0]  top_total;

    assign high_total = sum_high + {16'd0, sum_low[16]};
    assign top_total = sum_top + {8'd0, high_total[16]};
    assign translation[15:0] = sum_low[15:0];
    assign translation[31:16] = high_total[15:0];
    assign translation[39:32] = top_total[7:0];
    assign translation[63:40] = offset_top + {23'd0, top_total[8]};

endmodule
