// Synchronizes a Gray-coded pointer bit by bit and converts it to binary.
module gray_sync #(
  parameter int WIDTH = 7
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] count_out
);

  logic [WIDTH-1:0] gray_seen;
  logic [WIDTH-1:0] binary_seen;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    sync_bit u_sync (
      .clk (clk),
      .d   (gray_in[bit_index]),
      .q   (gray_seen[bit_index])
    );
  end

  always_comb begin
    binary_seen[WIDTH-1] = gray_seen[WIDTH-1];
    for (int bit_index = WIDTH - 2; bit_index >= 0; bit_index--) begin
      binary_seen[bit_index] = binary_seen[bit_index+1] ^ gray_seen[bit_index];
    end
  end

  // Tracks the partner in every cycle, reset included, so it has no reset
  always_ff @(posedge clk) begin
    count_out <= binary_seen;
  end

endmodule
