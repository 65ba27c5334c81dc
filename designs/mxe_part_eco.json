{
  "top": "mxe_part",
  "files": [
    "build/eco_source/rtl/mxe_sync.sv",
    "build/eco_source/rtl/mxe_clock_gate.sv",
    "build/eco_source/rtl/mxe_reset_reg.sv",
    "build/eco_source/rtl/mxe_handshake.sv",
    "build/eco_source/rtl/mxe_ring_port.sv",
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
    "build/eco_source/rtl/mxe_part.sv"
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
      "build/eco_source/tb/mxe_model_pkg.sv",
      "build/eco_source/tb/mxe_part_tb.sv"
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
  "model": "build/eco_source/tb/mxe_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mxe_part_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
