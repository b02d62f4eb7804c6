{
  "top": "bago_rte",
  "files": [
    "rtl/ack_context.sv",
    "rtl/bago_rte.sv",
    "rtl/clock_mux.sv",
    "rtl/completion_builder.sv",
    "rtl/completion_builder_fifo.sv",
    "rtl/config_crossing.sv",
    "rtl/config_decode.sv",
    "rtl/core_config.sv",
    "rtl/fifo_reset_handshake.sv",
    "rtl/gray_sync.sv",
    "rtl/qp_state.sv",
    "rtl/read_tracker.sv",
    "rtl/read_tracker_queue.sv",
    "rtl/read_tracker_search.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/replay_buffer.sv",
    "rtl/replay_free_walker.sv",
    "rtl/replay_resend.sv",
    "rtl/request_builder.sv",
    "rtl/request_builder_output.sv",
    "rtl/reset_pipe.sv",
    "rtl/reset_sync.sv",
    "rtl/response_parser.sv",
    "rtl/ring_node.sv",
    "rtl/rx_fifo.sv",
    "rtl/send_context.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sync_bit.sv",
    "rtl/tlp_parser.sv",
    "rtl/tlp_parser_registers.sv",
    "rtl/tx_crc.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_merge.sv",
    "rtl/window_table.sv",
    "rtl/window_table_entry.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "mac_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bago_rte_tb",
    "files": [
      "model/bago_rte_model.sv",
      "tb/bago_rte_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=parser",
      "+test=ring",
      "+test=stream",
      "+test=psn",
      "+test=replay",
      "+test=lost",
      "+test=qp_error",
      "+test=reset_ring",
      "+test=reset_traffic",
      "+test=reset_sweep",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/bago_rte_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}