`timescale 1ns/1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam int CYCLES = 2 * LONGEST + 16;

  // CLOCKS
  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  // Functional clocks keep running, so a domain that the clock mux does not
  // switch to scan_clk shows up as a miss
  always #0.5555 core_clk = ~core_clk;
  always #0.588 mac_clk = ~mac_clk;
  always #2.5 ring_clk = ~ring_clk;
  always #5 scan_clk = ~scan_clk;

  // PORTS
  logic         core_rst_n = 1'b1;
  logic         mac_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  logic [255:0] pcie_rx_tdata = '0;
  logic [31:0]  pcie_rx_tkeep = '0;
  logic         pcie_rx_tlast = 1'b0;
  logic         pcie_rx_tvalid = 1'b0;
  wire          pcie_rx_tready;
  wire  [255:0] pcie_tx_tdata;
  wire  [31:0]  pcie_tx_tkeep;
  wire          pcie_tx_tlast;
  wire          pcie_tx_tvalid;
  logic         pcie_tx_tready = 1'b0;

  wire  [255:0] mac_tx_tdata;
  wire  [31:0]  mac_tx_tkeep;
  wire          mac_tx_tlast;
  wire          mac_tx_tvalid;
  wire  [31:0]  mac_tx_crc;
  wire          mac_tx_error;
  logic         mac_tx_tready = 1'b0;
  logic [255:0] mac_rx_tdata = '0;
  logic [31:0]  mac_rx_tkeep = '0;
  logic         mac_rx_tlast = 1'b0;
  logic         mac_rx_tvalid = 1'b0;
  logic         mac_rx_error = 1'b0;
  wire          mac_rx_tready;

  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic [7:0]   ring_node_id = '0;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;

  bago_rte u_dut (.*);

  // SHIFT
  logic [15:0] sent [CYCLES];
  logic [15:0] seen [CYCLES];
  logic [30:0] prbs [CHAINS];

  function automatic string polarity_name(bit inverted);
    if (inverted) begin
      return "inverted";
    end
    return "true";
  endfunction

  function automatic string domain_name(int index);
    case (index)
      0: return "core_clk";
      1: return "mac_clk";
      default: return "ring_clk";
    endcase
  endfunction

  // Delay and polarity that explain the second half of the record, or -1
  function automatic int fitting_delay(int chain, output bit inverted);
    for (int delay = 1; delay <= CYCLES / 2; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits = 1'b1;
        for (int cycle = CYCLES / 2; cycle < CYCLES && fits; cycle++) begin
          fits = seen[cycle][chain] === (sent[cycle - delay][chain] ^ polarity[0]);
        end
        if (fits) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    return -1;
  endfunction

  initial begin
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = 31'h1234567 + 31'(chain * 7919);
    end

    repeat (2) @(negedge scan_clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        prbs[chain] = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};
        sent[cycle][chain] = prbs[chain][0];
      end
      scan_in = sent[cycle];
    end

    // CHECK
    // A bit sent before posedge k is on scan_out from posedge k + LENGTH - 1,
    // so it is seen LENGTH negedges after it was sent.
    failed = 0;
    $display("chain  domain    length  polarity  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first;
      string result;

      wrong = 0;
      first = -1;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERT[chain])) begin
          wrong++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end

      if (wrong == 0) begin
        result = $sformatf("pass (%0d bits)", CYCLES - LENGTH[chain]);
      end else begin
        bit inverted;
        int delay;

        failed++;
        delay = fitting_delay(chain, inverted);
        result = $sformatf("MISS %0d of %0d bits wrong, first at cycle %0d, ", wrong,
                           CYCLES - LENGTH[chain], first);
        if (delay < 0) begin
          result = {result, "no delay fits"};
        end else begin
          result = {result, $sformatf("comes back after %0d cycles %s", delay, polarity_name(inverted))};
        end
      end
      $display("%5d  %-8s  %6d  %-8s  %s", chain, domain_name(DOMAIN[chain]), LENGTH[chain],
               polarity_name(INVERT[chain]), result);
    end

    $display("scan flush: %0d cycles of scan_clk at 100 MHz", CYCLES);
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "SCAN FLUSH FAIL");
    end
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
