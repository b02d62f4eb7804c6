// Test model of sync_bit whose first stage may resolve late after an input change.
module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_q;
  logic [STAGES-2:0] later_q;
  logic d_before;

  // An input that moved since the last edge is taken one edge late at random,
  // which is what a real first stage may do, so skew between bits shows up.
  always_ff @(posedge clk) begin
    d_before <= d;
    if (d == d_before || $urandom_range(1) == 0) begin
      stage1_q <= d;
    end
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
