// Global configuration and status registers of the core domain.
module core_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,

  input  logic [10:0] replay_occupancy,
  input  logic        replay_resend_active,
  input  logic [6:0]  txf_level,
  input  logic [6:0]  rxf_level,

  output logic [23:0] cfg_timeout_cycles,
  output logic [2:0]  cfg_retry_limit,
  output logic [15:0] cfg_completer_id,
  output logic [15:0] cfg_pkey
);

  localparam logic [11:0] REG_TIMEOUT      = 12'd0;
  localparam logic [11:0] REG_RETRY_LIMIT  = 12'd1;
  localparam logic [11:0] REG_COMPLETER_ID = 12'd2;
  localparam logic [11:0] REG_PKEY         = 12'd3;
  localparam logic [11:0] REG_REPLAY       = 12'd4;
  localparam logic [11:0] REG_FIFO_LEVELS  = 12'd5;

  logic [31:0] read_value;
  logic        unmapped;

  always_comb begin
    read_value = '0;
    unmapped = 1'b0;
    case (cfg_addr)
      REG_TIMEOUT:      read_value = {8'd0, cfg_timeout_cycles};
      REG_RETRY_LIMIT:  read_value = {29'd0, cfg_retry_limit};
      REG_COMPLETER_ID: read_value = {16'd0, cfg_completer_id};
      REG_PKEY:         read_value = {16'd0, cfg_pkey};
      REG_REPLAY:       read_value = {15'd0, replay_resend_active, 5'd0, replay_occupancy};
      REG_FIFO_LEVELS:  read_value = {9'd0, rxf_level, 9'd0, txf_level};
      default:          unmapped = 1'b1;
    endcase
  end

  // REGISTERS
  // Writes to the two status registers are ignored without an error.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_timeout_cycles <= 24'd4096;
      cfg_retry_limit <= 3'd7;
      cfg_completer_id <= 16'h0000;
      cfg_pkey <= 16'hFFFF;
    end else if (cfg_valid && cfg_write) begin
      case (cfg_addr)
        REG_TIMEOUT:      cfg_timeout_cycles <= cfg_wdata[23:0];
        REG_RETRY_LIMIT:  cfg_retry_limit <= cfg_wdata[2:0];
        REG_COMPLETER_ID: cfg_completer_id <= cfg_wdata[15:0];
        REG_PKEY:         cfg_pkey <= cfg_wdata[15:0];
        default: begin
        end
      endcase
    end
  end

  // ANSWER
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_rdata <= cfg_write ? 32'd0 : read_value;
      cfg_error <= unmapped;
    end
  end

endmodule
