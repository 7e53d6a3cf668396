{
  "top": "dru",
  "files": [
    "rtl/dru_pkg.sv",
    "rtl/dru_sram_512x32.sv",
    "rtl/dru_sram_256x64.sv",
    "rtl/dru_clock_gate.sv",
    "rtl/dru_sync.sv",
    "rtl/dru_reset_sync.sv",
    "rtl/dru_input.sv",
    "rtl/dru_config.sv",
    "rtl/dru_left_buffer.sv",
    "rtl/dru_winner_buffer.sv",
    "rtl/dru_right_buffer.sv",
    "rtl/dru_window_select.sv",
    "rtl/dru_scheduler.sv",
    "rtl/dru_cost.sv",
    "rtl/dru_refine.sv",
    "rtl/dru_output.sv",
    "rtl/dru.sv"
  ],
  "inc": [],
  "defines": ["DRU_READ_POINTER_TWO_STAGES"],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.313, "target_ns": 6.313},
    {"port": "clk_out", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_out_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dru_tb",
    "files": ["tb/dru_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=config",
      "+test=edges",
      "+test=fits",
      "+test=reset_core",
      "+test=reset_out",
      "+test=lines"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dru_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/dru_60fps_func.sdc"]},
  "goal": {"figure": "bench_line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
