// Enable and error flags of every QP, with a queue of QP-down events.
module qp_state (
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_error,

  input  logic         qp_fail_valid,
  input  logic [6:0]   qp_fail_qp,

  output logic [127:0] qp_enable,
  output logic [127:0] qp_error,
  output logic         qp_down_valid,
  output logic [6:0]   qp_down_qp
);

  logic [6:0]   cfg_qp;
  logic         cfg_mapped;
  logic         cfg_update;
  logic [127:0] disable_now;
  logic [127:0] fail_now;
  logic [127:0] pending;

  // Group summaries of the pending vector, one cycle old
  logic [7:0]   group_any;
  logic [3:0]   group_first [8];
  logic         picked;
  logic         pick_now;
  logic [2:0]   pick_group;
  logic         pick_found;
  logic [127:0] pick_clear;

  assign cfg_qp = cfg_addr[6:0];
  assign cfg_mapped = cfg_addr[11:7] == 5'd0;
  assign cfg_update = cfg_valid && cfg_write && cfg_mapped;

  // FLAGS
  // Decoded per QP, so that no 128-way read of the flags sits on the path.
  always_comb begin
    for (int qp = 0; qp < 128; qp++) begin
      disable_now[qp] = cfg_update && cfg_qp == 7'(qp) && !cfg_wdata[0] && qp_enable[qp];
      fail_now[qp] = qp_fail_valid && qp_fail_qp == 7'(qp) && !qp_error[qp];
    end
  end

  // A failure reported in the same cycle as an error clear wins.
  always_ff @(posedge clk) begin
    if (rst) begin
      qp_enable <= '0;
      qp_error <= '0;
    end else begin
      if (cfg_update) begin
        qp_enable[cfg_qp] <= cfg_wdata[0];
        if (cfg_wdata[1]) begin
          qp_error[cfg_qp] <= 1'b0;
        end
      end
      if (qp_fail_valid) begin
        qp_error[qp_fail_qp] <= 1'b1;
      end
    end
  end

  // CONFIG ANSWER
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_rdata <= (cfg_write || !cfg_mapped) ? 32'd0 : {30'd0, qp_error[cfg_qp], qp_enable[cfg_qp]};
      cfg_error <= !cfg_mapped;
    end
  end

  // DOWN EVENTS
  // The search over 128 pending bits is split into 16-bit groups, summarized
  // in one cycle and picked in the next, and the picked bit is cleared from
  // the registered pick. The summary lags the clear by two cycles, so picks
  // are at least three cycles apart.
  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      group_any[group] <= |pending[16*group +: 16];
      group_first[group] <= '0;
      for (int index = 15; index >= 0; index--) begin
        if (pending[16*group + index]) begin
          group_first[group] <= 4'(index);
        end
      end
    end
  end

  always_comb begin
    pick_group = '0;
    pick_found = 1'b0;
    for (int group = 7; group >= 0; group--) begin
      if (group_any[group]) begin
        pick_group = 3'(group);
        pick_found = 1'b1;
      end
    end
  end

  assign pick_now = pick_found && !qp_down_valid && !picked;

  always_comb begin
    for (int qp = 0; qp < 128; qp++) begin
      pick_clear[qp] = qp_down_valid && qp_down_qp == 7'(qp);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      picked <= 1'b0;
      qp_down_valid <= 1'b0;
    end else begin
      pending <= (pending & ~pick_clear) | disable_now | fail_now;
      picked <= qp_down_valid;
      qp_down_valid <= pick_now;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_now) begin
      qp_down_qp <= {pick_group, group_first[pick_group]};
    end
  end

endmodule
