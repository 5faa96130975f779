{
  "top": "conv_tile",
  "files": [
    "rtl/conv_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mac_cell.sv",
    "rtl/conv_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.90909, "target_ns": 0.90909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "conv_engine_tb",
    "instance": "dut.u_tile_0_0",
    "files": [
      "rtl/reset_pipeline.sv",
      "rtl/act_ingress.sv",
      "rtl/lane_crossbar.sv",
      "rtl/row_skew.sv",
      "rtl/weight_loader.sv",
      "rtl/bias_bank.sv",
      "rtl/column_deskew.sv",
      "rtl/psum_egress.sv",
      "rtl/tap_table.sv",
      "rtl/layer_sequencer.sv",
      "rtl/axi_regs.sv",
      "rtl/conv_engine.sv",
      "tb/bench_pkg.sv",
      "tb/conv_engine_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=grouped_g4",
      "+test=grouped_g8",
      "+test=depthwise",
      "+test=group_sizes",
      "+test=back_to_back",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=credits",
      "+test=registers",
      "+test=bias_range",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/conv_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/tile_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
