{
  "top": "cgra_tile",
  "files": [
    "rtl/cgra_pkg.sv",
    "rtl/clock_gate.sv",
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
    "rtl/cgra_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "cgra_array_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/async_fifo.sv",
      "rtl/ingress_lane.sv",
      "rtl/stream_ingress.sv",
      "rtl/egress_lane.sv",
      "rtl/stream_egress.sv",
      "rtl/controller_row.sv",
      "rtl/epoch_controller.sv",
      "rtl/cgra_array.sv",
      "tb/cgra_model.sv",
      "tb/cgra_array_tb.sv"
    ],
    "instance": "dut.g_row[1].g_col[1].u_tile",
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=reload", "+test=operands", "+test=backpressure", "+test=ordering", "+test=reset_core", "+test=reset_stream", "+test=reset_min", "+test=programs +seed=1", "+test=programs +seed=6", "+test=programs +seed=3", "+test=stale_tag"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cgra_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "mk/tile.mk", "sdc": ["constraints/tile.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
