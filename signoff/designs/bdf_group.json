{
  "top": "bdf_group",
  "files": [
    "rtl/bdf_sync.sv",
    "rtl/bdf_reset_sync.sv",
    "rtl/bdf_clock_gate.sv",
    "rtl/bdf_ram_2p_512x32.sv",
    "rtl/bdf_symbol_capture.sv",
    "rtl/bdf_uw_correlator.sv",
    "rtl/bdf_peak_search.sv",
    "rtl/bdf_burst_framer.sv",
    "rtl/bdf_descrambler.sv",
    "rtl/bdf_pilot_strip.sv",
    "rtl/bdf_snr_estimator.sv",
    "rtl/bdf_llr_writer.sv",
    "rtl/bdf_pingpong_control.sv",
    "rtl/bdf_link_transmit.sv",
    "rtl/bdf_group_registers.sv",
    "rtl/bdf_group.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "clk_dem", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_dem_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bdf_tb",
    "instance": "dut.u_group0",
    "files": [
      "rtl/bdf_ram_1p_256x32.sv",
      "rtl/bdf_ram_1p_512x64.sv",
      "rtl/bdf_ahb_slave.sv",
      "rtl/bdf_registers.sv",
      "rtl/bdf_btp.sv",
      "rtl/bdf_timebase.sv",
      "rtl/bdf_link_receive.sv",
      "rtl/bdf_segment_allocator.sv",
      "rtl/bdf_pending_table.sv",
      "rtl/bdf_edf_scheduler.sv",
      "rtl/bdf_bank_arbiter.sv",
      "rtl/bdf_crossbar.sv",
      "rtl/bdf_decoder_port.sv",
      "rtl/bdf_top.sv",
      "tb/bdf_tb.sv"
    ],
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
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config/bdf_group.tcl", "sdc": ["constraints/bdf_group.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
