// Two-entry skid buffer that registers ready, valid and data.
module skid_buffer #(
  parameter int WIDTH = 8,
  parameter int RESET_WIDTH = 0     // top bits of the word cleared by reset
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             advance;
  logic             skid_valid_next;

  localparam logic [WIDTH-1:0] RESET_KEEP = {WIDTH{1'b1}} >> RESET_WIDTH;

  assign take = in_valid && in_ready;
  assign advance = out_ready || !out_valid;
  assign skid_valid_next = advance ? 1'b0 : (skid_valid || take);

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= skid_valid || take;
      end
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // DATA
  // The top RESET_WIDTH bits qualify the word (last and keep at a port), so
  // they are cleared by reset and whenever no word is loaded, and no control
  // output is ever unknown.
  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (RESET_WIDTH > 0 && (rst || advance && !skid_valid && !take)) begin
      out_data <= out_data & RESET_KEEP;
    end
    if (!advance && take) begin
      skid_data <= in_data;
    end
  end

endmodule
