`timescale 1ns/1ps

module reset_x_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #0.5555 core_clk = ~core_clk;
  always #0.588 mac_clk = ~mac_clk;
  always #2.5 ring_clk = ~ring_clk;

  // PORTS
  // Inputs idle means every valid, ready and data input low.
  logic         core_rst_n = 1'b1;
  logic         mac_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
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
  logic [7:0]   ring_node_id = 8'd3;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;

  bago_rte u_dut (.*);

  // OUTPUTS
  // Control outputs are checked. Data words are shown before reset only.
  localparam int OUTPUTS = 14;
  localparam int CORE = 0;
  localparam int MAC = 1;
  localparam int RING = 2;

  function automatic logic [255:0] output_value(int index);
    case (index)
      0: return 256'(pcie_rx_tready);
      1: return 256'(pcie_tx_tvalid);
      2: return 256'(pcie_tx_tlast);
      3: return 256'(pcie_tx_tkeep);
      4: return 256'(mac_tx_tvalid);
      5: return 256'(mac_tx_tlast);
      6: return 256'(mac_tx_tkeep);
      7: return 256'(mac_tx_error);
      8: return 256'(mac_rx_tready);
      9: return 256'(ring_out_valid);
      10: return pcie_tx_tdata;
      11: return mac_tx_tdata;
      12: return 256'(mac_tx_crc);
      default: return 256'(ring_out_data);
    endcase
  endfunction

  function automatic string output_name(int index);
    case (index)
      0: return "pcie_rx_tready";
      1: return "pcie_tx_tvalid";
      2: return "pcie_tx_tlast";
      3: return "pcie_tx_tkeep";
      4: return "mac_tx_tvalid";
      5: return "mac_tx_tlast";
      6: return "mac_tx_tkeep";
      7: return "mac_tx_error";
      8: return "mac_rx_tready";
      9: return "ring_out_valid";
      10: return "pcie_tx_tdata";
      11: return "mac_tx_tdata";
      12: return "mac_tx_crc";
      default: return "ring_out_data";
    endcase
  endfunction

  function automatic int output_domain(int index);
    if (index <= 3 || index == 10) begin
      return CORE;
    end
    if (index <= 8 || index == 11 || index == 12) begin
      return MAC;
    end
    return RING;
  endfunction

  function automatic bit is_control(int index);
    return index <= 9;
  endfunction

  // Valid that qualifies a last, keep or error output, or -1
  function automatic int qualifier(int index);
    case (index)
      2, 3: return 1;
      5, 6, 7: return 4;
      default: return -1;
    endcase
  endfunction

  function automatic string domain_name(int domain);
    case (domain)
      CORE: return "core";
      MAC: return "mac";
      default: return "ring";
    endcase
  endfunction

  // SAMPLING
  bit  power_up = 1'b1;
  bit  checking [3];
  bit  unknown_before [OUTPUTS];
  int  samples [OUTPUTS];
  int  unknown_samples [OUTPUTS];
  int  unknown_valid [OUTPUTS];
  real first_unknown [OUTPUTS];

  task automatic sample(int domain);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (output_domain(index) != domain) begin
        continue;
      end
      if (power_up) begin
        unknown_before[index] |= $isunknown(output_value(index));
      end else if (checking[domain] && is_control(index)) begin
        samples[index]++;
        if ($isunknown(output_value(index))) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_samples[index]++;
          if (qualifier(index) >= 0 && output_value(qualifier(index)) !== 256'd0) begin
            unknown_valid[index]++;
          end
        end
      end
    end
  endtask

  always @(negedge core_clk) sample(CORE);
  always @(negedge mac_clk) sample(MAC);
  always @(negedge ring_clk) sample(RING);

  // RESET SEQUENCE
  // Edges of its own clock that see each reset asserted. The core and mac
  // minimums are those for both resets together, the ring minimum is one edge.
  int    core_edges;
  int    mac_edges;
  int    ring_edges;
  real   asserted_at;
  real   released_at;

  task automatic hold_core();
    repeat (core_edges) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
  endtask

  task automatic hold_mac();
    repeat (mac_edges) @(posedge mac_clk);
    #0.2 mac_rst_n = 1'b1;
  endtask

  task automatic hold_ring();
    repeat (ring_edges) @(posedge ring_clk);
    #0.2 ring_rst_n = 1'b1;
  endtask

  // Ports are quiet from the fourth edge of their own clock, and the mac
  // ports follow the core reset after four core and four mac edges.
  task automatic start_checks();
    fork
      begin
        repeat (4) @(posedge core_clk);
        checking[CORE] = 1'b1;
      end
      begin
        repeat (4) @(posedge core_clk);
        repeat (4) @(posedge mac_clk);
        checking[MAC] = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        checking[RING] = 1'b1;
      end
    join
  endtask

  initial begin
    int failed;
    int checked;

    if (!$value$plusargs("core_edges=%d", core_edges)) begin
      core_edges = 10;
    end
    if (!$value$plusargs("mac_edges=%d", mac_edges)) begin
      mac_edges = 9;
    end
    if (!$value$plusargs("ring_edges=%d", ring_edges)) begin
      ring_edges = 1;
    end

    // Power-up with every reset pin high
    repeat (20) @(posedge core_clk);
    #0.37;
    power_up = 1'b0;
    core_rst_n = 1'b0;
    mac_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    asserted_at = $realtime;

    fork
      hold_core();
      hold_mac();
      hold_ring();
      start_checks();
    join
    released_at = $realtime;
    repeat (300) @(posedge core_clk);

    // REPORT
    $display("core %0d, mac %0d, ring %0d edges in reset, asserted at %0.3f ns, last release at %0.3f ns, checked to %0.3f ns",
             core_edges, mac_edges, ring_edges, asserted_at, released_at, $realtime);
    $display("output          domain  before reset  after reset");
    failed = 0;
    checked = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      string reset_before;
      string reset_after;

      reset_before = unknown_before[index] ? "X" : "known";
      if (!is_control(index)) begin
        reset_after = "data word, not checked";
      end else if (samples[index] == 0) begin
        reset_after = "FAIL never sampled";
        failed++;
      end else if (unknown_samples[index] != 0) begin
        reset_after = $sformatf("FAIL X or Z in %0d of %0d samples, first at %0.3f ns",
                                unknown_samples[index], samples[index], first_unknown[index]);
        if (qualifier(index) >= 0) begin
          reset_after = {reset_after, $sformatf(", %0d of them with %s not low", unknown_valid[index],
                                                output_name(qualifier(index)))};
        end
        failed++;
      end else begin
        reset_after = $sformatf("pass (%0d samples)", samples[index]);
      end
      if (is_control(index)) begin
        checked++;
      end
      $display("%-15s %-6s  %-12s  %s", output_name(index), domain_name(output_domain(index)), reset_before, reset_after);
    end

    $display("%0d passed, %0d failed", checked - failed, failed);
    if (failed != 0) begin
      $fatal(1, "RESET X FAIL");
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
