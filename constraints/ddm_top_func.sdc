# ----------------------------------------------------------------------------
# ddm_top_func.sdc : block constraints, functional mode
# ----------------------------------------------------------------------------

set clk_period 8.1459
set scan_state 0

# Port budgets (ns)
array set budget {
  sample_in   2.9
  sample_out  3.3
  steer       4.1
  map         4.4
  ring       18.0
  scan        4.07
  ring_scan  20.0
}

# Reset bounds (ns)
array set reset_bound {
  clk         8.1459
  ring_clk   18.0
}

source [file join [file dirname [info script]] ddm_top_common.sdc]
