{
  "top": "usedom_cdr",
  "files": [
    "rtl/cdr_sync.v",
    "rtl/cdr_clock_gate.v",
    "rtl/cdr_clock_control.v",
    "rtl/cdr_delay_line.v",
    "rtl/cdr_input.v",
    "rtl/cdr_nco.v",
    "rtl/cdr_table_ram.v",
    "rtl/cdr_slot.v",
    "rtl/cdr_dfe.v",
    "rtl/cdr_phase_detector.v",
    "rtl/cdr_loop_filter.v",
    "rtl/cdr_lock_detect.v",
    "rtl/cdr_ui_output.v",
    "rtl/cdr_capture_ram.v",
    "rtl/cdr_capture.v",
    "rtl/cdr_apb_bridge.v",
    "rtl/cdr_regs.v",
    "rtl/usedom_cdr.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 0.909, "target_ns": 0.909},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "usedom_cdr_tb",
    "files": [
      "tb/macros/fakeregfile_128x64.v",
      "tb/macros/fakeram_256x64.v",
      "model/cdr_model_pkg.sv",
      "model/cdr_model_datapath.sv",
      "model/cdr_model_capture.sv",
      "model/cdr_model.sv",
      "tb/cdr_tb_pkg.sv",
      "tb/cdr_tb_stimulus.sv",
      "tb/usedom_cdr_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=rate_2p5",
      "+test=rate_6p0",
      "+test=slip",
      "+test=restart",
      "+test=nco",
      "+test=capture",
      "+test=registers",
      "+test=resets",
      "+test=invalid",
      "+test=saturation"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cdr_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/usedom_cdr_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
