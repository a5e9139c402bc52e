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
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "bench": {
    "top": "bp_core_tb",
    "files": [
      "tb/bp_tb_pkg.sv",
      "tb/bp_output_monitor.sv",
      "tb/bp_lane_source.sv",
      "tb/bp_core_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=ages",
      "+test=lane_resets",
      "+test=quota",
      "+test=release_order",
      "+test=grants",
      "+test=scattered_slots"
    ]
  },
  "spec": "doc/integration.rst",
  "model": "model/reference/bp_model.py",
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bp_core/config.mk",
    "sdc": [
      "constraints/bp_core_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
