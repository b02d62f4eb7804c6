// Beat FIFO in flops for READ response payloads waiting for their completion decision.
module completion_builder_fifo #(
    parameter int DEPTH = 12
) (
    input  logic         clk,
    input  logic         rst,

    input  logic         write_valid,
    input  logic [255:0] write_data,
    input  logic         write_last,
    output logic [4:0]   space,

    output logic         head_valid,
    output logic [255:0] head_data,
    output logic         head_last,
    input  logic         pop
);

    localparam logic [3:0] LAST_SLOT = 4'(DEPTH - 1);

    logic [255:0] data [DEPTH];
    logic         last [DEPTH];
    logic [3:0]   write_slot;
    logic [DEPTH-1:0] read_onehot;      // one-hot, so the read is an AND-OR and not a mux tree
    logic [4:0]   used;
    logic [4:0]   used_next;

    assign used_next = used + 5'(write_valid) - 5'(pop);

    always_ff @(posedge clk) begin
        if (rst) begin
            write_slot <= '0;
            read_onehot <= DEPTH'(1);
            used <= '0;
            space <= '0;
        end else begin
            used <= used_next;
            space <= 5'(DEPTH) - used_next;
            if (write_valid) begin
                write_slot <= (write_slot == LAST_SLOT) ? 4'd0 : write_slot + 4'd1;
            end
            if (pop) begin
                read_onehot <= {read_onehot[DEPTH-2:0], read_onehot[DEPTH-1]};
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < DEPTH; slot++) begin
            if (write_valid && write_slot == 4'(slot)) begin
                data[slot] <= write_data;
                last[slot] <= write_last;
            end
        end
    end

    assign head_valid = used != 5'd0;

    always_comb begin
        head_data = '0;
        head_last = 1'b0;
        for (int slot = 0; slot < DEPTH; slot++) begin
            head_data = head_data | (data[slot] & {256{read_onehot[slot]}});
            head_last = head_last | (last[slot] & read_onehot[slot]);
        end
    end

endmodule
