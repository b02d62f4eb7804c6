// One register stage of a synchronous reset for a floorplan zone.
module reset_pipe (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  always_ff @(posedge clk) begin
    rst_out <= rst_in;
  end

endmodule
