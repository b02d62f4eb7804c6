// Measures the FIFO reset handshake against the bounds of the reset specification.
module fifo_reset_timing_tb;

  int core_ps = 1111;
  int mac_ps = 1176;
  int seed = 1;

  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic core_rst = 1'b1;
  logic mac_rst = 1'b1;
  logic core_run;
  logic core_run_next;
  logic core_zero;
  logic mac_run;
  logic mac_run_next;
  logic mac_zero;

  fifo_reset_handshake dut (.*);

  always #(core_ps / 2.0 * 1ps) core_clk = ~core_clk;
  always #(mac_ps / 2.0 * 1ps) mac_clk = ~mac_clk;

  int errors = 0;

  // Both sides have cleared once the core has zeroed after the mac did
  realtime mac_zero_time;
  realtime core_zero_time;

  always @(posedge mac_clk) begin
    if (mac_zero && mac_zero_time == 0) mac_zero_time = $realtime;
  end

  always @(posedge core_clk) begin
    if (core_zero && core_zero_time == 0) core_zero_time = $realtime;
  end

  realtime worst_clear [3];
  realtime worst_core_run [3];
  realtime worst_mac_run [3];
  realtime start_time;
  realtime release_time;
  realtime clear_time;
  realtime core_run_time;
  realtime mac_run_time;

  task automatic wait_runs();
    core_run_time = 0;
    mac_run_time = 0;
    fork
      begin
        @(posedge core_clk iff core_run);
        core_run_time = $realtime;
      end
      begin
        @(posedge mac_clk iff mac_run);
        mac_run_time = $realtime;
      end
    join
  endtask

  // Case 0 core reset alone, 1 mac reset alone, 2 both together
  task automatic trial(int which, int core_cycles, int mac_cycles);
    #($urandom_range(5000) * 1ps);
    core_zero_time = 0;
    mac_zero_time = 0;
    start_time = $realtime;
    fork
      if (which != 1) begin
        @(negedge core_clk);
        start_time = $realtime;
        core_rst = 1'b1;
        repeat (core_cycles) @(negedge core_clk);
        core_rst = 1'b0;
      end
      if (which != 0) begin
        @(negedge mac_clk);
        if (which == 1) start_time = $realtime;
        mac_rst = 1'b1;
        repeat (mac_cycles) @(negedge mac_clk);
        mac_rst = 1'b0;
      end
    join
    release_time = $realtime;
    clear_time = core_zero_time > mac_zero_time ? core_zero_time : mac_zero_time;
    if (core_zero_time <= start_time || mac_zero_time <= start_time || clear_time > release_time) begin
      errors++;
      $display("ERROR case %0d: clear not complete within the reset (%0t, %0t)", which, core_zero_time, mac_zero_time);
    end
    if (clear_time - start_time > worst_clear[which]) worst_clear[which] = clear_time - start_time;
    wait_runs();
    if (core_run_time - release_time > worst_core_run[which]) worst_core_run[which] = core_run_time - release_time;
    if (mac_run_time - release_time > worst_mac_run[which]) worst_mac_run[which] = mac_run_time - release_time;
    repeat (20) @(posedge core_clk);
  endtask

  real tc;
  real tm;
  real clear_bound [3];
  real core_run_bound [3];
  real mac_run_bound [3];
  int core_minimum;
  int mac_minimum;

  initial begin
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($value$plusargs("mac_ps=%d", mac_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    tc = core_ps;
    tm = mac_ps;

    // Bounds of the reset specification, in ps
    clear_bound[0] = 5 * tc + 4 * tm;
    clear_bound[1] = 5 * tm + 8 * tc;
    clear_bound[2] = 5 * tc + 4 * tm;
    core_run_bound[0] = 6 * tc + 4 * tm;
    mac_run_bound[0] = 1 * tc + 6 * tm;
    core_run_bound[1] = 9 * tc + 5 * tm;
    mac_run_bound[1] = 4 * tc + 7 * tm;
    core_run_bound[2] = 9 * tc + 5 * tm;
    mac_run_bound[2] = 4 * tc + 7 * tm;
    core_minimum = int'($ceil(clear_bound[0] / tc));
    mac_minimum = int'($ceil(clear_bound[1] / tm));

    repeat (5) @(negedge core_clk);
    core_rst = 1'b0;
    mac_rst = 1'b0;
    wait_runs();

    for (int round = 0; round < 300; round++) begin
      trial(round % 3, core_minimum, (round % 3 == 2) ? int'($ceil(clear_bound[2] / tm)) : mac_minimum);
    end

    for (int which = 0; which < 3; which++) begin
      $display("case %0d: clear %0.0f ps (bound %0.0f), core runs %0.0f ps (bound %0.0f), mac runs %0.0f ps (bound %0.0f) after release",
               which, worst_clear[which], clear_bound[which], worst_core_run[which], core_run_bound[which],
               worst_mac_run[which], mac_run_bound[which]);
      if (worst_clear[which] > clear_bound[which] || worst_core_run[which] > core_run_bound[which]
          || worst_mac_run[which] > mac_run_bound[which]) begin
        errors++;
        $display("ERROR case %0d is over its bound", which);
      end
    end
    $display("fifo_reset_timing_tb minimum core reset %0d cycles, mac reset %0d cycles, errors %0d",
             core_minimum, mac_minimum, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
