# ----------------------------------------------------------------------------
# ddm_tile_func.sdc : tile constraints, functional mode
# ----------------------------------------------------------------------------

set clk_period  8.1459
set scan_state  0
set port_budget 4.07

source [file join [file dirname [info script]] ddm_tile_common.sdc]
