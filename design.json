{
  "top": "hdrm",
  "files": [
    "rtl/hdrm_clock_gate.v",
    "rtl/hdrm_reset_sync.v",
    "rtl/hdrm_sram_512x64.v",
    "rtl/hdrm_sram_256x64.v",
    "rtl/hdrm_input.v",
    "rtl/hdrm_config.v",
    "rtl/hdrm_line_buffer.v",
    "rtl/hdrm_correction.v",
    "rtl/hdrm_ratio_interp.v",
    "rtl/hdrm_merge.v",
    "rtl/hdrm_statistics.v",
    "rtl/hdrm_estimator.v",
    "rtl/hdrm_output.v",
    "rtl/hdrm.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.333, "target_ns": 8.333}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "hdrm_tb",
    "files": ["tb/hdrm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=lowlight",
      "+case=idle",
      "+case=multiframe",
      "+case=lowcount",
      "+case=divide",
      "+case=blanking",
      "+case=reset",
      "+case=borders",
      "+case=config",
      "+case=frame_cut",
      "+case=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hdrm_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
