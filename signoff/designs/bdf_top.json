{
  "top": "bdf_top",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "hclk", "period_ns": 16.948, "target_ns": 16.948},
    {"port": "clk_dem", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false},
    {"port": "rst_dem_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bdf_tb",
    "files": ["tb/bdf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=overflow",
      "+test=reset_dem,reset_dem_snr,reset_dem_pulse",
      "+test=reset_core,reset_core_pulse,reset_core_edge",
      "+test=reset_ahb",
      "+test=config",
      "+test=btp_limits",
      "+test=deadline_wrap",
      "+test=regrant",
      "+test=detect",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bdf_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "bdf_group"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config/bdf_top.tcl", "sdc": ["constraints/bdf_top.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
