// Request packet FIFO from core_clk to the mac_tx port, with one CRC per packet.
module tx_fifo (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         txf_valid,
  output logic         txf_ready,
  input  logic [255:0] txf_data,
  input  logic [5:0]   txf_bytes,
  input  logic         txf_last,
  input  logic [31:0]  txf_crc,
  output logic [6:0]   txf_level,

  input  logic         mac_clk,
  input  logic         mac_rst,
  output logic [255:0] mac_tx_tdata,
  output logic [31:0]  mac_tx_tkeep,
  output logic         mac_tx_tlast,
  output logic         mac_tx_tvalid,
  output logic [31:0]  mac_tx_crc,
  output logic         mac_tx_error,
  input  logic         mac_tx_tready
);

  logic core_run;
  logic core_run_next;
  logic core_zero;
  logic mac_run;
  logic mac_zero;

  fifo_reset_handshake u_handshake (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .core_run      (core_run),
    .core_run_next (core_run_next),
    .core_zero     (core_zero),
    .mac_clk       (mac_clk),
    .mac_rst       (mac_rst),
    .mac_run       (mac_run),
    .mac_run_next  (),
    .mac_zero      (mac_zero)
  );

  // CORE WRITE SIDE
  logic [6:0] write_count;
  logic [6:0] write_gray;
  logic [6:0] read_count_seen;
  logic [5:0] crc_write_count;
  logic       write_open;
  logic       dropping;
  logic       take;
  logic       store;
  logic       store_last;
  logic [6:0] write_count_plus;
  logic [6:0] words_used;
  logic       write_open_next;
  logic       word_space;

  // MAC READ SIDE
  logic [6:0]   read_count;
  logic [6:0]   read_gray;
  logic [6:0]   write_count_seen;
  logic [5:0]   crc_read_count;
  logic         issue;
  logic         next_last;
  logic [6:0]   read_count_plus;

  logic         macro_valid;    // ram read data holds an unsent word
  logic [5:0]   macro_bytes;
  logic         macro_last;
  logic [31:0]  macro_crc;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [5:0]   skid_bytes;
  logic         skid_last;
  logic [31:0]  skid_crc;

  logic         packet_open;    // a packet has started on mac_tx and not ended
  logic         end_owed;
  logic         load_out;
  logic         owe;
  logic         pipe_to_out;
  logic         pipe_word_valid;
  logic [5:0]   pipe_bytes;
  logic         pipe_last;
  logic         out_takes_last;

  // SHARED STORAGE
  // Sideband and CRC entries are written on core_clk and read on mac_clk only
  // between the pointers, so they are stable whenever they are read. A CRC
  // entry is freed when the last word of its packet leaves the RAM, and every
  // packet holds a word until then, so 64 entries can never overflow and the
  // core side checks the word space alone.
  logic [5:0]  side_bytes [64];
  logic        side_last [64];
  logic [31:0] crc_memory [64];
  logic [255:0] ram_read_data;

  // WRITE CONTROL
  assign take = txf_valid && txf_ready && core_run;
  assign store = take && !dropping;
  assign store_last = store && txf_last;
  assign write_count_plus = write_count + 7'd1;
  assign words_used = write_count - read_count_seen;
  assign write_open_next = store ? !txf_last : (write_open && core_run);
  assign word_space = words_used < 7'd63 || (words_used == 7'd63 && !store);

  gray_sync #(.WIDTH(7)) u_read_seen (
    .clk       (core_clk),
    .gray_in   (read_gray),
    .count_out (read_count_seen)
  );

  // Pointers are cleared by the handshake alone, never directly by a reset,
  // so that the mac side never sees them jump while it reads them.
  always_ff @(posedge core_clk) begin
    if (core_zero) begin
      write_count <= '0;
      write_gray <= '0;
      crc_write_count <= '0;
    end else begin
      if (store) begin
        write_count <= write_count_plus;
        write_gray <= write_count_plus ^ (write_count_plus >> 1);
      end
      if (store_last) begin
        crc_write_count <= crc_write_count + 6'd1;
      end
    end
  end

  // A packet cut by a clear is dropped up to its last beat
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_open <= 1'b0;
      dropping <= 1'b0;
      txf_ready <= 1'b0;
    end else begin
      write_open <= write_open_next;
      if (take && txf_last) begin
        dropping <= 1'b0;
      end else if (!core_run && write_open) begin
        dropping <= 1'b1;
      end
      txf_ready <= core_run_next && word_space;
    end
  end

  always_ff @(posedge core_clk) begin
    if (store) begin
      side_bytes[write_count[5:0]] <= txf_bytes;
      side_last[write_count[5:0]] <= txf_last;
    end
    if (store_last) begin
      crc_memory[crc_write_count] <= txf_crc;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      txf_level <= '0;
    end else begin
      txf_level <= words_used;
    end
  end

  // WORD STORAGE
  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    regfile_64x64 u_ram (
      .read_clk     (mac_clk),
      .read_enable  (issue),
      .read_addr    (read_count[5:0]),
      .read_data    (ram_read_data[64*ram +: 64]),
      .write_clk    (core_clk),
      .write_enable (store),
      .write_addr   (write_count[5:0]),
      .write_mask   ({64{1'b1}}),
      .write_data   (txf_data[64*ram +: 64])
    );
  end

  // READ CONTROL
  gray_sync #(.WIDTH(7)) u_write_seen (
    .clk       (mac_clk),
    .gray_in   (write_gray),
    .count_out (write_count_seen)
  );

  // The CRC entry of a packet is written in the same cycle as its last word,
  // so the write pointer that lets the last word out also covers the entry.
  assign next_last = side_last[read_count[5:0]];
  assign issue = mac_run
              && read_count != write_count_seen
              && (!macro_valid || !skid_valid);
  assign read_count_plus = read_count + 7'd1;

  // An open packet is ended by one error beat when the core side clears
  assign load_out = !mac_tx_tvalid || mac_tx_tready;
  assign owe = end_owed || (!mac_run && !mac_rst && (mac_tx_tvalid ? !mac_tx_tlast : packet_open));
  assign pipe_to_out = load_out && !owe && mac_run;
  assign pipe_word_valid = skid_valid || macro_valid;
  assign pipe_bytes = skid_valid ? skid_bytes : macro_bytes;
  assign pipe_last = skid_valid ? skid_last : macro_last;
  assign out_takes_last = pipe_to_out && pipe_word_valid && pipe_last;

  always_ff @(posedge mac_clk) begin
    if (mac_zero) begin
      read_count <= '0;
      read_gray <= '0;
      crc_read_count <= '0;
    end else begin
      if (issue) begin
        read_count <= read_count_plus;
        read_gray <= read_count_plus ^ (read_count_plus >> 1);
      end
      if (issue && next_last) begin
        crc_read_count <= crc_read_count + 6'd1;
      end
    end
  end

  // Read pipeline: ram output, then a skid register, then the port registers
  always_ff @(posedge mac_clk) begin
    if (mac_rst || !mac_run) begin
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

  always_ff @(posedge mac_clk) begin
    if (issue) begin
      macro_bytes <= side_bytes[read_count[5:0]];
      macro_last <= next_last;
    end
    if (issue && next_last) begin
      macro_crc <= crc_memory[crc_read_count];
    end
    if (!skid_valid) begin
      skid_data <= ram_read_data;
      skid_bytes <= macro_bytes;
      skid_last <= macro_last;
      skid_crc <= macro_crc;
    end
  end

  // PORT REGISTERS
  always_ff @(posedge mac_clk) begin
    if (mac_rst) begin
      mac_tx_tvalid <= 1'b0;
      mac_tx_error <= 1'b0;
      packet_open <= 1'b0;
      end_owed <= 1'b0;
    end else begin
      if (mac_tx_tvalid && mac_tx_tready) begin
        packet_open <= !mac_tx_tlast;
      end
      if (load_out && owe) begin
        mac_tx_tvalid <= 1'b1;
        mac_tx_error <= 1'b1;
        end_owed <= 1'b0;
      end else begin
        end_owed <= owe;
        if (pipe_to_out) begin
          mac_tx_tvalid <= pipe_word_valid;
          mac_tx_error <= 1'b0;
        end else if (load_out) begin
          mac_tx_tvalid <= 1'b0;
        end
      end
    end
  end

  // last and keep are cleared with valid, so that no control output is unknown
  always_ff @(posedge mac_clk) begin
    if (mac_rst) begin
      mac_tx_tlast <= 1'b0;
      mac_tx_tkeep <= '0;
    end else if (load_out && owe) begin
      mac_tx_tlast <= 1'b1;
      mac_tx_tkeep <= '1;
    end else if (pipe_to_out) begin
      mac_tx_tlast <= pipe_word_valid && pipe_last;
      for (int lane = 0; lane < 32; lane++) begin
        mac_tx_tkeep[lane] <= pipe_word_valid && 6'(lane) < pipe_bytes;
      end
    end
  end

  always_ff @(posedge mac_clk) begin
    if (!(load_out && owe) && pipe_to_out) begin
      mac_tx_tdata <= skid_valid ? skid_data : ram_read_data;
    end
    if (out_takes_last) begin
      mac_tx_crc <= skid_valid ? skid_crc : macro_crc;
    end
  end

endmodule
