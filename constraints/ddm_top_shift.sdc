# ----------------------------------------------------------------------------
# ddm_top_shift.sdc : block constraints, scan shift mode
# ----------------------------------------------------------------------------

set clk_period 40.0
set scan_state 1

# Port budgets (ns)
array set budget {
  sample_in  20.0
  sample_out 20.0
  steer      20.0
  map        20.0
  ring       18.0
  scan       20.0
  ring_scan  20.0
}

# Reset bounds (ns)
array set reset_bound {
  clk        20.0
  ring_clk   18.0
}

source [file join [file dirname [info script]] ddm_top_common.sdc]
