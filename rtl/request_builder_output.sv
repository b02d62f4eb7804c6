// Two-entry output queue of request beats, where a READ waits until its ORT entry is taken.
module request_builder_output (
    input  logic         clk,
    input  logic         rst,

    input  logic         push,
    input  logic [255:0] push_data,
    input  logic [5:0]   push_bytes,
    input  logic         push_last,
    input  logic [6:0]   push_qp,
    input  logic [3:0]   push_beats,
    input  logic         push_blocked,      // a READ whose ORT allocation is still waiting
    input  logic         unblock,           // the ORT allocation was taken

    output logic         room,              // a push is possible in this cycle
    output logic         room_next,

    output logic         req_valid,
    input  logic         req_ready,
    output logic [255:0] req_data,
    output logic [5:0]   req_bytes,
    output logic         req_last,
    output logic [6:0]   req_qp,
    output logic [3:0]   req_beats
);

    typedef struct packed {
        logic [255:0] data;
        logic [5:0]   bytes;
        logic         last;
        logic [6:0]   qp;
        logic [3:0]   beats;
    } beat_t;

    logic  head_valid;
    logic  head_blocked;
    logic  tail_valid;
    logic  tail_blocked;
    beat_t head;
    beat_t tail;
    beat_t pushed;

    logic pop;
    logic kept_valid;
    logic kept_blocked;
    logic head_valid_next;
    logic head_blocked_next;
    logic tail_valid_next;
    logic tail_blocked_next;

    assign pushed = {push_data, push_bytes, push_last, push_qp, push_beats};
    assign pop = req_valid && req_ready;

    // Entry left at the head after this cycle's pop, before the push.
    assign kept_valid = pop ? tail_valid : head_valid;
    assign kept_blocked = (pop ? tail_blocked : head_blocked) && !unblock;

    assign head_valid_next = kept_valid || push;
    assign head_blocked_next = kept_valid ? kept_blocked : push_blocked;
    assign tail_valid_next = (!pop && tail_valid) || (kept_valid && push);
    assign tail_blocked_next = (!pop && tail_valid) ? (tail_blocked && !unblock) : push_blocked;
    assign room_next = !tail_valid_next;

    always_ff @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            head_blocked <= 1'b0;
            tail_valid <= 1'b0;
            tail_blocked <= 1'b0;
            req_valid <= 1'b0;
            room <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            head_blocked <= head_blocked_next;
            tail_valid <= tail_valid_next;
            tail_blocked <= tail_blocked_next;
            req_valid <= head_valid_next && !head_blocked_next;
            room <= room_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!kept_valid) begin
            head <= pushed;
        end else if (pop) begin
            head <= tail;
        end
        if (push && kept_valid) begin
            tail <= pushed;
        end
    end

    assign req_data = head.data;
    assign req_bytes = head.bytes;
    assign req_last = head.last;
    assign req_qp = head.qp;
    assign req_beats = head.beats;

endmodule
