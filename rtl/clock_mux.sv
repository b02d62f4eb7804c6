// Clock root mux between the functional clock and scan_clk.
module clock_mux (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  assign func_select = ~test_mode;

  // The kit has no MUX2 cell, so an AO22 carries both clocks. The select is
  // static in each mode and the cell is instantiated to keep it on the root.
  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_in),
    .A2 (func_select),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
