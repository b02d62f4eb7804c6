// Clears both sides of a core/mac FIFO after a reset of either domain.
module fifo_reset_handshake (
  input  logic core_clk,
  input  logic core_rst,
  output logic core_run,
  output logic core_run_next,
  output logic core_zero,
  input  logic mac_clk,
  input  logic mac_rst,
  output logic mac_run,
  output logic mac_run_next,
  output logic mac_zero
);

  typedef enum logic [1:0] {
    CORE_RUN     = 2'd0,
    CORE_CLEAR   = 2'd1,
    CORE_RELEASE = 2'd2
  } core_state_t;

  typedef enum logic [1:0] {
    MAC_RUN   = 2'd0,
    MAC_WAIT  = 2'd1,
    MAC_ACK   = 2'd2,
    MAC_LEAVE = 2'd3
  } mac_state_t;

  core_state_t core_state;
  core_state_t core_state_next;
  logic        core_clear;      // to mac: core is frozen and asks for a clear
  logic        core_zeroed;
  logic        mac_request_seen;
  logic        mac_ack_seen;

  mac_state_t  mac_state;
  mac_state_t  mac_state_next;
  logic        mac_request;     // to core: mac was reset and needs a clear
  logic        mac_ack;         // to core: mac is frozen with its pointers at zero
  logic        core_clear_seen;

  // CROSSINGS
  sync_bit u_sync_mac_request (
    .clk (core_clk),
    .d   (mac_request),
    .q   (mac_request_seen)
  );

  sync_bit u_sync_mac_ack (
    .clk (core_clk),
    .d   (mac_ack),
    .q   (mac_ack_seen)
  );

  sync_bit u_sync_core_clear (
    .clk (mac_clk),
    .d   (core_clear),
    .q   (core_clear_seen)
  );

  // CORE SIDE
  always_comb begin
    core_state_next = core_state;
    case (core_state)
      CORE_RUN: begin
        if (mac_request_seen) begin
          core_state_next = CORE_CLEAR;
        end
      end
      CORE_CLEAR: begin
        if (core_zeroed && mac_ack_seen && !mac_request_seen) begin
          core_state_next = CORE_RELEASE;
        end
      end
      CORE_RELEASE: begin
        if (mac_request_seen) begin
          core_state_next = CORE_CLEAR;
        end else if (!mac_ack_seen) begin
          core_state_next = CORE_RUN;
        end
      end
      default: begin
        core_state_next = CORE_CLEAR;
      end
    endcase
    if (core_rst) begin
      core_state_next = CORE_CLEAR;
    end
  end

  always_ff @(posedge core_clk) begin
    core_state <= core_state_next;
    core_clear <= core_state_next == CORE_CLEAR;
    if (core_state != CORE_CLEAR) begin
      core_zeroed <= 1'b0;
    end else if (mac_ack_seen) begin
      core_zeroed <= 1'b1;
    end
  end

  // The core clears its pointers only while the mac side is frozen
  assign core_zero = core_state == CORE_CLEAR && mac_ack_seen;
  assign core_run = core_state == CORE_RUN && !core_rst;
  assign core_run_next = core_state_next == CORE_RUN;

  // MAC SIDE
  always_comb begin
    mac_state_next = mac_state;
    case (mac_state)
      MAC_RUN: begin
        if (core_clear_seen) begin
          mac_state_next = MAC_ACK;
        end else if (mac_rst) begin
          mac_state_next = MAC_WAIT;
        end
      end
      MAC_WAIT: begin
        if (core_clear_seen) begin
          mac_state_next = MAC_ACK;
        end
      end
      MAC_ACK: begin
        if (!core_clear_seen) begin
          mac_state_next = MAC_LEAVE;
        end
      end
      default: begin
        if (core_clear_seen) begin
          mac_state_next = MAC_ACK;
        end else if (mac_rst || mac_request) begin
          mac_state_next = MAC_WAIT;
        end else begin
          mac_state_next = MAC_RUN;
        end
      end
    endcase
  end

  // The request stays up after a short reset until the core has answered it
  always_ff @(posedge mac_clk) begin
    mac_state <= mac_state_next;
    mac_ack <= mac_state_next == MAC_ACK;
    if (mac_rst) begin
      mac_request <= 1'b1;
    end else if (mac_state == MAC_ACK) begin
      mac_request <= 1'b0;
    end
  end

  // LEAVE holds the mac side one more cycle, so that its registered copy of
  // the core pointers has caught up with the cleared values before use.
  assign mac_zero = mac_state == MAC_ACK;
  assign mac_run = mac_state == MAC_RUN && !mac_rst;
  assign mac_run_next = mac_state_next == MAC_RUN && !mac_rst;

endmodule
