// Send pipe on ctx0, ctx2 and ctx3: PSNs, bytes sent, read limits and the QP fields for each request.
module send_context (
    input  logic         clk,
    input  logic         rst,

    // TLPs from tlp_parser and their window from window_table
    input  logic         tlp_valid,
    output logic         tlp_ready,
    input  logic         tlp_first,
    input  logic         tlp_last,
    input  logic [255:0] tlp_data,
    input  logic [1:0]   tlp_kind,
    input  logic [11:0]  tlp_byte_len,
    input  logic [9:0]   tlp_dma_len,
    input  logic [1:0]   tlp_psn_count,
    input  logic [5:0]   tlp_lead,
    input  logic [6:0]   tlp_lower_addr,
    input  logic [15:0]  tlp_req_id,
    input  logic [7:0]   tlp_tag,
    input  logic [4:0]   tlp_class,
    input  logic [2:0]   tlp_shift,
    input  logic [1:0]   tlp_pad,
    input  logic [3:0]   tlp_req_beats,
    input  logic         tlp_needs_extra,
    input  logic         win_hit,
    input  logic [6:0]   win_qp,
    input  logic [63:0]  win_translation,

    input  logic [127:0] qp_enable,
    input  logic [127:0] qp_error,
    input  logic         read_done_valid,
    input  logic [6:0]   read_done_qp,

    output logic         ort_alloc_valid,
    input  logic         ort_alloc_ready,
    output logic [6:0]   ort_alloc_qp,
    output logic [23:0]  ort_alloc_first_psn,
    output logic [1:0]   ort_alloc_psn_count,
    output logic [15:0]  ort_alloc_req_id,
    output logic [7:0]   ort_alloc_tag,
    output logic [9:0]   ort_alloc_byte_len,
    output logic [5:0]   ort_alloc_lead,
    output logic [6:0]   ort_alloc_lower_addr,
    output logic [4:0]   ort_alloc_class,        // TC and Attr[1:0]

    output logic         errcpl_valid,
    input  logic         errcpl_ready,
    output logic [2:0]   errcpl_status,
    output logic [15:0]  errcpl_req_id,
    output logic [7:0]   errcpl_tag,
    output logic [6:0]   errcpl_lower_addr,
    output logic [11:0]  errcpl_byte_count,
    output logic [4:0]   errcpl_class,

    output logic         stat_write_dropped,
    output logic         stat_ur_sent,
    output logic         stat_ca_sent,

    // Send-side QP registers, 0x3000 range
    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [11:0]  cfg_addr,
    input  logic [31:0]  cfg_wdata,
    input  logic         cfg_cancel,
    output logic         cfg_done,
    output logic [31:0]  cfg_rdata,
    output logic         cfg_error,

    // Beats and header fields to request_builder
    output logic         pkt_valid,
    input  logic         pkt_ready,
    output logic         pkt_first,
    output logic         pkt_last,
    output logic [255:0] pkt_data,
    output logic         pkt_read,
    output logic [6:0]   pkt_qp,
    output logic [23:0]  pkt_psn,
    output logic [23:0]  pkt_dest_qp,
    output logic [31:0]  pkt_rkey,
    output logic [31:0]  pkt_va_low,
    output logic         pkt_va_carry,
    output logic [31:0]  pkt_translation_high,
    output logic [31:0]  pkt_base_high,
    output logic [9:0]   pkt_dma_len,
    output logic [1:0]   pkt_pad,
    output logic [3:0]   pkt_beats,
    output logic         pkt_needs_extra,
    output logic [2:0]   pkt_shift,
    output logic [5:0]   pkt_last_bytes,
    output logic [5:0]   pkt_payload_end
);

    // PIPE ENTRY
    // A header beat carries its decoded fields in the bits of the TLP
    // header, which no later stage needs: bits [95:0] for every header and
    // [144:96] for an MRd, which has no payload. A configuration slot uses
    // the same QP field.
    localparam int QP_LSB = 0;
    localparam int T_LSB = 7;
    localparam int LEN_LSB = 71;
    localparam int SHIFT_LSB = 83;
    localparam int PAD_LSB = 86;
    localparam int BEATS_LSB = 88;
    localparam int EXTRA_BIT = 92;
    localparam int LEAD_LSB = 96;
    localparam int DMA_LSB = 102;
    localparam int PSNC_LSB = 112;
    localparam int REQID_LSB = 114;
    localparam int TAG_LSB = 130;
    localparam int LOWER_LSB = 138;
    localparam int CLASS_LSB = 145;
    localparam int CFG_OFFSET_LSB = 7;
    localparam int CFG_WDATA_LSB = 10;

    localparam logic [1:0] KIND_WRITE = 2'd0;
    localparam logic [1:0] KIND_READ = 2'd1;
    localparam logic [1:0] KIND_UR = 2'd2;
    localparam logic [1:0] KIND_DROP = 2'd3;

    typedef struct packed {
        logic         header;
        logic         config_slot;
        logic [1:0]   kind;             // header: KIND_*, slot: {live, write}
        logic         last;
        logic [255:0] data;
    } entry_t;

    logic advance;                      // every stage from the entry register to the output moves

    // CONFIGURATION REQUESTS
    logic [6:0]  cfg_qp;
    logic [3:0]  cfg_offset;
    logic        cfg_bad;
    logic        cfg_count;
    logic        cfg_pending;
    logic        inject;

    assign cfg_qp = cfg_addr[10:4];
    assign cfg_offset = cfg_addr[3:0];
    assign cfg_bad = cfg_addr[11] || cfg_offset > 4'd7;
    assign cfg_count = cfg_offset == 4'd7;

    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_pending <= 1'b0;
        end else if (cfg_valid) begin
            cfg_pending <= !cfg_bad && !cfg_count;
        end else if (inject || cfg_cancel) begin
            cfg_pending <= 1'b0;
        end
    end

    // Configuration slot, held from the request
    logic         cfg_slot_write;
    logic [6:0]   cfg_slot_qp;
    logic [2:0]   cfg_slot_offset;
    logic [31:0]  cfg_slot_wdata;
    logic [1:0]   cfg_kind;
    logic [255:0] cfg_data;

    always_ff @(posedge clk) begin
        if (cfg_valid) begin
            cfg_slot_write <= cfg_write;
            cfg_slot_qp <= cfg_qp;
            cfg_slot_offset <= cfg_offset[2:0];
            cfg_slot_wdata <= cfg_wdata;
        end
    end

    assign cfg_kind = {1'b1, cfg_slot_write};
    assign cfg_data = {214'd0, cfg_slot_wdata, cfg_slot_offset, cfg_slot_qp};

    // ENTRY AND SPARE REGISTERS
    // The stage registers are kept as separate vectors and read through a
    // packed view, so that no statement writes a part of a struct member.
    logic [1:0]   in_kind;
    logic [255:0] in_data;
    logic         take_in;
    logic         load_entry;
    logic         entry_valid;
    logic         entry_header;
    logic         entry_config_slot;
    logic [1:0]   entry_kind;
    logic         entry_last;
    logic [255:0] entry_data;
    logic         spare_valid;
    logic         spare_valid_next;
    logic         spare_header;
    logic [1:0]   spare_kind;
    logic         spare_last;
    logic [255:0] spare_data;
    entry_t       entry;

    assign entry = {entry_header, entry_config_slot, entry_kind, entry_last, entry_data};

    always_comb begin
        case (tlp_kind)
            KIND_WRITE: in_kind = win_hit ? KIND_WRITE : KIND_DROP;
            KIND_READ: in_kind = win_hit ? KIND_READ : KIND_UR;
            default: in_kind = KIND_UR;
        endcase
    end

    always_comb begin
        in_data = tlp_data;
        if (tlp_first) begin
            in_data[QP_LSB +: 7] = win_qp;
            in_data[T_LSB +: 64] = win_translation;
            in_data[LEN_LSB +: 12] = tlp_byte_len;
            in_data[SHIFT_LSB +: 3] = tlp_shift;
            in_data[PAD_LSB +: 2] = tlp_pad;
            in_data[BEATS_LSB +: 4] = tlp_req_beats;
            in_data[EXTRA_BIT] = tlp_needs_extra;
            if (tlp_kind != KIND_WRITE) begin
                in_data[LEAD_LSB +: 6] = tlp_lead;
                in_data[DMA_LSB +: 10] = tlp_dma_len;
                in_data[PSNC_LSB +: 2] = tlp_psn_count;
                in_data[REQID_LSB +: 16] = tlp_req_id;
                in_data[TAG_LSB +: 8] = tlp_tag;
                in_data[LOWER_LSB +: 7] = tlp_lower_addr;
                in_data[CLASS_LSB +: 5] = tlp_class;
            end
        end
    end

    assign take_in = tlp_valid && tlp_ready;
    assign load_entry = !entry_valid || advance;
    assign inject = cfg_pending && load_entry && !cfg_valid && !cfg_cancel;
    assign spare_valid_next = load_entry ? (inject && (spare_valid || take_in)) : (spare_valid || take_in);

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid <= 1'b0;
            spare_valid <= 1'b0;
            tlp_ready <= 1'b0;
        end else begin
            if (load_entry) begin
                entry_valid <= inject || spare_valid || take_in;
            end
            spare_valid <= spare_valid_next;
            tlp_ready <= !spare_valid_next;
        end
    end

    // A slot is live until it has written or answered. The cancel of an access that timed out
    // clears every live slot, wherever it waits, so that it never writes.
    logic entry_commit;
    logic entry_kill;

    always_ff @(posedge clk) begin
        if (load_entry) begin
            if (inject) begin
                entry_header <= 1'b0;
                entry_config_slot <= 1'b1;
                entry_kind <= cfg_kind;
                entry_last <= 1'b0;
                entry_data <= cfg_data;
            end else if (spare_valid) begin
                entry_header <= spare_header;
                entry_config_slot <= 1'b0;
                entry_kind <= spare_kind;
                entry_last <= spare_last;
                entry_data <= spare_data;
            end else begin
                entry_header <= tlp_first;
                entry_config_slot <= 1'b0;
                entry_kind <= in_kind;
                entry_last <= tlp_last;
                entry_data <= in_data;
            end
        end else if (entry_kill) begin
            entry_kind <= {1'b0, entry_kind[0]};
        end
        if (take_in && (!load_entry || inject)) begin
            spare_header <= tlp_first;
            spare_kind <= in_kind;
            spare_last <= tlp_last;
            spare_data <= in_data;
        end
    end

    // CONTEXT MACROS
    logic        read_enable;
    logic        ctx0_read_enable;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] ctx0_read_data;        // the macro words have spare bits above the fields
    logic [63:0] ctx2_read_data;
    logic [63:0] ctx3_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        ctx0_write_enable;
    logic [63:0] ctx0_write_mask;
    logic [63:0] ctx0_write_data;
    logic [6:0]  update_qp;
    logic        ctx2_write_enable;
    logic        ctx3_write_enable;
    logic [63:0] ctx23_write_mask;
    logic [63:0] ctx23_write_data;
    logic [6:0]  entry_qp;
    logic [2:0]  entry_cfg_offset;
    logic [31:0] entry_cfg_wdata;

    assign entry_qp = entry.data[QP_LSB +: 7];
    assign entry_cfg_offset = entry.data[CFG_OFFSET_LSB +: 3];
    assign entry_cfg_wdata = entry.data[CFG_WDATA_LSB +: 32];
    assign read_enable = advance && entry_valid && (entry.header || (entry.config_slot && !entry.kind[0]));

    // Every slot reads ctx0, because the update stage merges a written PSN
    // or bytes sent into the word of its own QP and forwards that word whole.
    // A write slot does not read ctx2 and ctx3, which it writes in that cycle.
    assign ctx0_read_enable = advance && entry_valid && (entry.header || entry.config_slot);

    // ctx2 and ctx3 are written only by configuration, from the entry
    // register, in the first cycle of the slot there. The access answers in
    // the same cycle, because the slot can then wait behind a held READ for
    // longer than the decoder waits. The next entry reads after the slot has
    // left.
    assign entry_commit = entry_valid && entry.config_slot && entry.kind[1] && entry.kind[0]
                       && entry_cfg_offset >= 3'd2;
    assign entry_kill = entry.config_slot && (entry_commit || cfg_cancel);
    assign ctx2_write_enable = entry_commit && entry_cfg_offset <= 3'd4;
    assign ctx3_write_enable = entry_commit && entry_cfg_offset >= 3'd5;

    always_comb begin
        ctx23_write_mask = '0;
        ctx23_write_data = '0;
        case (entry_cfg_offset)
            3'd2: begin
                ctx23_write_mask[31:0] = '1;
                ctx23_write_data[31:0] = entry_cfg_wdata;
            end
            3'd3: begin
                ctx23_write_mask[55:32] = '1;
                ctx23_write_data[55:32] = entry_cfg_wdata[23:0];
            end
            3'd4: begin
                ctx23_write_mask[60:56] = '1;
                ctx23_write_data[60:56] = entry_cfg_wdata[4:0];
            end
            3'd5: begin
                ctx23_write_mask[19:0] = '1;
                ctx23_write_data[19:0] = entry_cfg_wdata[31:12];
            end
            3'd6: begin
                ctx23_write_mask[51:20] = '1;
                ctx23_write_data[51:20] = entry_cfg_wdata;
            end
            default: ;
        endcase
    end

    regfile_128x64 u_ctx0 (
        .clk          (clk),
        .read_enable  (ctx0_read_enable),
        .read_addr    (entry_qp),
        .read_data    (ctx0_read_data),
        .write_enable (ctx0_write_enable),
        .write_addr   (update_qp),
        .write_mask   (ctx0_write_mask),
        .write_data   (ctx0_write_data)
    );

    regfile_128x64 u_ctx2 (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (entry_qp),
        .read_data    (ctx2_read_data),
        .write_enable (ctx2_write_enable),
        .write_addr   (entry_qp),
        .write_mask   (ctx23_write_mask),
        .write_data   (ctx23_write_data)
    );

    regfile_128x64 u_ctx3 (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (entry_qp),
        .read_data    (ctx3_read_data),
        .write_enable (ctx3_write_enable),
        .write_addr   (entry_qp),
        .write_mask   (ctx23_write_mask),
        .write_data   (ctx23_write_data)
    );

    // MACRO CYCLE
    // A READ of more than 64 DWs starts lead bytes below its first byte, so the
    // translation is lowered here, where the stage has no other work.
    logic         read_valid;
    logic         read_header;
    logic         read_config_slot;
    logic [1:0]   read_kind;
    logic         read_last;
    logic [255:0] read_data;
    logic [1:0]   read_kind_next;
    logic [255:0] read_data_next;

    assign read_kind_next = entry_kill ? {1'b0, entry.kind[0]} : entry.kind;

    always_comb begin
        read_data_next = entry.data;
        if (entry.header && entry.kind == KIND_READ) begin
            read_data_next[T_LSB +: 64] = entry.data[T_LSB +: 64] - {58'd0, entry.data[LEAD_LSB +: 6]};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else if (advance) begin
            read_valid <= entry_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            read_header <= entry.header;
            read_config_slot <= entry.config_slot;
            read_kind <= read_kind_next;
            read_last <= entry.last;
            read_data <= read_data_next;
        end else if (read_config_slot && cfg_cancel) begin
            read_kind <= {1'b0, read_kind[0]};
        end
    end

    // UPDATE STAGE REGISTERS
    logic         update_valid;
    logic         update_header;
    logic         update_config_slot;
    logic [1:0]   update_kind;
    logic         update_last;
    logic [255:0] update_data;
    entry_t       update;

    assign update = {update_header, update_config_slot, update_kind, update_last, update_data};
    logic [55:0] ctx0_held;             // ctx0 read register at the macro
    logic [60:0] ctx2_held;
    logic [51:0] ctx3_held;
    logic        forward_first;         // the newest write in flight is to this QP
    logic        forward_second;
    logic [4:0]  outstanding;           // outstanding-read count of this QP
    logic        qp_active;

    // Two writes in flight: the newest one and the one before it.
    logic        write_first_valid;
    logic [6:0]  write_first_qp;
    logic [55:0] write_first_ctx0;
    logic        write_second_valid;
    logic [6:0]  write_second_qp;
    logic [55:0] write_second_ctx0;

    logic [6:0]  read_qp;
    assign read_qp = read_data[QP_LSB +: 7];

    // UPDATE DECISIONS
    logic        write_ok;
    logic        read_ok;
    logic        drop_write;
    logic        send_ur;
    logic        send_ca;
    logic        slot_ctx0_write;
    logic        writes_ctx0;
    logic        issue_read;
    logic        hold;
    logic [4:0]  limit;
    logic        ort_busy;
    logic        errcpl_busy;
    logic [2:0]  update_cfg_offset;
    logic [31:0] update_cfg_wdata;
    logic [11:0] update_byte_len;
    logic [1:0]  update_pad;

    assign update_qp = update.data[QP_LSB +: 7];
    assign update_cfg_offset = update.data[CFG_OFFSET_LSB +: 3];
    assign update_cfg_wdata = update.data[CFG_WDATA_LSB +: 32];
    assign update_byte_len = update.data[LEN_LSB +: 12];
    assign update_pad = update.data[PAD_LSB +: 2];

    assign write_ok = update.header && update.kind == KIND_WRITE && qp_active;
    assign read_ok = update.header && update.kind == KIND_READ && qp_active;
    assign drop_write = update.header && (update.kind == KIND_DROP || (update.kind == KIND_WRITE && !qp_active));
    assign send_ur = update.header && update.kind == KIND_UR;
    assign send_ca = update.header && update.kind == KIND_READ && !qp_active;
    assign slot_ctx0_write = update.config_slot && update.kind == 2'b11 && update_cfg_offset <= 3'd1;
    assign writes_ctx0 = update_valid && (write_ok || read_ok || slot_ctx0_write);

    assign limit = (ctx2_held[60:56] == 5'd0) ? 5'd16 : ctx2_held[60:56];
    assign ort_busy = ort_alloc_valid && !ort_alloc_ready;
    assign errcpl_busy = errcpl_valid && !errcpl_ready;
    assign hold = update_valid && ((read_ok && (outstanding >= limit || ort_busy)) || ((send_ur || send_ca) && errcpl_busy));
    assign advance = !hold && (!pkt_valid || pkt_ready);
    assign issue_read = advance && update_valid && read_ok;

    // FORWARD SELECT AND UPDATE
    logic [55:0] ctx0_current;
    logic [23:0] current_psn;
    logic [31:0] current_bytes;
    logic [23:0] psn_step;
    logic [31:0] byte_step;
    logic [55:0] ctx0_next;

    assign ctx0_current = forward_first ? write_first_ctx0 : forward_second ? write_second_ctx0 : ctx0_held;
    assign current_psn = ctx0_current[23:0];
    assign current_bytes = ctx0_current[55:24];
    assign psn_step = read_ok ? {22'd0, update.data[PSNC_LSB +: 2]} : {23'd0, write_ok};
    assign byte_step = write_ok ? {23'd0, update_byte_len[8:0]} : 32'd0;

    always_comb begin
        ctx0_next = {current_bytes + byte_step, current_psn + psn_step};
        ctx0_write_mask = {8'd0, {56{1'b1}}};
        if (update.config_slot) begin
            if (update_cfg_offset == 3'd0) begin
                ctx0_next[23:0] = update_cfg_wdata[23:0];
                ctx0_write_mask = {40'd0, {24{1'b1}}};
            end else begin
                ctx0_next[55:24] = update_cfg_wdata;
                ctx0_write_mask = {8'd0, {32{1'b1}}, 24'd0};
            end
        end
    end

    assign ctx0_write_enable = advance && writes_ctx0;
    assign ctx0_write_data = {8'd0, ctx0_next};

    always_ff @(posedge clk) begin
        if (rst) begin
            write_first_valid <= 1'b0;
            write_second_valid <= 1'b0;
        end else if (ctx0_write_enable) begin
            write_first_valid <= 1'b1;
            write_second_valid <= write_first_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (ctx0_write_enable) begin
            write_first_qp <= update_qp;
            write_first_ctx0 <= ctx0_next;
            write_second_qp <= write_first_qp;
            write_second_ctx0 <= write_first_ctx0;
        end
    end

    // OUTSTANDING READS
    logic [127:0][4:0] read_count;
    logic        count_write;
    logic [4:0]  count_value;
    logic [4:0]  count_entering;

    assign count_write = cfg_valid && cfg_write && !cfg_bad && cfg_count;
    assign count_value = cfg_wdata[4:0];

    // Only the update stage's QP can be raised and only read_done_qp
    // lowered, so the new values are formed once and each counter selects.
    logic [4:0] count_raised;
    logic [4:0] count_done_base;
    logic [4:0] count_lowered;

    assign count_raised = outstanding + 5'd1;
    assign count_done_base = read_count[read_done_qp];
    assign count_lowered = (count_done_base == 5'd0) ? 5'd0 : count_done_base - 5'd1;

    logic [127:0] count_raise;
    logic [127:0] count_lower;

    always_comb begin
        for (int qp = 0; qp < 128; qp++) begin
            count_raise[qp] = issue_read && update_qp == 7'(qp);
            count_lower[qp] = read_done_valid && read_done_qp == 7'(qp);
        end
    end

    always_ff @(posedge clk) begin
        for (int qp = 0; qp < 128; qp++) begin
            if (rst) begin
                read_count[qp] <= '0;
            end else if (count_write && cfg_qp == 7'(qp)) begin
                read_count[qp] <= count_value;
            end else if (count_raise[qp] && !count_lower[qp]) begin
                read_count[qp] <= count_raised;
            end else if (count_lower[qp] && !count_raise[qp]) begin
                read_count[qp] <= count_lowered;
            end
        end
    end

    // The update stage keeps its own copy of its QP's count, read one
    // stage early and kept current with the same raise, lower and write.
    // Both candidates are formed first so that advance only selects.
    logic [4:0] count_read_base;
    logic       count_read_raise;
    logic       count_read_lower;
    logic [4:0] count_moving;
    logic       count_held_lower;
    logic [4:0] count_staying;

    assign count_read_base = read_count[read_qp];
    assign count_read_raise = update_valid && read_ok && update_qp == read_qp;
    assign count_read_lower = read_done_valid && read_done_qp == read_qp && (count_read_base != 5'd0 || count_read_raise);
    assign count_moving = (count_write && cfg_qp == read_qp) ? count_value
                        : count_read_base + {4'd0, count_read_raise} - {4'd0, count_read_lower};
    assign count_held_lower = read_done_valid && read_done_qp == update_qp && outstanding != 5'd0;
    assign count_staying = (count_write && cfg_qp == update_qp) ? count_value
                         : outstanding - {4'd0, count_held_lower};
    assign count_entering = advance ? count_moving : count_staying;

    // UPDATE STAGE LOAD
    logic [127:0] qp_usable;
    assign qp_usable = qp_enable & ~qp_error;

    always_ff @(posedge clk) begin
        if (rst) begin
            update_valid <= 1'b0;
            outstanding <= '0;
            qp_active <= 1'b0;
        end else begin
            if (advance) begin
                update_valid <= read_valid;
                qp_active <= qp_usable[read_qp];
            end else begin
                qp_active <= qp_usable[update_qp];
            end
            outstanding <= count_entering;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            update_header <= read_header;
            update_config_slot <= read_config_slot;
            update_kind <= (read_config_slot && cfg_cancel) ? {1'b0, read_kind[0]} : read_kind;
            update_last <= read_last;
            update_data <= read_data;
            ctx0_held <= ctx0_read_data[55:0];
            ctx2_held <= ctx2_read_data[60:0];
            ctx3_held <= ctx3_read_data[51:0];
            if (writes_ctx0) begin
                forward_first <= update_qp == read_qp;
                forward_second <= write_first_valid && write_first_qp == read_qp;
            end else begin
                forward_first <= write_first_valid && write_first_qp == read_qp;
                forward_second <= write_second_valid && write_second_qp == read_qp;
            end
        end else if (update.config_slot && cfg_cancel) begin
            update_kind <= {1'b0, update_kind[0]};
        end
    end

    // DROPPED WRITES
    logic dropping;

    always_ff @(posedge clk) begin
        if (rst) begin
            dropping <= 1'b0;
        end else if (advance && update_valid) begin
            if (update.header) begin
                dropping <= drop_write && !update.last;
            end else if (!update.config_slot && update.last) begin
                dropping <= 1'b0;
            end
        end
    end

    // ORT ALLOCATION AND ERROR COMPLETIONS
    always_ff @(posedge clk) begin
        if (rst) begin
            ort_alloc_valid <= 1'b0;
            errcpl_valid <= 1'b0;
        end else begin
            if (issue_read) begin
                ort_alloc_valid <= 1'b1;
            end else if (ort_alloc_ready) begin
                ort_alloc_valid <= 1'b0;
            end
            if (advance && update_valid && (send_ur || send_ca)) begin
                errcpl_valid <= 1'b1;
            end else if (errcpl_ready) begin
                errcpl_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue_read) begin
            ort_alloc_qp <= update_qp;
            ort_alloc_first_psn <= current_psn;
            ort_alloc_psn_count <= update.data[PSNC_LSB +: 2];
            ort_alloc_req_id <= update.data[REQID_LSB +: 16];
            ort_alloc_tag <= update.data[TAG_LSB +: 8];
            ort_alloc_byte_len <= update_byte_len[9:0];
            ort_alloc_lead <= update.data[LEAD_LSB +: 6];
            ort_alloc_lower_addr <= update.data[LOWER_LSB +: 7];
            ort_alloc_class <= update.data[CLASS_LSB +: 5];
        end
        if (advance && update_valid && (send_ur || send_ca)) begin
            errcpl_status <= send_ur ? 3'b001 : 3'b100;
            errcpl_req_id <= update.data[REQID_LSB +: 16];
            errcpl_tag <= update.data[TAG_LSB +: 8];
            errcpl_lower_addr <= update.data[LOWER_LSB +: 7];
            errcpl_byte_count <= update_byte_len;
            errcpl_class <= update.data[CLASS_LSB +: 5];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stat_write_dropped <= 1'b0;
            stat_ur_sent <= 1'b0;
            stat_ca_sent <= 1'b0;
        end else begin
            stat_write_dropped <= advance && update_valid && drop_write;
            stat_ur_sent <= advance && update_valid && send_ur;
            stat_ca_sent <= advance && update_valid && send_ca;
        end
    end

    // OUTPUT TO THE REQUEST BUILDER
    logic [63:0] translation;
    logic [20:0] va_low_sum;
    logic [4:0]  packet_bytes;          // WRITE length modulo 32
    logic [5:0]  last_bytes;

    assign translation = update.data[T_LSB +: 64];
    assign va_low_sum = {1'b0, translation[31:12]} + {1'b0, ctx3_held[19:0]};
    assign packet_bytes = 5'd28 + update_byte_len[4:0] + {3'd0, update_pad};
    assign last_bytes = (packet_bytes == 5'd0) ? 6'd32 : {1'b0, packet_bytes};

    always_ff @(posedge clk) begin
        if (rst) begin
            pkt_valid <= 1'b0;
        end else if (advance) begin
            pkt_valid <= update_valid && (update.header ? (write_ok || read_ok) : (!update.config_slot && !dropping));
        end else if (pkt_ready) begin
            pkt_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            pkt_first <= update.header;
            pkt_last <= update.last;
            pkt_data <= update.data;
            pkt_read <= update.kind == KIND_READ;
            pkt_qp <= update_qp;
            pkt_psn <= current_psn;
            pkt_dest_qp <= ctx2_held[55:32];
            pkt_rkey <= ctx2_held[31:0];
            pkt_va_low <= {va_low_sum[19:0], translation[11:0]};
            pkt_va_carry <= va_low_sum[20];
            pkt_translation_high <= translation[63:32];
            pkt_base_high <= ctx3_held[51:20];
            pkt_shift <= update.data[SHIFT_LSB +: 3];
            if (update.kind == KIND_READ) begin
                pkt_dma_len <= update.data[DMA_LSB +: 10];
                pkt_pad <= 2'd0;
                pkt_beats <= 4'd1;
                pkt_needs_extra <= 1'b0;
                pkt_last_bytes <= 6'd28;
                pkt_payload_end <= 6'd28;
            end else begin
                pkt_dma_len <= update_byte_len[9:0];
                pkt_pad <= update_pad;
                pkt_beats <= update.data[BEATS_LSB +: 4];
                pkt_needs_extra <= update.data[EXTRA_BIT];
                pkt_last_bytes <= last_bytes;
                pkt_payload_end <= last_bytes - {4'd0, update_pad};
            end
        end
    end

    // CONFIGURATION RESPONSES
    logic        slot_done;
    logic [31:0] slot_rdata;

    assign slot_done = advance && update_valid && update.config_slot && update.kind[1];

    always_comb begin
        case (update_cfg_offset)
            3'd0: slot_rdata = {8'd0, current_psn};
            3'd1: slot_rdata = current_bytes;
            3'd2: slot_rdata = ctx2_held[31:0];
            3'd3: slot_rdata = {8'd0, ctx2_held[55:32]};
            3'd4: slot_rdata = {27'd0, ctx2_held[60:56]};
            3'd5: slot_rdata = {ctx3_held[19:0], 12'd0};
            3'd6: slot_rdata = ctx3_held[51:20];
            default: slot_rdata = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_done <= 1'b0;
        end else begin
            cfg_done <= (cfg_valid && (cfg_bad || cfg_count)) || slot_done || entry_commit;
        end
    end

    always_ff @(posedge clk) begin
        if (cfg_valid) begin
            cfg_error <= cfg_bad;
            cfg_rdata <= (cfg_count && !cfg_write && !cfg_bad) ? {27'd0, read_count[cfg_qp]} : 32'd0;
        end else if (slot_done || entry_commit) begin
            cfg_error <= 1'b0;
            cfg_rdata <= (update.kind[0] || entry_commit) ? 32'd0 : slot_rdata;
        end
    end

endmodule
