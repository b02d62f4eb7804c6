// Bago-RTE PCIe-to-RDMA tunnel engine, one fabric port.
module bago_rte #(
  parameter int WINDOWS = 4
) (
  input  logic         core_clk,
  input  logic         mac_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         mac_rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [255:0] pcie_rx_tdata,
  input  logic [31:0]  pcie_rx_tkeep,
  input  logic         pcie_rx_tlast,
  input  logic         pcie_rx_tvalid,
  output logic         pcie_rx_tready,

  output logic [255:0] pcie_tx_tdata,
  output logic [31:0]  pcie_tx_tkeep,
  output logic         pcie_tx_tlast,
  output logic         pcie_tx_tvalid,
  input  logic         pcie_tx_tready,

  output logic [255:0] mac_tx_tdata,
  output logic [31:0]  mac_tx_tkeep,
  output logic         mac_tx_tlast,
  output logic         mac_tx_tvalid,
  output logic [31:0]  mac_tx_crc,
  output logic         mac_tx_error,
  input  logic         mac_tx_tready,

  input  logic [255:0] mac_rx_tdata,
  input  logic [31:0]  mac_rx_tkeep,
  input  logic         mac_rx_tlast,
  input  logic         mac_rx_tvalid,
  input  logic         mac_rx_error,
  output logic         mac_rx_tready,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  input  logic [7:0]   ring_node_id,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);

  // CLOCKS
  logic core_clock;
  logic mac_clock;
  logic ring_clock;

  clock_mux u_core_clock_mux (
    .clk_in    (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_mac_clock_mux (
    .clk_in    (mac_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (mac_clock)
  );

  clock_mux u_ring_clock_mux (
    .clk_in    (ring_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ring_clock)
  );

  // RESETS
  logic core_rst_root;
  logic core_rst_replay;
  logic core_rst_tx;
  logic core_rst_shared;
  logic core_rst_rx;
  logic mac_rst;
  logic ring_rst;

  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_root)
  );

  // One stage per floorplan zone, so the reset crosses the strip in one cycle
  reset_pipe u_core_reset_replay (
    .clk     (core_clock),
    .rst_in  (core_rst_root),
    .rst_out (core_rst_replay)
  );

  reset_pipe u_core_reset_tx (
    .clk     (core_clock),
    .rst_in  (core_rst_root),
    .rst_out (core_rst_tx)
  );

  reset_pipe u_core_reset_shared (
    .clk     (core_clock),
    .rst_in  (core_rst_root),
    .rst_out (core_rst_shared)
  );

  reset_pipe u_core_reset_rx (
    .clk     (core_clock),
    .rst_in  (core_rst_root),
    .rst_out (core_rst_rx)
  );

  reset_sync u_mac_reset_sync (
    .clk       (mac_clock),
    .rst_n_in  (mac_rst_n),
    .test_mode (test_mode),
    .rst       (mac_rst)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // Chains are stitched by the flow after placement
  assign scan_out = '0;

  // GLOBAL CONFIGURATION
  logic [23:0]  cfg_timeout_cycles;
  logic [2:0]   cfg_retry_limit;
  logic [15:0]  cfg_completer_id;
  logic [15:0]  cfg_pkey;

  logic [127:0] qp_enable;
  logic [127:0] qp_error;
  logic         qp_down_valid;
  logic [6:0]   qp_down_qp;
  logic         qp_fail_valid;
  logic [6:0]   qp_fail_qp;

  // CONFIGURATION PATH
  logic        ring_request_toggle;
  logic        ring_request_write;
  logic [15:0] ring_request_addr;
  logic [31:0] ring_request_wdata;
  logic        ring_acknowledge_toggle;
  logic [31:0] ring_result_rdata;
  logic        ring_result_error;
  logic        ring_core_reset_flag;

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  logic        target_write;
  logic [11:0] target_addr;
  logic [31:0] target_wdata;
  logic        target_cancel;
  logic        core_config_cfg_valid;
  logic        core_config_cfg_done;
  logic [31:0] core_config_cfg_rdata;
  logic        core_config_cfg_error;
  logic        tx_cfg_valid;
  logic        tx_cfg_done;
  logic [31:0] tx_cfg_rdata;
  logic        tx_cfg_error;
  logic        send_cfg_valid;
  logic        send_cfg_done;
  logic [31:0] send_cfg_rdata;
  logic        send_cfg_error;
  logic        ack_cfg_valid;
  logic        ack_cfg_done;
  logic [31:0] ack_cfg_rdata;
  logic        ack_cfg_error;
  logic        qp_state_cfg_valid;
  logic        qp_state_cfg_done;
  logic [31:0] qp_state_cfg_rdata;
  logic        qp_state_cfg_error;

  ring_node u_ring_node (
    .clk                (ring_clock),
    .rst                (ring_rst),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_node_id       (ring_node_id),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .request_toggle     (ring_request_toggle),
    .request_write      (ring_request_write),
    .request_addr       (ring_request_addr),
    .request_wdata      (ring_request_wdata),
    .acknowledge_toggle (ring_acknowledge_toggle),
    .result_rdata       (ring_result_rdata),
    .result_error       (ring_result_error),
    .core_reset_flag    (ring_core_reset_flag)
  );

  config_crossing u_config_crossing (
    .clk                (core_clock),
    .rst                (core_rst_shared),
    .request_toggle     (ring_request_toggle),
    .request_write      (ring_request_write),
    .request_addr       (ring_request_addr),
    .request_wdata      (ring_request_wdata),
    .acknowledge_toggle (ring_acknowledge_toggle),
    .result_rdata       (ring_result_rdata),
    .result_error       (ring_result_error),
    .core_reset_flag    (ring_core_reset_flag),
    .cfg_valid          (access_valid),
    .cfg_write          (access_write),
    .cfg_addr           (access_addr),
    .cfg_wdata          (access_wdata),
    .cfg_done           (access_done),
    .cfg_rdata          (access_rdata),
    .cfg_error          (access_error)
  );

  config_decode u_config_decode (
    .clk               (core_clock),
    .rst               (core_rst_shared),
    .cfg_valid         (access_valid),
    .cfg_write         (access_write),
    .cfg_addr          (access_addr),
    .cfg_wdata         (access_wdata),
    .cfg_done          (access_done),
    .cfg_rdata         (access_rdata),
    .cfg_error         (access_error),
    .target_write      (target_write),
    .target_addr       (target_addr),
    .target_wdata      (target_wdata),
    .target_cancel     (target_cancel),
    .core_config_valid (core_config_cfg_valid),
    .core_config_done  (core_config_cfg_done),
    .core_config_rdata (core_config_cfg_rdata),
    .core_config_error (core_config_cfg_error),
    .tx_valid          (tx_cfg_valid),
    .tx_done           (tx_cfg_done),
    .tx_rdata          (tx_cfg_rdata),
    .tx_error          (tx_cfg_error),
    .send_qp_valid     (send_cfg_valid),
    .send_qp_done      (send_cfg_done),
    .send_qp_rdata     (send_cfg_rdata),
    .send_qp_error     (send_cfg_error),
    .ack_qp_valid      (ack_cfg_valid),
    .ack_qp_done       (ack_cfg_done),
    .ack_qp_rdata      (ack_cfg_rdata),
    .ack_qp_error      (ack_cfg_error),
    .qp_state_valid    (qp_state_cfg_valid),
    .qp_state_done     (qp_state_cfg_done),
    .qp_state_rdata    (qp_state_cfg_rdata),
    .qp_state_error    (qp_state_cfg_error)
  );

  logic [10:0] replay_occupancy;
  logic        replay_resend_active;
  logic [6:0]  txf_level;

  core_config u_core_config (
    .clk                  (core_clock),
    .rst                  (core_rst_shared),
    .cfg_valid            (core_config_cfg_valid),
    .cfg_write            (target_write),
    .cfg_addr             (target_addr),
    .cfg_wdata            (target_wdata),
    .cfg_done             (core_config_cfg_done),
    .cfg_rdata            (core_config_cfg_rdata),
    .cfg_error            (core_config_cfg_error),
    .replay_occupancy     (replay_occupancy),
    .replay_resend_active (replay_resend_active),
    .txf_level            (txf_level),
    .rxf_level            (7'd0),
    .cfg_timeout_cycles   (cfg_timeout_cycles),
    .cfg_retry_limit      (cfg_retry_limit),
    .cfg_completer_id     (cfg_completer_id),
    .cfg_pkey             (cfg_pkey)
  );

  qp_state u_qp_state (
    .clk           (core_clock),
    .rst           (core_rst_shared),
    .cfg_valid     (qp_state_cfg_valid),
    .cfg_write     (target_write),
    .cfg_addr      (target_addr),
    .cfg_wdata     (target_wdata),
    .cfg_done      (qp_state_cfg_done),
    .cfg_rdata     (qp_state_cfg_rdata),
    .cfg_error     (qp_state_cfg_error),
    .qp_fail_valid (qp_fail_valid),
    .qp_fail_qp    (qp_fail_qp),
    .qp_enable     (qp_enable),
    .qp_error      (qp_error),
    .qp_down_valid (qp_down_valid),
    .qp_down_qp    (qp_down_qp)
  );

  // TX PATH
  logic [127:0] port_header;
  logic [127:0] queue_header;
  logic         queue_select;
  logic         lookup_count;
  logic [9:0]   lookup_bytes;

  logic         tlp_valid;
  logic         tlp_ready;
  logic         tlp_first;
  logic         tlp_last;
  logic [255:0] tlp_data;
  logic [1:0]   tlp_kind;
  logic [11:0]  tlp_byte_len;
  logic [9:0]   tlp_dma_len;
  logic [1:0]   tlp_psn_count;
  logic [5:0]   tlp_lead;
  logic [6:0]   tlp_lower_addr;
  logic [15:0]  tlp_req_id;
  logic [7:0]   tlp_tag;
  logic [4:0]   tlp_class;
  logic [2:0]   tlp_shift;
  logic [1:0]   tlp_pad;
  logic [3:0]   tlp_req_beats;
  logic         tlp_needs_extra;
  logic         parse_noncontig;
  logic         parse_unsupported;
  logic         parse_oversize;

  logic         win_hit;
  logic [6:0]   win_qp;
  logic [63:0]  win_translation;
  logic         win_cfg_valid;
  logic         win_cfg_write;
  logic [7:0]   win_cfg_addr;
  logic [31:0]  win_cfg_wdata;
  logic         win_cfg_done;
  logic [31:0]  win_cfg_rdata;
  logic         win_cfg_error;

  logic         stat_write_dropped;
  logic         stat_ur_sent;
  logic         stat_ca_sent;

  logic         read_done_valid;
  logic [6:0]   read_done_qp;

  logic         ort_alloc_valid;
  logic         ort_alloc_ready;
  logic [6:0]   ort_alloc_qp;
  logic [23:0]  ort_alloc_first_psn;
  logic [1:0]   ort_alloc_psn_count;
  logic [15:0]  ort_alloc_req_id;
  logic [7:0]   ort_alloc_tag;
  logic [9:0]   ort_alloc_byte_len;
  logic [5:0]   ort_alloc_lead;
  logic [6:0]   ort_alloc_lower_addr;
  logic [4:0]   ort_alloc_class;

  logic         errcpl_valid;
  logic         errcpl_ready;
  logic [2:0]   errcpl_status;
  logic [15:0]  errcpl_req_id;
  logic [7:0]   errcpl_tag;
  logic [6:0]   errcpl_lower_addr;
  logic [11:0]  errcpl_byte_count;
  logic [4:0]   errcpl_class;

  logic         pkt_valid;
  logic         pkt_ready;
  logic         pkt_first;
  logic         pkt_last;
  logic [255:0] pkt_data;
  logic         pkt_read;
  logic [6:0]   pkt_qp;
  logic [23:0]  pkt_psn;
  logic [23:0]  pkt_dest_qp;
  logic [31:0]  pkt_rkey;
  logic [31:0]  pkt_va_low;
  logic         pkt_va_carry;
  logic [31:0]  pkt_translation_high;
  logic [31:0]  pkt_base_high;
  logic [9:0]   pkt_dma_len;
  logic [1:0]   pkt_pad;
  logic [3:0]   pkt_beats;
  logic         pkt_needs_extra;
  logic [2:0]   pkt_shift;
  logic [5:0]   pkt_last_bytes;
  logic [5:0]   pkt_payload_end;

  logic         req_valid;
  logic         req_ready;
  logic [255:0] req_data;
  logic [5:0]   req_bytes;
  logic         req_last;
  logic [6:0]   req_qp;
  logic [3:0]   req_beats;

  tlp_parser u_tlp_parser (
    .clk               (core_clock),
    .rst               (core_rst_tx),
    .pcie_rx_tdata     (pcie_rx_tdata),
    .pcie_rx_tkeep     (pcie_rx_tkeep),
    .pcie_rx_tlast     (pcie_rx_tlast),
    .pcie_rx_tvalid    (pcie_rx_tvalid),
    .pcie_rx_tready    (pcie_rx_tready),
    .port_header       (port_header),
    .queue_header      (queue_header),
    .queue_select      (queue_select),
    .lookup_count      (lookup_count),
    .lookup_bytes      (lookup_bytes),
    .tlp_valid         (tlp_valid),
    .tlp_ready         (tlp_ready),
    .tlp_first         (tlp_first),
    .tlp_last          (tlp_last),
    .tlp_data          (tlp_data),
    .tlp_kind          (tlp_kind),
    .tlp_byte_len      (tlp_byte_len),
    .tlp_dma_len       (tlp_dma_len),
    .tlp_psn_count     (tlp_psn_count),
    .tlp_lead          (tlp_lead),
    .tlp_lower_addr    (tlp_lower_addr),
    .tlp_req_id        (tlp_req_id),
    .tlp_tag           (tlp_tag),
    .tlp_class         (tlp_class),
    .tlp_shift         (tlp_shift),
    .tlp_pad           (tlp_pad),
    .tlp_req_beats     (tlp_req_beats),
    .tlp_needs_extra   (tlp_needs_extra),
    .parse_noncontig   (parse_noncontig),
    .parse_unsupported (parse_unsupported),
    .parse_oversize    (parse_oversize)
  );

  tlp_parser_registers u_tlp_parser_registers (
    .clk                (core_clock),
    .rst                (core_rst_tx),
    .cfg_valid          (tx_cfg_valid),
    .cfg_write          (target_write),
    .cfg_addr           (target_addr),
    .cfg_wdata          (target_wdata),
    .cfg_done           (tx_cfg_done),
    .cfg_rdata          (tx_cfg_rdata),
    .cfg_error          (tx_cfg_error),
    .win_cfg_valid      (win_cfg_valid),
    .win_cfg_write      (win_cfg_write),
    .win_cfg_addr       (win_cfg_addr),
    .win_cfg_wdata      (win_cfg_wdata),
    .win_cfg_done       (win_cfg_done),
    .win_cfg_rdata      (win_cfg_rdata),
    .win_cfg_error      (win_cfg_error),
    .parse_noncontig    (parse_noncontig),
    .parse_unsupported  (parse_unsupported),
    .parse_oversize     (parse_oversize),
    .stat_write_dropped (stat_write_dropped),
    .stat_ur_sent       (stat_ur_sent),
    .stat_ca_sent       (stat_ca_sent)
  );

  window_table #(
    .WINDOWS (WINDOWS)
  ) u_window_table (
    .clk             (core_clock),
    .rst             (core_rst_tx),
    .port_header     (port_header),
    .queue_header    (queue_header),
    .queue_select    (queue_select),
    .advance         (tlp_ready),
    .lookup_count    (lookup_count),
    .lookup_bytes    (lookup_bytes),
    .win_hit         (win_hit),
    .win_qp          (win_qp),
    .win_translation (win_translation),
    .win_cfg_valid   (win_cfg_valid),
    .win_cfg_write   (win_cfg_write),
    .win_cfg_addr    (win_cfg_addr),
    .win_cfg_wdata   (win_cfg_wdata),
    .win_cfg_done    (win_cfg_done),
    .win_cfg_rdata   (win_cfg_rdata),
    .win_cfg_error   (win_cfg_error)
  );

  send_context u_send_context (
    .clk                  (core_clock),
    .rst                  (core_rst_tx),
    .tlp_valid            (tlp_valid),
    .tlp_ready            (tlp_ready),
    .tlp_first            (tlp_first),
    .tlp_last             (tlp_last),
    .tlp_data             (tlp_data),
    .tlp_kind             (tlp_kind),
    .tlp_byte_len         (tlp_byte_len),
    .tlp_dma_len          (tlp_dma_len),
    .tlp_psn_count        (tlp_psn_count),
    .tlp_lead             (tlp_lead),
    .tlp_lower_addr       (tlp_lower_addr),
    .tlp_req_id           (tlp_req_id),
    .tlp_tag              (tlp_tag),
    .tlp_class            (tlp_class),
    .tlp_shift            (tlp_shift),
    .tlp_pad              (tlp_pad),
    .tlp_req_beats        (tlp_req_beats),
    .tlp_needs_extra      (tlp_needs_extra),
    .win_hit              (win_hit),
    .win_qp               (win_qp),
    .win_translation      (win_translation),
    .qp_enable            (qp_enable),
    .qp_error             (qp_error),
    .read_done_valid      (read_done_valid),
    .read_done_qp         (read_done_qp),
    .ort_alloc_valid      (ort_alloc_valid),
    .ort_alloc_ready      (ort_alloc_ready),
    .ort_alloc_qp         (ort_alloc_qp),
    .ort_alloc_first_psn  (ort_alloc_first_psn),
    .ort_alloc_psn_count  (ort_alloc_psn_count),
    .ort_alloc_req_id     (ort_alloc_req_id),
    .ort_alloc_tag        (ort_alloc_tag),
    .ort_alloc_byte_len   (ort_alloc_byte_len),
    .ort_alloc_lead       (ort_alloc_lead),
    .ort_alloc_lower_addr (ort_alloc_lower_addr),
    .ort_alloc_class      (ort_alloc_class),
    .errcpl_valid         (errcpl_valid),
    .errcpl_ready         (errcpl_ready),
    .errcpl_status        (errcpl_status),
    .errcpl_req_id        (errcpl_req_id),
    .errcpl_tag           (errcpl_tag),
    .errcpl_lower_addr    (errcpl_lower_addr),
    .errcpl_byte_count    (errcpl_byte_count),
    .errcpl_class         (errcpl_class),
    .stat_write_dropped   (stat_write_dropped),
    .stat_ur_sent         (stat_ur_sent),
    .stat_ca_sent         (stat_ca_sent),
    .cfg_valid            (send_cfg_valid),
    .cfg_write            (target_write),
    .cfg_addr             (target_addr),
    .cfg_wdata            (target_wdata),
    .cfg_cancel           (target_cancel),
    .cfg_done             (send_cfg_done),
    .cfg_rdata            (send_cfg_rdata),
    .cfg_error            (send_cfg_error),
    .pkt_valid            (pkt_valid),
    .pkt_ready            (pkt_ready),
    .pkt_first            (pkt_first),
    .pkt_last             (pkt_last),
    .pkt_data             (pkt_data),
    .pkt_read             (pkt_read),
    .pkt_qp               (pkt_qp),
    .pkt_psn              (pkt_psn),
    .pkt_dest_qp          (pkt_dest_qp),
    .pkt_rkey             (pkt_rkey),
    .pkt_va_low           (pkt_va_low),
    .pkt_va_carry         (pkt_va_carry),
    .pkt_translation_high (pkt_translation_high),
    .pkt_base_high        (pkt_base_high),
    .pkt_dma_len          (pkt_dma_len),
    .pkt_pad              (pkt_pad),
    .pkt_beats            (pkt_beats),
    .pkt_needs_extra      (pkt_needs_extra),
    .pkt_shift            (pkt_shift),
    .pkt_last_bytes       (pkt_last_bytes),
    .pkt_payload_end      (pkt_payload_end)
  );

  request_builder u_request_builder (
    .clk                  (core_clock),
    .rst                  (core_rst_tx),
    .pkt_valid            (pkt_valid),
    .pkt_ready            (pkt_ready),
    .pkt_first            (pkt_first),
    .pkt_last             (pkt_last),
    .pkt_data             (pkt_data),
    .pkt_read             (pkt_read),
    .pkt_qp               (pkt_qp),
    .pkt_psn              (pkt_psn),
    .pkt_dest_qp          (pkt_dest_qp),
    .pkt_rkey             (pkt_rkey),
    .pkt_va_low           (pkt_va_low),
    .pkt_va_carry         (pkt_va_carry),
    .pkt_translation_high (pkt_translation_high),
    .pkt_base_high        (pkt_base_high),
    .pkt_dma_len          (pkt_dma_len),
    .pkt_pad              (pkt_pad),
    .pkt_beats            (pkt_beats),
    .pkt_needs_extra      (pkt_needs_extra),
    .pkt_shift            (pkt_shift),
    .pkt_last_bytes       (pkt_last_bytes),
    .pkt_payload_end      (pkt_payload_end),
    .cfg_pkey             (cfg_pkey),
    .ort_alloc_valid      (ort_alloc_valid),
    .ort_alloc_ready      (ort_alloc_ready),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_data             (req_data),
    .req_bytes            (req_bytes),
    .req_last             (req_last),
    .req_qp               (req_qp),
    .req_beats            (req_beats)
  );

  // REPLAY AND FABRIC TX
  logic         shadow_write_valid;
  logic [6:0]   shadow_write_qp;
  logic [12:0]  shadow_write_psn;
  logic         resend_valid;
  logic         resend_ready;
  logic [6:0]   resend_qp;
  logic [23:0]  resend_psn;
  logic         timeout_valid;
  logic         timeout_ready;
  logic [6:0]   timeout_qp;

  logic         new_valid;
  logic         new_ready;
  logic [255:0] new_data;
  logic [5:0]   new_bytes;
  logic         new_last;
  logic [2:0]   new_shift;
  logic         replay_valid;
  logic         replay_ready;
  logic [255:0] replay_data;
  logic [5:0]   replay_bytes;
  logic         replay_last;
  logic [2:0]   replay_shift;
  logic         replay_busy;

  logic         merge_valid;
  logic         merge_ready;
  logic [255:0] merge_data;
  logic [255:0] merge_crc_data;
  logic [5:0]   merge_bytes;
  logic         merge_last;
  logic         merge_first;

  logic         txf_valid;
  logic         txf_ready;
  logic [255:0] txf_data;
  logic [5:0]   txf_bytes;
  logic         txf_last;
  logic [31:0]  txf_crc;

  replay_buffer u_replay_buffer (
    .clk                  (core_clock),
    .rst                  (core_rst_replay),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_data             (req_data),
    .req_bytes            (req_bytes),
    .req_last             (req_last),
    .req_qp               (req_qp),
    .req_beats            (req_beats),
    .shadow_write_valid   (shadow_write_valid),
    .shadow_write_qp      (shadow_write_qp),
    .shadow_write_psn     (shadow_write_psn),
    .resend_valid         (resend_valid),
    .resend_ready         (resend_ready),
    .resend_qp            (resend_qp),
    .resend_psn           (resend_psn),
    .timeout_valid        (timeout_valid),
    .timeout_ready        (timeout_ready),
    .timeout_qp           (timeout_qp),
    .qp_enable            (qp_enable),
    .qp_error             (qp_error),
    .cfg_timeout_cycles   (cfg_timeout_cycles),
    .replay_occupancy     (replay_occupancy),
    .replay_resend_active (replay_resend_active),
    .new_valid            (new_valid),
    .new_ready            (new_ready),
    .new_data             (new_data),
    .new_bytes            (new_bytes),
    .new_last             (new_last),
    .new_shift            (new_shift),
    .replay_valid         (replay_valid),
    .replay_ready         (replay_ready),
    .replay_data          (replay_data),
    .replay_bytes         (replay_bytes),
    .replay_last          (replay_last),
    .replay_shift         (replay_shift),
    .replay_busy          (replay_busy)
  );

  tx_merge u_tx_merge (
    .clk            (core_clock),
    .rst            (core_rst_tx),
    .new_valid      (new_valid),
    .new_ready      (new_ready),
    .new_data       (new_data),
    .new_bytes      (new_bytes),
    .new_last       (new_last),
    .new_shift      (new_shift),
    .replay_valid   (replay_valid),
    .replay_ready   (replay_ready),
    .replay_data    (replay_data),
    .replay_bytes   (replay_bytes),
    .replay_last    (replay_last),
    .replay_shift   (replay_shift),
    .replay_busy    (replay_busy),
    .merge_valid    (merge_valid),
    .merge_ready    (merge_ready),
    .merge_data     (merge_data),
    .merge_crc_data (merge_crc_data),
    .merge_bytes    (merge_bytes),
    .merge_last     (merge_last),
    .merge_first    (merge_first)
  );

  tx_crc u_tx_crc (
    .clk            (core_clock),
    .rst            (core_rst_tx),
    .merge_valid    (merge_valid),
    .merge_ready    (merge_ready),
    .merge_data     (merge_data),
    .merge_crc_data (merge_crc_data),
    .merge_bytes    (merge_bytes),
    .merge_last     (merge_last),
    .merge_first    (merge_first),
    .txf_valid      (txf_valid),
    .txf_ready      (txf_ready),
    .txf_data       (txf_data),
    .txf_bytes      (txf_bytes),
    .txf_last       (txf_last),
    .txf_crc        (txf_crc)
  );

  tx_fifo u_tx_fifo (
    .core_clk      (core_clock),
    .core_rst      (core_rst_tx),
    .txf_valid     (txf_valid),
    .txf_ready     (txf_ready),
    .txf_data      (txf_data),
    .txf_bytes     (txf_bytes),
    .txf_last      (txf_last),
    .txf_crc       (txf_crc),
    .txf_level     (txf_level),
    .mac_clk       (mac_clock),
    .mac_rst       (mac_rst),
    .mac_tx_tdata  (mac_tx_tdata),
    .mac_tx_tkeep  (mac_tx_tkeep),
    .mac_tx_tlast  (mac_tx_tlast),
    .mac_tx_tvalid (mac_tx_tvalid),
    .mac_tx_crc    (mac_tx_crc),
    .mac_tx_error  (mac_tx_error),
    .mac_tx_tready (mac_tx_tready)
  );

  // FABRIC RX
  logic         rxf_valid;
  logic         rxf_ready;
  logic [255:0] rxf_data;
  logic [5:0]   rxf_bytes;
  logic         rxf_last;
  logic         rxf_abort;

  rx_fifo u_rx_fifo (
    .mac_clk       (mac_clock),
    .mac_rst       (mac_rst),
    .mac_rx_tdata  (mac_rx_tdata),
    .mac_rx_tkeep  (mac_rx_tkeep),
    .mac_rx_tlast  (mac_rx_tlast),
    .mac_rx_tvalid (mac_rx_tvalid),
    .mac_rx_error  (mac_rx_error),
    .mac_rx_tready (mac_rx_tready),
    .core_clk      (core_clock),
    .core_rst      (core_rst_rx),
    .rxf_valid     (rxf_valid),
    .rxf_ready     (rxf_ready),
    .rxf_data      (rxf_data),
    .rxf_bytes     (rxf_bytes),
    .rxf_last      (rxf_last),
    .rxf_abort     (rxf_abort)
  );

  logic         message_valid;
  logic [2:0]   message_kind;
  logic [6:0]   message_qp;
  logic [23:0]  message_psn;
  logic         verdict_valid;
  logic         verdict_ok;
  logic         verdict_cut;
  logic [8:0]   verdict_bytes;
  logic [4:0]   message_space;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic [4:0]   beat_space;
  logic         parse_unexpected;

  logic         event_valid;
  logic [1:0]   event_kind;
  logic [6:0]   event_qp;
  logic [23:0]  event_psn;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [1:0]   cpl_kind;
  logic [15:0]  cpl_requester_id;
  logic [7:0]   cpl_tag;
  logic [2:0]   cpl_traffic_class;
  logic [1:0]   cpl_attr;
  logic [6:0]   cpl_lower_addr;
  logic [11:0]  cpl_byte_count;
  logic [6:0]   cpl_dwords;
  logic [3:0]   cpl_beats;
  logic [9:0]   cpl_data_end;
  logic [1:0]   cpl_lane;
  logic [6:0]   cpl_shift;
  logic         count_duplicate;
  logic         count_lost;
  logic         count_unexpected;
  logic         count_sequence_nak;
  logic         count_fatal_nak;
  logic         count_abort;

  response_parser u_response_parser (
    .clk              (core_clock),
    .rst              (core_rst_rx),
    .rxf_valid        (rxf_valid),
    .rxf_ready        (rxf_ready),
    .rxf_data         (rxf_data),
    .rxf_bytes        (rxf_bytes),
    .rxf_last         (rxf_last),
    .rxf_abort        (rxf_abort),
    .qp_enable        (qp_enable),
    .qp_error         (qp_error),
    .message_valid    (message_valid),
    .message_kind     (message_kind),
    .message_qp       (message_qp),
    .message_psn      (message_psn),
    .verdict_valid    (verdict_valid),
    .verdict_ok       (verdict_ok),
    .verdict_cut      (verdict_cut),
    .verdict_bytes    (verdict_bytes),
    .message_space    (message_space),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .beat_space       (beat_space),
    .count_unexpected (parse_unexpected)
  );

  read_tracker u_read_tracker (
    .clk                  (core_clock),
    .rst                  (core_rst_shared),
    .ort_alloc_valid      (ort_alloc_valid),
    .ort_alloc_ready      (ort_alloc_ready),
    .ort_alloc_qp         (ort_alloc_qp),
    .ort_alloc_first_psn  (ort_alloc_first_psn),
    .ort_alloc_psn_count  (ort_alloc_psn_count),
    .ort_alloc_req_id     (ort_alloc_req_id),
    .ort_alloc_tag        (ort_alloc_tag),
    .ort_alloc_byte_len   (ort_alloc_byte_len),
    .ort_alloc_lead       (ort_alloc_lead),
    .ort_alloc_lower_addr (ort_alloc_lower_addr),
    .ort_alloc_class      (ort_alloc_class),
    .message_valid        (message_valid),
    .message_kind         (message_kind),
    .message_qp           (message_qp),
    .message_psn          (message_psn),
    .verdict_valid        (verdict_valid),
    .verdict_ok           (verdict_ok),
    .verdict_cut          (verdict_cut),
    .verdict_bytes        (verdict_bytes),
    .message_space        (message_space),
    .qp_enable            (qp_enable),
    .qp_error             (qp_error),
    .qp_down_valid        (qp_down_valid),
    .qp_down_qp           (qp_down_qp),
    .event_valid          (event_valid),
    .event_kind           (event_kind),
    .event_qp             (event_qp),
    .event_psn            (event_psn),
    .read_done_valid      (read_done_valid),
    .read_done_qp         (read_done_qp),
    .cpl_valid            (cpl_valid),
    .cpl_ready            (cpl_ready),
    .cpl_kind             (cpl_kind),
    .cpl_requester_id     (cpl_requester_id),
    .cpl_tag              (cpl_tag),
    .cpl_traffic_class    (cpl_traffic_class),
    .cpl_attr             (cpl_attr),
    .cpl_lower_addr       (cpl_lower_addr),
    .cpl_byte_count       (cpl_byte_count),
    .cpl_dwords           (cpl_dwords),
    .cpl_beats            (cpl_beats),
    .cpl_data_end         (cpl_data_end),
    .cpl_lane             (cpl_lane),
    .cpl_shift            (cpl_shift),
    .count_duplicate      (count_duplicate),
    .count_lost           (count_lost),
    .count_unexpected     (count_unexpected),
    .count_sequence_nak   (count_sequence_nak),
    .count_fatal_nak      (count_fatal_nak),
    .count_abort          (count_abort)
  );

  ack_context u_ack_context (
    .clk                    (core_clock),
    .rst                    (core_rst_shared),
    .event_valid            (event_valid),
    .event_kind             (event_kind),
    .event_qp               (event_qp),
    .event_psn              (event_psn),
    .timeout_valid          (timeout_valid),
    .timeout_ready          (timeout_ready),
    .timeout_qp             (timeout_qp),
    .qp_enable              (qp_enable),
    .qp_error               (qp_error),
    .cfg_retry_limit        (cfg_retry_limit),
    .resend_valid           (resend_valid),
    .resend_ready           (resend_ready),
    .resend_qp              (resend_qp),
    .resend_psn             (resend_psn),
    .shadow_write_valid     (shadow_write_valid),
    .shadow_write_qp        (shadow_write_qp),
    .shadow_write_psn       (shadow_write_psn),
    .qp_fail_valid          (qp_fail_valid),
    .qp_fail_qp             (qp_fail_qp),
    .count_duplicate        (count_duplicate),
    .count_lost             (count_lost),
    .count_parse_unexpected (parse_unexpected),
    .count_unexpected       (count_unexpected),
    .count_sequence_nak     (count_sequence_nak),
    .count_fatal_nak        (count_fatal_nak),
    .count_abort            (count_abort),
    .cfg_valid              (ack_cfg_valid),
    .cfg_write              (target_write),
    .cfg_addr               (target_addr),
    .cfg_wdata              (target_wdata),
    .cfg_cancel             (target_cancel),
    .cfg_done               (ack_cfg_done),
    .cfg_rdata              (ack_cfg_rdata),
    .cfg_error              (ack_cfg_error)
  );

  completion_builder u_completion_builder (
    .clk               (core_clock),
    .rst               (core_rst_rx),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .beat_space        (beat_space),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_kind          (cpl_kind),
    .cpl_requester_id  (cpl_requester_id),
    .cpl_tag           (cpl_tag),
    .cpl_traffic_class (cpl_traffic_class),
    .cpl_attr          (cpl_attr),
    .cpl_lower_addr    (cpl_lower_addr),
    .cpl_byte_count    (cpl_byte_count),
    .cpl_dwords        (cpl_dwords),
    .cpl_beats         (cpl_beats),
    .cpl_data_end      (cpl_data_end),
    .cpl_lane          (cpl_lane),
    .cpl_shift         (cpl_shift),
    .errcpl_valid      (errcpl_valid),
    .errcpl_ready      (errcpl_ready),
    .errcpl_status     (errcpl_status),
    .errcpl_req_id     (errcpl_req_id),
    .errcpl_tag        (errcpl_tag),
    .errcpl_class      (errcpl_class),
    .errcpl_lower_addr (errcpl_lower_addr),
    .errcpl_byte_count (errcpl_byte_count),
    .cfg_completer_id  (cfg_completer_id),
    .pcie_tx_tdata     (pcie_tx_tdata),
    .pcie_tx_tkeep     (pcie_tx_tkeep),
    .pcie_tx_tlast     (pcie_tx_tlast),
    .pcie_tx_tvalid    (pcie_tx_tvalid),
    .pcie_tx_tready    (pcie_tx_tready)
  );

endmodule
