{
  "top": "mxe_top",
  "files": [
    "rtl/mxe_sync.sv",
    "rtl/mxe_clock_gate.sv",
    "rtl/mxe_reset_sync.sv",
    "rtl/mxe_reset_reg.sv",
    "rtl/mxe_handshake.sv",
    "rtl/mxe_ring_port.sv",
    "rtl/mxe_top_node.sv",
    "rtl/mxe_part_node.sv",
    "rtl/mxe_bank.sv",
    "rtl/mxe_checker.sv",
    "rtl/mxe_checksum_row.sv",
    "rtl/mxe_csum_bank.sv",
    "rtl/mxe_csum_queue.sv",
    "rtl/mxe_drain_port.sv",
    "rtl/mxe_error_event.sv",
    "rtl/mxe_injection.sv",
    "rtl/mxe_lane.sv",
    "rtl/mxe_operand_reg.sv",
    "rtl/mxe_writeback.sv",
    "rtl/mxe_part_core.sv",
    "rtl/mxe_part.sv",
    "rtl/mxe_checksum_row_top.sv",
    "rtl/mxe_checksum_column.sv",
    "rtl/mxe_column_reg.sv",
    "rtl/mxe_drain.sv",
    "rtl/mxe_input_reg.sv",
    "rtl/mxe_sequencer.sv",
    "rtl/mxe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mxe_top_tb",
    "files": [
      "tb/mxe_model_pkg.sv",
      "tb/mxe_top_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random_tiles",
      "+test=stalls",
      "+test=errors_single",
      "+test=errors_double",
      "+test=ring_config",
      "+test=count_while_streaming",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both_min",
      "+test=reset_crossing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mxe_model_pkg.sv",
  "macros": [
    "mxe_part",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mxe_top_1g2_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
