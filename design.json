{
  "top": "mse_tx",
  "files": ["rtl/mse_pkg.sv", "rtl/common/*.sv", "rtl/lane/*.sv", "rtl/frame/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.853333, "target_ns": 0.853333},
    {"port": "mgmt_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "mgmt_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mse_tx_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases/frames.txt"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=flow +seed=1",
      "+test=lengths",
      "+test=mismatch",
      "+test=mixed +seed=2",
      "+test=vectors",
      "+test=registers",
      "+test=collisions +seed=6 +mgmt_ns=4.3",
      "+test=core_reset +seed=3",
      "+test=mgmt_reset +seed=4",
      "+test=both_reset +seed=5",
      "+test=frame_path"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mse_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "mse_frame", "mse_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/mse_tx/config.mk", "sdc": ["constraints/mse_tx_func.sdc"]},
  "goal": {"figure": "bench_latency_max_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
