// Routes one configuration access at a time to its target unit by address.
module config_decode (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,

  output logic        target_write,
  output logic [11:0] target_addr,
  output logic [31:0] target_wdata,
  output logic        target_cancel,

  output logic        core_config_valid,
  input  logic        core_config_done,
  input  logic [31:0] core_config_rdata,
  input  logic        core_config_error,
  output logic        tx_valid,
  input  logic        tx_done,
  input  logic [31:0] tx_rdata,
  input  logic        tx_error,
  output logic        send_qp_valid,
  input  logic        send_qp_done,
  input  logic [31:0] send_qp_rdata,
  input  logic        send_qp_error,
  output logic        ack_qp_valid,
  input  logic        ack_qp_done,
  input  logic [31:0] ack_qp_rdata,
  input  logic        ack_qp_error,
  output logic        qp_state_valid,
  input  logic        qp_state_done,
  input  logic [31:0] qp_state_rdata,
  input  logic        qp_state_error
);

  localparam logic [3:0] RANGE_CORE_CONFIG = 4'h1;
  localparam logic [3:0] RANGE_TX          = 4'h2;
  localparam logic [3:0] RANGE_SEND_QP     = 4'h3;
  localparam logic [3:0] RANGE_ACK_QP      = 4'h4;
  localparam logic [3:0] RANGE_QP_STATE    = 4'h5;

  // The cancel reaches the target 8 cycles before the timeout, so that an access it had already
  // started still answers in time (the ack pipe takes 4 cycles, the send pipe 1).
  localparam logic [7:0] CANCEL_COUNT = 8'd247;

  logic       busy;
  logic [3:0] selected;
  logic [7:0] wait_count;
  logic       mapped;
  logic       answer_done;
  logic [31:0] answer_rdata;
  logic       answer_error;

  assign mapped = cfg_addr[15:12] >= RANGE_CORE_CONFIG && cfg_addr[15:12] <= RANGE_QP_STATE;

  // ANSWER SELECT
  always_comb begin
    case (selected)
      RANGE_CORE_CONFIG: begin
        answer_done = core_config_done;
        answer_rdata = core_config_rdata;
        answer_error = core_config_error;
      end
      RANGE_TX: begin
        answer_done = tx_done;
        answer_rdata = tx_rdata;
        answer_error = tx_error;
      end
      RANGE_SEND_QP: begin
        answer_done = send_qp_done;
        answer_rdata = send_qp_rdata;
        answer_error = send_qp_error;
      end
      RANGE_ACK_QP: begin
        answer_done = ack_qp_done;
        answer_rdata = ack_qp_rdata;
        answer_error = ack_qp_error;
      end
      default: begin
        answer_done = qp_state_done;
        answer_rdata = qp_state_rdata;
        answer_error = qp_state_error;
      end
    endcase
  end

  // CONTROL
  // A target in reset never answers, so the wait ends after 256 cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      cfg_done <= 1'b0;
      target_cancel <= 1'b0;
      core_config_valid <= 1'b0;
      tx_valid <= 1'b0;
      send_qp_valid <= 1'b0;
      ack_qp_valid <= 1'b0;
      qp_state_valid <= 1'b0;
    end else begin
      cfg_done <= 1'b0;
      core_config_valid <= 1'b0;
      tx_valid <= 1'b0;
      send_qp_valid <= 1'b0;
      ack_qp_valid <= 1'b0;
      qp_state_valid <= 1'b0;
      target_cancel <= busy && !answer_done && wait_count == CANCEL_COUNT;
      if (cfg_valid && !busy) begin
        if (mapped) begin
          busy <= 1'b1;
          core_config_valid <= cfg_addr[15:12] == RANGE_CORE_CONFIG;
          tx_valid <= cfg_addr[15:12] == RANGE_TX;
          send_qp_valid <= cfg_addr[15:12] == RANGE_SEND_QP;
          ack_qp_valid <= cfg_addr[15:12] == RANGE_ACK_QP;
          qp_state_valid <= cfg_addr[15:12] == RANGE_QP_STATE;
        end else begin
          cfg_done <= 1'b1;
        end
      end else if (busy && (answer_done || wait_count == 8'd255)) begin
        busy <= 1'b0;
        cfg_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid && !busy) begin
      selected <= cfg_addr[15:12];
      target_write <= cfg_write;
      target_addr <= cfg_addr[11:0];
      target_wdata <= cfg_wdata;
      wait_count <= '0;
      cfg_rdata <= '0;
      cfg_error <= !mapped;
    end else if (busy) begin
      wait_count <= wait_count + 8'd1;
      cfg_rdata <= answer_done ? answer_rdata : '0;
      cfg_error <= answer_done ? answer_error : 1'b1;
    end
  end

endmodule
