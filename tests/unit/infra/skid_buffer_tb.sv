// Unit test of skid_buffer under random valid and ready.
module skid_buffer_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [15:0] in_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [15:0] out_data;

  int sent = 0;
  int received = 0;
  int errors = 0;
  int full_cycles = 0;

  skid_buffer #(.WIDTH(16)) dut (.*);

  always #5 clk = ~clk;

  // SOURCE AND SINK
  always @(posedge clk) begin
    if (rst) begin
      if (in_ready || out_valid) begin
        errors++;
        $display("ERROR ready or valid in reset");
      end
    end else begin
      if (in_valid && in_ready) begin
        sent++;
      end
      if (out_valid && out_ready) begin
        if (out_data != received[15:0]) begin
          errors++;
          $display("ERROR word %0d read %0d", received, out_data);
        end
        received++;
      end
      if (in_valid && in_ready && out_valid && out_ready) begin
        full_cycles++;
      end
    end
  end

  // Valid holds its word until taken
  logic [15:0] next_word = '0;

  always @(posedge clk) begin
    if (!rst) begin
      if (!in_valid || in_ready) begin
        in_valid <= ($urandom_range(3) != 0) && phase < 2;
        in_data <= next_word + 16'((in_valid && in_ready) ? 1 : 0);
        next_word <= next_word + 16'((in_valid && in_ready) ? 1 : 0);
      end
    end
    out_ready <= phase == 1 ? 1'b1 : ($urandom_range(2) != 0);
  end

  int phase = 0;

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2000) @(posedge clk);
    phase = 1;
    repeat (200) @(posedge clk);
    phase = 2;
    repeat (20) @(posedge clk);
    if (sent != received) begin
      errors++;
      $display("ERROR sent %0d received %0d", sent, received);
    end
    if (full_cycles < 100) begin
      errors++;
      $display("ERROR only %0d full-throughput cycles", full_cycles);
    end
    $display("skid_buffer_tb words %0d full-rate cycles %0d errors %0d", received, full_cycles, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
