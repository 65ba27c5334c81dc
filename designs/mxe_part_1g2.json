{
  "top": "mxe_part",
  "files": [
    "rtl/mxe_sync.sv",
    "rtl/mxe_clock_gate.sv",
    "rtl/mxe_reset_reg.sv",
    "rtl/mxe_handshake.sv",
    "rtl/mxe_ring_port.sv",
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
    "rtl/mxe_part.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mxe_part_tb",
    "files": [
      "tb/mxe_model_pkg.sv",
      "tb/mxe_part_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=tile",
      "+test=errors",
      "+test=ring",
      "+test=last_log"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mxe_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mxe_part_1g2_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
