{
  "top": "ddm_tile",
  "files": [
    "rtl/ddm_pkg.sv",
    "rtl/ddm_clock_gate.sv",
    "rtl/ddm_sincos.sv",
    "rtl/ddm_rotator.sv",
    "rtl/ddm_lag.sv",
    "rtl/ddm_code_segment.sv",
    "rtl/ddm_word_store.sv",
    "rtl/ddm_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.1459, "target_ns": 8.1459}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ddm_tile_tb",
    "files": ["tb/ddm_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=arithmetic", "+test=chain", "+test=reset", "+test=sweep"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddm_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ddm_tile/config.mk", "sdc": ["constraints/ddm_tile_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
