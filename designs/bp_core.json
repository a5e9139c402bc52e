{
  "top": "bp_core",
  "files": [
    "rtl/bp_sram_1024x64.sv",
    "rtl/bp_write_port.sv",
    "rtl/bp_slot_age.sv",
    "rtl/bp_slot_pick.sv",
    "rtl/bp_slot_stream.sv",
    "rtl/bp_slot_queue.sv",
    "rtl/bp_slot_mgr.sv",
    "rtl/bp_read_row.sv",
    "rtl/bp_bank_xbar.sv",
    "rtl/bp_release.sv",
    "rtl/bp_core.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "bench": {
    "top": "berthoudpass_tb",
    "instance": "dut.u_core",
    "files": [
      "rtl/bp_sync.sv",
      "rtl/bp_reset_sync.sv",
      "rtl/bp_clock_gate.sv",
      "rtl/bp_clock_inv.sv",
      "rtl/bp_clock_mux.sv",
      "rtl/bp_clk_rst.sv",
      "rtl/bp_lane.sv",
      "rtl/bp_spi_regs.sv",
      "rtl/bp_out_stage.sv",
      "rtl/berthoudpass.sv",
      "tb/bp_tb_pkg.sv",
      "tb/bp_camera.sv",
      "tb/bp_spi_master.sv",
      "tb/bp_output_monitor.sv",
      "tb/berthoudpass_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=row_errors",
      "+test=pairing",
      "+test=short_first",
      "+test=frame_wrap",
      "+test=lane_reset_stale",
      "+test=spi",
      "+test=slots",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/integration.rst",
  "model": "model/reference/bp_model.py",
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/bp_core/config.mk", "sdc": ["constraints/bp_core_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
