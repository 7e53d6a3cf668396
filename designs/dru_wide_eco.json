{
  "top": "dru",
  "files": [
    "build/dru_wide_eco/rtl/dru_pkg.sv",
    "build/dru_wide_eco/rtl/dru_sram_1024x32.sv",
    "build/dru_wide_eco/rtl/dru_sram_512x64.sv",
    "build/dru_wide_eco/rtl/dru_clock_gate.sv",
    "build/dru_wide_eco/rtl/dru_sync.sv",
    "build/dru_wide_eco/rtl/dru_reset_sync.sv",
    "build/dru_wide_eco/rtl/dru_input.sv",
    "build/dru_wide_eco/rtl/dru_config.sv",
    "build/dru_wide_eco/rtl/dru_left_buffer.sv",
    "build/dru_wide_eco/rtl/dru_winner_buffer.sv",
    "build/dru_wide_eco/rtl/dru_right_buffer.sv",
    "build/dru_wide_eco/rtl/dru_window_select.sv",
    "build/dru_wide_eco/rtl/dru_scheduler.sv",
    "build/dru_wide_eco/rtl/dru_cost.sv",
    "build/dru_wide_eco/rtl/dru_refine.sv",
    "build/dru_wide_eco/rtl/dru_output.sv",
    "build/dru_wide_eco/rtl/dru.sv"
  ],
  "inc": [],
  "defines": ["DRU_WIDE_LINES"],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.417, "target_ns": 8.417},
    {"port": "clk_out", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_out_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dru_tb",
    "files": ["build/dru_wide_eco/tb/dru_tb.sv"],
    "inc": [],
    "data": ["tests/cases", "tests/cases/eco"],
    "plusargs": [
      "+test=workload +revision=eco",
      "+test=random +revision=eco",
      "+test=config +revision=eco",
      "+test=edges +revision=eco",
      "+test=fits +revision=eco",
      "+test=reset_core +revision=eco",
      "+test=reset_out +revision=eco",
      "+test=lines +revision=eco"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dru_model.py",
  "macros": ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/dru_func.sdc"]},
  "goal": {"figure": "bench_line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
