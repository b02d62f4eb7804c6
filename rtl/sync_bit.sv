// Multi-flop synchronizer for one bit from another clock domain.
module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_q;
  logic [STAGES-2:0] later_q;

  // No reset, so that a domain in reset still sees its partner's state
  always_ff @(posedge clk) begin
    stage1_q <= d;
  end

  always_ff @(posedge clk) begin
    later_q[0] <= stage1_q;
  end

  for (genvar stage = 1; stage < STAGES - 1; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      later_q[stage] <= later_q[stage-1];
    end
  end

  assign q = later_q[STAGES-2];

endmodule
