# ----------------------------------------------------------------------------
# ddm_tile_shift.sdc : tile constraints, scan shift mode
# ----------------------------------------------------------------------------

set clk_period  40.0
set scan_state  1
set port_budget 20.0

source [file join [file dirname [info script]] ddm_tile_common.sdc]
