// Reset synchronizer: asserted at once, released on the third clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic stage1_qn;
  logic stage2_qn;
  logic stage3_qn;

  // The asynchronous input alternates between RESETN and SETN, so that every
  // stage feeds the next without an inverter. Stages 1 and 3 give an
  // active-high reset on QN, stage 2 an active-low one. Only stage 1 can see
  // its input change at release, because stages 2 and 3 already hold the
  // value that their input asks for.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (stage2_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage3 (
    .CLK    (clk),
    .D      (stage2_qn),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (stage3_qn)
  );

  // Test bypass
  assign rst = test_mode ? ~rst_n_in : stage3_qn;

endmodule
