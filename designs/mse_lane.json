{
  "top": "mse_lane",
  "files": [
    "rtl/mse_pkg.sv",
    "rtl/common/mse_icg.sv",
    "rtl/common/mse_check_enable.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mse_tx_tb",
    "files": [
      "rtl/common/mse_sync.sv",
      "rtl/common/mse_reset_sync.sv",
      "rtl/common/mse_sram_256x256.sv",
      "rtl/common/mse_sram_256x128.sv",
      "rtl/common/mse_sram_256x64.sv",
      "rtl/common/mse_rf_64x64.sv",
      "rtl/frame/*.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/frames.txt"
    ],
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
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/mse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mse_lane/config.mk",
    "sdc": [
      "constraints/mse_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
