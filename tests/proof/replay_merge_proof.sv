// Shows that the replay_waiting term of tx_merge never decides the grant while replay_resend drives it.
module replay_merge_proof (
  input logic         clk,
  input logic         rst,

  input logic         resend_valid,
  input logic [6:0]   resend_qp,
  input logic [23:0]  resend_psn,
  input logic [127:0] qp_enable,
  input logic [127:0] qp_error,
  input logic [127:0][11:0] down_marks,
  input logic [127:0] down_marked,
  input logic         intake_idle,
  input logic [10:0]  free_pointer,
  input logic [11:0]  free_position,
  input logic [10:0]  write_pointer,
  input logic [255:0] return_data,
`ifdef FREE_REPLAY
  input logic         free_replay_valid,
  input logic         free_replay_busy,
`endif

  input logic         new_valid,
  input logic [255:0] new_data,
  input logic [5:0]   new_bytes,
  input logic         new_last,
  input logic [2:0]   new_shift,
  input logic         merge_ready
);

  logic         replay_valid;
  logic         replay_ready;
  logic [255:0] replay_data;
  logic [5:0]   replay_bytes;
  logic         replay_last;
  logic [2:0]   replay_shift;
  logic         replay_busy;

  // REPLAY SOURCE
  // With FREE_REPLAY the grant inputs of tx_merge are left free, so that the
  // check must find the cycle in which the two terms differ.
  replay_resend u_resend (
    .clk           (clk),
    .rst           (rst),
    .resend_valid  (resend_valid),
    .resend_ready  (),
    .resend_qp     (resend_qp),
    .resend_psn    (resend_psn),
    .qp_enable     (qp_enable),
    .qp_error      (qp_error),
    .down_marks    (down_marks),
    .down_marked   (down_marked),
    .intake_idle   (intake_idle),
    .free_pointer  (free_pointer),
    .free_position (free_position),
    .write_pointer (write_pointer),
    .stall_intake  (),
    .read_issue    (),
    .read_address  (),
    .return_bank   (),
    .return_data   (return_data),
`ifdef FREE_REPLAY
    .replay_valid  (),
`else
    .replay_valid  (replay_valid),
`endif
    .replay_ready  (replay_ready),
    .replay_data   (replay_data),
    .replay_bytes  (replay_bytes),
    .replay_last   (replay_last),
    .replay_shift  (replay_shift),
`ifdef FREE_REPLAY
    .replay_busy   (),
`else
    .replay_busy   (replay_busy),
`endif
    .resend_active ()
  );

`ifdef FREE_REPLAY
  assign replay_valid = free_replay_valid;
  assign replay_busy = free_replay_busy;
`endif

  tx_merge u_merge (
    .clk            (clk),
    .rst            (rst),
    .new_valid      (new_valid),
    .new_ready      (),
    .new_data       (new_data),
    .new_bytes      (new_bytes),
    .new_last       (new_last),
    .new_shift      (new_shift),
    .replay_valid   (replay_valid),
    .replay_ready   (replay_ready),
    .replay_data    (replay_data),
    .replay_bytes   (replay_bytes),
    .replay_last    (replay_last),
    .replay_shift   (replay_shift),
    .replay_busy    (replay_busy),
    .merge_valid    (),
    .merge_ready    (merge_ready),
    .merge_data     (),
    .merge_crc_data (),
    .merge_bytes    (),
    .merge_last     (),
    .merge_first    ()
  );

  // GRANT TERM
  // replay_ready is the registered grant, so a replay beat is taken exactly
  // when replay_valid and replay_ready are both high. The term as written and
  // the term without its take must agree in every cycle after the reset.
  logic started = 1'b0;
  logic take_replay;
  logic term_written;
  logic term_without_take;

  assign take_replay = replay_valid && replay_ready;
  assign term_written = (replay_valid && !take_replay) || replay_busy;
  assign term_without_take = replay_valid || replay_busy;

  initial assume (rst);

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (started) begin
      assert (term_written == term_without_take);
      cover (take_replay && replay_last);
    end
  end

endmodule
