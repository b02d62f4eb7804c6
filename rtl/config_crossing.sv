// Core side of the configuration crossing from the ring node to config_decode.
module config_crossing (
  input  logic        clk,
  input  logic        rst,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge_toggle,
  output logic [31:0] result_rdata,
  output logic        result_error,
  output logic        core_reset_flag,

  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_error
);

  // The flag outlasts the reset by 16 core cycles, more than three ring_clk
  // periods, so that the ring node samples it after every acknowledge move.
  localparam int FLAG_HOLD = 16;

  logic       request_seen;
  logic       busy;
  logic       served;
  logic [4:0] hold_count;

  sync_bit u_sync_request (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  // REQUEST AND ANSWER
  // In reset the acknowledge follows the request, so an access in flight is
  // dropped and no edge is left to be seen when the reset ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_toggle <= request_seen;
      busy <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      if (!busy && request_seen != acknowledge_toggle) begin
        cfg_valid <= 1'b1;
        busy <= 1'b1;
        served <= request_seen;
      end else if (busy && cfg_done) begin
        acknowledge_toggle <= served;
        busy <= 1'b0;
      end
    end
  end

  // Request words are held by the ring node until the acknowledge, so they
  // are stable when the synchronized toggle shows a new request.
  always_ff @(posedge clk) begin
    if (!busy && request_seen != acknowledge_toggle) begin
      cfg_write <= request_write;
      cfg_addr <= request_addr;
      cfg_wdata <= request_wdata;
    end
    if (busy && cfg_done) begin
      result_rdata <= cfg_rdata;
      result_error <= cfg_error;
    end
  end

  // CORE RESET FLAG
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= '0;
      core_reset_flag <= 1'b1;
    end else if (hold_count != 5'(FLAG_HOLD)) begin
      hold_count <= hold_count + 5'd1;
      core_reset_flag <= 1'b1;
    end else begin
      core_reset_flag <= 1'b0;
    end
  end

endmodule
