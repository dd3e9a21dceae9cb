{
  "top": "spd_engine",
  "files": [
    "rtl/spd_clkgate.sv",
    "rtl/spd_sram_coef.sv",
    "rtl/spd_sram_cov.sv",
    "rtl/spd_sram_hist.sv",
    "rtl/spd_covariance.sv",
    "rtl/spd_lane.sv",
    "rtl/spd_events.sv",
    "rtl/spd_frontend.sv",
    "rtl/spd_engine.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "spd_engine_tb",
    "files": ["tb/spd_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=backpressure",
      "+test=config",
      "+test=malformed",
      "+test=reset",
      "+test=edges",
      "+test=pause",
      "+test=covariance",
      "+test=random",
      "+test=edges +cases=tests/cases/gate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spd_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/sdc/spd_engine.sdc"]},
  "goal": {"figure": "bench_max_event_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Real-Time neural signal decoding on heterogeneous MPSoCs based on VLIW ASIPs, Section 4.2"]}
}
