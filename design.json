{
  "top": "jsi",
  "files": [
    "rtl/jsi_pkg.sv",
    "rtl/jsi_sync.sv",
    "rtl/jsi_reset_sync.sv",
    "rtl/jsi_clock_gate.sv",
    "rtl/jsi_late_select.sv",
    "rtl/jsi_input_ram.sv",
    "rtl/jsi_tape_ram.sv",
    "rtl/jsi_input_stage.sv",
    "rtl/jsi_input_buffer.sv",
    "rtl/jsi_classifier.sv",
    "rtl/jsi_escape.sv",
    "rtl/jsi_validator.sv",
    "rtl/jsi_compactor.sv",
    "rtl/jsi_depth_stack.sv",
    "rtl/jsi_tape_packer.sv",
    "rtl/jsi_tape_buffer.sv",
    "rtl/jsi_tape_output.sv",
    "rtl/jsi_status.sv",
    "rtl/jsi_registers.sv",
    "rtl/jsi.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "jsi_tb",
    "files": ["model/jsi_model.sv", "tb/jsi_documents.sv", "tb/jsi_scoreboard.sv", "tb/jsi_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=errors",
      "+test=operators",
      "+test=tkeep",
      "+test=depth",
      "+test=split",
      "+test=max_length",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=sparse"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/jsi_model.sv",
  "macros": ["fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
