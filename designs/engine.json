{
  "top": "conv_engine",
  "files": [
    "rtl/conv_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/mac_cell.sv",
    "rtl/conv_tile.sv",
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
    "rtl/conv_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.90909, "target_ns": 0.90909},
    {"port": "axi_aclk", "period_ns": 1.81818, "target_ns": 1.81818}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "axi_aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "conv_engine_tb",
    "files": [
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
  "macros": ["conv_tile"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/engine_func.sdc"]},
  "goal": {"figure": "bench_dense_macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
