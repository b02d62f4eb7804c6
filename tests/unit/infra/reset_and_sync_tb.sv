// Unit test of reset_sync, sync_bit, reset_pipe and clock_mux.
module reset_and_sync_tb;

  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n = 1'b1;
  logic rst;
  logic rst_zone;
  logic data = 1'b0;
  logic data_2;
  logic data_3;
  logic muxed_clk;

  int errors = 0;

  always #5 clk = ~clk;
  always #50 scan_clk = ~scan_clk;

  reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_pipe u_pipe (
    .clk     (clk),
    .rst_in  (rst),
    .rst_out (rst_zone)
  );

  sync_bit u_sync2 (
    .clk (clk),
    .d   (data),
    .q   (data_2)
  );

  sync_bit #(.STAGES(3)) u_sync3 (
    .clk (clk),
    .d   (data),
    .q   (data_3)
  );

  clock_mux u_mux (
    .clk_in    (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (muxed_clk)
  );

  task automatic check(input logic actual, input logic expected, input string what);
    if (actual !== expected) begin
      errors++;
      $display("ERROR %s is %b, expected %b at %0t", what, actual, expected, $time);
    end
  endtask

  int edges;

  initial begin
    // Asynchronous assertion between edges
    #23;
    rst_n = 1'b0;
    #1;
    check(rst, 1'b1, "rst right after assertion");
    repeat (3) @(posedge clk);
    #1;
    check(rst_zone, 1'b1, "zone reset");

    // Release counts three rising edges
    #2;
    rst_n = 1'b1;
    edges = 0;
    while (rst === 1'b1 && edges < 10) begin
      @(posedge clk);
      #1;
      edges++;
    end
    check(edges == 3, 1'b1, "release after three edges");
    @(posedge clk);
    #1;
    check(rst_zone, 1'b0, "zone reset one cycle later");

    // Synchronizer latency
    @(negedge clk);
    data = 1'b1;
    @(posedge clk);
    #1;
    check(data_2, 1'b0, "sync2 after one edge");
    @(posedge clk);
    #1;
    check(data_2, 1'b1, "sync2 after two edges");
    check(data_3, 1'b0, "sync3 after two edges");
    @(posedge clk);
    #1;
    check(data_3, 1'b1, "sync3 after three edges");

    // Test mode: raw pin drives the reset, scan_clk drives the clock
    test_mode = 1'b1;
    #1;
    check(rst, 1'b0, "bypassed reset released");
    rst_n = 1'b0;
    #1;
    check(rst, 1'b1, "bypassed reset asserted");
    rst_n = 1'b1;
    #1;
    check(rst, 1'b0, "bypassed reset follows pin");
    repeat (4) begin
      @(posedge scan_clk);
      #1;
      check(muxed_clk, 1'b1, "muxed clock high in test mode");
      @(negedge scan_clk);
      #1;
      check(muxed_clk, 1'b0, "muxed clock low in test mode");
    end
    test_mode = 1'b0;
    repeat (4) begin
      @(posedge clk);
      #1;
      check(muxed_clk, 1'b1, "muxed clock high in functional mode");
      @(negedge clk);
      #1;
      check(muxed_clk, 1'b0, "muxed clock low in functional mode");
    end

    $display("reset_and_sync_tb errors %0d", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
