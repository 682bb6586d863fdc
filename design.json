{
  "top": "bte",
  "files": [
    "rtl/bte_clock_gate.sv",
    "rtl/bte_sync.sv",
    "rtl/bte_reset_sync.sv",
    "rtl/bte_sram_256x64.sv",
    "rtl/bte_sram_256x48.sv",
    "rtl/bte_sram_256x16.sv",
    "rtl/bte_sram_64x64.sv",
    "rtl/bte_passthrough.sv",
    "rtl/bte_pilot_in.sv",
    "rtl/bte_correlator.sv",
    "rtl/bte_beam_banks.sv",
    "rtl/bte_monopulse.sv",
    "rtl/bte_angle_loop.sv",
    "rtl/bte_capture.sv",
    "rtl/bte_lms.sv",
    "rtl/bte_tap_sender.sv",
    "rtl/bte_regs.sv",
    "rtl/bte_apb.sv",
    "rtl/bte.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.407, "target_ns": 7.407},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "bte_tb",
    "files": ["tb/bte_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=lost_dwell",
      "+test=cut_block",
      "+test=steer_stall",
      "+test=tap_resend",
      "+test=apb_access",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=start_state",
      "+test=full_scale",
      "+test=timing_edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bte_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/synth.mk", "sdc": ["constraints/bte_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
