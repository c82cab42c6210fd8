{
  "top": "asrc_port",
  "files": [
    "rtl/asrc_sram_256x48.sv",
    "rtl/asrc_sram_512x32.sv",
    "rtl/asrc_sram_256x32.sv",
    "rtl/asrc_clock_gate.sv",
    "rtl/asrc_clock_mux.sv",
    "rtl/asrc_sync.sv",
    "rtl/asrc_reset_sync.sv",
    "rtl/asrc_mac_lane.sv",
    "rtl/asrc_interp.sv",
    "rtl/asrc_mixer.sv",
    "rtl/asrc_history.sv",
    "rtl/asrc_ratio.sv",
    "rtl/asrc_ncts.sv",
    "rtl/asrc_bist_port.sv",
    "rtl/asrc_port.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "stream_clk", "period_ns": 13.333, "target_ns": 13.333}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "stream_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "asrc_tb",
    "files": [
      "rtl/asrc_regs.sv",
      "rtl/asrc_timebase.sv",
      "rtl/asrc_capture.sv",
      "rtl/asrc_mbist.sv",
      "rtl/asrc_top.sv",
      "tb/asrc_model_pkg.sv",
      "tb/asrc_fault_pkg.sv",
      "tb/asrc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": ["+test=workload", "+test=bist", "+test=reset_core", "+test=reset_axi", "+test=reset_stream", "+test=rates", "+test=coef", "+test=backpressure", "+test=burst", "+test=axi_errors", "+test=startup_underrun", "+test=tester"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/asrc_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/asrc_port/setup.tcl", "sdc": ["constraints/asrc_port.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
