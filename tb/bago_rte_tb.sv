`timescale 1ns/1ps

module bago_rte_tb;
  import bago_rte_model::*;

  // PORTS
  logic         core_clk;
  logic         mac_clk;
  logic         ring_clk;
  logic         scan_clk;
  logic         core_rst_n;
  logic         mac_rst_n;
  logic         ring_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic [255:0] pcie_rx_tdata;
  logic [31:0]  pcie_rx_tkeep;
  logic         pcie_rx_tlast;
  logic         pcie_rx_tvalid;
  logic         pcie_rx_tready;

  logic [255:0] pcie_tx_tdata;
  logic [31:0]  pcie_tx_tkeep;
  logic         pcie_tx_tlast;
  logic         pcie_tx_tvalid;
  logic         pcie_tx_tready;

  logic [255:0] mac_tx_tdata;
  logic [31:0]  mac_tx_tkeep;
  logic         mac_tx_tlast;
  logic         mac_tx_tvalid;
  logic [31:0]  mac_tx_crc;
  logic         mac_tx_error;
  logic         mac_tx_tready;

  logic [255:0] mac_rx_tdata;
  logic [31:0]  mac_rx_tkeep;
  logic         mac_rx_tlast;
  logic         mac_rx_tvalid;
  logic         mac_rx_error;
  logic         mac_rx_tready;

  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic [7:0]   ring_node_id;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  bago_rte dut (
    .core_clk       (core_clk),
    .mac_clk        (mac_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .mac_rst_n      (mac_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pcie_rx_tdata  (pcie_rx_tdata),
    .pcie_rx_tkeep  (pcie_rx_tkeep),
    .pcie_rx_tlast  (pcie_rx_tlast),
    .pcie_rx_tvalid (pcie_rx_tvalid),
    .pcie_rx_tready (pcie_rx_tready),
    .pcie_tx_tdata  (pcie_tx_tdata),
    .pcie_tx_tkeep  (pcie_tx_tkeep),
    .pcie_tx_tlast  (pcie_tx_tlast),
    .pcie_tx_tvalid (pcie_tx_tvalid),
    .pcie_tx_tready (pcie_tx_tready),
    .mac_tx_tdata   (mac_tx_tdata),
    .mac_tx_tkeep   (mac_tx_tkeep),
    .mac_tx_tlast   (mac_tx_tlast),
    .mac_tx_tvalid  (mac_tx_tvalid),
    .mac_tx_crc     (mac_tx_crc),
    .mac_tx_error   (mac_tx_error),
    .mac_tx_tready  (mac_tx_tready),
    .mac_rx_tdata   (mac_rx_tdata),
    .mac_rx_tkeep   (mac_rx_tkeep),
    .mac_rx_tlast   (mac_rx_tlast),
    .mac_rx_tvalid  (mac_rx_tvalid),
    .mac_rx_error   (mac_rx_error),
    .mac_rx_tready  (mac_rx_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_node_id   (ring_node_id),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // RUN SETTINGS
  localparam bit [7:0] NODE_ID = 8'h2A;

  // Minimum reset lengths of the specification, in cycles of the reset's own
  // clock: 10 core, 13 mac, 10 core with 9 mac together. The ring reset has
  // no minimum there, so the bench holds it 4 ring cycles.
  real CORE_RESET_NS;
  real MAC_RESET_NS;
  real MAC_WITH_CORE_RESET_NS;
  real RING_RESET_NS;
  real POWER_ON_RESET_NS;

  // Cycles after a reset pin falls before the ports must be quiet
  localparam int RESET_SETTLE_CYCLES = 16;

  real    core_period_ns;
  real    mac_period_ns;
  real    ring_period_ns;
  string  test_name;
  int     seed;
  int     error_count;
  longint core_cycle;
  longint mac_cycle;
  longint ring_cycle;
  random_source random;
  bago_model    model;

  // ERRORS
  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
    if (error_count >= 25) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // A longint'() cast of an expression with $realtime comes out in whole
  // ns in this simulator, so the time goes through a real variable first.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.111;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    mac_period_ns = 1.176;
    ring_period_ns = 5.0;
    CORE_RESET_NS = 10.0 * core_period_ns;
    MAC_RESET_NS = 13.0 * mac_period_ns;
    MAC_WITH_CORE_RESET_NS = 9.0 * mac_period_ns;
    RING_RESET_NS = 4.0 * ring_period_ns;
    POWER_ON_RESET_NS = 64.0 * ring_period_ns;
  end

  initial begin
    real high;
    core_clk = 0;
    #0.001;
    high = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period_ns - high) core_clk = 1;
      #(high) core_clk = 0;
    end
  end

  initial begin
    mac_clk = 0;
    #(0.237 + 0.013 * (seed % 37));
    forever begin
      #(mac_period_ns / 2.0) mac_clk = 1;
      #(mac_period_ns / 2.0) mac_clk = 0;
    end
  end

  initial begin
    ring_clk = 0;
    #(1.3 + 0.07 * (seed % 23));
    forever begin
      #(ring_period_ns / 2.0) ring_clk = 1;
      #(ring_period_ns / 2.0) ring_clk = 0;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge mac_clk) mac_cycle <= mac_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Static inputs of functional runs
  initial begin
    scan_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    ring_node_id = NODE_ID;
    core_cycle = 0;
    mac_cycle = 0;
    ring_cycle = 0;
    error_count = 0;
  end

  // RESET STATE SEEN BY THE CHECKS
  // Cycles of each clock since the pin fell (0 while the pin is high), and
  // cycles since it rose.
  int core_reset_age;
  int core_release_age;
  int mac_reset_age;
  int mac_release_age;
  int ring_reset_age;
  int ring_release_age;
  int core_reset_mac_age;    // core reset as counted in mac_clk
  int mac_reset_core_age;    // mac reset as counted in core_clk
  bit checks_armed;          // set once the first reset has acted
  bit exact_counters;        // counters and ack-side fields are predicted exactly

  initial begin
    core_reset_age = 0;
    core_release_age = 0;
    mac_reset_age = 0;
    mac_release_age = 0;
    ring_reset_age = 0;
    ring_release_age = 0;
    core_reset_mac_age = 0;
    mac_reset_core_age = 0;
    checks_armed = 0;
    exact_counters = 1;
  end

  always @(posedge core_clk) begin
    core_reset_age <= core_rst_n ? 0 : core_reset_age + 1;
    core_release_age <= core_rst_n ? core_release_age + 1 : 0;
    mac_reset_core_age <= mac_rst_n ? 0 : mac_reset_core_age + 1;
  end

  always @(posedge mac_clk) begin
    mac_reset_age <= mac_rst_n ? 0 : mac_reset_age + 1;
    mac_release_age <= mac_rst_n ? mac_release_age + 1 : 0;
    core_reset_mac_age <= core_rst_n ? 0 : core_reset_mac_age + 1;
  end

  always @(posedge ring_clk) begin
    ring_reset_age <= ring_rst_n ? 0 : ring_reset_age + 1;
    ring_release_age <= ring_rst_n ? ring_release_age + 1 : 0;
  end

  // Quiet ports only after the reset has had time to reach them
  function automatic bit core_quiet();
    return checks_armed && core_reset_age > RESET_SETTLE_CYCLES;
  endfunction

  // A port between its reset falling and settling, or just after release, is
  // not judged on handshakes.
  function automatic bit core_path_unsettled();
    return !checks_armed || !core_rst_n || core_release_age < 4;
  endfunction

  function automatic bit mac_path_unsettled();
    return !checks_armed || !mac_rst_n || mac_release_age < 4 || !core_rst_n;
  endfunction

  `include "bench_host.svh"
  `include "bench_fabric.svh"
  `include "bench_ring.svh"
  `include "bench_common.svh"
  `include "bench_tests.svh"
  `include "bench_protocol.svh"
  `include "bench_resets.svh"
  `include "bench_cases.svh"
  `include "bench_corners.svh"

  // WATCHDOG
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 400.0;
    #(limit_us * 1000.0);
    $display("ERROR watchdog: %s still running after %0.1f us", test_name, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    random = new(64'(seed) * 64'd7919 + 64'd17);
    model = new(4);
    bench_self_test();
    power_on_reset();
    test_known = 0;
    test_started = 1;
    #1;
    if (!test_known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

endmodule
