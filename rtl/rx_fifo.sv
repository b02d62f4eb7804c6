// Store-and-forward packet FIFO from the mac_rx port to core_clk.
module rx_fifo (
  input  logic         mac_clk,
  input  logic         mac_rst,
  input  logic [255:0] mac_rx_tdata,
  input  logic [31:0]  mac_rx_tkeep,
  input  logic         mac_rx_tlast,
  input  logic         mac_rx_tvalid,
  input  logic         mac_rx_error,
  output logic         mac_rx_tready,

  input  logic         core_clk,
  input  logic         core_rst,
  output logic         rxf_valid,
  input  logic         rxf_ready,
  output logic [255:0] rxf_data,
  output logic [5:0]   rxf_bytes,
  output logic         rxf_last,
  output logic         rxf_abort
);

  localparam int MAX_BEATS = 9;

  logic core_run;
  logic core_run_next;
  logic core_zero;
  logic mac_run;
  logic mac_run_next;
  logic mac_zero;

  // PORT REGISTERS
  logic [255:0] in_data;
  logic [31:0]  in_keep;
  logic         in_last;
  logic         in_valid;
  logic         in_error;
  logic         in_ready;       // mac_rx_tready of the cycle the beat was on the port

  // MAC WRITE SIDE
  logic [6:0]   write_count;    // next word to write, rewound on a bad packet
  logic [6:0]   commit_count;   // first word after the last whole packet
  logic [6:0]   packet_count;
  logic [6:0]   packet_gray;
  logic [6:0]   read_count_seen;
  logic [3:0]   beat_count;
  logic         packet_open;
  logic         dropping;
  logic         accepted;
  logic         good_beat;
  logic         bad_beat;
  logic         store;
  logic         commit;
  logic         open_next;
  logic [5:0]   in_bytes;
  logic [6:0]   words_used;

  // CORE READ SIDE
  logic [6:0]   read_count;
  logic [6:0]   read_gray;
  logic [6:0]   packet_count_seen;
  logic [6:0]   packets_started;
  logic         in_packet;
  logic         issue;
  logic         next_last;
  logic [6:0]   read_count_plus;
  logic         macro_valid;
  logic [5:0]   macro_bytes;
  logic         macro_last;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [5:0]   skid_bytes;
  logic         skid_last;
  logic         load_out;
  logic         pipe_to_out;
  logic         delivered_open; // beats of a packet have left on rxf, its last has not

  // SHARED STORAGE
  // Written on mac_clk, read on core_clk only inside committed packets.
  logic [5:0]   side_bytes [64];
  logic         side_last [64];
  logic [255:0] ram_read_data;

  fifo_reset_handshake u_handshake (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .core_run      (core_run),
    .core_run_next (core_run_next),
    .core_zero     (core_zero),
    .mac_clk       (mac_clk),
    .mac_rst       (mac_rst),
    .mac_run       (mac_run),
    .mac_run_next  (mac_run_next),
    .mac_zero      (mac_zero)
  );

  always_ff @(posedge mac_clk) begin
    in_data <= mac_rx_tdata;
    in_keep <= mac_rx_tkeep;
    in_last <= mac_rx_tlast;
    in_valid <= mac_rx_tvalid;
    in_error <= mac_rx_error;
  end

  // BYTE COUNT FROM KEEP
  // tkeep is contiguous from lane 0, so its top set lane gives the count.
  always_comb begin
    in_bytes = '0;
    for (int lane = 0; lane < 32; lane++) begin
      if (in_keep[lane] && (lane == 31 || !in_keep[lane+1])) begin
        in_bytes = in_bytes | 6'(lane + 1);
      end
    end
  end

  // WRITE CONTROL
  assign accepted = in_valid && in_ready;
  assign good_beat = accepted && mac_run && !dropping;
  assign bad_beat = in_error || beat_count == 4'(MAX_BEATS);
  assign store = good_beat && !bad_beat;
  assign commit = store && in_last;
  assign open_next = accepted ? !in_last : packet_open;
  assign words_used = write_count - read_count_seen;

  gray_sync #(.WIDTH(7)) u_read_seen (
    .clk       (mac_clk),
    .gray_in   (read_gray),
    .count_out (read_count_seen)
  );

  // Only whole packets are published, one packet count step at a time, so
  // the core side never sees a multi-bit pointer move.
  always_ff @(posedge mac_clk) begin
    if (mac_zero) begin
      write_count <= '0;
      commit_count <= '0;
      packet_count <= '0;
      packet_gray <= '0;
      beat_count <= '0;
    end else if (good_beat && bad_beat) begin
      write_count <= commit_count;
      beat_count <= '0;
    end else if (commit) begin
      write_count <= write_count + 7'd1;
      commit_count <= write_count + 7'd1;
      packet_count <= packet_count + 7'd1;
      packet_gray <= (packet_count + 7'd1) ^ ((packet_count + 7'd1) >> 1);
      beat_count <= '0;
    end else if (store) begin
      write_count <= write_count + 7'd1;
      beat_count <= beat_count + 4'd1;
    end
  end

  // Three beats can be on their way when tready is decided: the one in the
  // port registers, the one on the port and the one of the next cycle.
  always_ff @(posedge mac_clk) begin
    if (mac_rst) begin
      packet_open <= 1'b0;
      dropping <= 1'b0;
      mac_rx_tready <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      packet_open <= open_next;
      if (accepted && in_last) begin
        dropping <= 1'b0;
      end else if ((!mac_run && open_next) || (good_beat && bad_beat)) begin
        dropping <= 1'b1;
      end
      mac_rx_tready <= mac_run_next && words_used < 7'd62;
      in_ready <= mac_rx_tready;
    end
  end

  always_ff @(posedge mac_clk) begin
    if (store) begin
      side_bytes[write_count[5:0]] <= in_bytes;
      side_last[write_count[5:0]] <= in_last;
    end
  end

  // WORD STORAGE
  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    regfile_64x64 u_ram (
      .read_clk     (core_clk),
      .read_enable  (issue),
      .read_addr    (read_count[5:0]),
      .read_data    (ram_read_data[64*ram +: 64]),
      .write_clk    (mac_clk),
      .write_enable (store),
      .write_addr   (write_count[5:0]),
      .write_mask   ({64{1'b1}}),
      .write_data   (in_data[64*ram +: 64])
    );
  end

  // READ CONTROL
  gray_sync #(.WIDTH(7)) u_packet_seen (
    .clk       (core_clk),
    .gray_in   (packet_gray),
    .count_out (packet_count_seen)
  );

  // A packet is started only when it is committed, then read to its last word
  assign next_last = side_last[read_count[5:0]];
  assign issue = core_run
              && (in_packet || packets_started != packet_count_seen)
              && (!macro_valid || !skid_valid);
  assign read_count_plus = read_count + 7'd1;

  always_ff @(posedge core_clk) begin
    if (core_zero) begin
      read_count <= '0;
      read_gray <= '0;
      packets_started <= '0;
      in_packet <= 1'b0;
    end else begin
      if (issue) begin
        read_count <= read_count_plus;
        read_gray <= read_count_plus ^ (read_count_plus >> 1);
        packets_started <= packets_started + 7'(!in_packet);
        in_packet <= !next_last;
      end
    end
  end

  // Read pipeline: ram output, then a skid register, then the output registers
  assign load_out = !rxf_valid || rxf_ready;
  assign pipe_to_out = load_out && core_run;

  always_ff @(posedge core_clk) begin
    if (core_rst || !core_run) begin
      macro_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      macro_valid <= issue || (macro_valid && skid_valid);
      if (skid_valid) begin
        skid_valid <= !pipe_to_out;
      end else begin
        skid_valid <= macro_valid && !pipe_to_out;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      macro_bytes <= side_bytes[read_count[5:0]];
      macro_last <= next_last;
    end
    if (!skid_valid) begin
      skid_data <= ram_read_data;
      skid_bytes <= macro_bytes;
      skid_last <= macro_last;
    end
  end

  // OUTPUT REGISTERS
  // A clear cuts the packet being read, and rxf_abort tells the reader. The
  // valid drops with the state change, so no beat leaves in a frozen cycle.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rxf_valid <= 1'b0;
      rxf_abort <= 1'b0;
      delivered_open <= 1'b0;
    end else if (!core_run) begin
      rxf_valid <= 1'b0;
      rxf_abort <= delivered_open;
      delivered_open <= 1'b0;
    end else begin
      rxf_abort <= 1'b0;
      if (rxf_valid && rxf_ready) begin
        delivered_open <= !rxf_last;
      end
      if (!core_run_next) begin
        rxf_valid <= 1'b0;
      end else if (pipe_to_out) begin
        rxf_valid <= skid_valid || macro_valid;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pipe_to_out) begin
      rxf_data <= skid_valid ? skid_data : ram_read_data;
      rxf_bytes <= skid_valid ? skid_bytes : macro_bytes;
      rxf_last <= skid_valid ? skid_last : macro_last;
    end
  end

endmodule
