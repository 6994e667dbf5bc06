{
  "top": "cgra_array",
  "files": [
    "rtl/cgra_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/async_fifo.sv",
    "rtl/switch_input.sv",
    "rtl/switch_output.sv",
    "rtl/switch_arbiter.sv",
    "rtl/cgra_switch.sv",
    "rtl/pe_operand_queue.sv",
    "rtl/pe_partial_product.sv",
    "rtl/pe_alu.sv",
    "rtl/pe_result_queue.sv",
    "rtl/cgra_pe.sv",
    "rtl/cgra_config.sv",
    "rtl/cgra_tile.sv",
    "rtl/ingress_lane.sv",
    "rtl/stream_ingress.sv",
    "rtl/egress_lane.sv",
    "rtl/stream_egress.sv",
    "rtl/controller_row.sv",
    "rtl/epoch_controller.sv",
    "rtl/cgra_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "stream_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "stream_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cgra_array_tb",
    "files": [
      "tb/cgra_model.sv",
      "tb/cgra_array_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reload",
      "+test=operands",
      "+test=backpressure",
      "+test=ordering",
      "+test=reset_core",
      "+test=reset_stream",
      "+test=reset_min",
      "+test=programs +seed=1",
      "+test=programs +seed=6",
      "+test=programs +seed=3",
      "+test=stale_tag"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cgra_model.sv",
  "macros": ["cgra_tile"],
  "platform": "asap7",
  "flow": {
    "config": "flow/array/config.mk",
    "sdc": [
      "constraints/array.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
