// BAR window table that maps the first byte address of each TLP to a QP and remote translation.
module window_table #(
    parameter int WINDOWS = 8
) (
    input  logic         clk,
    input  logic         rst,

    // Stage 1 input, taken from the parser's port register or queue head
    input  logic [127:0] port_header,
    input  logic [127:0] queue_header,
    input  logic         queue_select,
    input  logic         advance,

    input  logic         lookup_count,       // stage 1 holds a header that the counters take
    input  logic [9:0]   lookup_bytes,

    output logic         win_hit,
    output logic [6:0]   win_qp,
    output logic [63:0]  win_translation,

    input  logic         win_cfg_valid,
    input  logic         win_cfg_write,
    input  logic [7:0]   win_cfg_addr,
    input  logic [31:0]  win_cfg_wdata,
    output logic         win_cfg_done,
    output logic [31:0]  win_cfg_rdata,
    output logic         win_cfg_error
);

    // LOOKUP ADDRESS
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] header;               // only Fmt[0], first BE and the address DWs are used
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]   start;
    logic [63:0]  lookup_address;

    assign header = queue_select ? queue_header : port_header;

    always_comb begin
        casez (header[35:32])
            4'b???1: start = 2'd0;
            4'b??10: start = 2'd1;
            4'b?100: start = 2'd2;
            4'b1000: start = 2'd3;
            default: start = 2'd0;
        endcase
    end

    assign lookup_address = header[29] ? {header[95:64], header[127:98], start} : {32'd0, header[95:66], start};

    // WINDOWS
    logic [WINDOWS-1:0] hits;
    logic [63:0]        translations [WINDOWS];
    logic [6:0]         qps [WINDOWS];
    logic [31:0]        entry_rdata [WINDOWS];
    logic [WINDOWS-1:0] entry_write;
    logic [WINDOWS-1:0] count_enable;
    logic [9:0]         count_bytes;

    logic [3:0] cfg_window;
    logic [3:0] cfg_offset;
    logic       cfg_mapped;

    assign cfg_window = win_cfg_addr[7:4];
    assign cfg_offset = win_cfg_addr[3:0];
    assign cfg_mapped = ({28'd0, cfg_window} < WINDOWS) && cfg_offset <= 4'd6;

    for (genvar window = 0; window < WINDOWS; window++) begin : g_window
        assign entry_write[window] = win_cfg_valid && win_cfg_write && cfg_mapped && cfg_window == 4'(window);

        window_table_entry u_entry (
            .clk           (clk),
            .rst           (rst),
            .cfg_write     (entry_write[window]),
            .cfg_offset    (cfg_offset[2:0]),
            .cfg_wdata     (win_cfg_wdata),
            .cfg_rdata     (entry_rdata[window]),
            .advance       (advance),
            .lookup_address(lookup_address),
            .hit           (hits[window]),
            .translation   (translations[window]),
            .qp            (qps[window]),
            .count_enable  (count_enable[window]),
            .count_bytes   (count_bytes)
        );
    end

    // SELECT
    // The lowest window index that hits wins.
    logic [WINDOWS-1:0] winner;
    logic [63:0]        selected_translation;
    logic [6:0]         selected_qp;

    always_comb begin
        logic below;
        below = 1'b0;
        for (int window = 0; window < WINDOWS; window++) begin
            winner[window] = hits[window] && !below;
            below = below || hits[window];
        end
    end

    always_comb begin
        selected_translation = '0;
        selected_qp = '0;
        for (int window = 0; window < WINDOWS; window++) begin
            selected_translation = selected_translation | ({64{winner[window]}} & translations[window]);
            selected_qp = selected_qp | ({7{winner[window]}} & qps[window]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            win_hit <= 1'b0;
            count_enable <= '0;
        end else begin
            if (advance) begin
                win_hit <= |hits;
            end
            count_enable <= (advance && lookup_count) ? winner : '0;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            win_qp <= selected_qp;
            win_translation <= selected_translation;
            count_bytes <= lookup_bytes;
        end
    end

    // CONFIGURATION
    always_ff @(posedge clk) begin
        if (rst) begin
            win_cfg_done <= 1'b0;
        end else begin
            win_cfg_done <= win_cfg_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (win_cfg_valid) begin
            win_cfg_error <= !cfg_mapped;
            win_cfg_rdata <= '0;
            for (int window = 0; window < WINDOWS; window++) begin
                if (cfg_mapped && !win_cfg_write && cfg_window == 4'(window)) begin
                    win_cfg_rdata <= entry_rdata[window];
                end
            end
        end
    end

endmodule
