{
  "top": "mxe_top",
  "files": [
    "build/eco_source/rtl/mxe_sync.sv",
    "build/eco_source/rtl/mxe_clock_gate.sv",
    "build/eco_source/rtl/mxe_reset_sync.sv",
    "build/eco_source/rtl/mxe_reset_reg.sv",
    "build/eco_source/rtl/mxe_handshake.sv",
    "build/eco_source/rtl/mxe_ring_port.sv",
    "build/eco_source/rtl/mxe_top_node.sv",
    "build/eco_source/rtl/mxe_part_node.sv",
    "build/eco_source/rtl/mxe_bank.sv",
    "build/eco_source/rtl/mxe_checker.sv",
    "build/eco_source/rtl/mxe_checksum_row.sv",
    "build/eco_source/rtl/mxe_csum_bank.sv",
    "build/eco_source/rtl/mxe_csum_queue.sv",
    "build/eco_source/rtl/mxe_drain_port.sv",
    "build/eco_source/rtl/mxe_error_event.sv",
    "build/eco_source/rtl/mxe_injection.sv",
    "build/eco_source/rtl/mxe_lane.sv",
    "build/eco_source/rtl/mxe_operand_reg.sv",
    "build/eco_source/rtl/mxe_writeback.sv",
    "build/eco_source/rtl/mxe_part_core.sv",
    "build/eco_source/rtl/mxe_part.sv",
    "build/eco_source/rtl/mxe_checksum_row_top.sv",
    "build/eco_source/rtl/mxe_checksum_column.sv",
    "build/eco_source/rtl/mxe_column_reg.sv",
    "build/eco_source/rtl/mxe_drain.sv",
    "build/eco_source/rtl/mxe_input_reg.sv",
    "build/eco_source/rtl/mxe_sequencer.sv",
    "build/eco_source/rtl/mxe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco_source/tb/mxe_model_pkg.sv",
      "build/eco_source/tb/mxe_top_tb.sv"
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
  "model": "build/eco_source/tb/mxe_model_pkg.sv",
  "macros": [
    "mxe_part",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mxe_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
