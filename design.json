{
  "top": "masirah_bpd",
  "files": [
    "rtl/bpd_pkg.sv",
    "rtl/bpd_reset_sync.sv",
    "rtl/bpd_clock_gate.sv",
    "rtl/bpd_regfile_128x64.sv",
    "rtl/bpd_ram_256x128.sv",
    "rtl/bpd_stream.sv",
    "rtl/bpd_syndrome_buffer.sv",
    "rtl/bpd_axi_slave.sv",
    "rtl/bpd_rotator.sv",
    "rtl/bpd_lane.sv",
    "rtl/bpd_post_stage.sv",
    "rtl/bpd_controller.sv",
    "rtl/masirah_bpd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "axi_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "masirah_bpd_tb",
    "files": ["model/bpd_model_pkg.sv", "tb/masirah_bpd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=random",
      "+test=workload",
      "+test=early_stop",
      "+test=degree16",
      "+test=saturation",
      "+test=stall",
      "+test=latency_tables",
      "+test=axi_map",
      "+test=reload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=stream_errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bpd_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/masirah_bpd.func.sdc"]},
  "goal": {"figure": "bench_window_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["4MORE LDPC and duo-binary turbo decoder architectures"]}
}
