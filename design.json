{
  "top": "ddm_top",
  "files": [
    "rtl/ddm_pkg.sv",
    "rtl/ddm_clock_gate.sv",
    "rtl/ddm_sync.sv",
    "rtl/ddm_reset_sync.sv",
    "rtl/ddm_sram_2p.sv",
    "rtl/ddm_sram_1p.sv",
    "rtl/ddm_sincos.sv",
    "rtl/ddm_rotator.sv",
    "rtl/ddm_lag.sv",
    "rtl/ddm_code_segment.sv",
    "rtl/ddm_word_store.sv",
    "rtl/ddm_tile.sv",
    "rtl/ddm_block_timer.sv",
    "rtl/ddm_code_gen.sv",
    "rtl/ddm_steering.sv",
    "rtl/ddm_ring.sv",
    "rtl/ddm_control.sv",
    "rtl/ddm_slice.sv",
    "rtl/ddm_detector.sv",
    "rtl/ddm_map_stream.sv",
    "rtl/ddm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.1459, "target_ns": 8.1459},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ddm_top_tb",
    "files": ["tb/ddm_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=steering",
      "+test=settings",
      "+test=stream",
      "+test=compute_reset",
      "+test=ring_reset",
      "+test=reset_offsets",
      "+test=ring_offsets",
      "+test=long_interval",
      "+test=prn_sweep",
      "+test=ring_reset_update",
      "+test=status_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddm_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "ddm_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ddm_top/config.mk", "sdc": ["constraints/ddm_top_func.sdc"]},
  "goal": {"figure": "despread_per_lag_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
