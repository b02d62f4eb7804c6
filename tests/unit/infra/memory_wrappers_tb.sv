// Unit test of the macro wrappers against a reference array.
module memory_wrappers_tb;

  logic clk = 1'b0;
  logic slow_clk = 1'b0;

  always #5 clk = ~clk;
  always #7 slow_clk = ~slow_clk;

  int errors = 0;

  // SRAM 256X128
  logic         sram_ce = 1'b0;
  logic         sram_we = 1'b0;
  logic [7:0]   sram_addr = '0;
  logic [127:0] sram_wdata = '0;
  logic [127:0] sram_rdata;
  logic [127:0] sram_reference [256];
  logic [127:0] sram_expect;
  logic         sram_check = 1'b0;

  sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // REGFILE 128X64
  logic        file_read_enable = 1'b0;
  logic [6:0]  file_read_addr = '0;
  logic [63:0] file_read_data;
  logic        file_write_enable = 1'b0;
  logic [6:0]  file_write_addr = '0;
  logic [63:0] file_write_mask = '0;
  logic [63:0] file_write_data = '0;
  logic [63:0] file_reference [128];
  logic [63:0] file_expect;

  regfile_128x64 u_file (
    .clk          (clk),
    .read_enable  (file_read_enable),
    .read_addr    (file_read_addr),
    .read_data    (file_read_data),
    .write_enable (file_write_enable),
    .write_addr   (file_write_addr),
    .write_mask   (file_write_mask),
    .write_data   (file_write_data)
  );

  // REGFILE 64X64 ON TWO CLOCKS
  logic        fifo_read_enable = 1'b0;
  logic [5:0]  fifo_read_addr = '0;
  logic [63:0] fifo_read_data;
  logic        fifo_write_enable = 1'b0;
  logic [5:0]  fifo_write_addr = '0;
  logic [63:0] fifo_write_data = '0;

  regfile_64x64 u_fifo_ram (
    .read_clk     (slow_clk),
    .read_enable  (fifo_read_enable),
    .read_addr    (fifo_read_addr),
    .read_data    (fifo_read_data),
    .write_clk    (clk),
    .write_enable (fifo_write_enable),
    .write_addr   (fifo_write_addr),
    .write_mask   ('1),
    .write_data   (fifo_write_data)
  );

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  initial begin
    // SRAM writes, then reads with idle and write cycles between
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      sram_ce = 1'b1;
      sram_we = 1'b1;
      sram_addr = 8'(address);
      sram_wdata = random_word();
      sram_reference[address] = sram_wdata;
    end
    for (int step = 0; step < 2000; step++) begin
      @(negedge clk);
      if (sram_check && sram_rdata != sram_expect) begin
        errors++;
        $display("ERROR sram read %h expected %h", sram_rdata, sram_expect);
      end
      sram_ce = ($urandom_range(3) != 0);
      sram_we = ($urandom_range(2) == 0);
      sram_addr = 8'($urandom());
      sram_wdata = random_word();
      if (sram_ce && !sram_we) begin
        sram_expect = sram_reference[sram_addr];
      end
      if (sram_ce && sram_we) begin
        sram_reference[sram_addr] = sram_wdata;
      end
      sram_check = 1'b1;
    end
    sram_ce = 1'b0;

    // Masked writes and held read data on the one-clock file
    for (int address = 0; address < 128; address++) begin
      @(negedge clk);
      file_write_enable = 1'b1;
      file_write_addr = 7'(address);
      file_write_mask = '1;
      file_write_data = {$urandom(), $urandom()};
      file_reference[address] = file_write_data;
    end
    for (int step = 0; step < 2000; step++) begin
      @(negedge clk);
      if (step > 0 && file_read_data != file_expect) begin
        errors++;
        $display("ERROR regfile read %h expected %h", file_read_data, file_expect);
      end
      file_write_enable = ($urandom_range(1) != 0);
      file_write_addr = 7'($urandom());
      file_write_mask = {$urandom(), $urandom()};
      file_write_data = {$urandom(), $urandom()};
      file_read_enable = ($urandom_range(1) != 0);
      file_read_addr = 7'($urandom());
      if (file_read_enable && file_write_enable && file_read_addr == file_write_addr) begin
        file_read_addr = file_read_addr + 7'd1;
      end
      if (file_read_enable) begin
        file_expect = file_reference[file_read_addr];
      end
      if (file_write_enable) begin
        file_reference[file_write_addr] = (file_reference[file_write_addr] & ~file_write_mask)
                                        | (file_write_data & file_write_mask);
      end
    end
    file_write_enable = 1'b0;
    file_read_enable = 1'b0;

    // Two-clock file: write on clk, read back on slow_clk
    for (int address = 0; address < 64; address++) begin
      @(negedge clk);
      fifo_write_enable = 1'b1;
      fifo_write_addr = 6'(address);
      fifo_write_data = {32'(address), ~32'(address)};
    end
    @(negedge clk);
    fifo_write_enable = 1'b0;
    for (int address = 0; address < 64; address++) begin
      @(negedge slow_clk);
      fifo_read_enable = 1'b1;
      fifo_read_addr = 6'(address);
      @(negedge slow_clk);
      fifo_read_enable = 1'b0;
      if (fifo_read_data != {32'(address), ~32'(address)}) begin
        errors++;
        $display("ERROR two-clock read %0d gave %h", address, fifo_read_data);
      end
      @(negedge slow_clk);
      if (fifo_read_data != {32'(address), ~32'(address)}) begin
        errors++;
        $display("ERROR two-clock read data did not hold at %0d", address);
      end
    end

    $display("memory_wrappers_tb errors %0d", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
