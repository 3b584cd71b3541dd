{
  "top": "cataract",
  "files": ["rtl/cataract_pkg.sv", "rtl/cat_*.sv", "rtl/cataract.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.1223, "target_ns": 1.1223},
    {"port": "cfg_clk", "period_ns": 2.2446, "target_ns": 2.2446}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cataract_tb",
    "files": ["tb/cataract_tb.sv", "macros/fakeram7_64x256.sv", "macros/ICGx1_ASAP7_75t_R.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=predictor",
      "+test=matcher",
      "+test=frames",
      "+test=colors",
      "+test=registers",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cataract_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeram_256x64", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "pixel_rate_mpix_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
